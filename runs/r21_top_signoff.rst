r21: top level on the partition of run r19, whole sign-off run and an ECO round
===============================================================================

``make top-part-views top-final`` on the partition's ECO database (run r19), with the flow of run r18,
then ``signoff run signoff/ntff_top.toml`` on the routed GDS, then ``make top-eco`` and ``signoff run
--only slack,electrical`` on its result. The top's flow took 29.5 minutes on 4 threads, its ECO round 9.

.. image:: r21_top_final.png

Placement was the same as in run r18, to the last bit, but the tree and the repairs saw the new
partition views, and detailed routing lengthened some nets of the point FIFO's control to 840 to
1,330 um. Global route had read +0.166 ns.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Before the ECO round
     - After the ECO round
   * - Setup, slow corner
     - -1.363 ns, 5 endpoints, ``enable_count[2]`` to ``u_point_fifo/head_data[77]``
     - -0.042 ns, 1 endpoint, ``u_part2/ft_rsp_valid[1]`` to ``u_readout/rd_data[61]``
   * - Hold, fast corner
     - met
     - +0.061 ns
   * - Pins over the Liberty slew limit
     - 14, worst 3.29 ns (2.51)
     - 5, worst 3.29 ns
   * - Pins over the capacitance limit
     - 5, worst 350 fF (300)
     - 4, worst 340 fF
   * - Standard-cell area
     - 567,553 um2
     - 567,631 um2

The ECO round resized 2 cells and inserted 4 buffers for slew and capacitance, then repaired setup,
and 17 nets were routed again. Its repairs work on the flow's own extraction, which did not show the remaining slew misses
in the face averager.

The whole run, of the database before the ECO round, passed design, size, structure, equivalence,
antenna, placement, crossings, grid, parasitics, corners, bench, RTL, clocks, constrained, exceptions,
sdc, macros, gate-level simulation, power, coverage, IR drop (0.31%), LVS (with the partition's own
run as its inside) and mutants. It failed slack and electrical as above, and routing on four shorts:
the corridor's top Metal1 rail runs from y = 30.02 to 30.46 um, and each partition's abstract
obstruction starts at y = 30.24 um. DRC passed after 104 minutes, and levels stays open while the
partition's own run is. The verdict was SIGNOFF FAIL with 27 checks passed, since the top's misses
were not yet on the pending list.

Own checks on the sign-off outputs of runs r19 and r21:

- ``make flat-sta``: setup -1.363 ns in func at the slow corner (the path above), +0.278 ns in bist,
  hold +0.048 ns at the fast corner in every mode. Its budget check fails: the partitions' scan inputs
  see up to 7.65 ns of the top against their 4.0 ns, the scan outputs leave less than 5.7 ns, and
  ``rsp_valid``, ``rsp_data`` and ``ovf`` hold 0.089 to 0.112 ns against 0.05 ns.
- ``make latency-netlist``: 12 cycles at all eight banks on both final netlists.
- ``make scan-sim``: all 30 chains shift on both final netlists, the top's five ``clk`` chains of 951 or
  952 flops and its ``pclk`` chain of 90.
- ``make current-density``: worst 22.3% of the LEF limit in the partition and 25.4% at the top, both on
  Metal1.
- ``make top-clock-skew`` (run r18, the same trunk): 0.062 ns at the slow corner and 0.082 ns at the
  fast one, against 0.15 ns.
