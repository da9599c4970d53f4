Run r34: release 2.0 with room round the spare groups
=====================================================

Run r33 left four partition groups and two top groups in gcells over 90% of their tracks at the final
global route (``make spare-check``). Read against the group centres of the placement report, the spare
cells in those gcells were of three kinds: cells that the legalizations after global placement had
moved out of their group's box into the logic round it (9 to 25 um from the group's centre), cells in place in a group's top row whose
gcell reached into the first rows of the phasor fence (y = 460 to 490 um, the channel's most crowded
band), and, in side runs, other cells that sat in the free ends of a group's shorter rows inside its box.

Commit 6707aaa changes the spare insertion (``flow/common/spares.tcl``, Specification, Spare cells):

- The spare cells are fixed as they go in.
- A global route of the globally placed cells gives each gcell's demand, counted as the spare check
  counts it. Each grid point that keeps a group offers the places within a quarter pitch of it, in
  steps of a gcell across and a row up or down, and the group takes the one whose busiest gcell
  carries the least.
- Hard placement blockages keep other cells out of the row ends inside each group and, at the top,
  out of the rest of every gcell that the group touches (``flow/common/spare_room.tcl``). They come off
  before the filler cells (``flow/common/pre_fillcell.tcl``).

Side runs to global route, each from run r33's placed floorplan with the base flow's repairs:

.. list-table::
   :header-rows: 1

   * - Partition side run
     - Gcells over 90%
     - Groups in them
     - Setup at global route
   * - Run r33 (no change)
     - 225
     - 4 (``make spare-check``)
     - -0.031 ns
   * - Cells fixed, blockages over the rest of each group's gcells
     - 352
     - 1 (through a row end)
     - -0.204 ns
   * - Cells fixed, row ends blocked
     - 242
     - 5, in the gcells of their top or bottom rows
     - -0.048 ns
   * - Cells fixed, row ends and the rest of the gcells blocked
     - 560
     - not counted
     - not read
   * - Cells fixed, row ends blocked, place chosen by demand (commit 6707aaa)
     - 260
     - 0
     - -0.070 ns

At the top, with the row ends blocked as well, the gcell blockages left 56 and 57 gcells over 90%
against run r33's 48, and no group in them; without the row ends blocked, one group touched such a
gcell through another cell in its row end. In the partition they cost too much of the channel, so the
partition blocks only the row ends.
An earlier try reserved tracks over each group with ``set_global_routing_region_adjustment`` (0.8, 0.7,
0.5 and 0.5 on Metal2 to Metal5) on run r33's database: the gcells over 90% rose from 199 to 313 at the
first global route and the groups in them stayed at 11, so it was dropped. Tried again after run r34
on the database of the aligned side run below, over each group's whole gcells on every layer, it
gave 759 and 354 such gcells at adjustments of 0.3 and 0.6 against 230 without, at the first global
route: the router's region adjustment does not spread the load there.

``make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6`` ran on a clean clone of 6707aaa beside the locked
limits and took 123 minutes:

.. code-block:: text

   part-final             PASS      signoff-top            PASS      top-clock-skew         PASS
   part-eco               PASS      start-digests          PASS      top-drc-area           PASS
   top-part-views         PASS      scan-sim               PASS      part-check-floorplan   PASS
   top-final              PASS      xprop                  PASS      top-check-floorplan    PASS
   signoff-part           PASS      latency-netlist        PASS      spare-check            FAIL
   top-eco                PASS      flat-sta               PASS      pin-check              PASS
                                    current-density        PASS      split-nets             PASS

   SIGNOFF PASS ntff_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ntff_top: 31 passed; not applicable: frozen, rebuilt, record

Both levels are SIGNOFF PASS, with ``lock`` compared. No net was split in either ECO stage. Every own
check passed except ``make spare-check``, which failed on three partition groups:

.. code-block:: text

   ntff_part: FIGURE gcells_over_90pct            263
   ntff_part: FAIL: routing: spare_031 sits in a gcell at 90.2% of the tracks
   ntff_part: FAIL: routing: spare_034 sits in a gcell at 115.1% of the tracks
   ntff_part: FAIL: routing: spare_050 sits in a gcell at 99.6% of the tracks
   ntff_top: FIGURE gcells_over_90pct            41
   ntff_top: FIGURE group_gcell_usage_max        52.9% spare_032

The whole run did not repeat the side run's result exactly: 263 gcells over 90% against 260, with the
same slack at global route. The side run had started from run r33's floorplan at seven threads, and
the difference was not traced further. ``spare_034`` and ``spare_050`` begin one
site (0.48 um) short of a gcell's edge, so their leftmost cell touches a gcell that is otherwise the
logic's; ``spare_031`` reaches 5.3 um into such a gcell. A later side run (a change not on main, and in no
whole run) starts every group on a gcell's edge and packs the widest cells first, which makes a group
26.4 um wide, four gcells; at its global route two groups were still in gcells over 90%. One of them,
``spare_008`` near the west pins, sat in a gcell inside its own box, with no other cell in it, at 94.9%,
so neither the choice of place nor blockages reach every case. A third side run with that change also
blocked the rest of each group's gcells above and below it, across its four gcells, and preferred places
whose four rows span three gcells upright: no group was left in a gcell over 90% at the final global
route, but the partition had 313 such gcells, over the bar of 282, with setup at -0.251 ns there. That
item stays open. The changes of these two side runs are kept as ``r34_side_aligned.patch`` and
``r34_side_rows_blocked.patch`` beside this record, to apply to commit 6707aaa. The side runs before
run r34 (the table above) ran intermediate versions of commit 6707aaa's change that are not kept; only
their figures are.

