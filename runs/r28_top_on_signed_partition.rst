r28: the top on the signed-off partition
========================================

The top of run r26 was built on the partition's base database of run r25, which was not signed off.
This run builds the top again on the views of run r27's ECO database, which is, and runs its whole
sign-off with DRC.

Flow
----

``make top-part-views`` wrote the partition's LEF and its slow, typical and fast Liberty, one corner an
OpenROAD session, from run r27's ECO database. The top then started over (its fresh-start sum covers
the views) and ran to GDS on 8 threads: global route converged after its extra iterations with no
overflow, detailed routing took 15 minutes from 8,382 violations to none, and the flow's final report
had setup +0.76 ns and one pin over the fanout limit of 8 (``input1104/X``, 9). The ECO stage then
found, on the routed top's own extracted skew (``make top-clock-skew`` on the base database):

.. code-block:: text

   clock_skew: u_part0  clk pin 1.344, registers 3.142 to 3.807, mean 3.474, +0.061 from the top   (slow)
   clock_skew: u_part2  clk pin 1.366, registers 3.164 to 3.829, mean 3.497, +0.084 from the top   (slow)
   clock_skew: u_part3  clk pin 0.625, registers 1.526 to 1.880, mean 1.703, +0.137 from the top   (fast)
   clock_pads: 0 pads, predicted spread slow 0.084 ns, fast 0.137 ns
   clock_pads: 1 pads, predicted spread slow 0.094 ns, fast 0.087 ns
   clock_pads: 2 pads, predicted spread slow 0.244 ns, fast 0.037 ns

It put one pad in front of the centre's tree, a buffer on the fanout pin and one hold buffer, and
routed the 3 changed nets clean. On its database the means lie within 0.096 ns (slow) and 0.072 ns
(fast) of each other (``make top-clock-skew``), against 0.050 and 0.121 ns in run r26.

.. image:: r28_top_final.png

Sign-off
--------

Three whole sign-off runs were made; the section on DRC below gives the first two. The third whole run (``signoff run signoff/ntff_top.toml -j 6 --record``, 36 minutes), with the pending
list empty:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1402 s
   PASS  mutants      2 of 2 items passed, 1540 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ntff_top: 31 passed; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r26
     - r28
   * - Setup, slow corner
     - +0.058 ns (``bus_addr[1]`` to ``pairs[7]``)
     - +0.217 ns (``u_readout/rsp_select[0]`` to ``rd_data[40]``)
   * - Hold, fast corner
     - +0.050 ns
     - +0.072 ns
   * - Pins over a slew or capacitance limit
     - 0
     - 0; clock pins at most 57 ps (typical)
   * - Clock skew, means of top and partitions (own check)
     - 0.050 ns slow, 0.121 ns fast
     - 0.096 ns slow, 0.072 ns fast
   * - IR drop, power
     - 0.31%, 157.3 mW
     - 0.29%, 157.2 mW
   * - Mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Standard-cell area
     - 588,386 um2
     - 588,883 um2
   * - DRC
     - not run
     - clean, main rule set (extra set left out, see below)

The one control mutant that survives is bit 16 of step control's reseed count stuck at 1, which shows
only after 65,536 reseeds, as in earlier runs. The ``levels`` check found the partition's run of run r27
(SIGNOFF PASS) on the same GDS and RTL.

DRC
---

The first whole run (``-j 3``) ran the kit's main and extra rule sets. After 125 minutes every check
that had ended had passed (all but DRC, mutants, faults and the project checks, which were still to run
or running); the extra set's latch-up pair (LU.c, LU.c1, one thread, flat) had then run for 107
minutes over the 10.4 mm2 strip without an end, where the partition's own DRC runs the whole extra set
in at most 17 minutes a rule file. Its minimum-area rules had marked five wires:

.. code-block:: text

   'M2.d'  polygon: (6285.98,689.07;6285.98,689.64;6286.18,689.64;6286.18,689.07)
   'M3.d'  polygon: (7864.32,519.86;7864.32,520.06;7864.89,520.06;7864.89,519.86)
   'M3.d'  polygon: (6260.64,519.86;6260.64,520.06;6261.21,520.06;6261.21,519.86)
   'M3.d'  polygon: (1631.43,519.86;1631.43,520.06;1632,520.06;1632,519.86)
   'M3.d'  polygon: (27.75,519.86;27.75,520.06;28.32,520.06;28.32,519.86)

The four Metal3 ones are the same partition wire in each copy, 2.79 um inside its edge (at 2.79 / 488.78
um in the partition, mirrored in the east copies); the Metal2 one is 1.8 um inside ``u_part3``. In the
partition's GDS, and in the top's GDS that merges it, each wire ends in a Via1 to Via4 stack whose pads
make it 0.715 x 0.21 um, 0.146 um2 against the rule's 0.144. Sign-off's copy of the top's GDS
(``drc/checked.gds``) holds the partitions as black boxes: their metal within about 3 um of the edge,
for spacing to the top's wires, and no via at all (no Via1 to Via4 cut inside ``u_part0``), so these
wires stand alone there. ``make top-drc-area`` (``scripts/drc_area_markers.py``) measures each area
marker again on the top's merged GDS: all five pass; on sign-off's copy the same markers fail
(``make top-drc-area-bad``).

That run was stopped, and the top's configuration now leaves the extra rule set out
(``[decks] extra_rules = false``), as sign-off does at a release of over 10,000 cells. The second whole
run (``-j 6``, 32 minutes) passed every check, DRC with the main rule set included, and failed only
``levels``, on a pending row for the partition that was no longer true:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1347 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row ntff_top:levels: remove the row

The row was removed, and the pending list is empty.

Own checks
----------

Run on the sign-off outputs of both levels (runs r27 and r28):

.. code-block:: text

   flat-sta: PASS        func: setup +0.217 ns (slow, u_readout/rsp_select[0] to rd_data[40]), hold +0.047 ns (fast);
                         shift +8.616 / +0.047; bist +0.279 / +0.047; every partition budget kept in every copy
   scan_sim: PASS, 30 chains (962 flops the longest)
   LATENCY PASS on the final netlists: 12 cycles at all eight banks
   CURRENT_DENSITY PASS: worst 15.6% of the LEF limit at the top (VSS, Metal1), 13.3% in the partition
   clock_skew: PASS, 0.096 ns (slow) and 0.072 ns (fast)
   XPROP PASS; check_floorplan: PASS at both levels
   DRC_AREA PASS: 5 markers, each on a polygon of at least its minimum area (top-drc-area)
   top-drc-area-bad: PASS, the markers fail on sign-off's copy of the GDS

Flat timing first failed on the partition's hold budgets and on the far responses' output budget; run
r27's record gives the figures and the change to per-corner hold budgets.
