r22: the top on the 6:1 strip, on the partition of r19
======================================================

The top outline goes from 7,344.48 x 1,315.44 um to the 6:1 strip of 7,892.64 x 1,315.44 um, with the
548 um added to the centre region (1,468.32 um wide). The partitions stand 0.84 um higher, clear of the
corridor's top Metal1 rail, whose 4 shorts against their obstruction failed routing in run r21. The
face port and the south pin group are centred on the middle of the strip. The readout takes its
response select from its own dispatch history, and every read-data pin of the row buffers drives a
buffer placed beside it. This run used the partition views of run r19, so it decided the floorplan
and the top's own closure, not the final block.

.. image:: r22_top_strip.png

``make top-check-floorplan`` passes on the placed top:

.. code-block:: text

   outline_um           7892.64 x 1315.44
   aspect_ratio         6.0000
   centre_um            1468.32
   north_pins_centre_um 3970.56 (middle 3946.32)
   south_pins_centre_um 3941.52 (middle 3946.32)
   rail_overlaps        0

The same check fails on the placed top of run r21 with 66 misses, among them
``MISS rails: 4 Metal1 rails overlap a partition, first VDD at y 30.02 to 30.46``, and
``make top-check-floorplan-bad`` names each of four faults planted in a copy of this run's database.

Global route had no overflow and setup +0.11 ns with its parasitics. The flow's final report, on its
nominal extraction, gave +0.49 ns and no pin over a slew or capacitance limit, so the ECO stage found
nothing to repair. Sign-off on the database after the ECO stage (``--only slack,electrical,clocks,
routing,placement``, not a whole run) passed all but one item:

.. code-block:: text

   FAIL  slack        55 of 57 items passed
         fail setup/func/slow_1p08V_125C: -0.009042 ns (at least 0), u_apb_bridge/bus_addr[1]$_DFFE_PN0P_/Q
         to u_regs/u_range_check/pairs[7]$_DFFE_PN0P_/D; 1 of 11095 endpoints miss

That path is the register decode behind the mapping check, a chain of small fanout buffers (buf_1
driving 50 to 80 fF) that the slow corner's maximum RC slows by about half a nanosecond against the
flow's nominal extraction. The next run repairs setup 0.4 ns higher in the flow and 0.5 ns higher in
the ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r21 (after its ECO)
     - r22 (after its ECO)
   * - Setup, slow corner
     - -0.042 ns
     - -0.009 ns
   * - Hold, fast corner
     - +0.061 ns
     - +0.055 ns
   * - Pins over a slew or capacitance limit
     - 5 and 4
     - 0 and 0
   * - Routing
     - 4 Metal1 shorts
     - clean
   * - Die area
     - 9,661,220 um2
     - 10,382,294 um2

Detailed routing took 21 minutes on 4 threads and ended with no violation. DRC, LVS and the rest of
sign-off were not run on this database.
