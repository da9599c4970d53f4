Run r39: release 2.4, an antenna diode at every SRAM and partition pin
======================================================================

The kit's antenna rule holds the metal that a gate sees, summed up the levels, to 200 times the gate's
area, and a driver or a diode protects the gate only from the metal level that joins it. Read that way on
the GDS, with the SRAMs' own metal and gates merged in, release 2.3's partition breaks the rule on six
SRAM inputs. Sign-off's ``antenna`` check passed it: ``check_antennas`` reads neither the SRAM's own wire
(up to 82.4 of the 200 by the SRAMs' LEF) nor its gates, and, like the kit's deck, counts a driver on
every level. The flow had put a diode only beside the first gate behind each partition input.

Release 2.3's partition
-----------------------

A side build, ``make part-final`` and ``make part-eco`` with ``PART_CORES=4`` on a clean clone of
commit 016dff3, rebuilt release 2.3's partition; its final DEF is byte-equal to release 2.3's
(``bcd57ef5``). ``scripts/antenna_check.sh`` on its GDS (the check that ``make antenna-part`` runs, 613 s
at four threads) marks 12 transistor gates, two for each of six SRAM inputs:

.. code-block:: text

   FAIL: g_bank\[0\].u_sram_im/g_1024.u_macro gate at (325.735, 351.108) in ntff_part: 257 on Metal4 (largest 257), against 200; ...
   FAIL: g_bank\[0\].u_sram_im/g_1024.u_macro gate at (329.815, 346.66) in ntff_part: 238 on Metal3 (largest 238), against 200; ...
   FAIL: g_bank\[0\].u_sram_im/g_1024.u_macro gate at (355.315, 351.108) in ntff_part: 233 on Metal4 (largest 233), against 200; ...
   FAIL: g_bank\[0\].u_sram_im/g_1024.u_macro gate at (377.755, 346.66) in ntff_part: 202 on Metal3 (largest 202), against 200; ...
   FAIL: g_bank\[0\].u_sram_im/g_1024.u_macro gate at (377.755, 351.108) in ntff_part: 213 on Metal3 (largest 213), against 200; ...
   FAIL: g_bank\[0\].u_sram_re/g_1024.u_macro gate at (383.365, 921.418) in ntff_part: 226 on Metal3 (largest 226), against 200; ...
   ANTENNA FAIL: 12 gates marked

(one line of each pair shown). The check names the macro that holds a gate, not the pin; the gates sit
in ``g_bank[0]``'s macros, by the dense west end of the channel. ``make antenna-check-bad`` shows the
check failing on a drawn gate without a diode (346 on Metal1) and passing the same gate with one.

Change
------

Commit 8120bf7 adds ``flow/common/diodes.tcl`` (Specification, Floorplan, Antenna diodes): a diode beside
every input pin of a hardened block that no tie drives, in the first row outside its keep-out; beside
every gate that a block's output drives; and beside every gate that an input port of the level drives.
The partition's global-route hook and the top's ``antenna_cells.tcl`` call it before global route, and
the ECO stage after its repairs and after the extracted round's buffers. It also adds ``make
antenna-part`` and ``make antenna-top``, which run in ``make signoff`` as soon as each level's GDS is
written. Its first whole run was stopped in the partition's detailed routing: a place counted as served
by any diode of its net within reach, so pins of one net close together shared one, and the partition
got 348 diodes at SRAM inputs instead of 472. Commit 10f5e3b gives each pin or gate a diode of its own;
a second call on the legalized partition adds none.

Diodes placed before global route, after the ECO stage, and in the final DEF (which also holds the
router's own repairs):

.. list-table::
   :header-rows: 1

   * - Level
     - SRAM or partition inputs
     - Gates that blocks drive
     - Gates that input ports drive
     - ECO stage
     - Final DEF (release 2.3)
   * - ``ntff_part``
     - 472
     - 128
     - 405
     - 38 + 3
     - 1,077 (447)
   * - ``ntff_top``
     - 1,300
     - 617
     - 167
     - 14
     - 2,142

The run
-------

``make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6`` on a clean clone of 10f5e3b beside the locked
limits, 203 minutes, on a build machine with an empty build folder. The target fails, since
``make antenna-top`` fails:

.. code-block:: text

   part-final             PASS      start-digests          PASS      top-clock-skew         PASS
   part-eco               PASS      scan-sim               PASS      top-drc-area           PASS
   top-part-views         PASS      xprop                  PASS      part-check-floorplan   PASS
   antenna-part           PASS      latency-netlist        PASS      top-check-floorplan    PASS
   top-final              PASS      flat-sta               PASS      spare-check            PASS
   signoff-part           PASS      current-density        PASS      pin-check              PASS
   top-eco                PASS                                       split-nets             PASS
   antenna-top            FAIL
   signoff-top            PASS

   SIGNOFF PASS ntff_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ntff_top: 31 passed; not applicable: frozen, rebuilt, record

``make antenna-part`` (689 s at four threads) and ``make antenna-top`` (2,753 s):

.. code-block:: text

   ANTENNA PASS: no gate marked

   FAIL: u_regs/fanout2005 gate at (4152.125, 488.655) in ntff_top: 200 on Metal4 (largest 200), against 200; rules Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   FAIL: u_regs/fanout2005 gate at (4152.125, 490.38) in ntff_top: 200 on Metal4 (largest 200), against 200; rules Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   ANTENNA FAIL: 2 gates marked

The report's ratio is 200.12 (Metal1 0.7, Metal2 0.8, Metal3 157.0, Metal4 41.6, nothing from Metal5 on):
the input of ``u_regs/fanout2005``, a ``sg13g2_buf_1`` of the top's register block, is on the net of
``u_regs/fanout2006``, 227 um away, which joins it only on Metal5. No diode rule covers such a net, and
the router's repair counts the driver on every level. It is not mended; ``signoff/pending`` holds it.
The check prints ratios rounded to whole numbers.

``make release-part`` and ``make release-top`` then ran in the clone on the recorded figures (commit
6417970, the build commit with the run's ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS ntff_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ntff_top: 32 passed; not applicable: frozen, rebuilt

``make handoff HANDOFF_RUN=r39`` built the hand-off of both levels in the clone at 6417970, on a clean
tree (the congestion report that the ECO stage writes into the clone's root under a garbled name was
moved out first, as in runs r34 to r38). Its GDS cell and budget checks passed. With the digests below
copied in, ``make start-check`` passed and ``make start-check-bad`` failed the start with one cell
moved, as it must. ``make antenna-check-bad``, ``make spare-check-bad``, ``make pin-check-bad`` and
``make split-nets-bad`` failed their planted faults.

``make start-digests``, now in ``flow/release.sha1``:

.. code-block:: text

   7aaa78237addc08af2bf30100919d260f84b4c03  build/flow/ntff_part/results/ihp-sg13g2/ntff_part/eco/6_final.def
   988f96173fe0d7d72d20622415e8d663859ec9e0  build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.def

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r30)
     - Release 2.3 (run r38)
     - Release 2.4 (run r39)
   * - Partition setup, hold (sign-off)
     - +0.208, +0.025 ns
     - +0.189, +0.031 ns
     - +0.151, +0.025 ns
   * - Partition worst slew (limit 0.6 ns), clock slew (typical, limit 150 ps)
     -
     - 0.524 ns, 73.1 ps
     - 0.522 ns, 76.3 ps
   * - Top setup, hold (sign-off)
     - +0.412, +0.088 ns
     - +0.542, +0.044 ns
     - +0.588, +0.038 ns
   * - Top worst slew (limit 0.595 ns)
     - 0.440 ns
     - 0.481 ns
     - 0.567 ns
   * - Top clock slew (typical, limit 150 ps)
     -
     - 36.4 ps
     - 37.6 ps
   * - Flat timing, setup and hold
     - +0.412, +0.025 ns
     - +0.542, +0.031 ns
     - +0.588, +0.025 ns; every budget kept
   * - Static IR drop, partition and top
     -
     - 0.027%, 0.32%
     - 0.026%, 0.32%
   * - Current density, worst of the LEF limit, partition and top
     - 13.9%, 21.5%
     - 14.1%, 19.7%
     - 14.1%, 23.5% (Metal1)
   * - Top clock skew, top against partition registers (slow, fast)
     - 0.092, 0.062 ns
     - 0.040, 0.081 ns
     - 0.032, 0.078 ns
   * - Partition gcells over 90% at the final global route (bar 282)
     -
     - 264
     - 262
   * - Worst spare group's gcell, partition and top
     -
     - 80.9%, 59.1%
     - 85.6%, 65.3%
   * - Antenna check on the GDS, gates marked, partition and top
     -
     - 12 (side build), not run
     - 0, 2
   * - Whole run
     - 222 min
     - 132 min
     - 203 min (``make antenna-top`` alone 46 min)

The partition's worst setup path is now ``scan_in[1]`` to a lane's response register's scan input, and
its hold path a lane's result into ``g_bank[1].u_sram_im`` ``B_DIN[10]``; neither was traced further. The
top's worst slew is at the upper row buffer's ``B_BIST_DIN[31]``: one ``sg13g2_buf_1``, 120 um from that
pin, drives four of the buffer's BIST data pins, their four diodes and a buffer. The top's hold is on the
face averager's write data into the lower row buffer (``u_front/u_face_avg/s0_data[37]`` to
``u_h_buffer`` ``B_DIN[5]``), 12 ps under the ECO stage's 0.05 ns hold margin. Where cells are dense the
legalizer put diodes up to about 130 um from their places, by the partition's response inputs on its
west edge and by ``g_bank[0]``'s SRAM pins.

.. image:: r39_part_final.png

.. image:: r39_top_final.png

Each red square marks a diode on a net that reaches an SRAM's or a partition's input
(``scripts/layout_picture.py`` on each level's final database): 482 in the partition, along the four
SRAMs' pin edges, and 1,300 at the top, beside the partitions' pin groups and the row buffers' pin edges.
