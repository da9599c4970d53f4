r05: partition routed and through a whole sign-off run
======================================================

The partition of run r03 taken on through global and detailed routing, fill and GDS (``make part-final``,
14 min 45 s on 4 threads), then ``signoff run signoff/ntff_part.toml`` on 6 cores (about 17 minutes).
The scan chains are not stitched, and the run predates the crossing entries that followed from it.

.. image:: r05_part_final.png

Verdict: ``SIGNOFF FAIL ntff_part (not signed off): 20 passed; failed: mutants, gatesim, equiv, rtl,
structure, crossings, electrical, constrained, record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, all modes (func, bist)
     - +0.721 ns
   * - hold slack, fast corner
     - +0.015 ns
   * - clock latency / skew
     - 1.80 ns / 0.34 ns
   * - power (test=workload, typical corner)
     - 54.0 mW (13.8 mW clock, 3.4 mW SRAMs)
   * - static IR drop, fed over the TopMetal1 pins
     - 0.029% (0.34 mV), limit 1.25%
   * - wire length
     - 1.80 m, Metal5 0.67 m, Metal3 0.56 m
   * - logic cells / placed cells
     - 22,387 / 28,821
   * - DRC (KLayout, main and extra rules), LVS, routing, antenna
     - clean

What failed, and why:

- ``structure``, ``constrained``, ``equiv``, ``rtl`` and ``gatesim`` on the final netlist all come from
  the unstitched scan flops: 8,038 scan-data and scan-enable pins have no driver, so they float in the
  gate-level simulation (``response for 0000 without a request`` at cycle 31 of every run) and the
  register next-state functions differ from the synthesized netlist. Gate simulation of the synthesized
  netlist passes. The fix is to stitch the chains, which is the next flow step.
- ``crossings``: ``rst_n`` into the partition's synchronizer had no ``[[crossing]]`` entry, and in shift
  mode ``test_mode`` bypasses it. Both are now listed with their reasons.
- ``electrical``: 926 pins over the 0.6 ns slew limit at the slow corner, the worst on ``ft_scan_out``
  (1.25 ns), which are bare wires across the partition; ``A_DOUT`` of one SRAM drives 66.7 fF against
  64 fF; and ``ft_scan_in`` meets logic with no buffer. The feedthrough scan wires need a buffer at each
  end, and the SRAM outputs a capture register closer to the macro.
- ``mutants``: 13 of 20 control mutants caught (bar 14), since the partition draw reaches the
  configuration bus, the feedthrough's reset and the reset synchronizer, which the top's draw does not.
- ``record``: no ``runs/signoff.csv`` yet.

The IR figure is optimistic: the partition is fed over every one of its 399 TopMetal1 pin shapes, as the
top's TopMetal2 straps will feed it. The current-density check against the LEF's limits is not written
yet.
