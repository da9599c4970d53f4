r07: registered head on the point FIFO
======================================

Run r04 showed the top's worst placed path from the point FIFO's read pointer, through the select of one
of eight 134-bit entries, into the expander in the same cycle (-6.40 ns before timing repair). The FIFO
now has a head register of its own. Every push goes through the entries, so the expander's pop never
reaches the entries' enables (a first version that bypassed the entries when they were empty made the
pop drive 1,072 enables and read -8.28 ns). The testbench passes unchanged, with ``step_cycles`` still
1,019 and the readout latency 9.

.. image:: r07_top_cts.png

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, placement parasitics)
     - r04
     - r07
   * - placed, before timing repair: WNS / TNS (ns)
     - -6.397 / -582.9
     - -4.068 / -698.7
   * - after the tree and repair: WNS / TNS (ns)
     - +0.096 / 0
     - +0.007 / 0
   * - hold after the tree (fast corner)
     - +0.051
     - +0.050
   * - hold buffers
     - 367
     - 329

The placed figure now ends at the head register::

    u_front/u_point_fifo/head_data[25]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.32   13.39   -4.07 (VIOLATED)

What is left of it is the read pointer's fanout over 1,072 mux inputs through ``sg13g2_buf_1`` chains,
which repair_design leaves weak and which timing repair after the tree sizes up. After the tree the worst
path is a different one (``u_front/u_face_avg/s0_data[7]``, +0.007 ns), so the margin there is thin.
Placement-stage timing repair, or a one-hot read pointer, is the next step. Not run: routing.
