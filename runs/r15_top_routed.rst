r15: top level routed with a wider centre region
================================================

As run r14, with the centre region 920.16 um wide instead of 800.16 um, which leaves 197 um east of the
row buffers. The partition views were still those of its tree database. ``make top-final`` took 47.6
minutes on 4 threads: global route 8.0, detailed route 32.0, the final report 2.0.

.. image:: r15_top_routed.png

Global routing finished with no overflow::

    Metal2          112132         54372           48.49%             0 /  0 /  0
    Metal4          278329         53220           19.12%             0 /  0 /  0
    Total           950250        262580           27.63%             0 /  0 /  0

Repair at global route ended at +0.067 ns setup and +0.052 ns hold with 44 more hold buffers. Antenna
repair inserted 68 diodes. Detailed routing ended with 0 violations, and once more after its antenna
round::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The final report, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup (slow corner)
     - -0.014 ns, ``u_core_reset_sync/u_sync/q`` to ``u_readout/g_entry[8].data_q[40]``
   * - Hold (fast corner)
     - +0.016 ns
   * - Slew
     - 34 pins over the Liberty limit, worst 3.21 ns against 2.51 ns, on single-load wires of the readout
       up to 830 um long (``u_readout/_5472_``, an ``sg13g2_o21ai_1``)
   * - Hold buffers
     - 165 after the tree, 44 at global route

``make top-clock-skew`` on the routed database, with its extracted parasitics, found the partitions'
registers 0.10 to 0.13 ns earlier than the top's at the slow corner, although the trunk had balanced
them within 0.04 ns on placement estimates. The trunk's branches had run 10 stages over 2.26 mm each,
while the tree of the centre region hung straight off the pin, and the extraction found less load on
those long wires than the estimate. In run r16 the centre region's tree gets a branch of the same
length, the setup and slew repairs get margins, and the partition views come from its final database.

The GDS of this run is not valid: the partition had been re-implemented at 1,583.52 x 1,270.08 um by
then, and the merge took its new GDS against the old abstract.
