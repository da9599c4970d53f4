Run r30: release 1.1, a core reset during memory BIST, patched in metal on release 1.0
=====================================================================================

Release 1.0 asked that ``rst_n`` stay high from ``mbist_start`` to ``mbist_done``. A core reset cleared
each SRAM wrapper's ``bist_enable`` and the engines' enables at the same moment, anywhere in the cycle,
so a port enabled on the edge before the reset saw its ``*_BIST_EN`` change before the next edge, which
the SRAM datasheet forbids. Release 1.1 removes the rule. The wrapper's BIST select takes no reset and
follows ``mbist_en`` on every edge, so a reset only drops the enables (``eco/rtl.patch``). Since 1.0's
layout is frozen, the change was made on its routed databases, in metal only.

The test
--------

``test=bist_reset`` (``eco/tb.patch``) asserts ``rst_n`` for 100 ns during a March test at five points,
each followed by a whole test, then leaves BIST mode and checks a clear and a workload step against the
model. The stuck-bit runs now cut their first test with a reset and must fail the next. On release
1.0's RTL, three runs failed on the SRAM model's check, at every point but the first (where no port is
enabled yet), in all 18 SRAMs:

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 35 s
   [632425000] %Error: ntff_sram_model.sv:184: Assertion failed in ntff_tb.dut.u_front.u_face_avg.u_e_buffer.
     g_256.u_macro.u_model.g_port[1].unnamedblk5: ...: port B enabled on an edge next to a change of its BIST_EN
   [104805000] %Error: ntff_sram_model.sv:184: ... u_part0.g_bank0.u_sram_re.g_1024.u_macro.u_model:
     port A enabled on an edge next to a change of its BIST_EN      (test=saturation,mbist_stuck)
   [207685000] %Error: ... the same                                  (test=reset_apb,apb_sequences,mbist_stuck)

With the patch every run ended BENCH PASS, and each test after a reset took 6,158 cycles, as the first
one after power-on does. Each new check was also seen to fail on a planted fault in a scratch copy: a
controller whose ``mbist_done`` and ``mbist_fail`` reset to 1 (which the old bench passed), a restart one
cycle after ``rst_n`` rises, and a ``mbist_start`` held high through the reset. None of sign-off's drawn
mutants fell in the wrapper; of eight faults planted there by hand, all were caught but
``bist_changed`` without its reset and reset to 1, which change only a cycle in which every enable is
already low.

The patch
---------

``make part-patch`` and ``make top-patch`` synthesise the patched RTL (``eco/sources.py`` copies the
RTL and bench into ``build/eco/src`` and applies the patches), and ``eco/register_cones.py`` compares
every register's, macro pin's and output's fan-in cone with release 1.0's synthesized netlist, by
structure with registers, ports and constants as leaves. It accepts only a pin whose cone became a
constant:

.. code-block:: text

   tie g_bank[0].u_sram_im.bist_enable/RESET_B to 1
   tie g_bank[0].u_sram_re.bist_enable/RESET_B to 1
   tie g_bank[1].u_sram_im.bist_enable/RESET_B to 1
   tie g_bank[1].u_sram_re.bist_enable/RESET_B to 1
   register cones: 12366 endpoints, 4 ties, 0 other changes
   tie u_front.u_face_avg.u_e_buffer.bist_enable/RESET_B to 1
   tie u_front.u_face_avg.u_h_buffer.bist_enable/RESET_B to 1
   register cones: 14950 endpoints, 2 ties, 0 other changes

``eco/patch.tcl`` then moves each such pin to the net of the nearest ``sg13g2_tiehi`` on 1.0's final
database, which in every case is one of the SRAM's own ties (for ``A_DLY`` and ``B_DLY``), destroys the
wires of the reset net and the tie net, and routes them again:

