r24: the top on the 6:1 strip, on the partition of run r23
==========================================================

This is the top of this landing: the floorplan of run r22 (6:1 strip, partitions clear of the corridor's
top rail, pin groups on the middle), the readout's response select from its dispatch history, buffered
row-buffer read data, and setup repair 0.4 ns higher in the flow and 0.5 ns higher in the ECO stage. It
was routed on views of the partition's base database of run r23 (``PART_VARIANT=base``), since the
partition's ECO stage did not converge in time.

.. image:: r24_top_final.png

The ECO stage found no setup miss within its 0.5 ns margin and no pin over a limit. It put 8 hold buffers
on the row buffers' data and BIST address pins (-0.066 ns with the flow's parasitics), and detailed
routing went from 293 violations to none.

The whole sign-off run left out DRC and LVS (``--only`` every other check), so that it could end in
time for this landing. It passed 28 checks:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  levels       0 of 1 items passed
         fail ntff_part: build/signoff/ntff_part/report.json says FAIL, but changed since: rtl/ntff_readout.sv

LVS then passed in a run of its own (``--only lvs``, 20 minutes). DRC has not run on this database.

The levels check fails because the partition is not signed off (its electrical check is open, run r23)
and because the readout's simulation-only assertion changed after the partition's run. That change
makes the assertion wait for a reset of four cycles, since gate-level runs start every register at
random. The synthesised logic is the same.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r21 (after its ECO)
     - r22 (after its ECO)
     - r24 (after its ECO)
   * - Setup, slow corner
     - -0.042 ns
     - -0.009 ns
     - +0.152 ns (``bus_addr[1]`` to ``pairs[7]``)
   * - Hold, fast corner
     - +0.061 ns
     - +0.055 ns
     - +0.037 ns
   * - Pins over a slew or capacitance limit
     - 5 and 4
     - 0 and 0
     - 0 and 0 (worst slew 0.436 ns against 0.595 ns)
   * - Routing
     - 4 Metal1 shorts
     - clean
     - clean
   * - IR drop (VSS)
     - 0.31%
     - not run
     - 0.32%
   * - Mutants
     - 29 of 30, 18 of 20
     - not run
     - 30 of 30, 19 of 20
   * - Power
     - n/a
     - not run
     - 156.6 mW

Flat timing (``make flat-sta``) across both levels with extracted parasitics of both:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +0.152 ns
     - +0.172 ns
     - +3.029 ns
     - +0.019 ns
   * - shift
     - +8.603 ns
     - +0.172 ns
     - +9.464 ns
     - +0.019 ns
   * - bist
     - +0.152 ns
     - +0.172 ns
     - +3.027 ns
     - +0.019 ns

Every link and response port keeps its budget in every copy, and in shift mode the scan ports keep their
16 ns. In func and bist mode the scan ports still carry the 4.0 ns link budget, which the top's scan wires
do not keep, so the check fails there:

.. code-block:: text

   FAIL: scan_in (in) setup uses 7.788 ns at u_part3 against a budget of 4.000 ns
   FAIL: scan_out (out) setup uses 2.188 ns at u_part3 against a budget of 5.700 ns

Those paths are not used in either mode (``scan_en`` is 0), so the functional budget on them is
pessimistic rather than wrong timing. Giving them a budget that says so needs a change to the partition's
func and bist constraints and a new sign-off run of it.

The project's own checks on the final outputs of runs r23 and r24:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - pass, all 30 chains on the final netlists (top chains of 962 and 90 flops among them)
   * - ``make latency-netlist``
     - pass, 12 cycles at all eight banks
   * - ``make current-density``
     - pass, worst 12.7% of the limit in the partition and 26.4% in the top (Metal1)
   * - ``make part-check-floorplan``, ``make top-check-floorplan``
     - pass
   * - ``make xprop``
     - pass
   * - ``make flat-sta``
     - fail, on the scan ports' budget in func and bist only (above)
   * - ``make top-clock-skew``
     - fail: the partitions' register means lie 0.166 to 0.221 ns after the top's at the slow corner,
       against 0.15 ns (0.062 ns in run r18); the script stops before the fast corner
   * - ``make handoff``
     - pass, both levels, with manifests naming this run and its commit

The clock skew miss is not yet analysed. The trunk in ``flow/ntff_top/clock_trunk.tcl`` balances the
partitions against the top on the partition's views, and the partition's insertion delay in its views of
run r23 is 1.74 to 2.30 ns.
