r19: partition placed with timing weights, repaired after global route and by one ECO round
===========================================================================================

In run r10 lane 1 missed its forward-and-add cycle by 1.67 ns at sign-off, while lane 0 met the same
RTL with 1.5 ns to spare. The placer had put the phasor unit over lane 1's macros and split lane 1
between the channel and the strip's south arm, and the nets between the halves ran up to 150 fF.
Regions for the two lanes and the phasor unit were tried first and dropped: the global placer counts
every macro into each region's fixed area, reported a utilization of -15% and diverged (GPL-0305).
This run places with ``GPL_TIMING_DRIVEN = 1`` on the frozen outline, three tries in all.

.. image:: r19_part_modules.png

Lane 0 (blue) fills the outer half of the channel, the phasor unit (red) the upper inner half and the
north arm, and lane 1 (green) the lower inner half and the south arm.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - a
     - timing weights, density 0.6
     - placed slack of the result registers +1.37 ns (lane 0) and +1.47 ns (lane 1), against +0.69 and
       -1.28 ns in run r10 (placement parasitics); global route overflowed by 114 at x = 1,300 to 1,500 um,
       y = 800 to 900 um, where the channel meets the north arm
   * - b
     - density 0.55
     - +1.04 and +0.67 ns placed; global route with no overflow; sign-off setup +0.184 ns, hold -0.104 ns
       (13 scan-data endpoints of the phasor unit), 198 pins over the slew limit, worst 1.72 ns
   * - c
     - repairs after global route (``SKIP_INCREMENTAL_REPAIR = 0``), then ``make part-eco``
     - the repairs inserted 77 buffers on 84 nets and 188 hold buffers, and their incremental reroute
       converged; the ECO round resized 28 cells and inserted 13 buffers and 1 hold buffer

The cell area counted for utilization is unchanged at 442,920 um2 (51.9%): the timing-driven placer's
own repair adds 3,708 buffers inside global placement, and ``scripts/check_floorplan.py`` now counts
the cells and sizes before it (``--before-odb``).

A phasor net of try b shows what the slew misses are: from ``u_phasor/place10399`` at (1,419, 962) um in
the north arm to a buffer at (1,139, 841) um, 400 um apart, it was routed over 1,876 um and carried
452 fF. The router detours round the channel's inner end, where the arm's nets, the lane's SRAM pins
and the link pins meet.

The ECO stage now locks every cell that it did not resize while it legalizes the new ones, so 61 nets
lost their wires instead of 925, and the incremental global route that stalled in run r08 finished in
seconds. Its detailed route took 24 minutes on 8 threads and ended with 0 violations.

.. image:: r19_part_final.png

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r10
     - r19 try b
     - r19 final (after the ECO)
   * - Setup, slow corner
     - -1.671 ns
     - +0.184 ns
     - +0.174 ns
   * - Hold, fast corner
     - -0.012 ns
     - -0.104 ns
     - +0.048 ns
   * - Pins over 0.6 ns of slew, slow corner
     - 124, worst 1.02 ns
     - 198, worst 1.72 ns
     - 18, worst 1.26 ns
   * - Pins over their capacitance limit
     - 1 (69.4 fF)
     - 1 (72.5 fF)
     - 2, ``A_DOUT[21]`` at 73.4 fF and ``A_DOUT[18]`` at 69.1 fF (64)
   * - Standard-cell area
     - n/a
     - 558,830 um2
     - 563,547 um2

``make part-final`` took 45.9 minutes for try c on 8 threads (detailed route 34.5), and ``make
part-eco`` about 28 minutes.
