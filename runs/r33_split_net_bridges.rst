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
worst slew 0.522 ns, clock slew 72.2 ps, IR drop 0.027%. The top's flow, its sign-off and the own checks
were still running when this record was written, so the run's other results are not recorded here,
and ``make spare-check`` is expected to fail as in run r32 on the groups in hot gcells.
