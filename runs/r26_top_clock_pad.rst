r26: the top on fitted wire values, with its clock trunk padded on the routed database
======================================================================================

The top of run r24 left the partitions' registers 0.17 to 0.22 ns after its own at the slow corner
(``make top-clock-skew``, limit 0.15 ns). This run finds the cause and fixes it in two steps.

Cause
-----

``flow/ntff_top/clock_trunk.tcl`` balances the trunk's branches on placement parasitics, on the average
of the two corners. Read again on run r24's routed database, the placement estimate put the clock pins
and registers later than extraction did, and the centre's tree more so than the trunk:

.. list-table::
   :header-rows: 1

   * - Run r24, slow corner
     - Placement estimate, platform wire values
     - Placement estimate, fitted wire values
     - Extracted
   * - Top registers, mean
     - 3.463 ns
     - 3.399 ns
     - 3.174 ns
   * - Partition clock pins
     - 1.507 to 1.567 ns
     - 1.486 to 1.537 ns
     - 1.321 to 1.377 ns
   * - Partitions after the top (means)
     - +0.063 to +0.123 ns
     - +0.106 to +0.157 ns
     - +0.166 to +0.221 ns

The platform's clock wire resistance (2.49 ohm/um) is above what the top's extraction gives (1.74 ohm/um
fitted on run r24's clock nets), and the centre's tree, with more wire per stage than the trunk's
sg13g2_buf_16 stages, gained the most. The top now reads its own fitted values
(``flow/ntff_top/layer_rc.tcl``, from run r24's routed database and its sign-off extraction, as for the
partition in run r25). That closes about half of the gap; the rest is the difference between estimated
and routed wires, which no estimate before routing sees.

Fix
---

1. The flow balanced the trunk on the fitted values: two pads went in front of the centre's tree
   (``clock trunk, round 0: top 2.518, u_part0 2.722 ... u_part3 2.751``, round 2: top 2.684).
2. Extracted on the routed base, the partitions were still late at both corners, by 0.139 to 0.190 ns
   (slow) and 0.163 to 0.187 ns (fast). The top's ECO stage now reads those two reports and chooses the
   number of further pads in front of the centre's tree whose predicted spread is lowest at the worse
   corner (``scripts/clock_pads.py``, a pad taken at 0.15 ns slow and 0.05 ns fast as in run r16):

   .. code-block:: text

      clock_pads: 0 pads, predicted spread slow 0.190 ns, fast 0.187 ns
      clock_pads: 1 pads, predicted spread slow 0.051 ns, fast 0.137 ns
      clock_pads: 2 pads, predicted spread slow 0.161 ns, fast 0.087 ns
      clock_pads: 3 pads, predicted spread slow 0.311 ns, fast 0.037 ns

   One ``sg13g2_buf_2`` went in front of ``clk_tree_root``; detailed routing of the changed net went from
   274 violations to none.

.. code-block:: text

   clock_skew: corner slow, extracted ... PASS, the means of the top and the partitions spread by 0.050 ns, within 0.150
   clock_skew: corner fast, extracted ... PASS, the means of the top and the partitions spread by 0.121 ns, within 0.150

The pad added 0.156 ns at the slow corner and 0.066 ns at the fast one.

.. image:: r26_top_final.png

Flow and sign-off
-----------------

The top was built on views of the partition's base database of run r25 (``PART_VARIANT=base``), on 8
threads: global route converged after 7 extra iterations, and detailed routing took 14 minutes. The
flow's own final report had setup +0.564 ns, hold +0.056 ns and no pin over a limit. Besides the pad, the
ECO stage found nothing to repair.

The sign-off run left out DRC (``--only`` every other check); LVS passed in a run of its own. 28 checks
passed, and levels is open because the partition is not signed off:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 1 items passed
   PASS  lvs          11 of 11 items passed      (run of its own)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r24
     - r26
   * - Setup, slow corner
     - +0.152 ns
     - +0.058 ns (``bus_addr[1]`` to ``pairs[7]``, as in r24)
   * - Hold, fast corner
     - +0.037 ns
     - +0.050 ns
   * - Pins over a slew or capacitance limit
     - 0
     - 0
   * - Clock skew, means of top and partitions (own check)
     - 0.221 ns slow
     - 0.050 ns slow, 0.121 ns fast
   * - IR drop, power
     - 0.32%, 156.6 mW
     - 0.31%, 157.3 mW
   * - Mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Standard-cell area
     - 588,036 um2
     - 588,386 um2

The register decode from ``bus_addr`` is the worst path in both runs and lost 0.094 ns in this build. The
pad moves both of its registers alike, so the loss comes from the new placement and tree; it has not been
analysed further.

The pad has a cost at the partitions' outputs. With the top's registers later, the top's capture
registers of the response and BIST outputs need the partition's data to hold 0.217 to 0.249 ns past the
partition's reference register at the slow corner, against the 0.05 ns (BIST) and 0.15 ns (responses)
that the partition's budgets promise. Flat timing is still met everywhere (hold +0.153 ns slow, +0.027 ns
fast), but ``make flat-sta`` fails on those budgets as well as on the scan ports' budgets in func and
bist. The output hold budgets have to be derived again from the top's tree, with the partition signed off
on them.
