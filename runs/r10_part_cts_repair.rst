r10: partition with slew and wire-length repair after the clock tree
=====================================================================

Run r09's worst slews were on clock-gate enables in the phasor unit: the tree builder moves each gate to
its registers after the placement repairs, which left 400 um enable wires behind a ``nor2_1``. The
partition's tree hook (``flow/ntff_part/cts.tcl``) now runs ``repair_design`` with the 600 um wire
limit and 20% margins again before timing repair. The run restarted from run r09's placement, which
is unchanged, and went through ``make part-final``. Only ``signoff run --only slack,electrical`` was run
on it (``build/signoff/part_r10``); the whole sign-off run of the outline is run r09.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted, func)
     - r09
     - r10
   * - Pins over 0.6 ns of slew, slow corner
     - 351, worst 2.39 ns
     - 124, worst 1.02 ns (an inverter in lane 1's real SRAM wrapper)
   * - Pins over their capacitance limit, slow corner
     - 2, worst 72.3 fF
     - 1, ``A_DOUT[16]`` of lane 1's real SRAM at 69.4 fF (64)
   * - Setup, slow corner
     - -1.48 ns, 39 endpoints
     - -1.67 ns, 42 endpoints, the same ``forward_first`` to ``result_re[0]`` path
   * - Hold, fast corner
     - -0.025 ns, 15 endpoints
     - -0.012 ns, 12 endpoints
   * - Routed slew misses in the flow's own final report
     - 283
     - 66

Detailed routing converged to 0 violations, as in run r09. The slew fix holds. The setup miss is the
forward-and-add cycle of lane 1, whose cells sit partly in the strip's south arm, and it moved by
0.2 ns with the placement noise of the new repair. Not run on this database: the rest of sign-off,
the ECO stage, and the views for the top.
