Run r32: release 2.0 with the wider phasor fence and the link-pin band
=====================================================================

Run r31 left the partition with 622 gcells over 90% of their tracks at the final global route and nine
spare groups in them. The phasor unit's wiring is about 1.6 times as dense per unit of cell area as a
lane's, and its fence of x = 600 to 1,210 um held it at the channel's own density. The inner strip's
last 60 um beside the 540 link pins had drawn the port buffers and link registers to a density of 0.7 to
0.9. Commit c0bb62b widens the fence to x = 550 to 1,260 um at a density of 0.49 (the placer raises the
rest of the core to its own utilization, about 0.62), holds the pin band to half density during global
placement, and repairs the tie fanout again after global placement, because the fence had left some of
lane 1's SRAM tie cells 400 um from their pins.

``make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6`` ran on a clean clone of c0bb62b beside the locked
limits and took 113 minutes.

.. code-block:: text

   part-final             PASS      signoff-top            FAIL      top-clock-skew         PASS
   part-eco               PASS      start-digests          PASS      top-drc-area           PASS
   top-part-views         PASS      scan-sim               PASS      part-check-floorplan   FAIL
   top-final              PASS      xprop                  PASS      top-check-floorplan    PASS
   signoff-part           FAIL      latency-netlist        PASS      spare-check            FAIL
   top-eco                PASS      flat-sta               FAIL      pin-check              PASS
                                    current-density        PASS

   SIGNOFF FAIL ntff_part (not signed off): 28 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL ntff_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, record

The partition's ``parasitics`` check failed on two spare tie nets, ``spare_027_low_1`` and
``spare_021_low_0``, split by the extraction in the same way as run r31's net, and ``flat-sta`` on the
same nets in each copy (48 pins with partial parasitics). Its budget check passed in every mode, so the
66 ps miss at ``u_part2``'s ``ft_scan_out`` in run r31 is gone. ``part-check-floorplan`` failed on a fault
of the check, not of the layout: the second tie repair renames every tie cell, which the check then left
out of the utilization (51.3%). Commit da6f4fb counts tie cells at their own size, and that check passes
on this run's placed database (51.9%). ``make split-nets`` from main passes on the run's SPEF: both split
nets are spare ties, and the top has none. Commit f277b22, after this run, bridges such nets in both ECO
stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r30)
     - Run r31
     - Run r32
   * - Partition gcells over 90% at the final global route (bar 282)
     - 564
     - 622
     - 225
   * - Spare groups in such gcells, partition and top
     -
     - 9 and 2
     - 4 and 2 (worst 102.7% and 113.6%)
   * - Partition setup, hold (sign-off)
     - +0.208, +0.025 ns
     - +0.175, +0.041 ns
     - +0.170, +0.037 ns
   * - Partition worst slew
     - 0.580 ns
     - 0.529 ns
     - 0.522 ns
   * - Top setup, hold (sign-off)
     - +0.412, +0.088 ns
     - +0.613, +0.045 ns
     - +0.480, +0.048 ns
   * - Top worst slew
     - 0.440 ns
     - 0.476 ns
     - 0.452 ns
   * - Flat timing, setup and hold
     - +0.412, +0.025 ns
     - +0.613, +0.041 ns
     - +0.480, +0.037 ns
   * - Partition clock slew (typical)
     - 83.2 ps
     - 87.5 ps
     - 72.2 ps
   * - Static IR drop, partition and top
     - 0.031%, 0.31%
     - 0.038%, 0.32%
     - 0.027%, 0.32%
   * - Farthest register from a spare of some type, partition and top
     -
     - 161 and 229 um
     - 162 and 228 um
   * - Whole run
     - 222 min
     - 127 min
     - 113 min

The partition's worst setup is now ``ret_scan_in[2]`` to ``ret_scan_out[2]``, a scan return wire through
the partition, at +0.170 ns. The top's worst hold is again the face averager's write data into a row
buffer (``s0_data[44]`` to ``B_DIN[12]``). Both were left as they are. The four partition groups over
90% sit at single gcells, two along the bottom of the fence among the phasor's nets and two just west of
the pin band among lane 1's, and the top's two in its centre.

``make start-digests``:

.. code-block:: text

   23775471b5b306e751de840d98e8f519b6ce95f6  build/flow/ntff_part/results/ihp-sg13g2/ntff_part/eco/6_final.def
   7745f8c25d55b28254fcef75534ed5a5001c9129  build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.def

.. image:: r32_part_grt_congestion.png

.. image:: r32_part_final.png