.. code-block:: text

   patch: g_bank\[0\].u_sram_im/bist_enable$_DFF_PN0_/RESET_B from net9769 to net342 (g_bank\[0\].u_sram_im/g_1024.u_macro_343, 11.4 um away)
   patch: g_bank\[0\].u_sram_re/bist_enable$_DFF_PN0_/RESET_B from net9939 to net472 (g_bank\[0\].u_sram_re/g_1024.u_macro_473, 22.5 um away)
   patch: g_bank\[1\].u_sram_im/bist_enable$_DFF_PN0_/RESET_B from net9726 to net544 (g_bank\[1\].u_sram_im/g_1024.u_macro_545, 5.2 um away)
   patch: g_bank\[1\].u_sram_re/bist_enable$_DFF_PN0_/RESET_B from net9692 to net739 (g_bank\[1\].u_sram_re/g_1024.u_macro_740, 28.7 um away)
   patch: nets to route again: 8
   [INFO DRT-0199]   Number of violations = 24.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 0.      (3rd, guides tiles)
   [INFO ANT-0002] Found 0 net violations.
   patch: 109006 cells, none added, removed, resized or moved

   patch: u_front/u_face_avg/u_e_buffer/bist_enable$_DFF_PN0_/RESET_B from net2707 to net847 (u_front/u_face_avg/u_e_buffer/g_256.u_macro_848, 9.5 um away)
   patch: u_front/u_face_avg/u_h_buffer/bist_enable$_DFF_PN0_/RESET_B from net2705 to net977 (u_front/u_face_avg/u_h_buffer/g_256.u_macro_978, 26.8 um away)
   patch: nets to route again: 4
   [INFO DRT-0199]   Number of violations = 200.    (0th iteration)
   [INFO DRT-0199]   Number of violations = 0.      (4th, guides tiles)

The flop keeps its 1.0 instance name, whose suffix (``$_DFF_PN0_``) still names a flop with a reset. The
stock final report and GDS of the flow variant ``patch`` follow. The partition's abstract LEF written
from the patched database equals 1.0's byte for byte (``make top-patch-views`` compares them), so the
top keeps its pins and the partition's placement. Its Liberty views differ from 1.0's by 2.1 ps at most.

Patched cells and nets:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells whose pins changed
     - Nets routed again by the patch
   * - ``ntff_part``
     - ``g_bank[0|1].u_sram_im|re/bist_enable$_DFF_PN0_`` (4 flops) and their SRAMs' tie cells
       ``g_1024.u_macro_343``, ``_473``, ``_545``, ``_740``
     - the four flops' old reset nets (``net9769``, ``net9939``, ``net9726``, ``net9692``) and the tie
       nets ``net342``, ``net472``, ``net544``, ``net739``; sign-off's ``frozen`` counts 17 nets whose
       wires differ, the router having moved 9 neighbours
   * - ``ntff_top``
     - ``u_front/u_face_avg/u_e_buffer|u_h_buffer/bist_enable$_DFF_PN0_`` and the row buffers' tie cells
       ``g_256.u_macro_848`` and ``_978``
     - ``net2707``, ``net2705``, ``net847``, ``net977``; ``frozen`` counts 124 nets whose wires differ,
       the router having cleared 200 violations around them

Attempt a: the patch on run r29's databases
-------------------------------------------

The ECO was first made on a copy of run r29 attempt f's ``build/`` (the databases that release 1.0
signed off), starting at 00:28 and ending with the top's sign-off at 01:41. The partition's patch took
4 minutes, 3 iterations of detailed routing, and its final report and GDS 3 more. The top's took about
the same. Sign-off of both patched levels, without ``--record``:

