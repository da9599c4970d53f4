r28: the top on the signed-off partition
========================================

The top of run r26 was built on the partition's base database of run r25, which was not signed off.
This run builds the top again on the views of run r27's ECO database, which is, and runs its whole
sign-off with DRC.

Flow
----

``make top-part-views`` wrote the partition's LEF and its slow, typical and fast Liberty, one corner an
OpenROAD session, from run r27's ECO database. The top then started over (its fresh-start sum covers
the views) and ran to GDS on 8 threads: global route converged after its extra iterations with no
overflow, detailed routing took 15 minutes from 8,382 violations to none, and the flow's final report
had setup +0.76 ns and one pin over the fanout limit of 8 (``input1104/X``, 9). The ECO stage then
found, on the routed top's own extracted skew (``make top-clock-skew`` on the base database):

.. code-block:: text

   clock_skew: u_part0  clk pin 1.344, registers 3.142 to 3.807, mean 3.474, +0.061 from the top   (slow)
   clock_skew: u_part2  clk pin 1.366, registers 3.164 to 3.829, mean 3.497, +0.084 from the top   (slow)
   clock_skew: u_part3  clk pin 0.625, registers 1.526 to 1.880, mean 1.703, +0.137 from the top   (fast)
   clock_pads: 0 pads, predicted spread slow 0.084 ns, fast 0.137 ns
   clock_pads: 1 pads, predicted spread slow 0.094 ns, fast 0.087 ns
   clock_pads: 2 pads, predicted spread slow 0.244 ns, fast 0.037 ns

It put one pad in front of the centre's tree, a buffer on the fanout pin and one hold buffer, and
routed the 3 changed nets clean. On its database the means lie within 0.096 ns (slow) and 0.072 ns
(fast) of each other (``make top-clock-skew``), against 0.050 and 0.121 ns in run r26.

.. image:: r28_top_final.png

Sign-off
--------

``signoff run signoff/ntff_top.toml -j 3 --record``, the whole run, DRC and LVS included:

SIGNOFF_BLOCK

DRC
---

DRC_BLOCK

Own checks
----------

OWN_BLOCK
