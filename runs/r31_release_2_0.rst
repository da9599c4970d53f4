Run r31: release 2.0, a new base layout with spare cells and the phasor unit fenced
===================================================================================

Release 1.1 could be made in metal only because each changed pin became a constant, and release 1.0's
layout had no spare gate or flop for a change of logic. Release 2.0 is a new base layout of both levels
on release 1.1's RTL (the SRAM wrappers' BIST select without reset is now in ``rtl/``), with groups of
spare cells at both levels and room for them in the partition's most crowded corner. The outline, pins
and pin order of both levels stay release 1.1's.

The crowded corner
------------------

Run r29's final global route had 564 gcells over 90% of their tracks, most where the channel meets the
inner strip's north arm. We traced the demand in those gcells to the nets that use them, on a rebuild of
release 1.1's flow at global route (the same 564):

.. list-table::
   :header-rows: 1

   * - Nets in the hot gcells
     - Share of the guide demand
   * - The phasor unit's own nets
     - 55%
   * - Its gated clocks
     - 10.5%
   * - Feedthrough pins and registers
     - about 12%
   * - Own link pins
     - 6%

About 100,000 of the phasor unit's 143,757 um2 of cells sat at x > 1,050 um and y > 600 um, and it made
up 97% of the north arm's cells. All 51 of its clock gates were placed in the north arm, on average
452 um from their registers, and each gated word's 18 registers spread over about 560 x 400 um, so every
gated tree crossed the corner. The phasor's wiring per unit of cell area is about 1.6 times a lane's
(0.99 against 0.62 guide-gcells per um2). The timing-driven placer pulled it there, and its routability
estimate flagged 38% of all tiles as over, mostly those over the macros, so it never inflated cells in
the corner.

The fix is a fence for global placement only (``flow/ntff_part/global_place.tcl``): the phasor unit is
held to x = 600 to 1,210 um, the full height of the channel, which is its share of the channel's free
area. Three details make it work. The placer counts every placement blockage into each region's fixed
area, so with the halo blockages present the fence showed a utilization of -18% and the placement
diverged; the blockages go first, and the halo rows stay cut. The fence comes off before the repairs
(``flow/ntff_part/pre_resize.tcl``), since cells that they add join no group and the legalizer would
keep them out of it (DPL-0036 on the SRAM output buffers). The placer's own repair only weighs nets
(``GPL_KEEP_OVERFLOW = 0``), for the same reason.

Side runs to global route at 4 threads judged each idea:

.. list-table::
   :header-rows: 1

   * - Side run
     - Gcells over 90%
     - Setup / hold at the end of the stage (ns)
     - Slew pins through the hook
   * - Release 1.1's flow
     - 564
     - +0.028 / +0.100
     - 53, 31, 20, 22, then 10
   * - Placer routability from the router (``-routability_use_grt``)
     - crashed in global placement (SIGFPE)
     -
     -
   * - Fence x 600 to 1,210 um
     - 420
     - 0.000 / +0.100
     - 9, 2, 2, then 2
   * - Fence x 560 to 1,270 um, or 600 to 1,260 um at a density of 0.45
     - stopped in global route, overflow passes, setup -1.919
     -
     - 21, 30, 78, 97
   * - Spare groups, fixed after detailed placement, no fence
     - 1,016
     - -3.122 / -0.051
     - 65, 66, 103, 71, then 137
   * - Spare groups and the fence (this run)
     - 622
     - -0.023 / +0.100
     - 14, 7, 4, 2, then 2

The larger fences squeezed the rest of the channel to a density of 0.59 to 0.61. Without the fence, the
spare groups, fixed in place, left the global-route stage's repairs no room in the corner: the last
legalization moved a buffer 400 um, and setup fell to -3.1 ns. With the fence the corner's north arm
has no hot gcell left. The rest are the phasor unit's own wiring inside the fence and the pin band of
the inner edge (270 Metal3 and 270 Metal5 pins at a pitch of 1.26 um), where the port nets are 55% of
the demand. The spare groups' own tie nets add about 3 tracks to each of their gcells: without their guides the
same route guides give 618 gcells over 90%, not 622. We think most of the other 200 that the spares add
come from their 25,293 um2 of cells and their flops' chain and clock wires, which pack every region
about 3% more densely; no run separated the two.

The whole run
-------------

``make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=8`` ran on a clean clone of commit 1e2bc92, placed
beside the locked limits so that ``lock`` was compared (it passed at both levels). It took 127 minutes,
against 3 h 42 min for release 1.1's run r30, which also rebuilt release 1.0. The partition's ECO
stage took 12 minutes, against 75 in run r29, and its detailed routing 24 minutes.

.. code-block:: text

   part-final             PASS      signoff-top            FAIL      top-clock-skew         PASS
   part-eco               PASS      start-digests          PASS      top-drc-area           PASS
   top-part-views         PASS      scan-sim               PASS      part-check-floorplan   PASS
   top-final              PASS      xprop                  PASS      top-check-floorplan    PASS
   signoff-part           FAIL      latency-netlist        PASS      spare-check            FAIL
   top-eco                PASS      flat-sta               FAIL      pin-check              PASS
                                    current-density        PASS

   SIGNOFF FAIL ntff_part (not signed off): 28 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL ntff_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, record

``make start-digests`` wrote the final DEFs' digests. They are not committed as ``flow/release.sha1``,
since the layout is not signed off and main's flow has moved on (below):

.. code-block:: text

   5f01d580f60d5a84b2e03ebd41a53aac40c86f87  build/flow/ntff_part/results/ihp-sg13g2/ntff_part/eco/6_final.def
   b2db4df306dbefb762069aeb08a9d5c74348efc6  build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.def

