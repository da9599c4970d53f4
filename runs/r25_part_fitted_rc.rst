r25: partition on wire values fitted to its own extraction
==========================================================

Run r23 left 277 pins over the 0.6 ns slew limit at sign-off and one over a capacitance limit, and its
ECO stage did not converge. This run finds why the flow did not see them and fixes that.

Cause
-----

The pins of run r23 were read three ways, on its databases before they were replaced:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Pins of the 277 over 0.6 ns
     - Pins between 0.48 and 0.6 ns (inside the repairs' 20% margin)
   * - Flow, global route (platform wire values)
     - 28
     - 85
   * - Flow, final report (nominal extraction)
     - 179 over the limit in all
     -
   * - Sign-off, slow corner (maximum RC, 1.12 times nominal capacitance)
     - 277
     -

On those pins the nominal extraction read 1.46 times the slew that global route's estimate gave, and
sign-off 1.10 times the nominal extraction. The wire capacitance was the difference: ``net10694``
(``output1336/A``) had 0.03 pF on the estimate and 0.09 pF extracted. A least-squares fit of every net's
extracted capacitance and resistance to its routed length on each layer (``scripts/fit_layer_rc.py``,
1,918 signal nets of 300 um or more) gave:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um)
     - Fitted, sign-off slow corner (fF/um)
     - Share of those nets' length
   * - Metal2
     - 0.169
     - 0.258
     - 2.9%
   * - Metal3
     - 0.183
     - 0.195
     - 21.0%
   * - Metal4
     - 0.166
     - 0.193
     - 15.9%
   * - Metal5
     - 0.086
     - 0.221
     - 60.2%

With the platform's values those nets had 0.55 of their extracted capacitance at the median. Long nets
run mostly on Metal5, where the platform's value is lowest, so the repairs judged exactly the nets that
matter. The worst pins were also detours: ``u_phasor/net10796`` had 2,413 um of route for a half
perimeter of 467 um, since global route took it from the north arm over lane 1's real SRAM on Metal5,
down the gap between the SRAMs and back along the channel. The fitted values, read through
``LAYER_PARASITICS_FILE``, now serve placement, the tree and global route (``flow/ntff_part/layer_rc.tcl``).

Two more changes follow from the same reading:

- The global-route stage repairs slew once, before its hold repair, power recovery and antenna repair,
  and those reroute the nets that they touch. ``flow/ntff_part/post_global_route.tcl`` repairs the final
  routes again, up to three rounds, then timing once where it misses, then antennas.
- With the fitted values global route ended 19 gcells over after 30 extra iterations, all in the neck
  between the north arm and the channel beside lane 1's real SRAM (x 1,382 to 1,570 um, y 864 to 893
  um), 12 of them on Metal4. Metal4 and Metal5 carry about a quarter of their tracks over the partition,
  and Metal4 is the only vertical escape there, so their reserves went from 0.1 and 0.05 to none. Global
  route then converged after 12 extra iterations with no overflow. Only the global-route stage was run
  again for this; the stages before it do not read that script.

.. image:: r25_part_congestion.png

The map draws the guides' demand over Metal2 to Metal5 against their tracks (``scripts/congestion_map.py``;
white empty, yellow at half, red full and over). The band at the channel's inner end is the one that run
r19's map showed (``r19_part_congestion.png``); its mean is 48% and its peak 171% of the tracks.

Flow
----

.. code-block:: text

   post global route: 65 slew and 2 capacitance pins over their limits
   post global route round 1: 55 cells added; 26 slew and 0 capacitance pins over their limits
   post global route round 2: 23 cells added; 18 slew and 0 capacitance pins over their limits
   post global route round 3: 14 cells added; 20 slew and 0 capacitance pins over their limits
   post global route: timing repair (setup -0.031, hold 0.083)
   post global route after timing repair: 26 slew and 0 capacitance pins over their limits

The rounds do not reach zero: each incremental route sends some rerouted nets round the neck again.
Detailed routing took 38 minutes on 8 threads and ended clean after one round of antenna repair.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report, nominal extraction)
     - r23
     - r25
   * - Pins over the slew limit
     - 179
     - 12
   * - Pins over a capacitance limit
     - 1
     - 0
   * - Setup, hold
     - see run r23
     - +0.723 ns, +0.030 ns
   * - Standard-cell area
     - 569,430 um2
     - 577,308 um2

