r29: the whole run, ``make signoff`` from a clean checkout, and release 1.0
============================================================================

Runs r27 and r28 were signed off step by step, with the partition's ECO stage on a base database of
run r25 that predates the last port budgets. This run rebuilds both levels from clean clones of the
repository with ``make signoff``. Three attempts stopped in the partition's global route, the fourth in
the partition's ECO stage, which routed slowly among the phasor's clocks. The fifth, with the phasor's
gated clocks off the tree's double-spacing rule, routed both levels and failed the partition's
sign-off on slew. The sixth, with a round on extracted wires at the end of the ECO stage, passed:
both levels SIGNOFF PASS and every own check, from a clean clone of commit c7e7192. Each attempt
started from an empty ``build/``.

Attempt a: GRT-0232 in the repair rounds
----------------------------------------

The first attempt (commit e7d7155) stopped 10 minutes into the partition's global route, in the first
repair round of ``flow/ntff_part/post_global_route.tcl``. The stage's full route had ended with no
overflow, and its own repairs and antenna round (42 violations, 32 jumpers, 15 diodes) had passed:

.. code-block:: text

   post global route: 66 slew and 0 capacitance pins over their limits
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   [WARNING GRT-0704] Try reduce the layer adjustment from 35% to 22%
   [WARNING EST-0165] Exception during parasitic update: GRT-0232.
   Error: global_route.tcl, 121 GRT-0232

The congestion report named three gcells one track over, all vertical, among the phasor's gated
configuration clocks north of the channel's inner end:

.. code-block:: text

   violation type: Vertical congestion
     comment: capacity:12 usage:13 overflow:1
     bbox = (1418.4000, 871.2000) - (1425.6000, 878.4000) on Layer -

Run r25 had passed the same rounds with the same script. The new port budgets move the timing-driven
placement, and with it this spot. ``make signoff`` then ran the partition's views from its CTS
database and built the top on them, since nothing stopped a step whose inputs had failed. It now
runs no step after a failed one, and lists that step as failed.

Attempt b: the same error from the resizer
------------------------------------------

Letting ``global_route -end_incremental`` go on over capacity did not help (commit a31a04c). Two side
runs of the stage from attempt b's CTS database, with markers in the hook, placed the error inside the
round's first ``repair_design``, before any incremental reroute of the hook's own:

.. code-block:: text

   post global route: 66 slew and 0 capacitance pins over their limits
   DEBUG-repair_design
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The resizer reroutes the nets that the stage's antenna repair changed when it first updates
parasitics, with the router's own setting, which does not allow congestion. The hook now sets it at
its start (an empty incremental pair with ``-allow_congestion``), and each round reports the gcells
left over capacity.

Attempt c: a stalled antenna repair
-----------------------------------

With that (commit 1e58a16) the rounds ran clean of overflow:

.. code-block:: text

   post global route round1: 0 gcells over capacity
   post global route round 1: 53 cells added; 110 slew and 0 capacitance pins over their limits
   post global route round 3: 42 cells added; 88 slew and 0 capacitance pins over their limits
   post global route: timing repair (setup -0.120, hold 0.091)
   post global route after timing repair: 79 slew and 0 capacitance pins over their limits

The hook's last step, an antenna repair of the five violations on the new wires, then inserted six
diodes, took the non-default rule off 13 of the phasor's clock nets (GRT-0273), and wrote nothing more
for ten minutes at one thread. It was stopped. The flow repairs antennas after detailed routing anyway
(five rounds), and the ECO stage has its own round, so the hook now only reports them.

The slew count rising over the rounds, against 65, 26, 18 and 20 in run r25, was seen and not
followed up: the ECO stage repairs slew and capacitance on the routed parasitics, and sign-off judges
the result.

Why the partition routes harder than in run r25
-----------------------------------------------

The same inputs but the port budgets give a partition that is much harder to route at the channel's
inner end. Route guides of the final global route, by ``scripts/congestion_map.py`` (7.2 um gcells):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r25 (earlier budgets)
     - Run r29, attempt d
   * - Nets at the first global route
     - 31,725
     - 31,942
   * - Global-route wire length
     - 2,584,195 um
     - 2,644,005 um
   * - Cells added by the hook's repair rounds
     - 92
     - 157
   * - Gcells over 90% of their tracks
     - 463
     - 856
   * - Detailed routing, then the antenna round
     - 13 iterations to 0, then 4
     - 27 iterations to 0, then 8