The partition failed one check:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 796 s
         fail slow_1p08V_125C: 1 of 34237 loaded nets have no or partial parasitics (unrouted or open?): spare_041_low_1

``spare_041_low_1`` ties seven inputs of a spare group low. Routing and LVS pass, and the wire joins
every pin, but the extraction's resistor network leaves the ``sg13g2_a21oi_2``'s three pins apart from
the tie. The route is made of paths with no junctions, and the segment that joins the two parts, a
Metal2 run at x = 137.76 um up to a ``Via1_YY`` inside the cell, is missing from the network. The flow's
own extraction splits the net in the same way, in the base database already. Destroying its wire and
routing it again, three times in a side session, gave the same wire each time. The net is a constant tie
and no path is timed through it, so it stays open as a ``tool:`` row, and ``make split-nets``
(``scripts/split_nets.py`` on sign-off's SPEF) stands in: every split net must be a spare tie. The top
failed only ``levels``, since the partition is not signed off. ``flat-sta`` failed on the same net in each
copy (16 pins with partial parasitics, over its limit of 10), and on a budget:

.. code-block:: text

   ft_scan_out      out   12/24     7.784     7.850 u_part2     -0.431     0.050 u_part1  OVER

The paths beyond ``u_part2``'s ``ft_scan_out`` leave it a required time of 7.784 ns, where the partition's
budget counts on 7.850 ns. The partition's own worst setup is now that feedthrough, ``ft_scan_in[3]`` to
``ft_scan_out[3]`` at +0.175 ns, which was not traced further in this run.

Spare groups
------------

``make spare-check`` on both final databases (``scripts/spare_check.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Groups planned and found
     - 82 and 82
     - 73 and 73
   * - Spare flops, chained
     - 164
     - 146
   * - Largest tie fanout
     - 7
     - 7
   * - Farthest register from a spare of each type
     - 144.7 to 161.4 um (limit 200)
     - 206.5 to 229.4 um (limit 300)
   * - Farthest spare cell from its group's plan
     - 65.4 um
     - 37.5 um
   * - Gcells over 90% at the final global route
     - 622
     - 40
   * - Groups in a gcell over 90%
     - 9 (worst 112.0%, ``spare_019``)
     - 2 (worst 99.6%, ``spare_032``)

Every group is complete, every gate input and flop pin is tied or chained as planned, and no output is
loaded. The check fails on the groups in hot gcells. ``spare-check-bad`` failed on each planted fault (a
removed group, a loaded output, a tie net with 9 loads).

.. image:: r31_part_final.png

.. image:: r31_top_final.png

Each red square marks a group's ``sg13g2_tiehi``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r30)
     - Run r31
   * - Partition gcells over 90% at the final global route
     - 564
     - 622 (bar 282)
   * - Partition setup, hold (sign-off)
     - +0.208, +0.025 ns
     - +0.175, +0.041 ns
   * - Partition worst slew
     - 0.580 ns
     - 0.529 ns
   * - Top setup, hold (sign-off)
     - +0.412, +0.088 ns
     - +0.613, +0.045 ns
   * - Top worst slew
     - 0.440 ns
     - 0.476 ns
   * - Flat timing, setup and hold
     - +0.412, +0.025 ns
     - +0.613, +0.041 ns, with the two failures above
   * - Static IR drop, partition and top
     - 0.031%, 0.31%
     - 0.038%, 0.32%
   * - Power, partition and top
     - 30.6, 159.3 mW
     - 32.4, 168.9 mW
   * - Clock slew, partition (typical)
     - 83.2 ps
     - 87.5 ps
   * - Partition LEF
     - 
     - byte-equal to release 1.1's
   * - Pins and outline
     - 
     - equal to release 1.1's (``make pin-check``)

Three figures of release 1.1 were lost. The partition's worst setup is now the scan feedthrough
``ft_scan_in[3]`` to ``ft_scan_out[3]``, which was not traced further. The top's worst hold is now the face
averager's write data into the upper row buffer (``s0_data[48]`` to ``B_DIN[16]``, +0.045 ns at the fast
corner), in a centre whose cells moved around the 73 spare groups. The top's worst slew is a row
buffer's ``A_BIST_MEN`` at 0.476 ns against 0.595 ns. Power rose by 1.8 and 9.6 mW. The spare flops add 164 and 146
clock pins, and we did not split the rise further. None of these was worked on in this run.

.. image:: r31_part_grt_congestion.png

Next
----

Commit c0bb62b widens the fence to x = 550 to 1,260 um at a density of 0.49, holds the last 60 um of
the inner edge beside the link pins to half density during global placement, and repairs the tie fanout
again after it. A side run to global route gave 225 gcells over 90% and 4 groups in them, with setup at
-0.031 ns after the stage's repairs. Run r32, a whole run of that commit, had reached the same 225 at
its global route when this record was written, and its partition's ECO stage had ended with two other
spare tie nets split by the flow's own extraction (``spare_027_low_1`` and ``spare_021_low_0``), so the
extraction's split is not a one-off. In ``spare_021_low_0`` too, the router wrote two collinear Metal2
paths that meet at a ``Via1_YY`` down to a pin (at x = 1,343.04 um), the same shape as in
``spare_041_low_1``. Commit f277b22 bridges such pairs in both ECO stages
(``scripts/bridge_split_nets.sh``). A path over both segments, on the same layer, adds no metal, and on a
copy of run r32's partition both nets came out whole in the flow's extraction. No whole run has used it
yet.

.. image:: r32_part_grt_congestion.png
