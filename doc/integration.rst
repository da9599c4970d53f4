Integration notes
=================

The NTFF accumulator is delivered as one hard block, ``ntff_top``, a strip with its long axis east-west.
It is placed between the field-update array to the north and the DRAM controller and DMA to the south.
The face-sample port is in the middle of the north edge, and the readout, APB, clock, reset and test
ports are in the middle of the south edge. Signals route on Metal1 to Metal5, and power uses TopMetal1
and TopMetal2, so the chip can route nothing over the block. Ports, registers and their behaviour are
specified in Interface, and the design in the Specification.

The figures below belong to release 1.0, the 6:1 strip built and signed off in run r29, and each names
the run it comes from. Release 1.1 changed six registers' reset pins in metal on that layout (run r30),
which moves none of these figures. Releases 2.0 and 2.1, new layouts with the same outline and pins,
are signed off (runs r34 and r35); the last sections say which views changed.

Outline and placement in the strip
----------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size or position
     - Source
   * - Die of ``ntff_top``
     - 7,892.64 x 1,315.44 um, a 6:1 strip
     - Run r29, sign-off
   * - Core inset from the die
     - 4.80 um in x, 3.78 um in y
     - Run r29, sign-off
   * - Orientation in the chip
     - R0, north edge facing the field-update array
     -

The outline and the obstructions are in the LEF abstract, which covers every routing layer over the whole
block.

Partition placements
~~~~~~~~~~~~~~~~~~~~

From west to east the block holds ``u_part0``, ``u_part1``, the centre region, ``u_part2`` and
``u_part3``. The four copies of ``ntff_part`` (1,583.52 x 1,270.08 um each) stand on a 26.46 um corridor
along the south edge, and the two row buffer macros of the face averager sit in the north half of the
centre region. Coordinates are those of the die, lower left corners of the placed outlines, as the
hand-off's ``ntff_top_blocks.tsv`` of run r29 lists them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - x, y (um)
     - Orientation
   * - ``u_part0``
     - ``ntff_part``
     - 24.96, 31.08
     - R0
   * - ``u_part1``
     - ``ntff_part``
     - 1,628.64, 31.08
     - R0
   * - Row buffer, E samples
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 3,232.40, 1,164.24
     - R0
   * - Row buffer, H samples
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 3,232.40, 858.06
     - MX
   * - ``u_part2``
     - ``ntff_part``
     - 4,680.48, 31.08
     - MY
   * - ``u_part3``
     - ``ntff_part``
     - 6,284.16, 31.08
     - MY

In run r29 the centre region runs from x = 3,212.16 to 4,680.48 um, and the middle of the strip is at
3,946.32 um. The channels between each outer and inner partition are 20.16 um wide, and the outer
partitions stand 20.16 um inside the core's ends. The partitions stand 0.84 um above the corridor's top
row, so that its Metal1 rail stays clear of their obstruction.

Pin sides and orders
--------------------

Every signal pin is 0.20 um wide along the edge and 0.72 um deep, on a 0.96 um pitch that alternates
between Metal2 and Metal4. The figures below come from the hand-off's pin table of run r29.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span in x (um)
     - Pins, west to east
     - Count
   * - North
     - 3,937.44 to 4,003.68
     - ``fs_valid``, ``fs_ready``, ``fs_data[0:63]``, ``fs_face[0:2]``, ``fs_sof``
     - 70
   * - South
     - 3,804.48 to 4,078.56
     - ``scan_in`` and ``scan_out`` 0 to 11 in pairs, ``rd_*`` (95), ``mbist_start``, ``mbist_done``,
       ``mbist_fail``, ``irq``, ``test_mode``, ``scan_en``, ``mbist_en``, ``rst_n``, ``clk``, ``pclk``,
       ``presetn``, scan 24 to 29 in pairs, ``apb_*`` (81), scan 12 to 23 in pairs
     - 247
   * - West and east
     - Whole height
     - ``VDD`` and ``VSS`` on TopMetal2
     -

