Runs r36 and r37: release 2.2, partition budgets that fit together and the top's clock sinks
==============================================================================================

Run r35 (release 2.1) passed sign-off at both levels, but ``make flat-sta`` failed on two partition
budgets at ``u_part1``: ``ft_rsp_data`` left the partition 3.037 ns after the reference edge against its
3.1 ns budget, and ``ft_scan_out`` was due 7.844 ns after it against 7.85 ns. Both misses come from how
the budgets were set, not from the layout:

- The inner copy's ``ft_scan_out`` runs straight into the outer copy's ``scan_in``. Its output delay
  (1.85 ns) asked for the data by 7.85 ns, while ``scan_in``'s input delay (7.5 ns) promised to take it
  only up to 7.5 ns, so the check at ``ft_scan_out`` held only while the outer copy's first flop had
  time to spare. In run r35 it sat behind a 0.98 ns hold delay cell (``hold25659``, ahead of
  ``second_im[31]``, needed at the fast corner since ``scan_in`` may arrive at the edge). ``scan_out``
  (due by 2.2 ns) against the inner copy's ``ret_scan_in`` (2.0 ns) had the same fault, with 0.47 ns
  to spare by the layout alone.
- The top's flow times each copy by its Liberty view, whose arcs carry the copy's actual delays, so
  nothing held the top's side of a partition port to its share; ``ft_rsp_data`` and ``ft_scan_in``
  (6.695 ns of 6.7 at ``u_part2``) were left to chance.

Changes
-------

Commit 227d0c5 (``constraints/ntff_part_ports.sdc``, ``constraints/ntff_top_flow.sdc``,
``signoff/ntff_part.common.toml``):

- Where one copy's output meets a neighbour's input, the output's budget now leaves the input's 0.1 ns
  for the wire across the channel and the OCV of the two copies' clocks: ``ft_scan_out`` is due by
  7.65 ns (output delay 2.05 ns) for ``scan_in`` at 7.75 ns, and ``scan_out`` by 1.8 ns (output delay
  7.9 ns) for ``ret_scan_in`` at 2.0 ns.
- The top's flow constraints (not its modes) start each budgeted partition output at its budget and end
  each budgeted input there, from the top's mean clock arrival, so that every repair of the top holds
  its side of a port to its share. From one copy's budget straight into a neighbour's, only the 0.1 to
  0.5 ns between the budgets is left for the wire; no repair can widen it, and the paths stay timed.

Commit 58761a5 gives the partition's feedthrough back the time that run r36 showed it needs: the top
delivers ``ft_scan_in`` by 6.5 ns instead of 6.7 ns, and the feedthrough has 1.15 ns again.

