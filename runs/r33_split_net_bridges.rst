Run r33: release 2.0 with the split-net bridges
===============================================

Runs r31 and r32 failed the partition's ``parasitics`` check on spare tie nets that the extraction
splits. Commit f277b22 makes both ECO stages extract their result, find the split nets
(``scripts/split_nets.py``) and lay a path over each pair of collinear segments that meet end to end
(``scripts/bridge_split_nets.py``), which adds no metal.

``make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6`` started on a clean clone of commit a135e9e beside
the locked limits. The partition's base database came out equal to run r32's by its final DEF, and its
ECO stage bridged the same two nets:

.. code-block:: text

   split nets before: 2 spare_027_low_1 spare_021_low_0
   spare_027_low_1: 9 segments, 2 bridges [('Metal2', (355680, 553980), (355680, 547260)), ('Metal2', (354720, 549780), (357120, 549780))]
   spare_021_low_0: 6 segments, 2 bridges [('Metal2', (1341600, 443940), (1341600, 450660)), ('Metal2', (1341600, 448140), (1343520, 448140))]
   split nets after: 0

The partition's sign-off then passed every check, with ``lock`` compared:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 366 s
         note: nothing fails under the pending row ntff_part:parasitics in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS ntff_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are run r32's: setup +0.170 ns (``ret_scan_in[2]`` to ``ret_scan_out[2]``), hold +0.037 ns,
worst slew 0.522 ns, clock slew 72.2 ps, IR drop 0.027%.

The session ended while the top's sign-off ran. In a later session its sign-off and the own checks
were run in the same clone on the same databases, one step after another as ``make signoff`` runs
them (``signoff-top JOBS=6 SIGNOFF_RUN_FLAGS=--record``, ``start-digests``, then every own check).
Every check of the top's sign-off passed; ``levels`` failed only on the pending row that the partition's
earlier failure had needed:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 756 s
   PASS  drc          3 of 3 items passed, 1497 s
   FAIL  levels       1 of 2 items passed, 0 s
         fail pending/*: nothing fails under the pending row ntff_top:levels: remove the row
   SIGNOFF FAIL ntff_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, record

The row is gone from ``signoff/pending``. The own checks:

.. code-block:: text

   start-digests          PASS
   scan-sim               PASS
   xprop                  PASS
   latency-netlist        PASS
   flat-sta               PASS   (setup +0.480 ns, hold +0.037 ns; no partial parasitics left)
   current-density        PASS
   top-clock-skew         PASS
   top-drc-area           PASS
   part-check-floorplan   PASS
   top-check-floorplan    PASS
   spare-check            FAIL
   pin-check              PASS
   split-nets             PASS

``make spare-check`` failed as in run r32: four partition groups and two top groups touch gcells over
90% of their tracks at the final global route.

.. code-block:: text

   ntff_part: FIGURE gcells_over_90pct            225
   ntff_part: FAIL: routing: spare_016 sits in a gcell at 102.7% of the tracks
   ntff_part: FAIL: routing: spare_019 sits in a gcell at 93.3% of the tracks
   ntff_part: FAIL: routing: spare_054 sits in a gcell at 96.4% of the tracks
   ntff_part: FAIL: routing: spare_072 sits in a gcell at 98.0% of the tracks
   ntff_top: FIGURE gcells_over_90pct            48
   ntff_top: FAIL: routing: spare_032 sits in a gcell at 101.1% of the tracks
   ntff_top: FAIL: routing: spare_033 sits in a gcell at 113.6% of the tracks

The spare cells in those gcells were read from the final database against the group centres of the
placement report. Those of ``spare_054`` and ``spare_072`` had been moved 9 to 25 um out of their
groups by the legalizations after global placement, into the logic round them. Those of ``spare_016``
and ``spare_019`` were in place, in the groups' top rows, whose gcells reach into the first rows of
the phasor unit's fence, the channel's most crowded band (y = 460 to 490 um). The top's two groups were
not traced.

Figures lost against release 1.1, traced on this run's sign-off reports:

- Partition setup, +0.170 ns against +0.208 ns. The worst path is the scan return wire
  ``ret_scan_in[2]`` to ``ret_scan_out[2]``, four ``sg13g2_buf_8`` across the partition. Its wire is
  as long as in release 1.1 (1,912 um against 1,918 um), but the router took its first three nets up
  to Metal5, where they read 0.25 to 0.26 fF/um against 0.17 to 0.24 fF/um on release 1.1's Metal3,
  so the buffers see 458 fF in all against 362 fF and the path takes 1.030 ns against 0.958 ns.
- Top hold, +0.048 ns against +0.088 ns. The worst endpoint is the face averager's row buffer
  (``u_h_buffer``, ``B_DIN[12]`` from ``s0_data[44]``), which has a hold time of 0.367 ns and a delay
  cell already. The base flow repairs hold to +0.1 ns on global-route parasitics; after routing the
  flow read +0.059 ns, over the ECO stage's hold margin of 0.05 ns, so the ECO left it. Release 1.1's
  worst endpoint ended above that margin.
- Top slew, 0.452 ns against 0.440 ns, both at the same row buffer's macro pins (``B_WEN`` here,
  ``A_BIST_REN`` in release 1.1), under the limit of 0.595 ns.
