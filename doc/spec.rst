Specification
=============

The NTFF accumulator computes the near-to-far-field transform of an FDTD solver while the solver runs.
On every time step the field-update array streams the tangential E and H samples of the six faces of a
closed box. We average the samples to common points, expand each point into one update per tangential
component and frequency, multiply each update by the phasor of its frequency and add the product into a
complex running sum held in SRAM. A readout port streams the sums to DMA. There is one instance per chip,
clocked at 100 MHz in IHP SG13G2.

The block is built in two levels. The top level ``ntff_top`` contains the face averager, the expander,
the crossbar, step control, the registers, the readout controller and test control. Four copies of the
hardened partition ``ntff_part`` contain the eight banks of sums, two per partition, with a lane beside
each bank and one phasor unit shared by the two lanes. What is seen at the ports and registers, the
arithmetic and the outcome when requests meet are specified in Interface and are not repeated here.

.. list-table::
   :header-rows: 1

   * - Item
     - Name or value
   * - Top level
     - ``ntff_top``, about 14,000 cells (planned)
   * - Partition
     - ``ntff_part``, about 16,000 cells (planned), four copies
   * - Partition instances, west to east
     - ``u_part0`` (outer), ``u_part1`` (inner), ``u_part2`` (inner, mirrored), ``u_part3`` (outer,
       mirrored)
   * - Bank ``b``
     - Partition ``b/2``, local bank ``b%2``. Local bank 0 is on the outer half.
   * - Clocks
     - ``clk`` at 100 MHz and ``pclk`` at 50 MHz, asynchronous to each other
   * - Resets
     - ``rst_n`` (core) and ``presetn`` (APB), both active low
   * - Modes
     - ``func``, ``shift`` (scan shift, every clock at 25 MHz) and ``bist`` (memory BIST at the
       functional clocks)
   * - Frequencies held
     - ``NFREQ`` in package ``ntff_pkg``, 4 to 16, built with 5 (sized at the first synthesis, run r01)

Operation
---------

A run begins with ``START``, which loads the armed seeds into the current phasors of every frequency and
computes the next ones. ``fs_ready`` then rises, and the field-update array sends the six faces of each
step row by row, one sample point a beat.

The face averager keeps the previous row of the open face in two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
row buffers, one for the two E samples and one for the two H samples. A face can therefore be up to 256
samples wide. Each beat is averaged with the beat before it and with the two samples above them, which
gives one point for every beat from the second row and second column on. The row buffer has no collision
logic, so the write of each column trails its read by one cycle and the two ports never meet on one
address.

Points go into a 16-point FIFO. The expander takes two points of one face at a time and, for each active
frequency in turn, issues eight updates in one cycle (two points by four components). The index of a
sum is ``BASE[face] + k x F + f`` for pair ``k`` and frequency ``f``. Every sum thus has a fixed address
and receives one update a step.

The crossbar sends slot ``s`` to bank ``MAP[face].slot[s]``. Because a mapping must be a permutation of
the eight banks, the eight updates of a cycle always reach eight different banks and the crossbar never
stalls. An update is issued at the edge that captures it in the crossbar output register, which is edge
0 of the update pipeline.

Step control counts the steps. After the last update of a step it sends a step marker to all eight lanes
in the same cycle, coded as rotate, or as load at every 1,024th step. ``STEP_DONE`` is set once the last
update of the step has been written, 12 cycles after its issue.

Each partition has its own phasor unit. For every frequency it holds the current E and H phasors, the
next ones, the step phasor and the E and H seeds, 7 x 36 = 252 flops a frequency or 1,260 at
``NFREQ = 5``. Each frequency costs about 730 cells with its read multiplexers and gates (run r01), so
the cell count follows ``NFREQ``, but the two lanes with their multipliers and forwarding are larger. The top forwards ``STEP_*`` and ``SEED_*`` writes to all four units over the ``cfg_*`` bus. A
marker swaps the next phasors into the current ones, or loads the seeds at a reseed. The unit then
computes the new next values in the background with one 18 x 18 multiplier, one real product a cycle,
which makes 2 x ``NFREQ`` rotations at four cycles each plus 8 cycles of pipeline (``ROTATE_CYCLES``,
48 at ``NFREQ = 5``). Step control never sends two markers less than ``ROTATE_CYCLES`` apart and holds
issue if a step is shorter. Only boxes of a few points a face have such short steps.