The hand-off carries a table of every pin of each level, with its direction, side, layer, centre and
width, as ``LEVEL_pins.tsv`` and as a reStructuredText table in ``LEVEL_pins.rst``. Both are written from
the routed database, so they match the LEF and the GDS of the same run.

Supply connection
-----------------

The block has one supply, ``VDD`` and ``VSS``, with the SRAM arrays on ``VDD``. It is fed only at the ends
of its TopMetal2 straps on the west and east edges. These are 5 um straps with a ``VDD`` and ``VSS`` pair
every 20 um, 65 ``VDD`` straps from y = 18.78 to 1,298.78 um and 66 ``VSS`` straps from y = 8.78 to
1,308.78 um (centres, in the top's routed database of run r29). Each strap runs the whole length of the
block and has a supply pin, 10 um long, at both ends and nowhere else. The chip grid must connect to
these pins on both sides.

The block's static IR drop of 2.5% is counted from these pins inward, 1.25% in the top and 1.25% in each
partition, and the drop of the chip grid up to the pins is not part of it. We plan for about 0.3 W, or
0.25 A a rail. Sign-off's IR analysis of run r29 found 0.31% at the top and 0.031% in the partition.

Clocks and entry points
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Pin (run r29)
     - Frequency
     - Source and use
   * - ``clk``
     - South, x = 3,946.08 um, Metal2
     - 100 MHz, 25 MHz in scan shift
     - The controller clock of the chip's SDR DRAM. It times the face, readout and test ports.
   * - ``pclk``
     - South, x = 3,947.04 um, Metal4
     - 50 MHz, 25 MHz in scan shift
     - The APB clock, asynchronous to ``clk``. It times only the APB port and scan chain 29.

The static test controls and the resets sit beside the clocks, in the middle of the south pin group:
``test_mode``, ``scan_en``, ``mbist_en`` and ``rst_n`` at x = 3,942.24 to 3,945.12 um and ``presetn``
at 3,948.00 um (run r29). From the ``clk`` pin the trunk runs inside the block along the corridor at the
south edge and reaches the four partitions' ``clk`` pins, at x = 1,522.08, 3,125.76, 4,766.88 and
6,370.56 um and y = 31.48 um (run r29). Each feeds the partition's own tree from its pin on the south
edge of the R0 master, x = 1,497.12 um on Metal4. ``pclk`` reaches only the APB side of the bridge, 90
flops in the south half of the centre region (run r29). The bridge is the only crossing between the two
clocks, so the chip needs no phase relation between them.

Insertion delay and skew
------------------------

The Liberty view of the block carries the insertion of each clock as its minimum and maximum clock tree
path. They count the partitions' own trees, and the hand-off writes them from ``report_clock_latency``
because ``write_timing_model`` leaves a macro's internal latency out. The figures below are release
1.0's views, written by ``make handoff`` from the routed top of run r29, rise edge.

The port budgets count from the mean arrival at the top's own registers, as sign-off reads it, so the
chip balances the registers that talk to the block against that mean. It is measured on sign-off's
extraction and from a ``sg13g2_buf_2`` driving the clock pin, as the top's SDC assumes at every input,
while the views count from the pin itself. On ``pclk``, whose tree is short, that puts sign-off's
registers 0.16 ns after the view's at the slow corner.

.. list-table::
   :header-rows: 1

   * - Corner, run r29
     - ``clk``, view min to max (ns)
     - ``clk``, mean at sign-off (ns)
     - ``pclk``, view min to max (ns)
     - ``pclk``, mean at sign-off (ns)
   * - Slow, 1.08 V, 125 C
     - 3.026 to 3.717
     - 3.585
     - 0.357 to 0.365
     - 0.520
   * - Typical, 1.20 V, 25 C
     - 2.016 to 2.484
     - 2.292
     - 0.232 to 0.240
     - 0.328
   * - Fast, 1.32 V, -40 C
     - 1.466 to 1.795
     - 1.585
     - 0.162 to 0.171
     - 0.217

Sign-off's top registers on ``clk`` span 3.414 to 3.727 ns at the slow corner and 1.500 to 1.668 ns at
the fast one, and its ``pclk`` registers lie within 0.009 ns of each other (run r29). The trunk holds the
means of the top's and the partitions' registers within 0.15 ns of each other. The top's ECO stage pads
the centre's tree from the routed top's own skew at both corners (``scripts/clock_pads.py``). Before its
pad, the routed top of run r29 had the means 0.107 ns apart at the slow corner and 0.129 ns at the fast
one, and the stage put one ``sg13g2_buf_2`` in front of the centre's tree. On the top's ECO database
``make top-clock-skew`` then read the registers below (extracted, run r29):

.. list-table::
   :header-rows: 1

   * - Corner, run r29
     - Top registers (ns)
     - Partition clock pins (ns)
     - Partition insertion, view (ns)
     - Partitions' means from the top's (ns)
   * - Slow, 1.08 V, 125 C
     - 3.358 to 3.658, mean 3.527
     - 1.321 to 1.366
     - 1.791 to 2.436
     - -0.092 to -0.047
   * - Fast, 1.32 V, -40 C
     - 1.525 to 1.701, mean 1.612
     - 0.604 to 0.626
     - 0.895 to 1.202
     - +0.041 to +0.062

The partition's own spread of 0.645 ns at the slow corner (run r29) comes from the gated branches of
its phasor unit (Specification, Clocks and modes).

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
needs no extra gating of the data ports around a reset. The resets have no input delay, and the block
bounds their spread inside to one ``clk`` period. In scan shift ``test_mode`` bypasses the synchronizers,
and the tester must hold both resets high while it shifts.

Port budgets
------------

Delays count from the mean clock arrival at the block's port registers. They hold for a driver as strong
as ``sg13g2_buf_2`` and a load of up to 20 fF on every port. Every data port is registered inside the
block, and ``fs_ready``, the readout outputs and the APB outputs come straight from registers.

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

Sign-off of run r29 met these budgets with the slack below, the worst of the func and bist modes at
the three corners, with the port that sets it. Setup binds at the slow corner and hold at the fast one.
In scan shift every port keeps at least +24.678 ns of setup slack, and hold is as in func.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack, run r29 (ns)
     - Hold slack, run r29 (ns)
   * - ``fs_*``
     - +0.678, ``fs_sof``
     - +0.095, ``fs_face[2]``
   * - ``rd_*``
     - +0.730, ``rd_req_valid``
     - +0.098, ``rd_data[13]``
   * - ``apb_*``, ``scan_in[29]``, ``scan_out[29]``
     - +7.442, ``apb_sel``
     - +0.124, ``apb_write``
   * - ``irq``, ``mbist_*``, ``scan_in`` and ``scan_out`` 0 to 28
     - +1.176, ``scan_in[19]``
     - +0.151, ``scan_out[24]``

The partitions' own budgets travel with the hand-off for tools that time the block hierarchically, one
file a corner: ``ntff_part_budgets_slow.sdc``, ``ntff_part_budgets_typ.sdc`` and
``ntff_part_budgets_fast.sdc``, each resolved on the routed partition with that corner's Liberty. Each
corner must be timed with its own file. One set serves all four copies, and each file's header lists
the placements it applies to. ``make flat-sta`` times the assembled block flat and holds every copy to
them. The files differ only in the reference register and in the hold of the responses and BIST
results (``rsp_*``, ``ovf``, ``bist_done``, ``bist_fail``). These hold 0.40 ns past the edge at the slow
corner, a minimum output delay of -0.35 ns with the 0.05 ns hold uncertainty, and 0.27 and 0.25 ns at
the others, for the top's readout and BIST registers, which sit after the partitions' at the slow corner
since the top's trunk is padded. ``make handoff`` checks every file's hold budgets against the port SDC.
Release 1.0's hand-off predates the files per corner and carries one file, ``ntff_part_budgets.sdc``,
with the typical and fast figures, so a receiver of that release times these ports at the slow corner
with -0.35 ns.

The scan ports have budgets of their own: 16 ns on either side in shift, and in func and bist, where
``scan_en`` is 0 but the flops' scan-data checks are still timed at 10 ns, a split of the period that
the top's chain wires between the copies need (Specification, Clocks and modes). From release 2.2 the
budgets of two copies' scan pins that face each other fit together: ``ft_scan_out`` is due by 7.65 ns for
the outer copy's ``scan_in`` at 7.75 ns, ``scan_out`` by 1.8 ns for the inner copy's ``ret_scan_in`` at
2.0 ns, and ``ft_scan_in`` is wanted by 6.5 ns. In run r37 every copy keeps every budget in every mode at
the slow and fast corners (``make flat-sta``).

The partition's own sign-off of run r29 met its budgets with the slack below, the worst of the func and
bist modes at the three corners. Against the slow corner's 0.40 ns, the responses hold with +0.486 ns
(``rsp_data[13]``).

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Setup slack, run r29 (ns)
     - Hold slack, run r29 (ns)
   * - Registered links in
     - +3.593, ``ft_upd_sample[14]``
     - +0.133, ``bist_start``
   * - ``rdq_*``
     - +2.787, ``rdq_valid[0]``
     - +0.155, ``rdq_silent[1]``
   * - ``rsp_*``, ``ovf``, ``bist_done``, ``bist_fail``
     - +1.818, ``rsp_data[16]``
     - +0.091, ``rsp_data[96]``
   * - ``ft_rsp_*``, ``ft_ovf``, ``ft_bist_done``, ``ft_bist_fail``
     - +1.441, ``ft_rsp_data[72]``
     - +0.144, ``ft_rsp_data[79]``
   * - ``far_`` links out
     - +2.424, ``far_cfg_addr[6]``
     - +0.116, ``far_upd_sample[25]``
   * - ``far_rdq_*``
     - +1.477, ``far_rdq_index[8]``
     - +0.114, ``far_rdq_index[5]``
   * - Scan ports, func and bist
     - +0.208, ``ft_scan_in[4]``
     - +0.128, ``scan_in[5]``

Scan chains
-----------

There are 30 chains, shifted at 25 MHz on both clocks with ``test_mode`` and ``scan_en`` high and
``mbist_en`` low. Chains 0 to 23 run through the partitions, six each with ``u_part0`` first, 24 to 28
cover the top's ``clk`` flops and 29 its ``pclk`` flops. The chains of the west partitions have their
pins west of the readout port, those of the east partitions east of the APB port, and the top's six
between ``presetn`` and the APB port. ``make scan-sim`` shifted every chain of both final netlists in
run r29.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain (run r29)
   * - 0 to 23
     - ``clk``
     - 669 or 670
   * - 24 to 28
     - ``clk``
     - 962 or 963
   * - 29
     - ``pclk``
     - 90

A full load takes 963 shift cycles, about 39 us. In scan mode the clock gates are open and the resets go
straight from the ports to the flops.

Memory BIST
-----------

For memory BIST, ``mbist_en`` is set while the block is idle and held. A high level on ``mbist_start``
for at least one ``clk`` cycle, no sooner than 8 cycles after ``mbist_en`` rises, then runs a March C-
test of all 18 SRAMs. It takes about 62 us (Interface, Test ports gives the cycle count), and
``mbist_fail`` is valid once ``mbist_done`` is high. The test destroys the SRAM contents. The APB port
works as usual during BIST, and the face and readout ports are idle.

From release 1.1 the chip may apply a core reset at any cycle of a test. The test ends with
``mbist_done`` and ``mbist_fail`` low, and ``mbist_start`` must be low when ``rst_n`` rises. The next
rise of ``mbist_start``, no sooner than 8 cycles after the release, runs a whole test again. Release 1.0
needs ``rst_n`` held high from ``mbist_start`` to ``mbist_done``.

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

What the block expects of its neighbours
----------------------------------------

- The field-update array drives ``fs_*`` from registers on ``clk`` and meets the 4.0 ns input budget,
  and it takes ``fs_ready`` into a register with 4.0 ns to spare.
- The DRAM controller and DMA meet the 5.0 ns budgets of ``rd_*`` both ways, and the APB master the
  10.0 ns budgets on ``pclk``.
- Every input is driven at least as strongly as ``sg13g2_buf_2``, and no output sees more than 20 fF.
- ``clk`` reaches the block with the chip's registers on the same net balanced to the block's mean
  insertion, and both clocks run through every reset.
- ``test_mode``, ``scan_en`` and ``mbist_en`` come from the chip's test control and change only between
  modes. Both resets are held inactive during scan shift.
- The chip grid meets the TopMetal2 supply pins at both ends of the strip, and nothing routes over the
  block.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/ntff_part`` and
``build/handoff/ntff_top`` from the routed databases of the final stage. The GDS and the Verilog netlist
with scan are copied from that stage. Each mode's SDC is written by OpenROAD from the project's
constraints with every sourced file resolved and the port delays referred to the built clock tree. The
Liberty models for the slow, typical and fast corners are written one corner per OpenROAD session from
the extracted SPEF with propagated clocks, and the LEF abstracts with bloated occupied layers. The
block's models see only the clocks' ``create_clock`` lines, since ``write_timing_model`` would fold the
driving cell on ``clk`` into every arc.

The flow extracts one SPEF, so the hand-off takes sign-off's parasitics at its three extraction corners,
which scale the extracted capacitance by 1.12 (slow), 1.0 (typical) and 0.88 (fast). They are taken only
from a sign-off run whose report records the same database, by its sha256, as the one handed off.
``HANDOFF_SIGNOFF_PART`` and ``HANDOFF_SIGNOFF_TOP`` name the sign-off output folders and default to
``build/signoff/ntff_part`` and ``build/signoff/ntff_top``.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
   * - GDS
     - ``LEVEL.gds``, ``ntff_top`` with the partitions and macros merged in
   * - LEF
     - ``LEVEL.lef``, abstract with pins and obstructions
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
   * - Netlist
     - ``LEVEL.v``, Verilog with scan, without physical-only cells
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc``, and the partition's budgets
       ``ntff_part_budgets_slow.sdc``, ``ntff_part_budgets_typ.sdc``, ``ntff_part_budgets_fast.sdc``
   * - Pins and placements
     - ``LEVEL_pins.tsv``, ``LEVEL_pins.rst``, ``LEVEL_blocks.tsv``
   * - Manifest
     - ``MANIFEST.tsv``, every file with its size, sha1, source, run and commit

The manifest records the run name (``HANDOFF_RUN``), the commit and whether the tree had local changes.
The target stops when a routed database or a sign-off SPEF of the same database is missing, when the
top was assembled from partition views other than those of the routed partition, when the top's GDS
lacks a cell or macro that either netlist names or holds a partition that differs from the partition's
own GDS, when a corner's budget file lacks the hold budgets that the port SDC gives at that corner, or
when a level's folder holds a file that is not a listed view. ``make handoff-gds-bad`` shows the GDS
check failing on a copy of the top's netlist in which one cell was upsized to a size the GDS does not
hold, and ``make handoff-budgets-bad`` shows the budget check failing on a slow file that carries the
typical corner's hold budgets.

Release 1.0 was delivered as the hand-off of run r29, the views in the table above with one budget file
in place of three. ``make handoff HANDOFF_RUN=r29`` built it in the clean clone of the whole run at commit c7e7192, from the partition's and the top's ECO databases, both
signed off, with sign-off's parasitics of the same databases, and its GDS check passed at both levels.
Both manifests name run r29 and commit c7e7192 and mark the tree as changed, because the run had written
its figures to ``runs/signoff.csv``, which no view reads. Its partition budgets are the single
``ntff_part_budgets.sdc`` of the typical and fast corners (Port budgets). Written again from the same
databases by the current ``make handoff``, every other view comes out the same by sha1.

Release 1.1
-----------

Release 1.1 changes the reset pins of six flops in metal (four in each partition, two in the top) and
nothing else of the layout, so the block's outline, pins, placements, clock trees and port budgets are
those of release 1.0. ``make handoff-patch`` writes its views from the patched databases, with the
parasitics of their sign-off runs. Run r30's hand-off (``make handoff-patch HANDOFF_RUN=r30``) against
release 1.0's of run r29, by sha1:

.. list-table::
   :header-rows: 1

   * - Views
     - Release 1.1
   * - LEF, pin tables, block placements, the partition's three mode SDCs, the top's BIST SDC
     - Unchanged, so the floorplan and the top's pin assignment stand
   * - GDS and Verilog netlists of both levels
     - Changed, and must be taken again
   * - SPEF of both levels at every corner
     - Changed, six reset nets and six tie nets rerouted, with the neighbours that the router moved
   * - Liberty of both levels at every corner
     - Changed by at most 2.1 ps at the partition and 7.3 ps at the top
   * - The top's functional and shift SDCs
     - Changed only in the register that each port delay is referred to, the one nearest the mean clock
       arrival, since the mean moved by 0.1 ps when the router moved wires around the patched nets
   * - The partition's budgets
     - One file per corner (Port budgets), from release 1.1 on

A chip that was timed with release 1.0's views should be timed again with release 1.1's, although no
port budget or pin moved.

Release 2.0
-----------

Release 2.0 is a new base layout of both levels on release 1.1's RTL, with spare cell groups at both
levels (Specification, Spare cells). It comes from run r34, signed off at both levels. Its outline, pins
and pin order are release 1.1's: ``make pin-check`` compares every pin's side, layer, position and width
and the die of both levels with the tables of release 1.1 in ``tests/cases``, and it passed on the final
databases of runs r31 to r34. The partition's LEF abstract of run r34 is byte-equal to release 1.1's, so
the floorplan and the top's pin assignment stand.

Everything else must be taken again: the GDS, netlists, SPEF and Liberty of both levels, the SDCs and
the partition's budget files, from ``make handoff HANDOFF_RUN=r34``. The layout under the pins is new,
so clock arrivals and every path's slack moved; in run r34 the top's setup is +0.393 ns and its hold
+0.051 ns, against +0.412 ns and +0.088 ns in release 1.1, and a chip timed with release 1.1's views must
be timed again with release 2.0's.

The spare groups are fixed cells with tied inputs and open outputs, and their tie nets and gates are
``dont_touch``; a chip flow that reads the netlists must keep them. Their flops are in the scan chains
like any other flop: in run r34 the partition's six chains hold 697 or 698 flops and the top's five
clock chains 991 or 992.

Release 2.1
-----------

Release 2.1 is a new base layout of both levels on the same RTL as release 2.0 (Specification, Spare
cells). Its spare groups start on gcell edges, and the partition's groups move off crowded gcells once
the clock tree is built and again at global route, so that no group at either level sits in a gcell over
90% of its tracks. It comes from run r35, signed off at both levels. Its outline, pins and pin order are
release 1.1's (``make pin-check`` passed on run r35's final databases).

