r03: partition at NFREQ 5 through the clock tree
================================================

The partition with ``NFREQ = 5``, the registered BIST compare and the supply connection after repair,
from ``make part-cts`` (4 threads, 2 min 8 s from synthesis). Slow corner (1.08 V, 125 C) for setup with
5% derates and 0.3 ns uncertainty, fast corner for hold, placement parasitics.

.. image:: r03_part_cts.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Std-cell area (um2)
     - Std-cell utilization
     - WNS / TNS (ns)
     - Hold (ns)
   * - global placement (scan flops in)
     - 443,031
     - 44.7%
     - n/a
     - n/a
   * - placed, after repair_design
     - 475,389
     - 48.0%
     - +0.290 / 0 (before the BIST compare was registered)
     - n/a
   * - after the tree and repair
     - 523,197
     - 52.8%
     - +0.244 / 0
     - +0.053

Utilization counts standard cells over the core less the SRAMs and their 10 um halos (991,288 um2).
From the timing report after the tree::

    worst slack max 0.244
    tns max 0.000
    worst slack min 0.053
    u_phasor/accumulator[35]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.55   11.31    0.24 (MET)

The worst path is now the rotator's accumulator; the BIST compare left the top of the list once it read
registered data. The tree step inserted 449 hold buffers (plan: about 550). The floorplan check passes
with no supply pin left off the grid.

The partition's standard-cell utilization at global placement is 44.7%, under the 52% that the outline
must give at RTL freeze. The outline stays at the plan's first cut until the freeze.

Not run: global and detailed routing of this database, sign-off.