H seeds are the phasors of the time half a step after E. E and H then rotate by the same step phasor.

Update pipeline
---------------

The near banks are in ``u_part1`` and ``u_part2`` and the far banks in ``u_part0`` and ``u_part3``, two
partition widths from the crossbar. Both paths pass the same number of registers because the top adds a
balance register on the near path where the far path passes the feedthrough register of the inner
partition. Edges are counted from issue.

.. list-table::
   :header-rows: 1

   * - Edge
     - Near bank
     - Far bank
   * - 0
     - Crossbar output register (top)
     - Crossbar output register (top)
   * - 1
     - Balance register (top)
     - Feedthrough register (inner partition)
   * - 2
     - Partition input register
     - Partition input register
   * - 3
     - Phasor read
     - Phasor read
   * - 4, 5
     - 16 x 18 multiply, real and imaginary products
     - Same
   * - 6
     - Scale, round and clamp
     - Same
   * - 7
     - Spare stage for placement
     - Same
   * - 8
     - SRAM port A address register
     - Same
   * - 9
     - SRAM latches the read
     - Same
   * - 10
     - Read data captured beside the SRAM
     - Same
   * - 11
     - Forward select, 32-bit add and saturation into the result register
     - Same
   * - 12
     - SRAM port B latches the write (bank write)
     - Same

The update latency is therefore 12 cycles at every bank (``UPDATE_LATENCY`` in ``ntff_pkg``), and the
hazard window has the same depth everywhere. Step markers, configuration writes and readouts ride the
same balanced links.

The sample is real, and the complex product needs two 16 x 18 multipliers, one for each part of the
phasor. Such a multiplier takes 7 to 9 ns at the slow corner and gets two stages. Edge 7 has no logic
of its own and gives placement room between the phasor unit and the lane.

The read data leaves the macro 7.48 ns after edge 9 at the slow corner. We capture it at edge 10 in a
register beside the macro and do nothing else in that cycle. Edge 11 holds the forwarding select, the
32-bit adder and the saturation, for the real and imaginary parts side by side.

Take an update issued at edge ``j``. It reads the SRAM at edge ``j + 9`` and writes at ``j + 12``. The
updates issued at ``j + 1`` and ``j + 2`` read before that write, and the one at ``j + 3`` reads at the
same edge, where the macro returns an undefined word. The update at ``j + 4`` is the first to see the
SRAM. Each lane therefore keeps the last three values it wrote, with their indices, and replaces the read
data with the youngest match. The history holds the value written to the SRAM, which is zero after a
read-and-clear, and an update right behind a clear adds to zero. The index compares are made one cycle
early and registered to leave the critical cycle with only a 4:1 select, the adder and the saturation.

A clamp in either part pulses ``ovf`` for the bank. The top keeps the sticky flag in ``OVERFLOW``.

Readout pipeline
----------------

A readout uses the lane in a slot that carries no update. It enters at the SRAM address register, passes
the capture and add stages with nothing added and returns the sum. With read-and-clear the write stage
writes zero. A readout therefore sees every update that reached the read stage before it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - Request taken into the top's request register
   * - 1
     - Balance register (near) or feedthrough register (far)
   * - 2
     - Lane SRAM address register
   * - 3
     - SRAM latches the read
   * - 4
     - Read data captured
   * - 5
     - Result register (forward select, zero added)
   * - 6
     - Partition output register, and the write of zero for a clear
   * - 7
     - Balance register (near) or feedthrough register (far)
   * - 8
     - Top response register, ``rd_valid`` rises
   * - 9
     - Response taken with ``rd_ready`` high