Everything else must be taken again, as for release 2.0: the GDS, netlists, SPEF and Liberty of both
levels, the SDCs and the partition's budget files, from ``make handoff HANDOFF_RUN=r35``. In run r35 the
top's setup is +0.475 ns and its hold +0.057 ns, and flat timing across both levels is +0.475 ns and
+0.034 ns. The top's side of two partition outputs at ``u_part1`` uses more than the partition's budget
(``ft_rsp_data`` by 63 ps, ``ft_scan_out`` by 6 ps; README, open items): a partition rebuilt to use its
whole budget on those ports would need the top retimed. The spare groups and scan chains are as in
release 2.0.


Release 2.2
-----------

Release 2.2 is a new base layout of both levels on the same RTL as releases 2.0 and 2.1 (Specification,
Clocks and modes). It comes from run r37, signed off at both levels with every own check passing. Its
outline, pins and pin order are release 1.1's (``make pin-check`` passed on run r37's final databases).

Three things changed:

- The partition's scan budgets in func and bist mode: ``scan_in`` 7.75 ns (was 7.5), ``ft_scan_in``
  6.5 ns (was 6.7), ``ft_scan_out`` an output delay of 2.05 ns (was 1.85) and ``scan_out`` 7.9 ns (was
  7.5). The other ports' budgets and every budget in shift mode are unchanged. A chip that times the
  block hierarchically must take the new budget files, and its own side of ``ft_scan_in`` now has
  0.2 ns less.
