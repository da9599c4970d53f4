r04: top level through the clock tree
=====================================

The top with the partition as a black box, from the views of run r03's tree database (LEF, and Liberty
written one corner a session), after the APB and readout outputs were registered. ``make top-part-views
top-cts`` took 2 min 41 s on 4 threads. Timing from ``make top-timing-cts``: slow corner for setup, fast
for hold, placement parasitics. Timing inside the partitions is not in these figures.

.. image:: r04_top_cts.png

Strip 7,663.20 x 1,311.66 um, partitions at x = 14.88, 1,733.28 (R0), 4,231.68 and 5,950.08 (MY), 20.16 um
channels, an 800.16 um centre region with both row buffers in its north half and a 77 um face-bus gap
east of them, a 26.46 um corridor on the south edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS (ns)
     - Hold (ns)
     - Worst endpoint
   * - placed, before the run's first repair_timing
     - -6.397 / -582.9
     - -0.601 (tree not built)
     - ``u_front/u_expander/bank_slot[4]``
   * - after the tree and repair
     - +0.096 / 0
     - +0.051
     - ``u_front/u_expander/bank_slot[4]``

The first top run (before the output registers) had -1.19 ns from ``rst_n`` through the core-reset
synchronizer to ``apb_rdata``, and -0.10 ns on ``rd_data`` through the response FIFO's read mux. Both
outputs now come from registers, and neither path is among the worst.

The placed figure comes from one path family: the point FIFO's read pointer selects one of 16 entries
of about 100 bits for the expander in the same cycle, through chains of ``sg13g2_buf_1`` fanout buffers
that repair_design leaves weak (the read pointer drives 1,600 mux inputs)::

    u_front/u_point_fifo/read_ptr[1]$_DFFE_PN0P_/Q        0.283
    u_front/u_point_fifo/fanout3853/X (sg13g2_buf_1)      1.139
    ...
    u_front/u_expander/bank_slot[4]$_DFFE_PN0P_/D        15.744   -6.40 (VIOLATED)

Timing repair after the tree closes it with 0.096 ns to spare, which is thin. A registered FIFO head
would take the select out of the expander's cycle; that RTL change is open.

The tree step inserted 367 hold buffers, mostly at the row buffers' data inputs. No supply pin is off
the grid. Standard-cell utilization of the centre region and corridor: 47.0% after global placement,
56.8% after the tree. Not run: routing, scan stitching, sign-off.
