Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - r01
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r02
     - ``ntff_part``, NFREQ 8
     - detailed route
     - -0.305 (global route)
     - n/a
     - +0.050
     - 0
     - 0
     - about 611,000 (61.7%)
   * - r03
     - ``ntff_part``, NFREQ 5
     - clock tree
     - +0.244
     - 0
     - +0.053
     - not routed
     - not routed
     - 523,197
   * - r04
     - ``ntff_top``
     - clock tree
     - +0.096
     - 0
     - +0.051
     - not routed
     - not routed
     - 518,800 (56.8%)
   * - r05
     - ``ntff_part``
     - GDS, whole sign-off run (FAIL)
     - +0.721 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 (KLayout and router)
     - 531,405
   * - r06
     - ``ntff_top``
     - global route (failed)
     - n/a
     - n/a
     - n/a
     - 9 / 15 over capacity on Metal2 to Metal5
     - not routed
     - n/a
   * - r07
     - ``ntff_top``
     - clock tree
     - +0.007 (-4.068 placed)
     - 0
     - +0.050
     - not routed
     - not routed
     - n/a
   * - r08
     - ``ntff_part``, 52% outline
     - GDS, whole sign-off run (FAIL)
     - -2.213 (sign-off)
     - -53.24
     - +0.028 (sign-off)
     - 0 (after lowering the reserve)
     - 0 (KLayout and router)
     - 571,160
   * - r09
     - ``ntff_part``, channel 468.91 um
     - GDS, whole sign-off run (OPEN)
     - -1.479 (sign-off)
     - -36.84
     - -0.025 (sign-off)
     - 0
     - 0 (KLayout and router)
     - 580,085
   * - r10
     - ``ntff_part``, repair after the tree
     - GDS, sign-off slack and electrical only
     - -1.671 (sign-off)
     - -43.12
     - -0.012 (sign-off)
     - 0
     - 0 (router)
     - n/a
   * - r14
     - ``ntff_top``, ties beside their pins
     - global route (failed)
     - n/a
     - n/a
     - n/a
     - 98 (centre region)
     - n/a
     - n/a
   * - r15
     - ``ntff_top``, centre region 920 um
     - GDS on the partition's tree views
     - -0.014
     - n/a
     - +0.016
     - 0
     - 0 (router)
     - n/a
   * - r16
     - ``ntff_top``, partition's final views, three tries
     - GDS
     - -0.258 to -0.382
     - -2.04 to -2.83
     - -0.024 to +0.015
     - 0
     - 0 (router)
     - n/a
   * - r17
     - ``ntff_top``, trunk balanced on extracted views
     - GDS
     - -0.299 (extracted)
     - -2.32
     - -0.002
     - 0
     - 0 (router)
     - 569,039
   * - r18
     - ``ntff_top``, geometry by face number
     - GDS
     - -0.235 (extracted, static ``mbist_en`` input)
     - -0.36
     - +0.053
     - 0
     - 0 (router)
     - 566,946
   * - r19
     - ``ntff_part``, timing-driven placement and one ECO round
     - GDS, whole sign-off run
     - +0.174 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 (router)
     - 563,547
   * - r21
     - ``ntff_top`` on the partition of r19, one ECO round
     - GDS, whole sign-off run
     - -1.363 (sign-off); -0.042 after the ECO
     - -3.86
     - +0.061 (sign-off, after the ECO)
     - 0
     - 0 (router)
     - 567,631
   * - r22
     - ``ntff_part``, density screen at the channel mouth (dropped)
     - global route, stopped
     - +0.055 (after the tree)
     - 0
     - n/a
     - 14,796 gcells over after 60 extra iterations
     - not routed
     - n/a
   * - r22
     - ``ntff_top`` on the 6:1 strip, partition of r19, one ECO round
     - GDS, sign-off of slack, electrical, clocks, routing and placement only
     - -0.009 (sign-off)
     - -0.009
     - +0.055 (sign-off)
     - 0
     - 0 (router)
     - 588,809
   * - r23
     - ``ntff_part``, new budgets, buffered SRAM read data; ECO stage stopped
     - GDS (base), whole sign-off run (FAIL)
     - +0.197 (sign-off)
     - 0
     - +0.019 (sign-off)
     - 0
     - 0 (KLayout and router)
     - 569,430
   * - r24
     - ``ntff_top`` on the 6:1 strip, partition of r23 (base), one ECO round
     - GDS, sign-off without DRC and LVS (FAIL on levels only)
     - +0.152 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0 (router); KLayout DRC not run, LVS clean
     - 588,036
   * - r25
     - ``ntff_part`` on wire values fitted to its extraction, no reserve on Metal4 and Metal5
     - GDS (base), whole sign-off run (FAIL: 12 slew pins, 2 clock-slew pins); ECO stage finished after it
     - +0.694 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0 (19 gcells before the reserve change)
     - 0 (KLayout and router)
     - 577,308
   * - r26
     - ``ntff_top`` on fitted wire values, partition of r25 (base), ECO stage with one clock pad
     - GDS, sign-off without DRC (levels open), LVS clean in a run of its own
     - +0.058 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0
     - 0 (router); KLayout DRC not run
     - 588,386
   * - r27
     - ``ntff_part`` ECO stage again on r25's base, with a clock leaf split; port budgets for the padded top
     - GDS (ECO), whole sign-off run: SIGNOFF PASS
     - +0.166 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0 (r25)
     - 0 (KLayout and router)
     - 577,525
   * - r28
     - ``ntff_top`` on the views of r27's ECO database, ECO stage with one clock pad
     - GDS, whole sign-off run: SIGNOFF PASS (extra DRC rule set left out, as at a release)
     - +0.217 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 588,883
   * - r29
     - both, ``make signoff`` from a clean clone (attempts a to d, commits e7d7155 to 9da73df)
     - ``ntff_part`` base to GDS in attempt d; ECO stage not finished; top not reached
     - +0.135 (base, flow's final report)
     - 0 (base)
     - +0.017 (base, flow's final report)
     - 0 (global route)
     - 0 (router, base)
     - 582,858 (base)
   * - r29
     - ``ntff_part``, clean clone (attempt e, commit b92a1b2)
     - both levels to GDS; the partition's sign-off failed on 10 slew pins (0.93 ns), the top's on its levels check alone
     - +0.190 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0
     - 0
     - 582,548
   * - r29
     - ``ntff_part``, ``make signoff`` from a clean clone (attempt f, commit c7e7192)
     - sign-off, SIGNOFF PASS
     - +0.208 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 582,642
   * - r29
     - ``ntff_top``, ``make signoff`` from a clean clone (attempt f, commit c7e7192)
     - sign-off, SIGNOFF PASS; own checks pass
     - +0.412 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 588,272
   * - r30
     - ``ntff_part``, release 1.1 patch on run r29's database (attempt a)
     - sign-off, all but ``record`` pass (no row yet)
     - +0.208 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 582,642
   * - r30
     - ``ntff_top``, release 1.1 patch on run r29's database (attempt a)
     - sign-off, all but ``levels`` and ``record`` pass
     - +0.412 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 588,272
   * - r30
     - ``ntff_part``, release 1.1, ``make signoff`` from a clean clone (attempt b, commit 9452d10)
     - sign-off, SIGNOFF PASS; own checks pass
     - +0.208 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 582,642
   * - r30
     - ``ntff_top``, release 1.1, ``make signoff`` from a clean clone (attempt b, commit 9452d10)
     - sign-off, SIGNOFF PASS; own checks pass
     - +0.412 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 588,272
   * - r31
     - ``ntff_part``, release 2.0 on release 1.1's RTL with spare groups and the phasor fence, ``make signoff`` from a clean clone (commit 1e2bc92)
     - sign-off, all but ``parasitics`` pass (one spare tie net split by extraction)
     - +0.175 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 631,743
   * - r31
     - ``ntff_top``, the same run
     - sign-off, all but ``levels`` pass; ``flat-sta`` and ``spare-check`` fail
     - +0.613 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 617,778
   * - r32
     - ``ntff_part``, release 2.0 with the wider phasor fence and the link-pin band, ``make signoff`` from a clean clone (commit c0bb62b)
     - sign-off, all but ``parasitics`` pass (two spare tie nets split by extraction)
     - +0.170 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 632,333
   * - r32
     - ``ntff_top``, the same run
     - sign-off, all but ``levels`` pass; ``flat-sta``, ``spare-check`` and ``part-check-floorplan`` fail
     - +0.480 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 616,894
   * - r33
     - ``ntff_part``, release 2.0 with the split-net bridges, ``make signoff`` from a clean clone (commit a135e9e)
     - sign-off, SIGNOFF PASS
     - +0.170 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 632,333
   * - r33
     - ``ntff_top`` of the same run; its sign-off finished after a session break, in the same clone
     - sign-off, every check passed; ``levels`` failed on a stale pending row
     - +0.480 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 616,894
   * - r34
     - ``ntff_part``, release 2.0 with room round the spare groups, ``make signoff`` from a clean clone (commit 6707aaa)
     - sign-off, SIGNOFF PASS, and with ``--release``
     - +0.181 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 640,695
   * - r34
     - ``ntff_top`` of the same run
     - sign-off, SIGNOFF PASS, and with ``--release``
     - +0.393 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 618,273
   * - r35
     - ``ntff_part``, release 2.1 with the spare groups moved off crowded gcells, ``make signoff`` from a clean clone (commit 4c55976)
     - sign-off, SIGNOFF PASS, and with ``--release``
     - +0.168 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 631,451
   * - r35
     - ``ntff_top`` of the same run; ``make flat-sta`` failed on two partition budgets
     - sign-off, SIGNOFF PASS, and with ``--release``
     - +0.475 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 617,968
   * - r36
     - ``ntff_part``, partition budgets that fit from copy to copy and the top's flow held to them, ``make signoff`` from a clean clone (commit 227d0c5); record in ``r37_scan_budgets.rst``
     - sign-off, SIGNOFF PASS
     - +0.019 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 632,362
   * - r36
     - ``ntff_top`` of the same run; ``make flat-sta`` passed
     - sign-off, SIGNOFF FAIL on ``clocks`` (166.2 ps of clock slew, typical)
     - +0.450 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 617,279
   * - r37
     - ``ntff_part``, release 2.2: the feedthrough's budget and the top's registers moved off the tree's last branch nets, ``make signoff`` from a clean clone (commit c216f33)
     - sign-off, SIGNOFF PASS, and with ``--release``
     - +0.189 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 632,362
   * - r37
     - ``ntff_top`` of the same run; every own check passed
     - sign-off, SIGNOFF PASS, and with ``--release``
     - +0.508 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 618,010
   * - r38
     - ``ntff_part``, release 2.3: the APB bridge's request words without a reset, ``make signoff`` from a clean clone (commit 1f04c24); final DEF byte-equal to run r37's; record in ``r38_apb_request_words.rst``
     - sign-off, SIGNOFF PASS, and with ``--release``
     - +0.189 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 632,362
   * - r38
     - ``ntff_top`` of the same run; every own check passed
     - sign-off, SIGNOFF PASS, and with ``--release``
     - +0.542 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 618,152
   * - r39
     - ``ntff_part``, release 2.4: an antenna diode beside every SRAM input, every gate that an SRAM drives and every gate that an input drives, ``make signoff`` from a clean clone (commit 10f5e3b); ``make antenna-part`` finds no gate over the kit's 200, where release 2.3's partition had 12; record in ``r39_antenna_diodes.rst``
     - sign-off, SIGNOFF PASS, and with ``--release``
     - +0.151 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 636,212
   * - r39
     - ``ntff_top`` of the same run, with diodes at the partitions' and row buffers' pins; every own check passed but ``make antenna-top`` (one gate at 200.1 against 200)
     - sign-off, SIGNOFF PASS, and with ``--release``
     - +0.588 (sign-off)
     - 0
     - +0.038 (sign-off)
     - 0
     - 0 (KLayout main rule set and router)
     - 618,297

Slack is at the slow corner with placement parasitics and hold at the fast corner, except where the
row says sign-off.