- The top's flow times every budgeted partition pin against its budget. In run r37 ``ft_rsp_data``
  leaves ``u_part1`` 3.601 ns after the reference edge against its 3.1 ns budget, which release 2.1
  overran by 63 ps.
- The top's registers that its tree builder had left on the tree's last branch nets are on leaf buffers
  (34 in run r37), and the top's worst clock pin slew is 37.7 ps at the typical corner (145.0 ps in
  release 2.1).

Everything else must be taken again, as for release 2.1: the GDS, netlists, SPEF and Liberty of both
levels, the SDCs and the partition's budget files, from ``make handoff HANDOFF_RUN=r37``. In run r37 the
top's setup is +0.508 ns and its hold +0.055 ns, and flat timing across both levels is +0.508 ns and
+0.031 ns. The spare groups and scan chains are as in release 2.0.

Release 2.3
-----------

Release 2.3 changes one thing in the RTL: the APB bridge's request words take no reset, so an APB reset
during a write no longer changes the access that the core side is loading (Specification, Resets). It
is a new layout of the top, built from a clean checkout in run r38 and signed off at both levels with
every own check passing. The partition's RTL and flow did not change, and its final DEF is byte-equal to
release 2.2's (``flow/release.sha1``), so the partition's views are release 2.2's. Outline, pins and pin
order of both levels are release 1.1's (``make pin-check`` passed on run r38's final databases).

