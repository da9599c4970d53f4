r08: partition at 52% with stitched scan, routed and signed off with the channel corner detoured
==================================================================================================

The partition with the RTL-freeze outline of the time (channel lowered by 22 rows to 381.97 um, inner
strip 285.15 um, 1,698.24 x 1,183.14 um, 52.1% standard-cell utilization), scan stitched by
``flow/common/scan_stitch.tcl`` (six chains of 669 and 670 flops), a second ``repair_design`` with a
600 um wire limit and 20% margins, and a diode at every input. ``make part-final``, then ``signoff run
signoff/ntff_part.toml``.

.. image:: r08_part_modules.png

Lane 0 is blue, lane 1 green, the phasor unit red. The channel (648,000 um2) is smaller than what the
two lanes and the phasor unit need at the placer's density (about 666,000 um2), so the placer split the
phasor unit between the channel and the north arm of the inner strip, and lane 1 between the channel and
the south arm. Every net between those halves turns the corner where the channel meets the strip.

Global routing first overflowed there (65 tiles at 0.65/0.5/0.15/0.1 on Metal2 to Metal5, then 122
with the scan chains in at 0.65/0.35/0.15/0.05). At 0.6/0.3/0.05/0 it routed with no overflow, but the
incremental reroute after the global-route repairs stopped on the same corner::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With those repairs skipped, detailed routing needed 30 minutes of stubborn-tile passes at the corner and
ended with 0 violations, but with long detours there::

    Net u_phasor/g_freq[0].g_config[5].enable
     Wire capacitance: 0.528
     Driver pins  u_phasor/_10051_/Y output (sg13g2_nor2_1) (1535, 750)
     Load pins    u_phasor/g_freq[0].g_config[5].u_gate/u_icg/GATE (1262, 626)

Sign-off (``build/signoff/ntff_part``, not kept):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc, lvs, routing, antenna, grid, ir, power, placement, macros, clocks, sdc, exceptions, corners
     - pass (IR drop 0.042%, 30.0 mW on the workload)
   * - structure, equiv, rtl, gatesim, constrained, crossings
     - pass on the design; they failed the run only because their pending rows from run r05 were still
       listed
   * - slack
     - setup -2.21 ns (func and bist, slow), 32 endpoints in lane 1, ``forward_memory`` to
       ``result_re[27]``; ``ret_scan_in[5]`` to ``ret_scan_out[5]`` -0.067 ns; hold +0.028 ns
   * - electrical
     - 681 pins over 0.6 ns of slew at the slow corner, worst 7.60 ns at a phasor clock-gate enable,
       10 over their capacitance limit, worst 594 fF
   * - bench, coverage, mutants
     - pass (26 of 30 and 15 of 20)

An ECO round on this database (``make part-eco``: repairs with the routed parasitics, then an incremental
reroute of the 1,725 nets they touched) was started; its global route ran into the same corner.

The fix is in the outline, not in the router: run r09 narrows the inner strip to 170 um and raises the
channel to keep 52%, so that the lanes and the phasor unit fit in the channel.
