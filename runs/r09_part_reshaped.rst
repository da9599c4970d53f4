r09: partition with the free area moved into the channel, whole sign-off run OPEN
====================================================================================

Run r08 showed that the channel was too small for the two lanes and the phasor unit. The frozen outline
keeps the free area of run r08 and moves it from the inner strip into the channel: the strip goes from
285.15 to 170.43 um and the channel from 381.97 to 468.91 um. The partition is now 1,583.52 x 1,270.08
um, at 51.9% standard-cell utilization (852,864 um2 free, 443,031 um2 of cells after global placement).
The router reserve is 0.6, 0.35, 0.1 and 0.05 on Metal2 to Metal5. ``make part-final``, then ``signoff
run signoff/ntff_part.toml``.

.. image:: r09_part_modules.png

The phasor unit (red) now sits in the channel beside lane 1 (green), with a small part in the strip's
north arm, and lane 1 still reaches into the south arm. Global routing had no overflow, and detailed
routing converged in half the time of run r08 (3,656 violations after the first pass, 0 after the
seventh stubborn-tile pass).

.. image:: r09_part_final.png

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r08
     - r09
   * - Setup, func and bist, slow corner
     - -2.21 ns, 32 endpoints
     - -1.48 ns, 39 endpoints, ``forward_first`` to ``result_re[0]`` in lane 1
   * - Hold, fast corner
     - +0.028 ns
     - -0.025 ns, 15 endpoints, lane 0 ``result_clear`` to the SRAM's ``B_DIN``
   * - Pins over 0.6 ns of slew, slow corner
     - 681, worst 7.60 ns
     - 351, worst 2.39 ns (a phasor clock-gate enable)
   * - Pins over their capacitance limit
     - 10, worst 594 fF
     - 2, ``A_DOUT[16]`` of lane 1's real SRAM at 72.3 fF (64)
   * - Cell area after routing
     - 571,160 um2
     - 580,085 um2
   * - Static IR drop, power on the workload
     - 0.042%, 30.0 mW
     - 0.022%, 30.9 mW
   * - Clock skew and latency
     -
     - 0.419 ns and 2.005 ns

Every other check passes: lock, design, size, structure, placement, equiv, antenna, grid, crossings,
macros, routing, bench, rtl, coverage (100% lines, 99.2% branches), parasitics, corners, lvs,
constrained, sdc, power, ir, gatesim, mutants (26 of 30, 15 of 20) and drc. The verdict is
``SIGNOFF OPEN``, with slack, electrical and record on the pending list.

What is left has two causes. The worst slew is on clock-gate enables in the phasor unit, because the
tree builder moves each gate to its registers after the placement repairs, and nothing repairs the
enable wire again. The setup miss is lane 1's forward-and-add cycle, whose cells are split between the
channel and the south arm. A repair of slew and wire length after the tree follows in run r10. The ECO
stage on the routed database (``make part-eco``) is written but did not finish on run r08's database,
where its incremental reroute of 1,725 nets ran into the congested corner; it has not been run on this
one.