.. image:: r25_part_grt_congestion.png
   :width: 45%
.. image:: r29_part_grt_congestion.png
   :width: 45%

The cells in the hot box (x 1,150 to 1,583 um, y 560 to 900 um) are nearly the same after placement
(4,028 cells and 87,044 um2 in run r25, 3,947 and 87,929 um2 now, 54 to 57% of them the phasor's), so
the added demand comes from the wires and repairs there, not from a denser placement. The hot spot
grew from a band along the north arm's foot into the whole north-east of the channel, where the
phasor's gated configuration clocks run. A placement density screen or soft blockage over that corner,
and fewer repair rounds at global route now that the ECO stage repairs slew on routed parasitics, are
the next things to try there.

Bench change in the same attempt
--------------------------------

The memory BIST runs with a stuck SRAM bit moved from an extra bench into two of the bench's own runs
(after ``saturation`` and after ``apb_sequences``), so that ``mbist_fail`` stuck at 0 is caught at a
release too. Sign-off's gate-level simulation of the partition then failed those runs on run r27's
netlists (``mbist_fail 0``), because it renames generate scopes (``u_part0.u_g_bank0``) and the stuck
bit's path no longer matched. The SRAM model now takes ``*`` in the path (``u_part0.*g_bank0.u_sram_re``),
and ``signoff run --only lock,design,bench,gatesim`` passed at both levels on runs r27 and r28. The
clone of attempt c took this commit while its partition was in global route, which reads none of the
changed files.

Mutants with the new runs, ``signoff run --only lock,design,bench,coverage,mutants`` on the RTL at each
level (the stuck bit's path then had no ``*``, which the RTL does not need):

.. code-block:: text

   ntff_top   100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   ntff_top   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   ntff_part  90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   ntff_part  85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The top's ``mbist_fail`` stuck at 0 is now caught by the bench's own runs. The partition's six
survivors were each traced and none can be reached through the top: they move the partition's reset
release by 1 to 3 edges while the top's registers are still in reset, load a gated phasor half a
cycle early (read 8 cycles after a marker), write a configuration word a cycle late (one APB transfer
takes 10 cycles), or act only while ``rst_n`` is low. They stay listed in the Specification, section
Verification. The same tracing found that a core reset during a March test breaks the SRAMs' enable
rule. The Interface now asks that ``rst_n`` stay high from ``mbist_start`` to ``mbist_done``, and no
run tries it.

Attempt d: the whole run
------------------------

Commit 9da73df, ``make signoff "SIGNOFF_RUN_FLAGS=--release --record"`` in a clean clone with its own
empty ``build/``, started at 10:11. Both sign-off runs were to apply the release bars and write their
figures to the clone's ``runs/signoff.csv``. Neither was reached before this record was written.

The partition's base flow passed (``part-final``) at 12:45, in 2 h 34 min, of which detailed routing
took 2 h 11 min: 27 iterations to no violation, then 20 antenna violations repaired and 8 more
iterations. The flow's final report of the base database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r25 base
     - Run r29 base
   * - Setup worst slack (flow's final report)
     - +0.723
     - +0.135
   * - Hold worst slack (flow's final report)
     - +0.030
     - +0.017
   * - Pins over the slew limit, left for the ECO stage
     - 12
     - 57
   * - Standard-cell area
     - 577,308 um2
     - 582,858 um2
   * - Detailed routing
     - 13 + 4 iterations, 38 min
     - 27 + 8 iterations, 2 h 11 min

.. image:: r29_part_base_final.png
   :width: 60%

The ECO stage split one clock leaf (``clknet_6_60_0_clk_regs``, 175.0 ps at the slow corner), repaired
60 slew pins with 27 buffers and 29 hold endpoints with 19 buffers, and destroyed the wires of 136
nets. Its incremental global route then ran 21 minutes on one thread, taking the non-default rule off
46 of the phasor's clock nets one at a time (GRT-0273), before it ended without overflow:

.. code-block:: text

   nets to route again: 136
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_phasor\/g_freq\[4\].g_config\[5\].gated_clk
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_phasor\/g_freq\[2\].g_config\[5\].gated_clk
       Completing 70% with 13583 violations.

Its detailed routing started from 13,583 violations (2,912 in run r27's ECO stage) and was still
running when the session that started it ended. It was ended with that session, in its 2nd
optimization iteration with 10,167 violations, so the partition's ECO database, its views, the top,
both sign-off runs and the own checks were not reached. Its results are not used here.

Spreading the partition is no way out. A side run of placement at ``PLACE_DENSITY`` 0.50 gave the same
database as 0.55, because the placer raises any target under 0.56 to 0.56 for this partition:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
   [INFO GPL-0023] Placement target density:       0.5600

A partial placement blockage (``create_blockage -max_density 45``) over x 1,060 to 1,583 um and y 680
to 1,040 um stopped detailed placement with DPL-0036 on the phasor's configuration registers. The corner
needs fewer wires through it rather than fewer cells in it: the hook's repair rounds, whose slew count
does not fall, and the non-default rule on the phasor's many gated-clock nets, which the router takes
off anyway, are where to look next.

Attempt e: the phasor's gated clocks without the double-spacing rule
--------------------------------------------------------------------

The tree builder gives the root nets of every gated tree its non-default rule (double spacing). Of
the partition's 118 nets with the rule, 104 belong to the phasor unit's gated configuration and
next-value clocks, small trees of five or six registers each, and all of them run in the crowded
north-east corner of the channel. Attempt d's ECO stage saw the router take the rule off 46 of them to
fit. Three side runs of the global-route stage from attempt d's CTS database, at five threads each,
judged the idea before any detailed routing:

.. list-table::
   :header-rows: 1

   * - Side run
     - Slew pins through the hook (start, rounds 1 to 3, after timing repair)
     - Setup before the hook's timing repair
     - Gcells over 90%
   * - Attempt d as built
     - 66, 110, 72, 88, 79
     - -0.120
     - 856
   * - No rule on the phasor's clock nets (104)
     - 53, 31, 20, 22, 10
     - -0.074
     - 564
   * - No rule on any clock net (118)
     - 71, 33, 134, 64, ...
     - -1.258
     - not read
   * - No rule on the phasor's clock nets, one repair round
     - 53, 31, then 22 after timing repair
     - -0.105
     - 547

Without the rule on the main tree's nets the rounds diverged, and one round left twice the slew pins
of three. ``flow/ntff_part/cts.tcl`` now takes the rule off the phasor's clock nets at the end of the
clock-tree stage (commit b92a1b2), and the hook keeps its three rounds. The map counts guides and not
tracks, so it shows the rule's width only through the repairs that it caused:

.. image:: r29e_part_grt_congestion.png
   :width: 45%

The same commit runs the partition's flow and ECO stage at 14 threads, since nothing runs beside them
in ``make signoff``. The clean clone's global-route stage reproduced the side run exactly (the same
slew counts and slack at 14 threads as at 5).

Commit b92a1b2, ``make signoff "SIGNOFF_RUN_FLAGS=--release --record"`` in a clean clone with its own
empty ``build/``, started at 14:12.

.. list-table::
   :header-rows: 1

   * - Figure, partition base database
     - Attempt d
     - Attempt e
   * - Detailed routing
     - 27 + 8 iterations, 2 h 11 min at 8 threads
     - 17 + 4 iterations, 29 min at 14 threads
   * - Violations after iterations 0 to 4
     - not kept
     - 13,372, 3,898, 3,647, 721, 236
   * - Setup worst slack (flow's final report)
     - +0.135
     - +0.268
   * - Hold worst slack (flow's final report)
     - +0.017
     - +0.013
   * - Pins over the slew limit, left for the ECO stage
     - 57
     - 1
   * - Standard-cell area
     - 582,858 um2
     - 582,232 um2

The ECO stage then split the same clock leaf (152.5 ps at the slow corner, against 175.0), repaired
19 slew pins with 9 buffers and 20 hold endpoints with 10 buffers, and routed 42 nets again (136 in
attempt d), with no GRT-0273. Its detailed routing started from 2,076 violations.

Its detailed routing took 16 iterations to no violation, then 3 after one antenna repair; the stage
ended 29 minutes after the base flow. The flow's final report of the ECO database:
setup +0.251 ns, hold +0.022 ns, no capacitance pin over, and 8 pins over the 0.6 ns slew limit, all on
two phasor nets:

.. code-block:: text

   u_phasor/place10299/A                   0.60    0.84   -0.24 (VIOLATED)
   ...
   u_phasor/wire15548/X                    0.60    0.83   -0.23 (VIOLATED)
   u_phasor/_10215_/B                      0.60    0.83   -0.23 (VIOLATED)
   ANTENNA_22/A                            0.60    0.83   -0.23 (VIOLATED)

The partition's sign-off step stopped at once, since ``signoff run`` takes ``--record`` only in a run
without ``--release``:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So did the top's, and the own checks that read sign-off's outputs failed for want of them
(``latency-netlist``, ``flat-sta``, ``current-density``, ``top-drc-area``). The top's flow and ECO
stage passed on the partition's views (flow's final report of the top's ECO database: setup +0.769 ns,
hold +0.062 ns, no slew or capacitance pin over), and ``scan-sim``, ``xprop``, ``top-clock-skew`` and
both floorplan checks passed. A whole run now records its figures (``SIGNOFF_RUN_FLAGS=--record``),
and the release bars are a run of their own on the recorded figures.

The partition's sign-off, run by hand on this clone with ``--record``, failed on slew alone:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed, 332 s
           fail slew/func/slow_1p08V_125C: 10 pins over; worst u_phasor/_10215_/B 0.9305 ns (at most 0.6), ANTENNA_22/A 0.9303 ns (at most 0.6)
           fail slew/func/typ_1p20V_25C: 2 pins over; worst u_phasor/_10215_/B 0.6967 ns (at most 0.6), ANTENNA_22/A 0.6965 ns (at most 0.6)
   SIGNOFF FAIL ntff_part (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup (+0.190 ns) and hold (+0.025 ns), DRC, LVS, antennas, IR drop, gate-level simulation and the
rest passed. The cause is in the ECO stage itself: its ``repair_design`` repaired 19 slew pins on the
routed parasitics, but sized and buffered the nets that it made with no wire at all, since those nets
had no routed parasitics yet (EST-0027). It put ``u_phasor/wire15548``, a ``sg13g2_buf_1``, on a
phasor net, and legalising it beside the locked cells of the crowded corner moved it 148 um east, so
that it drove 0.13 pF (0.114 pF of wire to five loads up to 280 um away). ``place10646``, a
``sg13g2_buf_2``, drove the second net, 0.55 ns at its pin and 0.83 ns at the far loads.

The ECO stage now ends with a round on the extracted wires (commit c7e7192): the routed result is
extracted as the final report does, in a session of its own, and each driver over a limit or over
0.54 ns of slew at the slow corner gets a ``sg13g2_buf_8`` beside it and, with more than two loads,
one at the centre of its far half; only their nets are routed again. The 0.54 ns leaves the 11% by
which sign-off's slow-corner extraction reads over the flow's nominal one. Extraction inside the ECO's
own session left wires that the detailed router rejected, so it runs apart:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1326.72, 869.53) end=(1327.2, 837.9), layer Metal3 on net net687

A side run of only this round on attempt e's ECO database found the two drivers, placed four buffers
(43 um the largest move), and routed them with no DRT-1010.

Attempt f: the whole run
------------------------

A second clean clone, started at 15:28 beside attempt e's top, ran ``make signoff
SIGNOFF_RUN_FLAGS=--record PART_CORES=6`` (six threads for the partition, so that both fitted on the
machine). It started at commit b92a1b2 and was moved to commit c7e7192 while its partition's base flow
was in detailed routing, before its ECO stage began. The two commits differ only in
``flow/common/eco.tcl`` and the ECO recipe in ``flow/ntff_part.mk``, which the base flow does not read
and which are not among its inputs, so the run is what a clean checkout of c7e7192 gives. The
partition's base database came out the same as attempt e's, at 6 threads against 14:

.. code-block:: text

   attempt e: setup 0.267687  hold 0.0133824  stdcell 582232  slew pins 1
   attempt f: setup 0.267687  hold 0.0133824  stdcell 582232  slew pins 1

``part-final`` took 54 minutes (detailed routing 38 min at 6 threads) and ``part-eco`` 96 minutes.
The ECO's first round was attempt e's (42 nets routed again, 16 + 3 iterations); the extracted round
found the same two drivers, placed four ``sg13g2_buf_8`` (43 um the largest move), routed 2 nets
again, and took 20 iterations to no violation, the stubborn-tile iterations five to six minutes each.
The flow's final report of the ECO database: setup +0.268 ns, hold +0.022 ns, no pin over the slew
or capacitance limits (the worst slew 12% inside the limit, about 0.53 ns against 0.6 ns).

The top then took about 30 minutes to its ECO database (the flow's final report: setup +0.873 ns,
hold +0.090 ns, no slew or capacitance pin over; one clock pad in front of the centre's tree, by its
own skew). ``make signoff`` ended with exit status 0 at 19:07, 3 h 39 min after it started:

.. code-block:: text

   part-final             PASS  build/checks/make_part-final.log
   part-eco               PASS  build/checks/make_part-eco.log
   top-part-views         PASS  build/checks/make_top-part-views.log
   top-final              PASS  build/checks/make_top-final.log
   signoff-part           PASS  build/checks/make_signoff-part.log
   top-eco                PASS  build/checks/make_top-eco.log
   signoff-top            PASS  build/checks/make_signoff-top.log
   scan-sim               PASS  build/checks/make_scan-sim.log
   xprop                  PASS  build/checks/make_xprop.log
   latency-netlist        PASS  build/checks/make_latency-netlist.log
   flat-sta               PASS  build/checks/make_flat-sta.log
   current-density        PASS  build/checks/make_current-density.log
   top-clock-skew         PASS  build/checks/make_top-clock-skew.log
   top-drc-area           PASS  build/checks/make_top-drc-area.log
   part-check-floorplan   PASS  build/checks/make_part-check-floorplan.log
   top-check-floorplan    PASS  build/checks/make_top-check-floorplan.log

The two sign-off runs, with ``--record``:

.. code-block:: text

   SIGNOFF PASS ntff_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ntff_top: 30 passed; not applicable: lock, frozen, rebuilt, record

``lock`` was not applicable because the clone stands alone, without the locked limits beside it; the
limits in ``signoff/`` are the locked ones, copied unchanged.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off unless named
     - ``ntff_part``
     - ``ntff_top``
   * - Setup worst slack, slow corner, all modes
     - +0.208 ns
     - +0.412 ns
   * - Hold worst slack, fast corner, all modes
     - +0.025 ns
     - +0.088 ns
   * - Worst slew, slow corner (limit)
     - 0.580 ns (0.6), ``u_phasor/_08587_/A_N``
     - 0.440 ns (0.595), an SRAM's ``A_BIST_REN``
   * - Worst clock slew, typical corner (limit 150 ps)
     - 83.2 ps
     - 103.9 ps
   * - Standard-cell area
     - 582,642 um2
     - 588,272 um2
   * - Wire length
     - 2,119,387 um
     - 2,214,381 um
   * - Static IR drop
     - 0.031%
     - 0.31%
   * - Power (sign-off's workload)
     - 30.6 mW
     - 159.3 mW
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 30 of 30, 19 of 20
   * - Flat timing, every copy and mode (``make flat-sta``)
     - n/a
     - setup +0.412 ns (func, slow), hold +0.025 ns (fast), every budget kept
   * - Current density, worst of the limit (``make current-density``)
     - 13.9% (Metal1)
     - 21.5% (Metal1)
   * - Clock means, partitions against the top (``make top-clock-skew``)
     - n/a
     - 0.092 ns slow, 0.062 ns fast (limit 0.15)

``make latency-netlist`` gave 12 cycles at the nearest and the farthest bank on the final netlists,
and ``make scan-sim`` shifted all 30 chains (the longest 963 flops). ``make handoff HANDOFF_RUN=r29``
then built the hand-off in the same clone, and its GDS check passed at both levels.

.. image:: r29_part_final.png
   :width: 45%
.. image:: r29_top_final.png
   :width: 100%

Release 1.0
-----------

On the same clone, after the whole run, each level's sign-off with ``--release`` compared its figures
with the ones that the whole run had recorded (the command lines of ``make release-part`` and
``make release-top``, which came in a later commit):

.. code-block:: text

   signoff run signoff/ntff_part.toml --release --out build/signoff/release_ntff_part -j 4
   SIGNOFF PASS ntff_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/ntff_top.toml --release --out build/signoff/release_ntff_top -j 6
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ntff_top: 31 passed; not applicable: lock, frozen, rebuilt

Release 1.0 was built from commit c7e7192 and is recorded in commit bcafc94, whose
``runs/signoff.csv`` holds the whole run's figures at both levels.

What was not run
----------------

Attempts a to d and the sign-off steps of attempt e did not pass, as above; only attempt f's figures are
used. Attempt e's top was built on a partition that later changed, and is not used. The kit's extra
DRC rule set was left out at the top, as sign-off does at a release of over 10,000 cells, and
``make top-drc-area`` stands in for its five minimum-area markers. No run repeated attempt f at 14
threads, so the time at 14 threads is known for the partition's base flow only (attempt e).