.. code-block:: text

   SIGNOFF FAIL ntff_part_patch (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL ntff_top_patch (not signed off): 31 passed; failed: levels, record; not applicable: rebuilt

Every check but ``record`` passed, ``frozen`` and ``equiv`` included. ``record`` failed because
``runs/signoff.csv`` had no row for either configuration yet, and the top's ``levels`` because the
partition's report said FAIL for that reason. The partition's sign-off ran with the bench of 1.0, since
``eco/tb.patch`` was not yet written, and the top's with the new one.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``ntff_part`` 1.0 (r29)
     - ``ntff_part`` 1.1
     - ``ntff_top`` 1.0 (r29)
     - ``ntff_top`` 1.1
   * - Setup slack, slow corner
     - +0.208 ns
     - +0.208 ns
     - +0.412 ns
     - +0.412 ns
   * - Hold slack, fast corner
     - +0.025 ns
     - +0.025 ns
     - +0.088 ns
     - +0.088 ns
   * - Worst slew, slow corner
     - 0.580 ns
     - 0.580 ns
     - 0.440 ns
     - 0.440 ns
   * - Clock slew, typical corner
     - 83.2 ps
     - 83.2 ps
     - 103.9 ps
     - 103.9 ps
   * - IR drop
     - 0.031%
     - 0.031%
     - 0.31%
     - 0.31%
   * - Power, workload
     - 30.61 mW
     - 30.61 mW
     - 159.31 mW
     - 159.31 mW
   * - Timed endpoints
     - 34,860
     - 34,852
     - 42,481
     - 42,477
   * - Cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
     - n/a
     - 0, 0, 0, 0
   * - Nets routed again
     - n/a
     - 17
     - n/a
     - 124
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The 8 and 4 endpoints fewer are the recovery and removal checks of the four and two flops that lost
their reset.

Attempt b: the whole run
------------------------

A clean clone of commit 7adc07e ran ``make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=8`` from an
empty ``build/``, starting at 00:45. The clone was moved to commit 9452d10 at 01:36, while the
partition's ECO stage of release 1.0 was running. The commits between change no input of release 1.0's
flows (the input digests of both levels were the same) and no recipe of the whole run; they add the
bench patch, the hand-off targets and documents, so every step from ``start-check`` on ran on 9452d10,
the commit that release 1.1 was built from.

Release 1.0's layout came out exactly as run r29's, at 8 threads against 6:

.. code-block:: text

   build/flow/ntff_part/results/ihp-sg13g2/ntff_part/eco/6_final.def: OK
   build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.def: OK

The partition's base flow took 46 minutes and its ECO stage 75, the top 21 and 8. The patch of the
partition took 6 minutes with its final report and GDS, the top's 8, with the same lines as attempt a.

``make signoff`` ended with exit status 0 at 04:27, 3 h 42 min after it started, with the machine
shared by other work:

.. code-block:: text

   part-final             PASS  build/checks/make_part-final.log
   part-eco               PASS  build/checks/make_part-eco.log
   top-part-views         PASS  build/checks/make_top-part-views.log
   top-final              PASS  build/checks/make_top-final.log
   top-eco                PASS  build/checks/make_top-eco.log
   start-check            PASS  build/checks/make_start-check.log
   part-patch             PASS  build/checks/make_part-patch.log
   top-patch-views        PASS  build/checks/make_top-patch-views.log
   top-patch              PASS  build/checks/make_top-patch.log
   signoff-part-patch     PASS  build/checks/make_signoff-part-patch.log
   signoff-top-patch      PASS  build/checks/make_signoff-top-patch.log
   scan-sim               PASS  build/checks/make_scan-sim.log
   xprop-patch            PASS  build/checks/make_xprop-patch.log
   latency-netlist        PASS  build/checks/make_latency-netlist.log
   flat-sta               PASS  build/checks/make_flat-sta.log
   current-density        PASS  build/checks/make_current-density.log
   top-clock-skew         PASS  build/checks/make_top-clock-skew.log
   top-drc-area           PASS  build/checks/make_top-drc-area.log
   part-check-floorplan   PASS  build/checks/make_part-check-floorplan.log
   top-check-floorplan    PASS  build/checks/make_top-check-floorplan.log

   SIGNOFF PASS ntff_part_patch: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS ntff_top_patch: 31 passed; not applicable: lock, rebuilt, record

Both patched databases equal attempt a's by their final DEFs, and every sign-off figure is attempt a's,
so the before-and-after table above holds for the whole run. ``frozen`` passed at both levels with
``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``, ``clock_tree`` and ``base_layers`` kept
and no exception, and ``equiv`` proved each patched netlist against the new RTL's. ``lock`` was not
applicable because the clone stands alone. Now with the new bench, the partition's mutant survivors
are release 1.0's but one: ``bist_enable`` without its reset is gone from the RTL, and the draw holds the
engine's ``start_seen`` stuck at 0 instead, which the top's one-cycle start pulses mask (Specification,
section Verification). The own checks gave run r29's figures: flat timing +0.412 ns setup and +0.025 ns
hold, clock skew 0.092 ns slow and 0.062 ns fast, current density 13.9% and 21.5% of the limit, and all
30 chains shifting.

In the same clone, ``make release-part`` and ``make release-top`` then applied the release bars to the
recorded figures, and ``make handoff-patch HANDOFF_RUN=r30`` built the hand-off, whose GDS and budget
checks passed:

.. code-block:: text

   SIGNOFF PASS ntff_part_patch: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ntff_top_patch: 32 passed; not applicable: lock, rebuilt

.. image:: r30_part_patch.png
   :alt: ntff_part of release 1.1, with the four patched flops and their tie cells ringed in red at the SRAMs' pin edges

.. image:: r30_top_patch.png
   :alt: ntff_top of release 1.1, with the two patched flops and their tie cells ringed in red at the row buffers

Not run or not checked: ``lock`` (no locked limits beside the clone), the kit's extra DRC rule set at
the top (as in release 1.0, ``make top-drc-area`` stands in), and a whole run from commit 9452d10
alone. Faults planted in the wrapper by hand were run on a scratch copy, not by sign-off.
