Integration notes
=================

The NTFF accumulator is delivered as one hard block, ``ntff_top``, a strip of 7,663.20 x 1,311.66 um
with its long axis east-west. It is placed between the field-update array to the north and the DRAM
controller and DMA to the south. The face-sample port is in the middle of the north edge, and the
readout, APB, clock, reset and test ports are in the middle of the south edge. Signals route on Metal1 to
Metal5, and power uses TopMetal1 and TopMetal2. The chip can route nothing over the block. Ports,
registers and their behaviour are specified in Interface, and the design in the Specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source and use
   * - ``clk``
     - 100 MHz, 25 MHz in scan shift
     - The controller clock of the chip's SDR DRAM. It times the face, readout and test ports.
   * - ``pclk``
     - 50 MHz, 25 MHz in scan shift
     - The APB clock, asynchronous to ``clk``. It times only the APB port.

Both clock pins are on the south edge. The clock trunk runs inside the block along its south edge, and
the four partitions' clock pins are balanced inside. The insertion delay will come with the Liberty view
of the block.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum length
     - Rules
   * - ``rst_n``
     - 100 ns (10 ``clk`` cycles)
     - Active low, asserted asynchronously, synchronized inside. Both clocks must run during the reset.
   * - ``presetn``
     - 100 ns (5 ``pclk`` cycles)
     - The same rules.

Either reset can be asserted alone or with the other, in any order. A core reset alone stops a run and
empties the pipelines, and the SRAM contents are kept. An APB reset alone clears only the APB side, and
the core keeps running. Interface (Clocks and resets) gives the full behaviour. ``fs_ready``,
``rd_req_ready`` and ``rd_valid`` stay low until 4 ``clk`` cycles after ``rst_n`` rises, so the chip
needs no extra gating of the data ports around a reset.

Port budgets
------------

Delays count from the mean clock arrival at the block's port registers. They hold for a driver as strong
as ``sg13g2_buf_2`` and a load of up to 20 fF on every port. Every data port is registered inside the
block, and ``fs_ready``, the readout outputs and the APB outputs come straight from registers. In run r04
the top met these budgets with +0.096 ns of setup slack (placement estimate, slow corner).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``fs_*``
     - ``clk``
     - 4.0 ns
     - 4.0 ns
   * - ``rd_*``
     - ``clk``
     - 5.0 ns
     - 5.0 ns
   * - ``apb_*``, ``scan_in[29]``, ``scan_out[29]``
     - ``pclk``
     - 10.0 ns
     - 10.0 ns
   * - ``irq``, ``mbist_start``, ``mbist_done``, ``mbist_fail``, ``scan_in`` and ``scan_out`` 0 to 28
     - ``clk``
     - 5.0 ns
     - 5.0 ns
   * - Every port, scan shift
     - 25 MHz
     - 10.0 ns
     - 10.0 ns

``test_mode``, ``scan_en`` and ``mbist_en`` are static in each mode and are held by case analysis
rather than timed. ``irq`` is a level and may be synchronized by the interrupt controller.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - North, centre region
     - ``fs_valid``, ``fs_ready``, ``fs_data``, ``fs_face``, ``fs_sof``
     - 70
   * - South, centre region, x = 3,530.40 to 3,804.48 um (run r17)
     - ``rd_*`` (95), ``apb_*`` (81), ``irq``, ``clk``, ``pclk``, ``rst_n``, ``presetn``,
       ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` (60), ``mbist_*`` (4)
     - 247
   * - West and east ends
     - ``VDD`` and ``VSS`` on TopMetal2
     -

Signal pins are on Metal2 and Metal4.

Partition placements
--------------------

The four copies of ``ntff_part`` (1,583.52 x 1,270.08 um each) stand in a row on a 26.46 um corridor
along the south edge. The top's own logic fills the centre region between ``u_part1`` and ``u_part2``.
Coordinates are those of the die (7,344.48 x 1,315.44 um), whose core starts at (4.80, 3.78), as in
run r17.

.. list-table::
   :header-rows: 1

   * - Instance
     - Banks
     - Origin x, y (um)
     - Orientation
     - Outer edge
   * - ``u_part0``
     - 0, 1
     - 24.96, 30.24
     - R0
     - West
   * - ``u_part1``
     - 2, 3
     - 1,628.64, 30.24
     - R0
     - West
   * - Centre region
     -
     - 3,212.16 to 4,132.32 in x
     -
     -
   * - ``u_part2``
     - 4, 5
     - 4,132.32, 30.24
     - MY
     - East
   * - ``u_part3``
     - 6, 7
     - 5,736.00, 30.24
     - MY
     - East

The channels between each outer and inner partition are 20.16 um wide, and the inner partitions border
the centre region. The outer partitions stand 20.16 um inside the core's ends.

Power feed points
-----------------

The block has one supply, ``VDD`` and ``VSS``, with the SRAM arrays on ``VDD``. It is fed only at the
ends of its TopMetal2 straps on the west and east edges, 5 um straps with a ``VDD`` and ``VSS`` pair
every 20 um, each with a supply pin at both ends. The chip grid must connect to these pins on both
sides. The block's static IR drop
of 2.5% is counted from these pins inward, 1.25% in the top and 1.25% in each partition, and the drop of
the chip grid up to the pins is not part of it. We plan for about 0.3 W, or 0.25 A a rail (estimate).
No IR-drop figure of the top has been measured yet.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - 0
     - ``clk`` 100 MHz, ``pclk`` 50 MHz
   * - Scan shift
     - 1
     - 1
     - 0
     - Both at 25 MHz
   * - Memory BIST
     - 0
     - 0
     - 1
     - ``clk`` 100 MHz, ``pclk`` 50 MHz

There are 30 scan chains. Chains 0 to 23 run through the partitions, six each with ``u_part0`` first, 24
to 28 cover the top's ``clk`` flops and 29 its ``pclk`` flops. The chains are not stitched yet. From the
flop counts of the first synthesis (run r01) a partition chain holds about 650 flops and a top chain
about 540. In scan mode the clock gates are open and the resets go straight from the ports to the
flops.

For memory BIST, ``mbist_en`` is set while the block is idle and held. A high level on ``mbist_start``
for at least one ``clk`` cycle, no sooner than 8 cycles after ``mbist_en`` rises, then runs a March C-
test of all 18 SRAMs. It takes 6,156 cycles (about 62 us) in the testbench, and
``mbist_fail`` is valid once ``mbist_done`` is high. The test destroys the SRAM contents. The APB port
works as usual during BIST.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/ntff_part`` and
``build/handoff/ntff_top`` from the routed databases of the final stage. The GDS, the Verilog netlist
with scan and the SPEF are copied from that stage. Each mode's SDC is written by OpenROAD from the
project's constraints with every sourced file resolved and the port delays referred to the built clock
tree. The Liberty models for the slow, fast and typical corners are written one corner per OpenROAD
session from the extracted SPEF with propagated clocks, and the LEF abstracts with bloated occupied
layers. The target stops when a routed database is missing, or when the top was assembled from
partition views other than those of the routed partition. The design is not signed off, so no view has
been delivered yet.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - ``ntff_part`` and the assembled ``ntff_top``
   * - LEF
     - Abstracts of ``ntff_part`` and ``ntff_top`` with pins and obstructions
   * - Liberty
     - Timing models of ``ntff_part`` and ``ntff_top`` at the slow, fast and typical corners
   * - Netlist
     - Verilog of both levels, with scan
   * - SPEF
     - Extracted parasitics of both levels
   * - SDC
     - Constraints for ``func``, ``shift`` and ``bist``