The top's GDS, netlist, SPEF, Liberty and SDCs must be taken again, from ``make handoff HANDOFF_RUN=r38``.
In run r38 the top's setup is +0.542 ns and its hold +0.044 ns, and flat timing across both levels is
+0.542 ns and +0.031 ns with every partition budget kept. The 43 request flops are scan flops with their
reset pins tied high, like the response words. The spare groups and scan chains are as in release 2.0.

Release 2.4
-----------

Release 2.4 changes no RTL, outline, pin or pin order. It is a new layout of both levels, built from a
clean checkout in run r39, with an antenna diode beside every input of an SRAM or a partition, beside
every gate that one of them drives, and beside every gate that a level's input port drives
(Specification, Floorplan, Antenna diodes). For the chip this means that each of the top's inputs has a
diode beside each gate that it drives inside the top, so the chip's wire into a top input is protected
from the level that joins it to that diode; the top's outputs are driven by its own cells, as before.

Both levels' GDS, netlists, SPEF, Liberty and SDCs must be taken again, from ``make handoff
HANDOFF_RUN=r39``. In run r39 the partition's setup is +0.151 ns and its hold +0.025 ns, the top's setup
+0.588 ns and its hold +0.038 ns, and flat timing across both levels is +0.588 ns and +0.025 ns with every
partition budget kept. ``make pin-check`` passed on run r39's final databases. On the GDS, the kit's
antenna rule with a driver or a diode counted only from the metal that joins it finds no gate of the
partition over its limit and one gate of the top, at 200.1 against 200 (README, open items). The spare
groups and scan chains are as in release 2.0.
