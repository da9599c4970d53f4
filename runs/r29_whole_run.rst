r29: the whole run, ``make signoff`` from a clean checkout, and release 1.0
============================================================================

Runs r27 and r28 were signed off step by step, with the partition's ECO stage on a base database of
run r25 that predates the last port budgets. This run rebuilds both levels from a clean clone of the
repository with ``make signoff``, to cut release 1.0. Three attempts stopped in the partition's global
route. The fourth routed the partition's base database and had not finished the partition's ECO stage
when this record was written. Each attempt started from an empty ``build/``.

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
running when this record was written, so the partition's ECO database, its views, the top, both
sign-off runs and the own checks were not reached. The run was left going, and its results are not
used here.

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

What was not run
----------------

``make signoff`` has not passed, so neither level is signed off from a clean build, ``runs/signoff.csv``
still holds runs r27 and r28, release 1.0 has not been cut, and the hand-off was not rebuilt. Runs r27
and r28, built step by step, remain the signed-off databases.
