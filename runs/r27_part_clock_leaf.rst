r27: partition ECO stage with a clock leaf split, and the partition's budgets for the padded top
================================================================================================

The ECO database of run r25 passed every physical check but one: a clock pin at 178 ps against the
150 ps clock slew limit at the typical corner. Flat timing of runs r25 and r26 met every path but failed
two kinds of partition budget. This run fixes both and signs the partition off on the ECO database.

Clock slew: cause
-----------------

The pin is on a leaf of the phasor unit's gated configuration clock ``g_freq[0].g_config[3]``: an
``sg13g2_buf_16`` (``clkbuf_2_2_0_...gated_clk``, at 1,448 / 837 um) drives five registers spread over
300 x 230 um of the north arm, on 0.202 pF of routed wire. The configuration registers stand beside the
logic that reads them, so a gated group of five is as spread as its readers. The tree builder sized the
leaf on its Steiner estimate; routed, the far registers read (ECO database of run r25, routed parasitics):

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Distance from the driver
     - Slow corner
     - Typical corner (sign-off)
   * - ``value[1]``
     - 218 um
     - 198.9 ps
     - 178.2 ps
   * - ``value[2]``
     - 288 um
     - 171.2 ps
     - 148.8 ps
   * - ``value[14]``
     - 158 um
     - 155.2 ps
     - 131.3 ps