The readout latency is 9 cycles against the limit of 10. Near and far responses are balanced like the
updates and reach the top in the order the requests were dispatched, and the response FIFO of 16
entries keeps that order at the port.

A request taken at edge ``t`` reaches the address register at ``t + 2``, the edge at which an update
issued at ``t - 6`` gets there. The readout controller keeps the issue history of each bank and
dispatches a request only into an empty slot. During a step every bank is busy in every issue cycle, so
in practice readouts run between steps. A request that cannot be dispatched waits in the request
register with ``rd_req_ready`` low. ``rd_req_ready`` comes from a register and never depends on
``rd_req_addr`` in the same cycle, to keep the 5.0 ns port budget. ``fs_ready`` is also driven from a
register for the same reason.

``CLEAR`` waits until every readout already taken has been answered. It then sends a silent read-and-clear
of one index to all eight banks each cycle, 1,024 cycles in all.

Throughput
----------

The sizing workload is a box of 8 x 8 cells a face at five frequencies. A face is sent as 9 x 9 = 81
samples and gives 8 x 8 = 64 points. A step has 6 x 81 = 486 beats and 6 x 64 = 384 points. Each
point gives 4 x 5 = 20 updates, 7,680 in all, which take 960 issue cycles at eight a cycle.

The face port is not the bottleneck. A face needs 32 pairs x 5 = 160 issue cycles but only 81 beats, so
the FIFO fills and ``fs_ready`` throttles the port. The first point of a face needs the second sample of
the second row, which comes with beat 11, and then about 6 cycles of averager and FIFO pipeline
(planned). A full FIFO holds 8 pairs, or 8 x 5 = 40 cycles of issue, which covers the 17 cycles the next
face needs for its first point. Issue therefore runs from one face to the next without a gap.

A step that starts with the block idle finishes at about 11 + 6 + 960 + 12 + 1 = 990 cycles. The count
runs from the edge that takes the first beat of the step to the first edge at which ``irq`` is high with
only ``IRQ_ENABLE.STEP_DONE`` set. The limit of 1,050 cycles leaves a margin of about 60. The workload run
measures the first step after ``START`` and prints the count as ``FIGURE step_cycles``. Steps that follow
back to back come every 961 cycles, 960 issue cycles and one for the marker.

Wider faces stall. A face of ``C`` columns gives its first point after ``C + 2`` beats and about 6 more
cycles, while a full FIFO covers ``8 x F`` cycles. Each face change then costs about ``C + 8 - 8 x F``
cycles when that is positive. At five frequencies this starts at about 33 columns, and a face 256
samples wide costs about 224 cycles at each change.

Index budget
------------

A bank holds 1,024 sums, and the 13-bit sum address is ``{bank, index}``. Because the mapping is a
permutation, every face spreads its slots over all eight banks and uses the same index range in each,
``ceil(P/2) x F`` indices for ``P`` points. The 8 x 8-cell box at ``F = 5`` uses 32 x 5 = 160 indices a
face and 6 x 160 = 960 of 1,024 a bank, with ``BASE`` at 0, 160, 320, 480, 640 and 800. At ``F = 8`` the
same box needs 6 x 32 x 8 = 1,536 a bank, and ``START`` is refused with ``ERROR.START_RANGE``. Five is
the largest ``F`` for this box, and it needs ``NFREQ`` of at least 5.

Phasor format
-------------

Phasors are 18-bit signed Q2.16. 1.0 is 65,536 and the range is -2 to just under +2. A unit phasor
must hold +1.0 and the small growth that rounding adds between reseeds. Q1.17 would give one more bit of
precision but cannot hold +1.0, and a step phasor of magnitude 1 + 2.5e-6 then wraps from -j to +j by
step 64.