.. image:: r25_part_final.png

ECO stage
---------

The ECO stage now repairs at a 20% margin, as the top's does, since the base has few misses left. It
resized 5 cells, inserted 4 buffers, put a buffer beside 2 drivers that the routed parasitics left over a
limit and 3 hold buffers, so 23 nets lost their wires. Detailed routing of those went from 2,276
violations to none, but slowly: 28 iterations and 96 minutes on 8 threads, on a machine that was also
building the top. The run then stopped in its last lines with ``STA-0562``, on a copy of
``flow/common/eco.tcl`` that had been edited while it ran: the failing command, ``write_sdc -global_routing``,
is spliced from two lines of the old and new files, so the script is read as it runs. It wrote no database. A second run on 10 threads did not end in time for this landing. The base database is
therefore what the top of run r26 and this landing's sign-off use (``PART_VARIANT=base``,
``-D variant=base``).

Sign-off of the base database
-----------------------------

The whole sign-off run ended SIGNOFF FAIL with 27 checks passed: electrical open, clocks failed, and
record failed only because ``runs/signoff.csv`` still held run r23's figures (it now holds these).

.. code-block:: text

   OPEN  electrical   19 of 28 items passed
         fail slew/func/slow_1p08V_125C: 12 pins over; worst u_phasor/_09575_/A 1.623 ns (at most 0.6), u_phasor/_09816_/A 1.088 ns (at most 0.6)
         fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_phasor/_09575_/A 1.004 ns (at most 0.6), g_bank[1].u_sram_re/g_1024.u_macro/A_BIST_BM[20] 0.52 ns (at most 0.38)
   FAIL  clocks       12 of 15 items passed
         fail slew/func/typ_1p20V_25C: 180.31 ps (at most 150), u_phasor/g_freq[0].g_config[3].value[1]$_DFF_PN0_/CLK; 2 of 4019 pins over

The worst slew pin is again a detour past the neck: ``u_phasor/net9108`` runs 2,478 um for pins about
400 um apart, since one of its loads (``_09575_``) stands in the north arm beside lane 1's real SRAM. The
two clock pins are a gated clock of the phasor's configuration registers in the north arm. The ECO stage
does not repair clock nets; that, and the north arm's placement, are the next steps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r23 (base)
     - r25 (base)
   * - Setup, slow corner
     - +0.197 ns
     - +0.694 ns
   * - Hold, fast corner
     - +0.019 ns
     - +0.027 ns
   * - Pins over 0.6 ns of slew, slow corner
     - 277, worst 3.02 ns
     - 12, worst 1.623 ns
   * - Pins over a capacitance limit
     - 1
     - 0
   * - Clock pins over 150 ps, typical corner
     - 0
     - 2, 180 ps
   * - Standard-cell area
     - 569,430 um2
     - 577,308 um2
   * - Power, IR drop
     - 29.95 mW, 0.025%
     - 30.09 mW, 0.031%
   * - Mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

DRC, LVS, antennas, gate-level simulation, equivalence and crossings pass.

ECO stage, second run
---------------------

The second run of the ECO stage (10 threads) made the same 23 changes and routed them clean after
103 minutes of detailed routing; it ended after this landing's sign-off runs. Sign-off of that database,
``--only`` the physical checks (no mutants, gate-level simulation, DRC or LVS on it yet):

.. code-block:: text

   PASS  antenna, parasitics, corners, slack, routing
   FAIL  electrical   28 of 29 items passed
         fail pending/*: nothing fails under the pending row ntff_part:electrical: remove the row
   OPEN  clocks       12 of 15 items passed
         fail slew/func/typ_1p20V_25C: 178.18 ps (at most 150), u_phasor/g_freq[0].g_config[3].value[1]$_DFF_PN0_/CLK; 1 of 4019 pins over
   figures: wire_length_um=2.0669e+06 period_ns=10 setup_slack_ns=0.69567 hold_slack_ns=0.046854

No pin is over a slew or capacitance limit at any corner, so the electrical row has left the pending list.
The one clock pin remains. The top of run r26 and the landed sign-off figures are still those of the
base database; the next top is to be built on this one (``PART_VARIANT=eco``, the default).
