Run r35: release 2.1, spare groups moved off crowded gcells
==========================================================

Run r34 (release 2.0) left three of the partition's 82 spare groups in gcells over 90% of their tracks
at the final global route, and ``make spare-check`` failed. Each group had taken its place from a global
route of the globally placed cells. That route was read again here against the final one, on run r34's
own databases (the spare cells and their blockages taken out of its ``3_3_place_gp.odb``, each database
routed with the router's layer adjustments, demand counted as the spare check counts it):

.. list-table::
   :header-rows: 1

   * - Route of run r34's database
     - Correlation with the final route, gcell by gcell
     - Gcells over 90%
     - The three failing groups' busiest gcell
   * - After global placement, as the spares were placed
     - 0.91
     - 41
     - 0.51 to 0.62
   * - After detailed placement
     - 0.95
     - 64
     - not read
   * - After the tree
     - 0.98
     - 232
     - 0.92 to 1.07
   * - Final global route (the check's)
     - 1
     - 263
     - 0.90 to 1.15

The first route misses the scan chains, the repair buffers and the tree, a third of the final demand, so
it could not foretell which groups the final route would crowd. Moving each failing group, on paper, to
its place of least demand near its grid point in the route after the tree found places of 73 to 89% in
the final route with the group's own gcells as the measure, and of 73 to 79% when a crowded ring round
the group also counts.

Commit 4c55976 changes the spare insertion (``flow/common/spares.tcl``, ``spare_room.tcl``, the new
``spare_move.tcl``; Specification, Spare cells):

- Groups start on a gcell's edge, and their cells go widest first into the narrowest row that their tied
  pins still fit: rows of 26.4, 24.0, 15.8 and 15.4 um, four gcells across (29.3 um and five before).
- A place costs the busiest gcell under it or the busiest in the ring round it less 0.1, whichever is
  more, and more than any other place if it spans a fourth gcell upright.
- In the partition, after the tree's timing repair, a global route of that database (no net weighed by
  slack: a timing-driven route stopped there on an empty vector) moves every group at 70% or more to its
  place of least cost when that costs less, with its blockages, ahead of the legalization.
- At the end of the partition's global route stage, each group whose cells touch a gcell over 90% on
  the stage's own routes moves in the same way, and the changed nets are routed again, in two passes
  at most.

Side runs to global route from run r34's placed floorplan (results up to ``3_2_place_iop.odb`` copied),
at seven and eight threads:

.. list-table::
   :header-rows: 1

   * - Partition side run
     - Gcells over 90%
     - Groups in them
     - Setup at the end of the global route stage
   * - Run r34 (no change)
     - 263
     - 3
     - -0.070 ns
   * - Groups on gcell edges, widest cells first (``r34_side_aligned.patch``)
     - 264
     - 2
     - not read
   * - The same, with the move after the tree
     - 263
     - 1 (``spare_033``, 96.4%, by cells packed into the rows above it)
     - not read
   * - The same, with the move at the end of global route too (commit 4c55976)
     - 271
     - 0
     - -0.027 ns

A side run of the top with the same spare insertion reached 44 gcells over 90% (41 in run r34), no group
in one, and +0.497 ns of setup at global route (+0.401 ns in run r34).

The whole run
-------------

``make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6`` ran on a clean clone of 4c55976 beside the
locked limits and took 122 minutes. Its partition's global route repeated the side run's exactly (the
same moves, 271 gcells over 90%, -0.027 ns).

.. code-block:: text

   part-final             PASS      signoff-top            PASS      top-clock-skew         PASS
   part-eco               PASS      start-digests          PASS      top-drc-area           PASS
   top-part-views         PASS      scan-sim               PASS      part-check-floorplan   PASS
   top-final              PASS      xprop                  PASS      top-check-floorplan    PASS
   signoff-part           PASS      latency-netlist        PASS      spare-check            PASS
   top-eco                PASS      flat-sta               FAIL      pin-check              PASS
                                    current-density        PASS      split-nets             PASS

   SIGNOFF PASS ntff_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ntff_top: 31 passed; not applicable: frozen, rebuilt, record

Both levels are SIGNOFF PASS, with ``lock`` compared. The moves after the tree (``4_spares_moved.rpt``)
and at the end of global route (``5_spares_moved_1.rpt``):

.. code-block:: text

   group         usage     cost new_cost    dx_um    dy_um
   spare_019     77.8%     0.78     0.60   -14.40    30.24
   spare_031     79.3%     1.05     0.67    14.40    18.90
   spare_033     71.6%     0.72     0.71   -14.40     3.78
   spare_034     85.6%     0.90     0.86     7.20     0.00
   spare_035     73.1%     0.73     0.65   -28.80   -34.02
   spare_047     71.6%     0.74     0.64    14.40     0.00
   spare_050     73.1%     0.88     0.66    28.80   -18.90
   spare_055     77.8%     0.78     0.54   -14.40    -7.56
   spare_070     70.0%     0.70     0.68     0.00    -7.56

   spare_033     96.4%     0.96     0.75    21.60   -11.34

``make spare-check`` passed at both levels:

.. code-block:: text

   ntff_part: FIGURE groups_found                 82
   ntff_part: FIGURE spare_flops                  164
   ntff_part: FIGURE tie_fanout_max               7 spare_019_low_3
   ntff_part: FIGURE distance_nor2_2_um           162.7 u_phasor/operand_y\[8\]$_DFF_PN0_
   ntff_part: FIGURE gcells_over_90pct            271
   ntff_part: FIGURE group_gcell_usage_max        80.9% spare_008
   ntff_top: FIGURE groups_found                 73
   ntff_top: FIGURE spare_flops                  146
   ntff_top: FIGURE tie_fanout_max               7 spare_062_low_3
   ntff_top: FIGURE distance_o21ai_1_um          256.3 g_balance\[0\].u_balance/rsp_data\[83\]$_DFF_PN0_
   ntff_top: FIGURE gcells_over_90pct            58
   ntff_top: FIGURE group_gcell_usage_max        54.4% spare_032

(the farthest register from a spare of each type is listed for every type; the two lines above are each
level's worst). The check's ``cell_from_plan_um`` figure now includes the moves: 73.3 um in the
partition (``spare_035``, moved by 28.8 um across and 34.0 um down after the tree), against the placement
report's centres.

``make flat-sta`` failed, on budgets, not on slack. Flat timing across both levels met setup by +0.475
ns and hold by +0.034 ns, but the top's side of two partition outputs used more than their budgets:

.. code-block:: text

   FAIL: ft_rsp_data (out) setup uses 3.037 ns at u_part1 against a budget of 3.100 ns
   FAIL: ft_scan_out (out) setup uses 7.844 ns at u_part1 against a budget of 7.850 ns

The worst ``ft_rsp_data`` path runs from ``u_part1``'s output into the readout's select tree
(``u_readout/_6270_`` to ``_6304_``, five levels of logic and seven wire buffers, 5.75 ns at sign-off's
slow corner) to ``u_readout/rd_data[63]``, whose clock arrives at 2.966 ns, 0.42 ns before the
partition's reference register. Its slack in flat timing is +1.49 ns. The top's flow times the
partition by its Liberty view, whose output arcs carry the partition's actual delays and not its
budgets, so nothing in the top's flow holds the top's side of these ports to their share; in run r34
the same figure was 3.368 ns, 268 ps inside the budget, by the layout alone. ``ft_scan_out`` misses by
6 ps. In a quick timing session on the top's final database with its own parasitics, an input delay of
the budget (3.1 ns from the top's mean clock arrival) on ``u_part*/ft_rsp_data`` gave this path +0.363
ns on the flow's own parasitics; the flat check reads sign-off's extraction and counts from the
partition's own reference register.

Two side runs after run r35 tried the fix; neither is on main or in a whole run:

- The top's ECO stage on run r35's routed base, with each partition's ``ft_rsp_data`` and
  ``ft_scan_out`` started at its budget (an input delay on the partition instances' output pins, from
  the partition's clock pin plus its view's clock tree path) ahead of the repairs: the setup repair on
  extracted parasitics found 13 endpoints under its 0.5 ns margin, made one resize and moved none of
  them. A routed database leaves too little to the repair, so the budgets have to reach the top's flow.
- The top rebuilt from synthesis with every budgeted partition output started at its budget from the
  top's mean clock arrival, in the flow's constraints alone (``r35_side_top_budgets.patch`` beside this
  record), on run r35's partition, then its ECO stage, ``make signoff-top`` and ``make flat-sta``. The top
  was SIGNOFF PASS (setup +0.612 ns, hold +0.053 ns, clock slew 142.2 ps), flat setup rose to +0.612 ns
  with hold at +0.034 ns, and ``ft_rsp_data`` at ``u_part1`` left the partition 3.655 ns after the
  reference edge, 555 ps inside its budget. ``ft_scan_out`` still missed by 7 ps (7.843 ns against
  7.850 ns). Its worst path runs from the top's ``scan_in[0]`` through ``u_part1``'s feedthrough wires
  straight into ``u_part0``'s ``scan_in``, where a 1.06 ns hold delay cell
  (``g_bank[0].u_lane/hold25659``) ahead of ``second_im[31]`` takes the time: the top's side of that
  output is a bare wire, and the budget that it overruns is spent inside the neighbouring copy. That
  part of the item needs the scan feedthrough's budgets looked at again, and stays open.

``make release-part`` and ``make release-top`` then ran in the clone on the recorded figures (commit
41dc460, the build commit with the run's ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS ntff_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ntff_top: 32 passed; not applicable: frozen, rebuilt

``make handoff HANDOFF_RUN=r35`` built the hand-off of both levels in the clone at 41dc460, on a clean
tree (a congestion report that the ECO stage writes into the clone's root under a garbled name was moved
out first, as in run r34). Its GDS cell and budget checks
passed. Both levels' LEF abstracts are byte-equal to run r34's hand-off.

In the clone, with the digests below copied in, ``make start-check`` passed and ``make start-check-bad``
failed the start with one cell moved, as it must. ``make spare-check-bad`` failed each planted fault (a
removed group, a loaded output, a tie net with 9 loads), and ``make pin-check-bad`` and ``make
split-nets-bad`` failed their bad cases.

``make start-digests``, now in ``flow/release.sha1``:

.. code-block:: text

   99596fbbe7ae74ed0691f9ba4b8f8390e8701966  build/flow/ntff_part/results/ihp-sg13g2/ntff_part/eco/6_final.def
   714b9939cd189384e0c5d696f9a6a31aaa56f57f  build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.def

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r30)
     - Release 2.0 (run r34)
     - Release 2.1 (run r35)
   * - Partition gcells over 90% at the final global route (bar 282)
     - 564
     - 263
     - 271
   * - Spare groups in such gcells, partition and top (bar 0)
     -
     - 3 and 0
     - 0 and 0 (worst 80.9% and 54.4%)
   * - Partition setup, hold (sign-off)
     - +0.208, +0.025 ns
     - +0.181, +0.062 ns
     - +0.168, +0.034 ns
   * - Partition worst slew
     - 0.580 ns
     - 0.520 ns
     - 0.526 ns
   * - Partition clock slew (typical, limit 150 ps)
     - 83.2 ps
     - 74.5 ps
     - 98.9 ps
   * - Top setup, hold (sign-off)
     - +0.412, +0.088 ns
     - +0.393, +0.051 ns
     - +0.475, +0.057 ns
   * - Top worst slew
     - 0.440 ns
     - 0.434 ns
     - 0.474 ns
   * - Top clock slew (typical, limit 150 ps)
     -
     - 89.5 ps
     - 145.0 ps
   * - Flat timing, setup and hold
     - +0.412, +0.025 ns
     - +0.393, +0.051 ns
     - +0.475, +0.034 ns; two budgets overrun (above)
   * - Static IR drop, partition and top
     - 0.031%, 0.31%
     - 0.026%, 0.34%
     - 0.026%, 0.35%
   * - Current density, worst of the LEF limit, partition and top
     - 13.9%, 21.5%
     - 15.2%, 16.2%
     - 13.3%, 25.7% (Metal1)
   * - Top clock skew, top against partition registers (slow, fast)
     - 0.092, 0.062 ns
     - 0.084, 0.106 ns
     - 0.031, 0.082 ns
   * - Farthest register from a spare of some type, partition and top (bars 200 and 300 um)
     -
     - 168 and 245 um
     - 163 and 256 um
   * - Whole run
     - 222 min
     - 123 min
     - 122 min

Figures lost against release 1.1, traced on this run's sign-off reports and databases:

- Partition setup, +0.168 ns against +0.208 ns. The worst path is the scan return feedthrough
  ``ret_scan_in[4]`` to ``ret_scan_out[4]``, a port-to-port chain of four ``sg13g2_buf_8`` that takes
  1.03 ns at the slow corner; its slack is set by its buffering and routing, as run r34's worst path, the
  feedthrough ``ft_scan_in[1]``, was.
- Top hold, +0.057 ns against +0.088 ns, on the face averager's write data into its upper row buffer
  (``s0_data[42]`` to ``u_h_buffer`` ``B_DIN[10]``), which the ECO stage repairs to its 0.05 ns hold
  margin, as in run r34.
- Top worst slew, 0.474 ns against 0.440 ns (limit 0.595 ns), at the upper row buffer's ``A_REN``.
- Clock slew, 98.9 ps in the partition and 145.0 ps at the top, against the limit of 150 ps. Both worst
  pins hang on a mid-level net of the tree, not a leaf: ``clkbuf_6_41_0_clk_regs`` drives nine pins over
  391 x 223 um in the partition, and ``clkbuf_7_45_0_clk_regs`` six over 179 x 227 um at the top. The
  tree builder's clustering put them there; the moves of this run change the cells round the groups, and
  the trees were not compared further.

.. image:: r35_part_grt_congestion.png

The partition's demand at the final global route (white none, yellow half, red all of the tracks).

.. image:: r35_part_final.png

.. image:: r35_top_final.png

Each red square marks a group's ``sg13g2_tiehi``.