Each rotation is rounded to 2^-16, an error of at most 1.1e-5 in magnitude, and the quantized step
phasor can be off by as much again. Over 1,023 rotations the magnitude drifts by at most about
1,023 x 2.2e-5 = 2.2%, far below the 2.0 that Q2.16 holds. The clamp to the 18-bit range is therefore a
guard rather than part of normal operation, and the reseed every 1,024 steps returns the phasors to
exact values.

A full-scale sample times a unit phasor is 2^15 x 2^16 = 2^31, which already reaches the 32-bit limit at
``SCALE = 0``. Each sum receives one update a step, and a run of ``N`` steps at full scale needs
``SCALE`` of about log2(N). For example, 4,096 steps take ``SCALE = 12``. Saturation and the sticky
overflow flag cover anything beyond that.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Placed in
     - Holds
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - 16
     - Each partition, four
     - Bank sums, one macro for the real and one for the imaginary parts
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 2
     - Top, centre region
     - Previous face row, E and H

Every macro stands behind the project's wrapper. The wrapper ties ``A_DLY`` and ``B_DLY`` to 1 as the
kit requires, ties the bit masks and unused data inputs, hands the BIST ports to the BIST engine while
``mbist_en`` is set, and keeps both memory enables low for a cycle before and after a change of
``A_BIST_EN`` or ``B_BIST_EN``. In a bank, port A only reads and port B only writes.

Read path. Clock-to-output at the slow corner is 7.48 ns for a bank macro and 5.32 ns for a row buffer.
In the 10 ns cycle a bank read leaves 10.00 - 7.48 - 0.30 (setup uncertainty) - 0.30 (setup of the
capture register) = 1.92 ns. The 5% late derate on the macro takes another 0.37 ns, so about 1.5 ns
remains for the wire from the macro pins to the capture register and for clock skew. This is why the
read data goes straight into a register at the macro's pin edge and why each lane sits between its two
macros.

Input hold. At the slow corner the macros need about 0.85 ns of hold on address and control pins and
about 1.03 ns on data pins. A register's clock-to-output there is about 0.37 ns and the hold uncertainty
is 0.05 ns. An address pin therefore needs 0.85 - 0.37 + 0.05 = 0.53 ns of added delay and a data pin
1.03 - 0.37 + 0.05 = 0.71 ns. One ``sg13g2_dlygate4sd3_1`` gives about 0.55 to 0.65 ns at that corner,
so an address or control pin takes one and a data pin one or two. A bank macro has 26 address and
control pins and 32 data pins driven from registers in functional use, and as many again on its BIST
ports. That makes 116 to 180 delay cells a macro. We budget 550 a partition (about 9,000 um2) and about
300 at the top for the row buffers, all planned. The macros are not clocked late to ease hold, because a
late macro clock comes straight off the 1.5 ns of the read path.

Clocks and modes
----------------