The next worst clock pin of the partition was at 111 ps typical (an SRAM's ``A_CLK``). The ECO stage
repairs data nets only, so it never saw this leaf.

Clock slew: fix
---------------

``flow/ntff_part/eco_clock_leaves.tcl``, the partition's ``ECO_PRE_REPAIR_TCL``, runs in the ECO session
on the routed parasitics before the repairs. A clock pin over 150 ps at the slow corner marks its leaf (the
slow corner reads 12 to 16% over the typical one on these pins, which is the margin), and the far half
of that leaf's registers by distance from the driver move to a new ``sg13g2_buf_16`` at their centre.
The hold repair that follows sees the added delay. In this run:

.. code-block:: text

   eco clock: u_phasor/g_freq[0].g_config[3].value[14]$_DFF_PN0_/CLK at 157.7 ps (slow) on clknet_2_2_0_u_phasor/g_freq[0].g_config[3].gated_clk
   eco clock: u_phasor/g_freq[0].g_config[3].value[1]$_DFF_PN0_/CLK at 201.3 ps (slow) on clknet_2_2_0_u_phasor/g_freq[0].g_config[3].gated_clk
   eco clock: u_phasor/g_freq[0].g_config[3].value[2]$_DFF_PN0_/CLK at 173.7 ps (slow) on clknet_2_2_0_u_phasor/g_freq[0].g_config[3].gated_clk
   eco clock: clknet_2_2_0_u_phasor/g_freq[0].g_config[3].gated_clk, 3 of 5 registers to a sg13g2_buf_16 at (1339.5, 710.6) um
   clock buffers for leaves over the limit: 1

The rest of the stage did what it did in run r25: 5 cells resized, 4 buffers on 6 nets, a buffer beside 2
drivers left over a limit, 3 hold buffers; 24 nets lost their wires. Detailed routing went from 2,912
violations to none in 17 iterations, and one antenna round (2 nets) from 198 to none in 4. The stage
took 50 minutes on 10 threads; in run r25 its detailed routing alone took 28 iterations and about 100 minutes. Only the ECO
stage was run again: the base database is run r25's (the stages before the ECO do not read the new
script, and the partition's fresh-start sum now leaves out what only the ECO stage reads).

Budgets
-------

Flat timing of runs r25 and r26 (``make flat-sta``) met every path in every mode, and failed on budgets:

.. code-block:: text

   FAIL: bist_done (out) hold uses 0.217 ns at u_part1 against a budget of 0.050 ns
   FAIL: ovf (out) hold uses 0.226 ns at u_part2 against a budget of 0.150 ns
   FAIL: rsp_data (out) hold uses 0.249 ns at u_part1 against a budget of 0.150 ns
   FAIL: scan_in (in) setup uses 7.131 ns at u_part3 against a budget of 4.000 ns
   FAIL: ft_scan_in (in) setup uses 6.453 ns at u_part2 against a budget of 4.000 ns
   FAIL: scan_out (out) setup uses 2.630 ns at u_part3 against a budget of 5.700 ns
   FAIL: ret_scan_out (out) setup uses 3.518 ns at u_part2 against a budget of 5.700 ns

Both are budgets that no longer say what the two sides need, and both are changed in
``constraints/ntff_part_ports.sdc``, which the flow and every mode read:

- Output hold. Since run r26 the top's trunk is padded to the partitions' insertion delay, so the top's
  readout and BIST registers sit later in the clock than the partition's reference register. The
  partition gives more than the top needs: at the fast corner, its worst corner for hold, ``rsp_data``
  holds 0.297 ns past the reference edge, ``ovf`` 0.40 and ``bist_fail`` 0.35 (ECO database of run r25).
  The budgets are now 0.27 ns for ``rsp_*`` and ``ovf`` and 0.25 ns for ``bist_done`` and ``bist_fail``,
  between the two. The onward links to the neighbour copy keep 0.15 ns.
- Scan at the functional period. In func and bist, ``scan_en`` is 0 and no scan data is captured, but
  the scan flops' scan-data checks have no condition in the Liberty, so they are timed at 10 ns. The
  chains run from copy to copy through the top, and the budgets now split the period as those wires need
  it: ``scan_in`` 7.5 ns in and ``scan_out`` 7.5 ns out, ``ft_scan_in`` 6.7 and ``ft_scan_out`` 1.85,
  ``ret_scan_in`` 2.0 and ``ret_scan_out`` 6.5. Inside, ``scan_in`` reaches its first flop in 1.0 ns, the
  last flop of a chain drives ``scan_out`` 1.1 ns after its edge, and each feedthrough takes 1.0 ns at
  the slow corner. Shift mode keeps its 16 ns.

Read on the ECO database of run r25 with sign-off's parasitics, the partition kept the new budgets with
0.164 ns of setup (``ft_scan_out[1]``, slow corner) and 0.027 ns of output hold (``rsp_data[57]``, fast
corner) to spare, and ``make flat-sta`` on runs r25 and r26 then passed in every mode and corner with no budget
over. A false path on the scan ports in func and bist was the other way; sign-off keeps a hold check on
every clocked port, so it would have failed there.

The base stages of this run were built with the old budget set (run r25); the ECO stage and sign-off
read the new one. The base database already kept the new budgets, so a rebuild from the committed files
is not expected to differ in them, but it has not been run.

Sign-off
--------

The first whole run on the ECO database failed only on two items: the stale pending row for clock slew
(nothing failed under it) and the sdc check's port bars, which held every port to at least 4.0 ns, so
that ``ret_scan_in`` (2.0 ns in) and ``ft_scan_out`` (1.85 ns out) in func and bist were below them. The
partition's own configuration now gives those two feedthrough ends the bars of the split, in func and
bist only, with the reason. The second whole run (``signoff run signoff/ntff_part.toml -j 4 --record``):

.. code-block:: text

   SIGNOFF PASS ntff_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_step_cycles=1019 bench_readout_latency=9 synth_cells=23563 die_area_um2=2.0112e+06 core_area_um2=1.9968e+06 cell_area_um2=5.7753e+05 wire_length_um=2.0653e+06 power_mw=30.085 period_ns=10 setup_slack_ns=0.16637 hold_slack_ns=0.026973 timed_endpoints=34860 exceptions=10 excepted_endpoints=16 max_delays_ns=10

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r25 (base)
     - r27 (ECO)
   * - Setup, slow corner
     - +0.694 ns
     - +0.166 ns (``ft_scan_in[1]`` to ``ft_scan_out[1]``, the new scan split); +0.570 ns to a register
   * - Hold, fast corner
     - +0.027 ns
     - +0.027 ns (``rsp_data[57]`` against its new 0.27 ns budget); +0.047 ns to a register
   * - Pins over a slew or capacitance limit
     - 12 slew pins (slow), 1 (fast)
     - 0 at every corner; worst slew 0.578 ns of 0.6 (slow)
   * - Clock pins over 150 ps, typical corner
     - 2, 180 ps
     - 0, worst 107.7 ps
   * - Standard-cell area
     - 577,308 um2
     - 577,525 um2
   * - Power, IR drop
     - 30.09 mW, 0.031%
     - 30.09 mW, 0.031%
   * - Mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

DRC (862 rules, no marker), LVS, antennas, routing, gate-level simulation on the synthesised and final
netlists from four starts each, equivalence, the RTL check and crossings pass.

.. image:: r27_part_final.png

Budgets again, on the top of run r28
------------------------------------

``make flat-sta`` on runs r27 and r28 met every path (setup +0.217 ns at the slow corner, hold +0.047 ns
at the fast one) and failed on budgets again:

.. code-block:: text

   FAIL: bist_done (out) hold uses 0.328 ns at u_part1 against a budget of 0.250 ns
   FAIL: bist_fail (out) hold uses 0.337 ns at u_part2 against a budget of 0.250 ns
   FAIL: ft_rsp_data (out) setup uses 3.567 ns at u_part1 against a budget of 3.600 ns
   FAIL: ovf (out) hold uses 0.341 ns at u_part2 against a budget of 0.270 ns
   FAIL: rsp_data (out) hold uses 0.352 ns at u_part1 against a budget of 0.270 ns

The top of run r28 has its registers 0.068 to 0.096 ns after the partitions' means at the slow corner and
0.058 to 0.072 ns before them at the fast one (its pad adds 0.156 and 0.066 ns). So the hold that the top
needs at the slow corner (0.352 ns for ``rsp_data``) is more than the partition gives at the fast corner
(0.297 ns), while at its own corner each side has plenty (the top needs 0.141 ns at the fast corner, the
partition gives 0.748 ns at the slow one). No single figure lies between both, so the hold budgets of
``rsp_*``, ``ovf``, ``bist_done`` and ``bist_fail`` now follow the corner: 0.40 ns at sign-off's slow
corner (``SIGNOFF_CORNER``), 0.27 and 0.25 ns at the others and in the flow; ``make flat-sta`` sets the
same variable, so it reads the budget of the corner that it times. The far responses, which cross the
top's centre from the inner copy's ``ft_rsp_*`` to the readout's output register, now get 3.1 ns to the
pin (output delay 6.6 ns); the feedthrough register drives them 2.05 ns after its edge.

The third whole run, on the same ECO database with these budgets, into its own folder while the top's
ran:

.. code-block:: text

   SIGNOFF PASS ntff_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Output hold to spare: 0.348 ns (slow, against 0.40), 0.187 ns (typical) and 0.027 ns (fast), all on
``rsp_data[57]``; setup is unchanged at +0.166 ns. It replaced the second run's folder after the top's
run, whose levels check read the second run (the same GDS and RTL).