Commits 196fee5 and c216f33 (``flow/ntff_top/clock_sinks.tcl``, from the top's post-CTS step): once the
top's tree is built, each register that the tree builder left straight on a last branch net moves onto
the nearest leaf buffer of its own branch with room under the fanout limit of 8 within 100 um, or onto a
new leaf buffer (``sg13g2_buf_16``) placed beside it. The first version reconnected the registers before
the resizer inserted the new buffers, and the resizer stopped on stale parasitics (``EST-0104``); the
second plans every sink, inserts first, reconnects and estimates the parasitics again.

Run r36: the budgets alone
--------------------------

``make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6`` on a clean clone of 227d0c5 beside the locked
limits, 126 minutes:

.. code-block:: text

   part-final             PASS      signoff-top            FAIL      top-clock-skew         PASS
   part-eco               PASS      start-digests          PASS      top-drc-area           PASS
   top-part-views         PASS      scan-sim               PASS      part-check-floorplan   PASS
   top-final              PASS      xprop                  PASS      top-check-floorplan    PASS
   signoff-part           PASS      latency-netlist        PASS      spare-check            PASS
   top-eco                PASS      flat-sta               PASS      pin-check              PASS
                                    current-density        PASS      split-nets             PASS

   SIGNOFF FAIL ntff_top (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, record

- ``make flat-sta`` passed: flat setup +0.450 ns and hold +0.031 ns, ``ft_scan_out`` due 7.942 ns after
  the reference edge against 7.65, ``ft_rsp_data`` leaving at 3.662 ns against 3.1, and ``ft_scan_in``
  arriving at 6.111 ns against 6.7 (the top's flow now times it against its budget, with the top's
  0.4 ns repair margin).
- The partition passed sign-off, but its setup fell to +0.019 ns, on the feedthrough ``ft_scan_in[4]``
  to ``ft_scan_out[4]``: three ``sg13g2_buf_8`` and the port wires take 0.93 ns of the 0.95 ns that
  6.7 and 2.05 ns left. Commit 58761a5 follows from this.
- The top failed sign-off's ``clocks`` check on one pin: ``u_mbist_ctrl/u_march/captured[48]``'s clock
  reached 166.2 ps of slew at the typical corner (limit 150 ps). It hung 320 um from its branch buffer
  ``clkbuf_7_47_0_clk_regs``, on a net that also runs to three leaf buffers up to 440 um away, and
  21 um from one of them. In r36's tree 34 registers sat on such last branch nets, one or two on each
  of 30 of the 128 ``clknet_7_*`` nets; run r35's worst pin (145.0 ps) hung on one too. Commits 196fee5 and
  c216f33 follow from this.

A side run of the top's tree and global route on run r36's placed database, at c216f33: 20 registers
moved onto a leaf of their branch and 14 got a leaf of their own. Estimated on the global route's
parasitics with the typical corner's Liberty and the top's fitted wire RC, the worst register clock
slew fell from 286 ps (``captured[48]``; 212 and 182 ps on two more such pins) to 43 ps, at a row
buffer's clock pin. These are estimates, above sign-off's extracted figures; they rank the same pins.

Run r37: release 2.2
--------------------

``make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6`` on a clean clone beside the locked limits, 137
minutes. The clone started at 58761a5 and was fast-forwarded to c216f33 31 minutes in, while the
partition's stages ran and before the top's synthesis. The commits between change only
``flow/ntff_top/`` and the Specification: no partition input and no recipe of the whole run differ, and
the top's input digest at its start was c216f33's. No whole run has yet started from c216f33 alone.
The partition's final DEF is byte-equal to run r36's, since the feedthrough's new budget changed no
step's result.

.. code-block:: text

   part-final             PASS      signoff-top            PASS      top-clock-skew         PASS
   part-eco               PASS      start-digests          PASS      top-drc-area           PASS
   top-part-views         PASS      scan-sim               PASS      part-check-floorplan   PASS
   top-final              PASS      xprop                  PASS      top-check-floorplan    PASS
   signoff-part           PASS      latency-netlist        PASS      spare-check            PASS
   top-eco                PASS      flat-sta               PASS      pin-check              PASS
                                    current-density        PASS      split-nets             PASS

   SIGNOFF PASS ntff_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ntff_top: 31 passed; not applicable: frozen, rebuilt, record

Both levels are SIGNOFF PASS with ``lock`` compared, and every own check passed. The top's tree step
(``4_clock_sinks.rpt``): 20 registers moved onto a leaf of their branch and 14 got a leaf of their own.
``make flat-sta``, the scan ports and the top's side of ``ft_rsp_data`` at the slow corner, func mode
(budget column: an input's latest arrival, an output's earliest due time):

.. code-block:: text

   port             dir   timed  setup_ns    budget at         hold_ns    budget at       status
   ft_rsp_data      out  256/512     3.601     3.100 u_part1     -0.597     0.150 u_part1  ok
   ft_scan_in       in    12/24     5.925     6.500 u_part2      0.561     0.000 u_part1  ok
   ft_scan_out      out   12/24     7.943     7.650 u_part1     -0.504     0.050 u_part2  ok
   ret_scan_in      in    12/24     1.224     2.000 u_part2      0.610     0.000 u_part1  ok
   ret_scan_out     out   12/24     3.410     3.200 u_part2     -0.645     0.050 u_part1  ok
   scan_in          in    24/24     6.554     7.750 u_part3      0.570     0.000 u_part1  ok
   scan_out         out   24/24     2.402     1.800 u_part3     -0.573     0.050 u_part1  ok

Flat setup is +0.508 ns and hold +0.031 ns. ``make spare-check``:

.. code-block:: text

   ntff_part: FIGURE groups_found                 82
   ntff_part: FIGURE spare_flops                  164
   ntff_part: FIGURE tie_fanout_max               7 spare_019_low_3
   ntff_part: FIGURE distance_nor2_2_um           165.8 u_phasor/operand_y\[16\]$_DFF_PN0_
   ntff_part: FIGURE gcells_over_90pct            264
   ntff_part: FIGURE group_gcell_usage_max        80.9% spare_071
   ntff_top: FIGURE groups_found                 73
   ntff_top: FIGURE spare_flops                  146
   ntff_top: FIGURE tie_fanout_max               7 spare_062_low_3
   ntff_top: FIGURE distance_o21ai_1_um          256.3 g_balance\[0\].u_balance/rsp_data\[83\]$_DFF_PN0_
   ntff_top: FIGURE gcells_over_90pct            49
   ntff_top: FIGURE group_gcell_usage_max        51.3% spare_031

``make release-part`` and ``make release-top`` then ran in the clone on the recorded figures (commit
537ebdf, the build commit with the run's ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS ntff_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ntff_top: 32 passed; not applicable: frozen, rebuilt

``make handoff HANDOFF_RUN=r37`` built the hand-off of both levels in the clone at 537ebdf, on a clean
tree (the congestion report that the ECO stage writes into the clone's root under a garbled name was
moved out first, as in runs r34 and r35). Its GDS cell and budget checks passed. Both levels' LEF
abstracts are byte-equal to run r35's hand-off.

In the clone, with the digests below copied in, ``make start-check`` passed and ``make start-check-bad``
failed the start with one cell moved, as it must. ``make spare-check-bad`` failed each planted fault,
and ``make pin-check-bad`` and ``make split-nets-bad`` failed their bad cases.

``make start-digests``, now in ``flow/release.sha1``:

.. code-block:: text

   bcd57ef5198394d525b64be0d77b861cde10d654  build/flow/ntff_part/results/ihp-sg13g2/ntff_part/eco/6_final.def
   0c81c01294ae6d13856f964ae40b05ec3955762a  build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.def

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r30)
     - Release 2.1 (run r35)
     - Release 2.2 (run r37)
   * - Partition gcells over 90% at the final global route (bar 282)
     - 564
     - 271
     - 264
   * - Spare groups in such gcells, partition and top (bar 0)
     -
     - 0 and 0 (worst 80.9% and 54.4%)
     - 0 and 0 (worst 80.9% and 51.3%)
   * - Partition setup, hold (sign-off)
     - +0.208, +0.025 ns
     - +0.168, +0.034 ns
     - +0.189, +0.031 ns
   * - Partition worst slew
     - 0.580 ns
     - 0.526 ns
     - 0.524 ns
   * - Partition clock slew (typical, limit 150 ps)
     - 83.2 ps
     - 98.9 ps
     - 73.1 ps
   * - Top setup, hold (sign-off)
     - +0.412, +0.088 ns
     - +0.475, +0.057 ns
     - +0.508, +0.055 ns
   * - Top worst slew
     - 0.440 ns
     - 0.474 ns
     - 0.484 ns
   * - Top clock slew (typical, limit 150 ps)
     -
     - 145.0 ps
     - 37.7 ps
   * - Flat timing, setup and hold
     - +0.412, +0.025 ns
     - +0.475, +0.034 ns; two budgets overrun
     - +0.508, +0.031 ns; every budget kept
   * - Static IR drop, partition and top
     - 0.031%, 0.31%
     - 0.026%, 0.35%
     - 0.027%, 0.31%
   * - Current density, worst of the LEF limit, partition and top
     - 13.9%, 21.5%
     - 13.3%, 25.7%
     - 14.1%, 24.2% (Metal1)
   * - Top clock skew, top against partition registers (slow, fast)
     - 0.092, 0.062 ns
     - 0.031, 0.082 ns
     - 0.046, 0.077 ns
   * - Farthest register from a spare of some type, partition and top (bars 200 and 300 um)
     -
     - 163 and 256 um
     - 166 and 256 um
   * - Whole run
     - 222 min
     - 122 min
     - 137 min

Figures lost against release 1.1, traced on this run's sign-off reports:

- Partition setup, +0.189 ns against +0.208 ns, on the scan return feedthrough ``ret_scan_in[3]`` to
  ``ret_scan_out[3]``, a port-to-port buffer chain that takes 1.0 ns of its 1.2 ns, as in run r35.
- Top hold, +0.055 ns against +0.088 ns, on the BIST read address into the upper row buffer
  (``u_march/bist_read_addr[1]`` to ``u_h_buffer`` ``A_BIST_ADDR[1]``), repaired to the ECO stage's
  0.05 ns hold margin.
- Top worst slew, 0.484 ns against 0.440 ns (limit 0.595 ns), at ``u_e_buffer``'s ``B_WEN``; not traced
  further.

.. image:: r37_part_grt_congestion.png

The partition's demand at the final global route (white none, yellow half, red all of the tracks),
from ``scripts/congestion_map.py`` on the route guides: 264 gcells over 90%, peak 142% at (1022, 461) um.

.. image:: r37_part_final.png

.. image:: r37_top_final.png

Each red square marks a spare group's ``sg13g2_tiehi`` (``scripts/layout_picture.py`` on each level's
final database).