``make release-part`` and ``make release-top`` then ran in the clone on the recorded figures:

.. code-block:: text

   SIGNOFF PASS ntff_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ntff_top: 32 passed; not applicable: frozen, rebuilt

``make handoff HANDOFF_RUN=r34`` built the hand-off of both levels in the clone, from commit 427decf
(the build commit with the run's ``runs/signoff.csv``), on a clean tree; its GDS cell and budget checks
passed. The partition's LEF abstract is byte-equal to release 1.1's hand-off and to runs r31 and r33.

``make start-digests``, now in ``flow/release.sha1``:

.. code-block:: text

   a0f9e9a865e3d80e1dbd062ae1f7bb2ff2d911c7  build/flow/ntff_part/results/ihp-sg13g2/ntff_part/eco/6_final.def
   76ec1dfd2affeb2b0a8347dd19b57cb588cdd7a5  build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.def

In the clone, with these digests copied in, ``make start-check`` passed and ``make start-check-bad``
failed the start with one cell moved, as it must. ``make spare-check-bad`` failed each planted fault (a
removed group, a loaded output, a tie net with 9 loads), and ``make pin-check-bad`` and ``make
split-nets-bad`` failed their bad cases.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r30)
     - Run r33
     - Run r34
   * - Partition gcells over 90% at the final global route (bar 282)
     - 564
     - 225
     - 263
   * - Spare groups in such gcells, partition and top (bar 0)
     -
     - 4 and 2
     - 3 and 0 (worst 115.1%, ``spare_034``)
   * - Partition setup, hold (sign-off)
     - +0.208, +0.025 ns
     - +0.170, +0.037 ns
     - +0.181, +0.062 ns
   * - Partition worst slew
     - 0.580 ns
     - 0.522 ns
     - 0.520 ns
   * - Partition clock slew (typical)
     - 83.2 ps
     - 72.2 ps
     - 74.5 ps
   * - Top setup, hold (sign-off)
     - +0.412, +0.088 ns
     - +0.480, +0.048 ns
     - +0.393, +0.051 ns
   * - Top worst slew
     - 0.440 ns
     - 0.452 ns
     - 0.434 ns
   * - Flat timing, setup and hold
     - +0.412, +0.025 ns
     - +0.480, +0.037 ns
     - +0.393, +0.051 ns
   * - Static IR drop, partition and top
     - 0.031%, 0.31%
     - 0.027%, 0.32%
     - 0.026%, 0.34%
   * - Current density, worst of the LEF limit, partition and top
     - 13.9%, 21.5%
     -
     - 15.2%, 16.2% (Metal1)
   * - Top clock skew, top against partition registers (slow, fast)
     - 0.092, 0.062 ns
     -
     - 0.084, 0.106 ns
   * - Farthest register from a spare of some type, partition and top (bars 200 and 300 um)
     -
     - 162 and 228 um
     - 168 and 245 um
   * - Farthest spare cell from its group's plan
     -
     - 48.0 um
     - 19.4 um (within the group)
   * - Whole run
     - 222 min
     - not timed (session break)
     - 123 min

Figures lost against release 1.1, traced on this run's sign-off reports:

- Partition setup, +0.181 ns against +0.208 ns. The worst path is the scan feedthrough ``ft_scan_in[1]``
  to ``ft_scan_out[1]``, a wire across the partition with port budgets at both ends. In run r33 the
  worst was the return wire ``ret_scan_in[2]`` to ``ret_scan_out[2]``, whose wire was as long as in
  release 1.1 but routed on Metal5 with more capacitance (run r33's record). These wires' slack follows
  the router's layers and neighbours, and the partition's flow repairs only to a setup margin of zero.
- Top setup, +0.393 ns against +0.412 ns, on an APB path inside the top (``u_apb_bridge/bus_addr[1]`` to
  ``u_regs/u_range_check/pairs[7]``). The top's flow repairs setup to a margin of 0.4 ns on its own
  parasitics, so its worst path ends near that margin, and sign-off's extraction reads it 7 ps short.
- Top hold, +0.051 ns against +0.088 ns, again on the face averager's write data into its upper row
  buffer (``s0_data[39]`` to ``B_DIN[7]``). The ECO stage repairs hold to 0.05 ns, and the base flow's
  +0.1 ns margin on global-route parasitics falls to about +0.06 ns once routed, so this endpoint ends at
  the ECO's margin.
- Top clock skew at the fast corner, 0.106 ns against 0.062 ns, within the limit of 0.15 ns; not traced.

.. image:: r34_part_grt_congestion.png

The partition's demand at the final global route (white none, yellow half, red all of the tracks).

.. image:: r34_part_final.png

.. image:: r34_top_final.png

Each red square marks a group's ``sg13g2_tiehi``.