``clk`` drives everything except the APB side of the bridge. ``pclk`` drives only that side, about 100
flops (planned) in the south half of the centre region. The bridge is the only crossing between the
clocks. It uses a four-phase request and acknowledge with two-stage synchronizers on both handshake
signals, and holds address, data and response stable while the other side samples them. Its paths are
bounded by ``set_max_delay`` of 10 ns with ``-ignore_clock_latency`` and cut for hold with
``set_false_path -hold``. The two clocks are not put in clock groups, which would remove that bound.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Static controls
     - Purpose
   * - ``func``
     - 10 ns
     - 20 ns
     - ``test_mode``, ``scan_en`` and ``mbist_en`` low
     - Normal operation
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` and ``scan_en`` high
     - Scan load and unload
   * - ``bist``
     - 10 ns
     - 20 ns
     - ``mbist_en`` high, ``test_mode`` low
     - Memory BIST

Each partition builds its own clock tree from its ``clk`` pin on the south edge of its inner strip. The
top runs the trunk along the corridor at the south edge of the strip and balances the four partition
clock pins. The copies are identical and their internal latencies match, which lets a link between two
partitions be timed like a path inside one.

Every partition port is registered on both sides (Interface, Partition ports), except ``rdq_*``, which
runs straight to the lane's SRAM address register. Budgets count from the mean clock arrival at the port
registers, and one set serves all four placements. A link is split as 3.7 ns from the sending register
to its pin, 0.3 ns for the channel and 5.7 ns from the receiving pin to its register, plus the 0.3 ns
setup uncertainty, which adds up to the 10 ns cycle. The receiver gets the larger share because the far
links cross a whole inner copy, up to about 1.7 mm of wire, before they reach the outer copy's input
registers.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Input delay
     - Output delay
   * - Registered links in and out
     - 4.0 ns
     - 6.0 ns
   * - ``rdq_*`` in, ``far_rdq_*`` out
     - 3.0 ns
     - 7.0 ns
   * - Test controls and scan
     - 4.0 ns
     - 4.0 ns

``rdq_*`` gets one more nanosecond inside the partition because the lane's address register can be up to
1.3 mm from the pin. The inner copy gives that nanosecond back by driving ``far_rdq_*`` within 2.7 ns.

Clock gates are ``sg13g2_slgcp_1`` behind the project's wrapper, on the phasor tables, the seeds, the
configuration registers and idle lanes. ``test_mode`` forces them open.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through synchronizer wrappers, one
for ``rst_n`` at the top and one in each partition, and one for ``presetn`` at the APB side of the
bridge. The APB side also keeps its own synchronized copy of ``rst_n``, asserted asynchronously, and
answers every access with ``apb_slverr`` while it is low. Every flop has an asynchronous reset, so
assertion clears every pipeline and FIFO at once. In ``test_mode`` the synchronizers are bypassed and the
tester drives the resets directly.

What a reset of one domain alone does is specified in Interface, Clocks and resets. A core reset stops
the run and empties the pipelines but keeps the SRAM contents. An APB reset clears only the APB side of
the bridge, and the core keeps running with its registers intact.

The bridge sets the minimum lengths. When one side is reset, its handshake signal drops at once, and the
reset must last until the other side has seen the drop. After the reset each side waits to see the other
side's signal low before it raises or answers a request, so a short reset can neither complete an access
with stale data nor repeat a refused write. The round trip is 3 ``pclk`` cycles on the APB side (two
synchronizer stages and the register behind them) and 2 ``clk`` cycles on the core side, 60 + 20 = 80 ns.
Both minimum lengths are 100 ns, which is 10 ``clk`` cycles for ``rst_n`` and 5 ``pclk`` cycles for
``presetn``, with both clocks running.

After ``rst_n`` rises, the synchronizers at the top and in each partition release two or three ``clk``
edges later. The top holds ``fs_ready``, ``rd_req_ready`` and ``rd_valid`` low for 4 cycles after
``rst_n`` rises, by which time every partition has left reset. No port takes a transfer while the logic
behind it is in reset.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline follows from its four bank macros. Two sit along the north edge in R0 with their
pins facing south, and two along the south edge in MX with their pins facing north. All four pin edges
face the logic channel between them. Each lane sits in the channel between its real and imaginary macro,
bank 0 on the outer half and bank 1 on the inner half. The phasor unit sits in the channel between the
two lanes, since both read it at edge 3. A strip along the inner edge, the full height of the partition,
holds the input, feedthrough and output registers, the clock and reset entry and the BIST engine.

Every macro has a 10 um halo and stands at least 10 um from the core edge and 20 um from its
neighbour. Positions and sizes are snapped up to the 0.48 um track pitch in x and the 3.78 um row in y,
which keeps the mirrored copies on the top's grid. The floorplan script derives the outline from the
macro LEF and stops if a macro does not fit.

The width is 10.08 + 685.49 + 20 = 715.57 um to the second macro, snapped to 715.68 um, then
685.49 + 10 + 250 um for that macro, its halo and the inner strip. That gives 1,661.17 um, snapped to
1,661.28 um. The height is 11.34 + 385.37 + 430 = 826.71 um to the north macros, snapped to 827.82 um,
then 385.37 + 10 um, which gives 1,223.19 um, snapped to 1,224.72 um (324 rows). The two rows of macros
are 431.11 um apart, of which 411.11 um lie between the halos.

The core area is 1,661.28 x 1,224.72 = 2,034,563 um2. The macros with their halos take
4 x 705.49 x 405.37 = 1,143,936 um2, which leaves 890,627 um2 for standard cells. The planned cell area
is about 450,000 um2 (about 4,500 scan flops at 69 um2, 550 delay cells and about 11,000 other cells),
which comes to 51%. Utilization in this project is standard-cell area, placed with scan and before the
clock tree and repair, over the core area less the macros and their halos. Sign-off's own utilisation
figure counts the macros, and ``scripts/check_floorplan.py`` reports ours. At RTL freeze we set the
channel height from the synthesized area to bring utilization to 52%. With the planned area the channel
loses about 15 um (4 rows).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - Inner, Metal3
     - Own links (124 in, 134 out), ``scan_in``, ``scan_out``
     - 270
   * - Inner, Metal5
     - ``ft_`` links (124 in, 134 out), ``ft_scan_in``
     - 264
   * - Outer, Metal3
     - ``far_`` links (124 out, 134 in), ``ft_scan_out``
     - 264
   * - South, in the inner strip
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``mbist_en``
     - 5
   * - TopMetal1
     - ``VDD`` and ``VSS`` straps
     -

Link pins sit in the channel band of the edge, because the ``far_`` pins on the outer edge cannot sit
beside a macro and the own pins on the inner edge must line up with them. At a pitch of 1.26 um (three
tracks) the 270 Metal3 pins span 338.94 um and the 264 Metal5 pins 331.38 um, centred in the 411.11 um
between the halos, which fills the band to 82%. Each ``far_`` pin takes the height of the own pin it
feeds, and ``ft_scan_out`` the height of ``scan_in``, so every link crosses the channel between
partitions straight. The outer partitions' scan inputs pass through the inner partition on
``ft_scan_in`` and ``ft_scan_out``. Their scan outputs have no feedthrough and are routed by the top
through the channel and the corridor.

Top level
~~~~~~~~~

The block is a strip of 7,515.36 x 1,270.08 um, about 6:1, long axis east-west, with the field-update
array to the north and the DRAM controller and DMA to the south. The core sits 4.80 um inside the die in
x and 3.78 um in y. From west to east it holds ``u_part0``, ``u_part1``, the centre region, ``u_part2``
and ``u_part3``. The partitions east of the centre are mirrored (MY), so every partition's inner edge
faces the crossbar.

The centre region must be at least 800 um wide and hold a row buffer with a 20 um margin and a face-bus
gap of 60 um, 20 + 702.83 + 60 = 782.83 um. It is therefore 800.16 um. The core length is
10.08 + 1,661.28 + 20.16 + 1,661.28 + 800.16 + 1,661.28 + 20.16 + 1,661.28 + 10.08 = 7,505.76 um, with
20.16 um channels between each outer and inner partition, well under the 40 um limit. The inner
partitions border the centre region directly.

The partitions stand on a corridor of 26.46 um (7 rows) along the south edge, and the core height is
26.46 + 1,224.72 + 10 = 1,261.18 um, snapped to 1,262.52 um. The corridor carries the clock trunk,
``rst_n``, the static test controls and the outer partitions' scan outputs. Data links never use it.

In the centre region the face port pins sit mid-north. The two row buffers are stacked in the north
half, 20.16 um from the west side of the centre, the upper one in R0 with its pins facing south and the
lower one in MX with its pins facing north, and the averager between them. The lower one sits 20 um
above the highest partition link pin. That leaves 800.16 - 20.16 - 702.83 = 77.17 um on the east side
for the face bus, against the 60 um it needs. The expander and crossbar sit in the middle at the height
of the partition channels, where the links leave east and west. The readout controller, the APB bridge,
the registers and test control sit in the south half under the ``rd_`` and ``apb_`` pins.

The top has 70 signal pins on the north edge, all ``fs_``, and 247 on the south edge, on Metal2 and
Metal4 at 0.96 um. The south pins alone need about 247 x 0.96 / 2 = 119 um of the centre's 800 um.

Power
-----

The block has one ``VDD`` and one ``VSS``. The macros' ``VDD!`` and ``VDDARRAY!`` both connect to
``VDD``.

A partition has Metal1 rails along the rows, Metal5 straps over the macros that cross their Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and a TopMetal1 grid over the whole partition (3.2 um straps, a pair every 50.4 um). The
TopMetal1 straps are the partition's supply pins along their full length. Over the macros Metal5 carries only
power. The top uses the same grid in the centre region and the corridor, and adds TopMetal2 straps
across the whole strip. The TopMetal2 straps run east-west over TopMetal1 straps that run north-south,
so the vias fall wherever they cross, in a mirrored copy as in any other.

The static IR-drop limit of 2.5% is shared as 1.25% inside a partition, measured from its TopMetal1 pins,
and 1.25% at the top, measured from the feed points to the partition pins and the top's own cells. The
two drops add because a partition's pins sit at whatever voltage the top's grid delivers. An even split
lets each level be checked alone. The top is fed only at the ends of its TopMetal2 straps on the west and
east edges, where the chip grid meets the strip, and its IR analysis uses those pins as the only sources.

We plan for 0.3 W at 1.2 V, or 0.25 A a rail, as an estimate. The 16 bank macros take about 48 + 59 pJ
a cycle each in the kit's typical Liberty when they read and write every cycle, 171 mW in all, and we
allow about 130 mW for logic until the workload run gives the real activity. With the load spread
along the strip and fed from both ends, the worst drop is in the middle and equals ``I x R / 8``, where
``R`` is the end-to-end resistance of a rail. Holding it to 15 mV (1.25% of 1.2 V) needs
``R <= 8 x 0.015 / 0.25 = 0.48`` ohm. With 0.0145 ohm a square for TopMetal2, a rail needs
0.0145 x 7,515 / 0.48 = 227 um of strap width in all. We use 5 um straps with a ``VDD`` and ``VSS``
pair every 20 um, which is about 63 x 5 = 315 um a rail at 50% density. That gives 0.35 ohm and about
11 mV (0.9%), and leaves the rest for the vias and the lower layers.

At each end a rail carries half the current, 0.125 A over 315 um of strap or about 0.4 mA/um, against
16 mA/um for TopMetal2 in the technology LEF. The project's own script checks the current of every
segment from the sign-off IR run against the LEF's DC limits.

Design for test
---------------

Every flop is ``sg13g2_sdfrbp_1`` after scan insertion. Chains stay within one clock domain and hold
about 1,000 flops or fewer, which load in 40 us at 25 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops (planned)
     - Per chain (planned)
   * - 0 to 23
     - ``clk``, six in each partition, ``u_part0`` first
     - About 4,500 a partition
     - About 750
   * - 24 to 28
     - ``clk``, top
     - About 4,400
     - About 900
   * - 29
     - ``pclk``, top
     - About 100
     - About 100

At ``NFREQ = 16`` the phasor tables double and a partition chain grows to about 1,100 flops. We accept
that rather than change the port count. ``test_mode`` opens every clock gate and bypasses the reset
synchronizers.

Memory BIST runs a March C- test on all 18 macros. Each partition has an engine for its four macros, and
a controller at the top tests the row buffers, starts the partition engines and collects their results.
March C- takes 10 operations a word, about 10,240 cycles for a bank macro, and every macro runs at once,
so a test takes about 0.1 ms at 100 MHz.

Verification
------------

A Python reference model of the whole block, with bit-exact sums, saturation, phasor rotation and
reseed, comes before the RTL. Its own tests are in ``tests/test_model.py``. The top-level testbench is
written from this specification and Interface independently of the RTL. It checks every response
against its own copy of the arithmetic and tests the partitions where they stand. It has the runs below,
all under 40 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - The 8 x 8-cell box (9 x 9 samples a face) at ``F = 5`` for several steps back to back, every sum
       against the reference arithmetic from step 0 on. Prints ``FIGURE step_cycles`` and gives the
       activity for power.
   * - ``test=readout``
     - Idle readouts of near and far banks with ``FIGURE readout_latency`` for each, response order,
       ``rd_ready`` held low, 16 outstanding requests, read-and-clear followed by updates 1 to 4 slots
       later, and the clear sweep.
   * - ``test=reset_core``
     - ``rst_n`` alone at its minimum length, in mid-traffic and in every cycle of an APB write and
       read, then an access in the first cycle after release.
   * - ``test=reset_apb``
     - The same for ``presetn`` alone.
   * - ``test=reset_both``
     - Both resets together at their minimum lengths, from a random start state.
   * - ``test=tiny``
     - Faces of 2 x 2 and 2 x 3 samples, an odd point count, and steps shorter than ``ROTATE_CYCLES``.
   * - ``test=saturation``
     - Full-scale samples at ``SCALE = 0``, clamps of products and sums, sticky flags and ``irq``.
   * - ``test=errors``
     - Refused writes (a duplicate mapping, ranges, writes while running, seeds while armed, more than
       one command bit), ``START_RANGE``, ``START_UNARMED`` and framing errors.
   * - ``test=reseed``
     - Seeds armed across the step 1,023 to 1,024 boundary, an unarmed reseed, and a step period of 257
       past step 64, on a small box.
   * - ``test=bist``
     - Memory BIST in ``bist`` mode, ``mbist_done`` and ``mbist_fail``, APB access during BIST.

Sign-off takes ``bench_step_cycles`` from the workload run and ``bench_max_readout_latency`` as the
largest readout latency over all runs.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - Update latency at the nearest and farthest bank
     - Our own simulation with hierarchical probes at the bank write ports, on RTL and on the final
       netlist
   * - No control output unknown after reset
     - Short four-state simulation in Icarus
   * - Scan
     - Shift simulation through every chain of the final netlists
   * - Timing across both levels
     - Flat timing of the assembled netlist with each level's extracted parasitics
   * - Floorplan and scan targets
     - ``scripts/check_floorplan.py`` in CI (utilization, keep-outs, pin sides, macro orientation,
       chains, routing layers)
   * - Everything else
     - ``signoff`` on ``signoff/ntff_part.toml`` and ``signoff/ntff_top.toml``

The lane's read-modify-write with forwarding, including read-and-clear, and the in-order return of
readouts are model-checked in Murphi (``make model``, outside CI). The model follows one bank cycle by
cycle with the three-entry history and the slot rule above, at the smallest size where requests collide.
It checks that every sum ends as the ordered total of its updates, that readouts return in order and
that nothing deadlocks. It leaves out saturation and the phasors, which do not affect ordering.

Results of runs are kept in ``runs/``. The figures below are planned values until a run replaces them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Planned
   * - Setup slack, slow corner
     - At least 0
     - About 1.5 ns on the bank read path, the tightest
   * - Update latency
     - 12 at every bank
     - 12
   * - Readout latency
     - At most 10 cycles
     - 9
   * - Step cycles, 8 x 8-cell box at five frequencies
     - At most 1,050
     - About 990
   * - Partition utilization at RTL freeze
     - 52%
     - 51% in the first cut, 52% after the channel is set
   * - Channels between partitions
     - At most 40 um
     - 20.16 um
   * - Static IR drop
     - 1.25% at each level
     - About 0.9% along the top's TopMetal2
   * - Hold delay cells
     -
     - About 550 a partition, 300 at the top
   * - Longest scan chain
     - About 1,000 flops
     - About 900
