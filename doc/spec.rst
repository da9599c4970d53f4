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
     - ``ntff_top``, 13,963 logic cells at first synthesis (run r01)
   * - Partition
     - ``ntff_part``, four copies, 22,405 logic cells at first synthesis with ``NFREQ = 5`` (run r01)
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
     - ``NFREQ`` in package ``ntff_pkg``, 4 to 16, built with 5 (run r01)

Operation
---------

A run begins with ``START``, which loads the armed seeds into the current phasors of every frequency and
computes the next ones. ``fs_ready`` then rises, and the field-update array sends the six faces of each
step row by row, one sample point a beat.

The face averager keeps the previous row of the open face in two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
row buffers, one for the two E samples and one for the two H samples. A face can therefore be up to 256
samples wide. The samples come from the Yee grid, where E_u and H_v sit half a cell along the row from
E_v and H_u, so a four-sample mean would leave the two pairs half a cell apart in both directions. The
point of a cell is its centre instead: E_u and H_v are the mean of the two samples one above the other
on the cell's left edge, and E_v and H_u the mean of the two side by side on its top edge. At each beat
from the second row and second column on, the averager takes the beat before it, the sample above that
and the sample above the current beat, and gives the point of the cell to their upper left. The row buffer has no collision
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
next ones, the step phasor and the E and H seeds, 7 x 36 = 252 flops a frequency. The top forwards
``STEP_*`` and ``SEED_*`` writes to all four units over the ``cfg_*`` bus. A marker swaps the next
phasors into the current ones, or loads the seeds at a reseed. The unit then computes the new next
values in the background with one 18 x 18 multiplier, one real product a cycle, which makes 2 x
``NFREQ`` rotations at four cycles each plus 8 cycles of pipeline (``ROTATE_CYCLES``, 48 at
``NFREQ = 5``). Step control sends no two markers less than ``ROTATE_CYCLES`` apart, counting the load
of a ``START`` as a marker, and holds issue behind a marker that has to wait. Only boxes of a few points
a face have such short steps.

``NFREQ`` was planned as 8. At the first synthesis (run r01) each frequency cost about 730 cells and
252 flops, and the partition came to 24,599 logic cells at ``NFREQ = 8`` against an estimate of 16,000.
The rest, about 18,750 cells, is mostly the two lanes with their multipliers, forwarding and pipeline
registers. We build with ``NFREQ = 5``, the smallest value that runs the sizing workload at five
frequencies, which gives 22,405 cells and 1,260 phasor flops. The partition is still 40% over its
estimate, and the figure stays on the sign-off pending list.

Three rules of the run control come from the Murphi model of the bank messages (Verification), which
found a counterexample for each when it was left out:

- ``RUNNING`` falls only at the step done of the last step, once its last update has been written. A
  ``STOP`` taken before the first beat of a step still waits for the previous step. Otherwise a
  ``CLEAR`` or a readout right after the stop meets updates in flight.
- ``ARMED`` clears only once the load has reached every phasor unit, not when step control sends it. A
  load can wait for the marker spacing, and a seed write taken in the meantime would overtake it on the
  ``cfg_*`` bus.
- Markers go at least ``ROTATE_CYCLES`` apart, or a unit gets a marker before its next phasors are
  ready.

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
The Murphi lane model finds a wrong sum with a history two deep, and with a clear that forwards the sum
it returned instead of zero.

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
     - Head of the response FIFO, which drives ``rd_valid``, ``rd_data`` and ``rd_addr``
   * - 9
     - Response taken with ``rd_ready`` high

The readout latency is 9 cycles against the limit of 10, and every idle readout of the testbench
measures 9. Near and far responses are balanced like the updates and reach the top in the order the
requests were dispatched. The response FIFO of 16 entries keeps that order at the port. Its oldest entry
sits in a head register that drives the port, and a response that finds the FIFO empty goes straight
into that register, so the port is driven from a register without a cycle more of latency. The first
top run, with the port behind the FIFO's read multiplexer, missed the 5.0 ns output budget on
``rd_data`` by 0.10 ns (run r04).

A response reaches the top exactly 7 edges after its request leaves the request register (edges 0 to 7
above), so the readout controller knows which bank answers without looking at ``rsp_valid``. It keeps the
banks of each dispatched readout for 7 cycles (silent sweep reads excepted) and takes the bank select of
``rsp_data`` and the FIFO write from that history. In the routed top (run r21) the far bank's
``rsp_valid`` still chose the sum, and the path from ``u_part2`` pin ``ft_rsp_valid[1]`` to
``rd_data[61]`` missed setup by 0.042 ns. Now only ``rsp_data`` crosses the centre region at edge 7. An
assertion in the RTL compares ``rsp_valid`` with the history in every simulation, so a response out of
order or off its latency stops the testbench.

A request taken at edge ``t`` reaches the address register at ``t + 2``, the edge at which an update
issued at ``t - 6`` gets there. The readout controller keeps the issue history of each bank and
dispatches a request only when that slot of its bank is empty. The Murphi bank model shows a readout and
an update meeting in one slot when the controller looks at any other slot. During a step every bank is
busy in every issue cycle, so in practice readouts run between steps. A request that cannot be
dispatched waits in the request register with ``rd_req_ready`` low. ``rd_req_ready`` and ``fs_ready``
come from registers and never depend on the other port inputs in the same cycle, to keep the port
budgets.

``CLEAR`` waits until every readout already taken has read its sum (the responses may still wait in the
FIFO). It then sends a silent read-and-clear of one index to all eight banks each cycle, 1,024 cycles in
all.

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

A step that starts with the block idle should finish at about 11 + 6 + 960 + 12 + 1 = 990 cycles. The
count runs from the edge that takes the first beat of the step to the first edge at which ``irq`` is
high with only ``IRQ_ENABLE.STEP_DONE`` set. The workload run measures step 0 alone and then three steps
back to back, and prints the longest as ``FIGURE step_cycles``. It measures 1,019 cycles, which leaves
31 of the 1,050 allowed. The 29 cycles over the estimate have not been split by stage yet, and the
961-cycle period of back-to-back steps is a planned figure.

Wider faces stall. A face of ``C`` columns gives its first point after ``C + 2`` beats and about 6 more
cycles, while a full FIFO covers ``8 x F`` cycles. Each face change then costs about ``C + 8 - 8 x F``
cycles when that is positive. At five frequencies this starts at about 33 columns, and a face 256
samples wide costs about 224 cycles at each change. These are planned figures. The testbench checks the
sums of faces 256 samples wide but not the stall.

Index budget
------------

A bank holds 1,024 sums, and the 13-bit sum address is ``{bank, index}``. Because the mapping is a
permutation, every face spreads its slots over all eight banks and uses the same index range in each,
``ceil(P/2) x F`` indices for ``P`` points. The 8 x 8-cell box at ``F = 5`` uses 32 x 5 = 160 indices a
face and 6 x 160 = 960 of 1,024 a bank, with ``BASE`` at 0, 160, 320, 480, 640 and 800.

With ``NFREQ = 5`` a ``NFREQ_ACT`` above 5 is refused, so ``F`` can be at most 5. The overrun that eight
frequencies would have caused with this box (6 x 32 x 8 = 1,536 sums a bank) can now be reached only
through the geometry, for example a face of 256 x 256 samples (32,513 pairs) or a ``BASE`` too close to
1,023. ``START`` checks the last index of every face and is refused with ``ERROR.START_RANGE`` when any
would pass 1,023, so no update is issued.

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
macros. The BIST engine compares registered read data as well. Its compare straight from ``A_DOUT``
missed by 0.27 ns after the clock tree of run r02.

Input hold. At the slow corner the macros need about 0.85 ns of hold on address and control pins and
about 1.03 ns on data pins. A register's clock-to-output there is about 0.37 ns and the hold uncertainty
is 0.05 ns. An address pin therefore needs 0.85 - 0.37 + 0.05 = 0.53 ns of added delay and a data pin
1.03 - 0.37 + 0.05 = 0.71 ns. One ``sg13g2_dlygate4sd3_1`` gives about 0.55 to 0.65 ns at that corner,
so an address or control pin takes one and a data pin one or two. A bank macro has 26 address and
control pins and 32 data pins driven from registers in functional use, and as many again on its BIST
ports. That makes 116 to 180 delay cells a macro. We budgeted 550 a partition (about 9,000 um2) and about
300 at the top for the row buffers. The macros are not clocked late to ease hold, because a late macro
clock comes straight off the 1.5 ns of the read path.

The clock tree step inserted 449 hold buffers in the partition (run r03) and 367 at the top (run r04),
the latter mostly at the row buffers' data inputs. Both counts rest on placement parasitics. At ``NFREQ = 8`` the partition took 562
after the tree and 923 more after global routing (run r02), so the count after routing can be well
above the budget. The partition is routed (run r09); the top is not.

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

The top's own tree is built by the flow's tree builder, which leaves a register or two straight on many
of its last branch nets beside the leaf buffers that those nets drive, up to 440 um from the branch
buffer. Such a clock pin reached 166 ps of slew at the typical corner in run r36, against the 150 ps
limit. Once the tree is built, each such register moves onto the nearest leaf buffer of its own branch
that has room under the fanout limit of 8 within 100 um, or onto a leaf buffer of its own placed beside
it (``flow/ntff_top/clock_sinks.tcl``), so that it has as many tree stages as the registers round it.

Every partition port is registered on both sides (Interface, Partition ports), except ``rdq_*``, which
runs straight to the lane's SRAM address register. Budgets count from the mean clock arrival at the port
registers, and one set serves all four placements. A link is split as 3.6 ns from the sending register
to its pin, 0.3 ns for the channel and 5.6 ns from the receiving pin to its register, plus the 0.3 ns
setup uncertainty and 0.1 ns on each side for the 5% OCV on the clock paths that two copies do not
share, which adds up to the 10 ns cycle. The receiver gets the larger share because the far
links cross a whole inner copy, up to about 1.7 mm of wire, before they reach the outer copy's input
registers.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Input delay
     - Output delay
   * - Registered links in and out
     - 4.1 ns
     - 6.1 ns
   * - ``rdq_*`` in, ``far_rdq_*`` out
     - 3.1 ns
     - 7.1 ns
   * - Test controls
     - 4.0 ns
     -
   * - Scan, func and bist modes: ``scan_*``, ``ft_scan_*``, ``ret_scan_*``
     - 7.75, 6.5 and 2.0 ns
     - 7.9, 2.05 and 6.5 ns
   * - Scan, shift mode
     - 16 ns
     - 16 ns

Outputs that the top captures hold past the edge: ``rsp_*``, ``ovf``, ``bist_done`` and ``bist_fail``
0.40 ns at the slow corner, and at the other corners ``rsp_*`` and ``ovf`` 0.27 ns and ``bist_done`` and
``bist_fail`` 0.25 ns; the onward links to the neighbour copy 0.15 ns and the rest 0.05 ns, with the
0.05 ns hold uncertainty included. The top's readout and BIST registers sit later in the clock than the
partition's reference register at the slow corner since its trunk is padded to the partitions'
insertion delay, and earlier at the fast one (run r28: 0.068 to 0.096 ns after and 0.058 to 0.072 ns
before the partitions' means). The top then needs up to 0.352 ns of hold at the slow corner, more than
the partition gives at the fast one (0.297 ns), so the budget follows the corner. The far responses,
which the inner copy forwards on ``ft_rsp_*`` across the top's centre to the readout's output register,
leave the pin within 3.1 ns (output delay 6.6 ns). In func and bist the scan ports carry no data
(``scan_en`` is 0), but the flops' scan-data checks are timed at the functional period, so the period is
split as the top's chain wires need it: up to 7.9 mm between copies, which deliver ``scan_in`` by 7.14 ns
and want ``ret_scan_out`` 3.52 ns after the edge at the slow corner (flat timing of runs r25 and r26).
Where one copy's scan output meets a neighbour's scan input across the channel, the output's budget
leaves the input's a margin for that wire and for the OCV of the two copies' clocks: the inner copy
drives ``ft_scan_out`` by 7.65 ns for the outer copy's ``scan_in`` at 7.75 ns, and the outer copy
drives ``scan_out`` by 1.8 ns for the inner copy's ``ret_scan_in`` at 2.0 ns. Each copy's budget then
holds whenever its neighbour keeps its own. Until release 2.1 ``ft_scan_out`` was due by 7.85 ns and
``scan_in`` allowed 7.5 ns, and run r35's flat timing found ``ft_scan_out`` 7 ps short once the outer
copy's first flop sat behind a 0.98 ns hold delay cell. The top delivers ``ft_scan_in`` by 6.5 ns: with
6.7 ns the feedthrough kept 0.95 ns and met it by 19 ps at sign-off (run r36), while the top, held to its
share in its flow, delivered ``ft_scan_in`` 0.55 ns early. Inside, in runs r35 and r36 at the slow
corner, ``scan_in`` reaches its first flop in 1.67 to 1.80 ns of its 1.95, the feedthrough takes 0.85 to
0.93 ns of 1.15, the last flop of a chain drives ``scan_out`` in 1.1 to 1.2 ns of 1.8, and the return
takes 1.0 ns of 1.2.

The top's flow constraints (not its modes) carry the partition's budgets at the copies' pins: each
budgeted output starts at its budget and each budgeted input ends at its budget, counted from the top's
mean clock arrival, so that the top's repairs keep the top's side of every partition port to its share.
The top otherwise times the copies by their Liberty views, whose arcs carry the copy's actual delays, and
in run r35 it used 63 ps of the partition's budget on ``ft_rsp_data``.

``rdq_*`` gets one more nanosecond inside the partition because the lane's address register can be up to
1.3 mm from the pin. The inner copy gives that nanosecond back by driving ``far_rdq_*`` within 2.6 ns.

Clock gates are ``sg13g2_slgcp_1`` behind the project's wrapper. Each partition's phasor unit has 51,
on its step phasors, seeds, next and current phasors, and they take ``scan_en`` as their test enable, so
they open in shift and follow their functional enables in capture. The gates of the top's configuration
registers and readout queue take ``test_mode`` and stay open in every scan mode.

Run r29 built the trees below, rise edge. The views are release 1.0's Liberty views, written on the
flow's extraction from the clock pin. Sign-off's figures are the midpoints of early and late arrival at
each level's own registers, on sign-off's extraction and with the SDC's driving cell on the clock pin.
The top's view counts the partitions' registers behind the trunk, and its sign-off figures do not.

.. list-table::
   :header-rows: 1

   * - Tree, corner (run r29)
     - Insertion, view (ns)
     - Registers at sign-off (ns)
     - Spread at sign-off (ns)
   * - ``ntff_part`` ``clk``, slow
     - 1.791 to 2.436
     - 1.863 to 2.561, mean 2.105
     - 0.698
   * - ``ntff_part`` ``clk``, fast
     - 0.895 to 1.202
     - 0.882 to 1.165, mean 0.985
     - 0.283
   * - ``ntff_top`` ``clk``, slow
     - 3.026 to 3.717
     - 3.414 to 3.727, mean 3.585
     - 0.312
   * - ``ntff_top`` ``clk``, fast
     - 1.466 to 1.795
     - 1.500 to 1.668, mean 1.585
     - 0.168
   * - ``ntff_top`` ``pclk``, slow
     - 0.357 to 0.365
     - 0.517 to 0.524, mean 0.520
     - 0.007
   * - ``ntff_top`` ``pclk``, fast
     - 0.162 to 0.171
     - 0.214 to 0.223, mean 0.217
     - 0.009

The partition's view spreads its registers over 0.645 ns at the slow corner, 6.5% of the period, in a
partition of 1.58 x 1.27 mm. The spread comes from the gated branches behind the phasor unit's 51 clock
gates. On run r29's routed partition at the slow corner, on the view's extraction, the sinks group as
follows:

.. list-table::
   :header-rows: 1

   * - Sinks, slow corner (run r29)
     - Count
     - Arrival (ns)
     - Mean (ns)
   * - Registers on the free tree
     - 2,745
     - 1.791 to 2.047
     - 1.936
   * - Registers on the leaf that the ECO stage split
     - 14
     - 2.083 to 2.199
     - 2.189
   * - Registers behind the phasor's clock gates
     - 1,260
     - 1.905 to 2.436
     - 2.210
   * - SRAM clock pins
     - 8
     - 1.954 to 2.259
     - 2.053
   * - Clock gates
     - 51
     - 1.063 to 1.566
     - 1.480

The gates hang at different depths of the tree, and each one drives a subtree of its own. The 50 gates
of the frequencies' configuration and next-value tables clock 18 registers each behind two or three
levels of ``sg13g2_buf_16``, and 40 of them have their registers spread over 500 to 640 um of the
channel. The gate of the current phasor table clocks 360 registers behind five or six levels. The tree
builder balances these branches against the free tree only coarsely, so the gated groups' means lie
from 1.917 to 2.407 ns. The SRAM clock pins sit inside the registers' range, the wire from the ``clk``
pin to the root is shared by every sink, and hold repair adds no clock cell, so none of these widens
the spread.

The spread costs hold cells only on paths between branches. The partition's final netlist of run r29
holds 1,253 hold cells (1,244 ``sg13g2_dlygate4sd3_1`` and 9 ``sg13g2_buf_2``), 20,400 um2 or 3.5% of
its cell area. Taking each endpoint's worst hold path at the fast corner, where hold binds, 424 of them
serve the port budgets, 376 the SRAM inputs, 369 the paths that start or end at a gated register and 5
the paths between free registers. The other 79 lie on no endpoint's worst path. On the gated paths the
capture clock comes at most 0.21 ns after the launch clock, 0.07 ns on average, which pays for about
100 cells of 0.25 ns each. The SRAM clock pins' lateness pays for about 50 more. These counts are
estimates from the clock arrivals alone. A tree that balanced the gated branches would save about
1,600 um2, 0.3% of the cell area, so we keep the tree as it is. The thinnest hold lies elsewhere.
Sign-off's three worst hold endpoints (+0.025 to +0.035 ns, fast corner) are registers on the leaf that
the ECO stage split, which arrive 0.13 to 0.14 ns after their launching registers at the fast corner.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through synchronizer wrappers, one for
``rst_n`` at the top and one in each partition, and one for ``presetn`` at the APB side of the bridge.
The APB side also keeps its own copy of ``rst_n``, synchronized to ``pclk`` and asserted asynchronously.
That copy passes two more ``pclk`` flops before it reaches any register of the APB side, and while it is
low there every access is answered with ``apb_slverr``. Every flop but the bridge's request and response
words and the SRAM wrappers' BIST selects has an asynchronous reset, so assertion clears every pipeline
and FIFO at once. The request words (``req_addr``, ``req_write``, ``req_wdata``) are loaded with each
request and hold until the next one, because the core side can still take them for two ``clk`` cycles
after ``presetn`` has raised ``req_n``. The response words hold through a core reset for the same reason
(below). In ``test_mode`` the synchronizers are bypassed and the tester drives the resets
directly.

The core reset drops every SRAM enable at whatever point of the cycle it comes. Each wrapper's BIST
select (``bist_enable``, which drives ``A_BIST_EN`` and ``B_BIST_EN``) therefore takes no reset and
follows ``mbist_en`` on every edge, in reset too, because the SRAM datasheet allows no enable on the edges
next to a change of ``*_BIST_EN``. Up to release 1.0 the select was reset with the rest, so a core reset
during a March test could change it next to an enabled edge, and the Interface then forbade such a reset.
Release 1.1 changed this as an ECO on the layout of 1.0 (see Memory BIST under Design for test).

Every APB output comes straight from a register. The first top run had ``apb_rdata`` decoded from the
synchronized core reset and missed by 1.19 ns on that path (run r04). After that change the response
registers still took the copy's asynchronous assertion into their data, so a core reset just before a
completing edge could leave ``apb_rdata`` partly zero or ``apb_slverr`` metastable. Now the APB side sees
the core reset two ``pclk`` cycles late, exactly as it sees the acknowledge. The response words keep
their value through a core reset, because the APB side may take them for two more cycles. So an access
whose acknowledge was sampled before the reset ends with its true response, and its ``apb_ready`` can
rise up to 2 ``pclk`` cycles (40 ns) after the reset started. An access already answered keeps its
response, and every other access in flight ends with ``apb_slverr`` and ``apb_rdata`` of zero.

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

Utilization in this project is standard-cell area, placed with scan and before the clock tree and
repair, over the core area less the macros and their halos. Sign-off's own utilisation figure counts
the macros, so ``scripts/check_floorplan.py`` reports ours. Both floorplans are written by
``scripts/floorplan.py`` and ``scripts/floorplan_top.py`` from the macro LEF, and the figures below are
what they give.

Partition
~~~~~~~~~

The partition outline follows from its four bank macros. Two sit along the north edge in R0 with their
pins facing south, and two along the south edge in MX with their pins facing north. All four pin edges
face the logic channel between them. Each lane sits in the channel between its real and imaginary macro,
bank 0 on the outer half and bank 1 on the inner half. The phasor unit sits in the channel between the
two lanes, since both read it at edge 3. A strip along the inner edge, the full height of the partition,
holds the input, feedthrough and output registers, the clock and reset entry and the BIST engine. In the
R0 master the inner edge is the east edge.

Every macro has a 10 um halo and stands at least 10 um from the core edge and 20 um from its
neighbour. Positions and sizes are snapped to the 0.48 um track pitch in x and the 3.78 um row in y,
which keeps the mirrored copies on the top's grid. The script stops if a macro does not fit, if the
halo is below 10 um, or if the channel or the inner strip is lost.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - Die
     - 0 to 1,583.52
     - 0 to 1,270.08
   * - Core (334 rows)
     - 0.96 to 1,582.56
     - 3.78 to 1,266.30
   * - Outer macros (bank 0)
     - 11.04 to 696.53
     - 15.12 (MX) and 869.40 (R0)
   * - Inner macros (bank 1)
     - 716.64 to 1,402.13
     - 15.12 (MX) and 869.40 (R0)
   * - Logic channel, between the macro rows
     -
     - 400.49 to 869.40 (468.91 um)
   * - Inner strip
     - 1,412.13 to 1,582.56 (170.43 um)
     -

The first cut had a channel of 465.13 um and an inner strip of 285.15 um. The macros with their halos
take 4 x 705.49 x 405.37 = 1,143,936 um2 of any outline. In run r03 the placed cells took 443,031 um2
after global placement, a utilization of 44.7%. The target is 52% at RTL freeze, which needs 443,031 /
0.52 = 851,983 um2 of free area. Taking 22 rows out of the channel gave that (run r08), but left a
channel of 648,000 um2, while the two lanes (127,800 um2 of cells each) and the phasor unit (143,800
um2) need about 666,000 um2 at the placer's density of 0.6. The placer then split the phasor unit and
lane 1 between the channel and the arms of the inner strip beside the macros, and the nets between
the halves detoured round the corner where the two meet. The frozen outline therefore keeps the free
area and moves it from the strip into the channel. A strip of 170 um still holds the link registers
(43,700 um2 of cells with the rest of the partition's small logic), and a channel of 468.91 um gives
1,581.60 x 468.91 = 741,600 um2. The core is 1,581.60 x 1,262.52 = 1,996,800 um2, which leaves
852,864 um2 free and a utilization of 51.9% (run r09).

From run r19 the partition is placed with timing weights. Left to them, the phasor unit took the
channel's inner end and the north arm, where its tables' wires and gated clocks crowded the neck
(564 gcells over 90% of their tracks at global route in run r29). For global placement it is now
fenced to the middle of the channel, between lane 0 with the feedthrough registers and lane 1 with the
link registers. Its wiring per unit of cell area is about 1.6 times a lane's, so the fence, x = 550 to
1,260 um, is wider than its share of the free area, and the placer spreads it over the fence at
``PLACE_DENSITY`` (0.49) while it raises the rest of the core to its own utilization, about 0.62. A
partial blockage holds the last 60 um of the inner edge beside the link pins (y = 455 to 815 um) to
half the target density, since the 540 pins drew their port buffers and link registers there to a
density of 0.7 to 0.9. Both go before the repairs, whose cells join no group, the placer's own repair
inside global placement only weighs the nets, and the tie fanout is repaired again after global
placement, since the fence left some of lane 1's SRAM tie cells 400 um from their pins. The
utilization is counted on the cells and sizes of the first placement and the port buffers, and stays
at 51.9%. In run r31 the first fence, x = 600 to 1,210 um at a density of 0.55, took the corner's
count from 1,016 gcells over 90% (with the spare groups) to 622. The wider fence with the pin band
gave 225 in run r32.

Wire parasitics before detailed routing come from per-layer values fitted to a routed partition
(``scripts/fit_layer_rc.py``, written to ``flow/ntff_part/layer_rc.tcl``). Against run r23's routed
database and its sign-off extraction at the slow corner, the platform's values gave the nets of 300 um
or more 0.55 of their extracted capacitance at the median; Metal5, which carries 60% of those nets'
length, has 0.221 fF/um against the platform's 0.086. The repairs therefore judged 277 pins under the
0.6 ns slew limit that sign-off found over it. With the fitted values the partition's own final report
counts 12 such pins (run r25) where it counted 179 (run r23). The top has its own fit, from run r24
(``flow/ntff_top/layer_rc.tcl``).

The channel's inner end, where the north arm meets lane 1's real SRAM pins, is the partition's
narrowest routing: every net between the channel and the north arm crosses a neck of 170 um on
Metal2 and Metal4. Until release 2.0 the phasor unit's gated clocks ran there too, and with the fence
the neck has no gcell over 90% of its tracks left. The phasor unit's own block inside the fence and the
inner edge's pin band are now the most crowded (runs r31 and r32). Global routing keeps
a reserve of 0.6 on Metal2 and 0.35 on Metal3 and none on Metal4 and Metal5, which carry about a
quarter of their tracks (run r25: with 0.1 and 0.05 there, 19 gcells of the neck stayed over after 30
extra iterations).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Count
   * - Inner
     - Own links (124 in, 134 out), ``scan_in``, ``scan_out``
     - Metal3
     - 270
   * - Inner
     - ``ft_`` links (124 in, 134 out), ``ft_scan_in``, ``ret_scan_out``
     - Metal5
     - 270
   * - Outer
     - ``far_`` links (124 out, 134 in), ``ft_scan_out``, ``ret_scan_in``
     - Metal3
     - 270
   * - South, in the inner strip (x 1,477.92 to 1,516.32 in run r29)
     - ``rst_n``, ``scan_en``, ``test_mode``, ``mbist_en``, and ``clk``
     - Metal2, ``clk`` on Metal4
     - 5
   * - Whole partition
     - ``VDD`` and ``VSS`` straps
     - TopMetal1
     -

Link pins sit in the channel band of the edge, because the ``far_`` pins on the outer edge cannot sit
beside a macro and the own pins on the inner edge must line up with them. At a pitch of 1.26 um (three
tracks) both layers' pins run from y = 465.36 to 804.30 um, which fills 76% of the 448.91 um between
the halos. Each ``far_`` pin takes the height of the own pin it
feeds, ``ft_scan_out`` the height of ``scan_in`` and ``ret_scan_in`` the height of ``scan_out``, so
every link crosses the channel between partitions straight. The outer partitions' chains pass through
the inner partition on plain wires, in on ``ft_scan_in`` and out on ``ft_scan_out``, and back from
``ret_scan_in`` to ``ret_scan_out``. The flow puts a repeater on them every 600 um, like every other
long wire of the partition.

Top level
~~~~~~~~~

The block is the 6:1 strip that the die plan leaves, 7,892.64 x 1,315.44 um, long axis east-west, with
the field-update array to the north and the DRAM controller and DMA to the south. The core sits 4.80 um
inside the die in x and 3.78 um in y. From west to east it holds ``u_part0``, ``u_part1``, the centre
region, ``u_part2`` and ``u_part3``. The partitions east of the centre are mirrored (MY), so every
partition's inner edge faces the crossbar. Integration notes, Partition placements, gives their origins.

The height follows from the partition. The partitions stand on a corridor of 26.46 um (7 rows) along the
south edge, plus 0.84 um (two tracks) so that the corridor's top Metal1 rail, which reaches 0.22 um above
its row edge, stays clear of the partition's obstruction. With a 10 um margin above the partition and
whole rows, the core is 1,307.88 um high and the die 1,315.44 um. The corridor carries the clock trunk,
``rst_n``, the static test controls and the outer partitions' scan outputs. Data links never use it.

The width is six times the height, 7,892.64 um, and the core is 7,883.04 um long. Each end keeps a
20.16 um margin, where the outer partitions' tie cells stand beside their pins, and each pair of
partitions a 20.16 um channel, well under the 40 um limit. The centre region takes what is left,
7,883.04 - 2 x (20.16 + 2 x 1,583.52 + 20.16) = 1,468.32 um, from x = 3,212.16 to 4,680.48 um, with the
middle of the strip at 3,946.32 um. It must be at least 920 um wide: at 800 um the top's cells took 72%
of its rows after the tree and global route overflowed beside the lower row buffer (run r14). At
1,468.32 um the inner partitions' link pins are 734 um from the middle, against 460 um in the 5.6:1
strip, so each link from the crossbar carries about 0.1 ns more of repeated wire at the slow corner.

The centre is laid out along its data flow. Samples enter on the face port, 70 ``fs_`` pins in the
middle of the north edge, and go to the face averager. The averager sits between the two row buffers,
stacked in the north half: the upper one in R0 at y = 1,164.24 um with its pins facing south, the lower
one in MX at y = 858.06 um with its pins facing north. The face bus needs a gap beside the buffers, since
the upper buffer reaches the north edge. The buffers are 702.83 um wide and the west half of the centre
is only 734.16 um, so they stand at x = 3,232.40 um, 20.24 um from the west side, and the 80 um gap
beside them holds the face port pins from x = 3,937.44 to 4,003.68 um, centred 24 um east of the middle.
Averaged points go to the point FIFO and the expander, and the crossbar sits in the middle at the height
of the partition channels, where the links leave east and west. The readout controller, the APB bridge,
the registers and test control sit in the south half under the ``rd_`` and ``apb_`` pins. The south
edge has 247 signal pins from x = 3,804.48 to 4,078.56 um, centred on the middle with ``clk`` there, the
readout pins to the west and the APB pins to the east.

``make top-check-floorplan`` holds the placed top to this plan: the aspect ratio within 0.5% of 6:1, the
centre width, every macro site, both pin groups within 40 um of the middle and no Metal1 rail over a
partition.

Antenna diodes
~~~~~~~~~~~~~~

The kit's antenna rule holds the metal that a gate sees, summed up the levels, to 200 times the gate's
area unless a diode or a driver protects it. A diffusion protects a gate only from the metal level that
joins it to the gate, since the levels below are etched before it joins them; the kit's own deck counts
it on every level. The router's check (``check_antennas``, which sign-off runs) reads neither the metal
nor the gates inside a macro: an SRAM input's own wire takes up to 82.4 of the 200 (41%, the largest
``ANTENNAMAXAREACAR`` in the SRAMs' LEF), and the top sees a partition only through an abstract without
antenna figures. Nor does a level see the wire that the level above routes to its inputs. So both levels
put an ``sg13g2_antennanp`` diode

- beside every input pin of an SRAM, and at the top of a partition, that no tie cell drives, in the
  first row outside the macro's keep-out;
- beside every gate that an SRAM or a partition output drives;
- beside every gate that an input port of the level drives.

Each pin or gate has a diode of its own. They go in before global route (``flow/common/diodes.tcl``)
and are legalized with the other cells; where the cells are dense, as by the partition's response
inputs, a diode can land over 100 um from its place. The ECO stage gives a diode to each place that its
buffers have left without one.

``make antenna-part`` and ``make antenna-top`` run the kit's antenna deck on each level's final GDS,
with the macros merged in and rewritten so that a driver or a diode counts only from the metal that joins
it. Every marker fails.

Power
-----

The block has one ``VDD`` and one ``VSS``. The macros' ``VDD!`` and ``VDDARRAY!`` both connect to
``VDD``.

A partition has Metal1 rails along the rows, 2.0 um Metal5 straps every 20.16 um over the macros that
cross their Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and a TopMetal1 grid over the whole
partition with 3.2 um straps and a ``VDD`` and ``VSS`` pair every 25.2 um. The TopMetal1 straps are the
partition's supply pins along their full length. Over the macros the grid puts only power on Metal5, but
the router also runs signal wires there between the straps (run r23: ``u_phasor/net10796`` crossed lane
1's real SRAM on Metal5), which the plan did not foresee and no check holds. The first
grid had a pair every 50.4 um and an estimated drop of 1.46% on ``VSS``, over the partition's 1.25%. At
25.2 um the estimate is about 0.33% (run r02, typical corner, 0.2 activity, every TopMetal1 pin a
source). Sign-off's IR check found 0.031% in run r25.

The top has the same rails in the centre region and the corridor, 2.2 um TopMetal1 straps every
75.6 um, and 5 um TopMetal2 straps with a ``VDD`` and ``VSS`` pair every 20 um across the whole strip.
The TopMetal2 straps run east-west over TopMetal1 straps that run north-south, so the vias fall wherever
they cross, in a mirrored copy as in any other. Each TopMetal2 strap has a supply pin at each end and
nowhere else.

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
0.0145 x 7,663 / 0.48 = 231 um of strap width in all. The 1,311.66 um strip holds 65 pairs of 5 um
straps, 325 um a rail. That gives 0.34 ohm and about 11 mV (0.9%), and leaves the rest for the vias and
the lower layers.

At each end a rail carries half the current, 0.125 A over 325 um of strap or about 0.4 mA/um, against
16 mA/um for TopMetal2 in the technology LEF. ``make current-density`` checks the current of every segment and via of the sign-off IR run against the
LEF's DC limits. The partition's worst is 11.5% of its limit, on Metal1 (run r08).

Design for test
---------------

Every flop is a scan flop with asynchronous reset from the floorplan on (``sg13g2_sdfrbpq_1`` and
``sg13g2_sdfrbp_1``), with the reset pin tied high on the flops that have no reset (Resets): the 18 BIST selects and the bridge's 43 request and 33 response bits. Chains stay within one clock domain and hold about 1,000 flops or fewer, which
load in 40 us at 25 MHz. ``flow/common/scan_stitch.tcl`` stitches them after global placement, at both
levels, before the repairs, so that the resizer buffers ``scan_en`` and the chain wires like any other
net. It cuts each domain's flops into bands across the edge that holds the scan pins, one band a
chain, and runs each chain out and back along its band, from near its ``scan_in`` to near its
``scan_out``. The first stage of a synchronizer is always placed right ahead of its second stage, so no
chain ends on one. The script writes a chain report and stops on a chain over 1,000 flops, a mixed
clock, or a flop or scan pin left out.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops
     - Per chain
   * - 0 to 23
     - ``clk``, six in each partition, ``u_part0`` first
     - 4,183 a partition, 164 of them spares
     - 697 or 698
   * - 24 to 28
     - ``clk``, top
     - 4,957, 146 of them spares
     - 991 or 992
   * - 29
     - ``pclk``, top
     - 90
     - 90

The outer partitions' chains run through the inner partition on plain wires both ways (Floorplan). The
top's ``clk`` chains are 8 or 9 flops under the limit, so any more top flops need a sixth top chain. ``make scan-sim`` shifts a walking one and a pseudo-random stream through every chain of both
levels' layout netlists in Verilator, with cell models built from the kit's Liberty, and checks each
``scan_out`` at the chain's length. It must fail with one chain cut.

At ``NFREQ = 16`` the phasor tables grow by 11 x 252 flops and a partition chain to about 1,100 flops.
We accept that rather than change the port count. ``test_mode`` bypasses the reset synchronizers and opens the
top's clock gates, and ``scan_en`` opens the phasor units' (Clocks and modes).

Memory BIST runs a March C- test on all 18 macros. Each partition has an engine for its four macros, and
a controller at the top tests the row buffers, starts the partition engines and collects their results.
March C- has six elements. The engine reads a word on port A and writes it on port B in the same cycle,
so each element takes one cycle a word and a bank macro takes 6 x 1,024 = 6,144 cycles plus the
pipeline. Every macro runs at once, so the whole test takes about 62 us at 100 MHz (Interface, Test ports).

A core reset may come at any cycle of a test. It clears the engines and the controller, so the test ends
with ``mbist_done`` and ``mbist_fail`` low, while the BIST selects stay set for as long as ``mbist_en`` is
high. The SRAMs keep a partly written March pattern. The next rise of ``mbist_start`` runs a whole test
again (Interface, Test ports).

Spare cells
-----------

A change of logic after the base layers are fixed needs gates and flops that are already placed, so
both levels carry groups of spare cells from release 2.0 on. Release 1.1 could be made in metal only
because every changed pin became a constant.

A group holds what the likeliest changes of this design need. A lane's forwarding compare is an
exclusive OR a bit and a NAND or NOR tree, a saturation is a select and an AND-OR term, a control state
machine's next state is an AND-OR or OR-AND term with an inverter and a flop, a register field is a flop
and a select, and a BIST or reset fix like release 1.1's is a tie, an inverter or a NAND on a reset or
enable. Two buffers repair the new nets.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Width (um)
   * - ``sg13g2_inv_2``
     - 2
     - 1.92
   * - ``sg13g2_nand2_2``
     - 2
     - 2.88
   * - ``sg13g2_nor2_2``
     - 2
     - 2.88
   * - ``sg13g2_a21oi_2`` (AND-OR)
     - 1
     - 3.84
   * - ``sg13g2_o21ai_1`` (OR-AND)
     - 1
     - 2.40
   * - ``sg13g2_mux2_2``
     - 1
     - 5.28
   * - ``sg13g2_xor2_1``
     - 1
     - 3.84
   * - ``sg13g2_buf_4``
     - 2
     - 3.84
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 16.80
   * - ``sg13g2_tielo``
     - 4
     - 1.92
   * - ``sg13g2_tiehi``
     - 1
     - 1.92

The gates' 23 inputs and the flops' data pins are tied low, at most 7 pins to a ``sg13g2_tielo``, and
the flops' reset pins high on the ``sg13g2_tiehi``, so no tie net reaches the library's default fanout
limit of 8. Outputs stay open. A group is 81.6 um of row, 308.4 um2. Its cells go widest first, each
into the narrowest row that its tied pins still fit, so that with their ties its four rows are 26.4,
24.0, 15.8 and 15.4 um long, and the group spans four gcells across. It leaks about 4.2 nW in the
typical Liberty.

The spare flops are scan flops on ``clk`` like every other flop, so the tree reaches them and the chains
take them in. In capture they load 0 and in shift they pass the chain's data. A change that uses one
moves its data and reset pins onto the new logic and changes neither the tree nor the chains. The
gates, ties and tie nets are held against every repair (``dont_touch``). The flops are not, because the
tree builder stops on a held flop.

``flow/common/spares.tcl`` puts the groups in after global placement, ahead of the chain stitching. It
takes the points of a square grid, offset by half a pitch from the core's corner. A group that would
reach into the 20 um band along the core's edge, where the pins and their access lie, slides back
inside it by up to a quarter pitch, and a point whose group would come within 2 um of a macro's halo is
dropped. Each row of a group has its own ``sg13g2_tielo``, so no tie net leaves its row.

An ECO wires a spare through the gcells over its group, so each group goes where those gcells carry the
least routing. A global route of the globally placed cells gives each gcell's demand, counted as the
spare check counts it on the final route (route guides on Metal2 to Metal5). A grid point that keeps a
group offers the places within a quarter pitch of it that start on a gcell's edge (7.2 um), in steps of
a gcell across and a row up or down, and that stay inside the edge band and clear of the keep-outs. A
place costs the share of the tracks used in the busiest gcell under it, or in the busiest gcell of the
ring round it less 0.1, whichever is more, since a crowded ring sends its through wires over the group.
A place that spans a fourth gcell upright, and so touches one by a single row, costs more than any that
does not. The group takes the place of least cost, and of equal ones the nearest to the point. The
spare cells are fixed as they go in, since the later legalizations would move them out into the logic
round the group. Hard placement blockages keep other cells out of the free ends of the group's shorter
rows, up to the edge of its last gcell, and at the top out of the rest of every gcell that the group
touches; they come off before the filler cells. In the partition's channel the gcell blockages crowded
the logic (352 gcells over 90% of their tracks at global route, against 242 without them and the bar
of 282, in side runs recorded with run r34), so the partition blocks only the row ends.

That first route sees the cells before the scan chains, the repairs and the tree, which add about a
third to the demand. On run r34's databases it matched the final global route gcell by gcell with a
correlation of 0.91, against 0.98 for a route of the database after the tree, and run r34 left three
partition groups in gcells that the final route filled past 90%. In the partition, therefore, once the
tree is built and its timing repaired, a second global route reads the demand again
(``flow/common/spare_move.tcl``), and each group whose busiest gcell is at 70% of its tracks or more
moves, with its blockages, to the place of least cost near its grid point when that costs less. The
legalization that follows moves the cells in its way. The repairs and legalizations after the tree
can still fill a group's gcell: in a side run of that move, recorded with run r35, one group sat in a
gcell at 96.4% at global route, by cells packed into the rows above it. So at the end of the global route stage, each group whose
cells touch a gcell over 90% on the stage's own routes moves in the same way, judged on those routes;
the legalization makes room and the changed nets are routed again, in two passes at most
(``flow/ntff_part/post_global_route.tcl``). A group stays within a quarter pitch of its grid point
throughout, and its flops keep their clock and scan nets.

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch
     - Groups
     - Spare flops
     - Area
     - Share of the free core
   * - Partition
     - 100 um
     - 82
     - 164
     - 25,293 um2
     - 3.0%
   * - Top
     - 150 um
     - 73
     - 146
     - 22,513 um2
     - 1.2% of the centre

On a square grid of pitch P every point lies within P of the nearest grid point, counted along x and y.
Beside a halo or the core's edge band a point is dropped, which adds up to half a pitch, a group may
sit up to a quarter pitch from its point where the routing is lightest, and the cells of a group spread
over about 25 um. Every register must therefore have a spare of each type within 2 P: 200 um in a
partition and 300 um at the top. A 200 um wire adds about 40 fF to a net. The top's pitch is wider because its 146 spare flops already bring its chains within 9 flops of the
limit. ``make spare-check`` holds each level's final database to this plan. In run r37 the farthest
register was 166 um from a spare of some type in the partition and 256 um at the top. No group at either
level touched a gcell over 90% of its tracks at the final global route: the busiest gcell under a group
was at 80.9% in the partition and 51.3% at the top (run r35: 80.9% and 54.4%; run r34, before the moves,
had three partition groups in such gcells, at 90.2 to 115.1%).

Verification
------------

A Python reference model of the whole block, with bit-exact sums, saturation, phasor rotation and
reseed, came before the RTL. The top-level testbench is written from this specification and Interface
independently of the RTL. It checks every response and every register against its own copy of the
arithmetic and tests the partitions where they stand. A run can chain several tests (``+test=a,b``),
each from its own power-on reset in the same simulation, which keeps the list within sign-off's twelve
runs. Sign-off runs the list below, all under 40 s together, and takes ``bench_step_cycles`` from the
workload run and the readout latency as the largest over all runs. The partition's sign-off runs the
same list with the top around the partition, so all four copies are tested.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - The 8 x 8-cell box (9 x 9 samples a face) at ``F = 5``, with seed writes right after ``START``.
       Step 0 is read back alone, then three steps run back to back with readouts in the gaps. Prints
       ``FIGURE step_cycles`` and gives the activity for power.
   * - ``test=readout``
     - Idle readouts with ``FIGURE readout_latency``, response order, ``rd_ready`` held
       low, 16 outstanding requests, three requests (two to bank 0, one to bank 4) offered back to
       back in a step that fills every lane, read-and-clear against an update at 24 distances,
       read-and-clear inside bursts of updates, and the clear sweep after readouts.
   * - ``test=reset_core,apb_core_reset``
     - ``rst_n`` alone at its minimum length in mid-traffic and at 60 offsets in an APB write and a read,
       then an access in the first cycle after release. Then reads of ``ID`` and ``SCALE`` with ``rst_n``
       asserted in each ``clk`` cycle of the read and 0.1 ns either side of each ``pclk`` edge (72
       cases). Every access cut by the reset is held to the rule of Interface, Clocks and resets: an
       access answered before the reset ends with its true response, one whose ``apb_ready`` rises in
       the first 2 ``pclk`` cycles of the reset may end with either answer, and a later one only with
       ``apb_slverr`` and zero data. A partial or wrong data word always fails.
   * - ``test=reset_apb,apb_sequences``
     - ``presetn`` alone, as above, with the core running and idle. Then 41 directed APB transfers (reads
       right after writes to the same and to another register, writes back to back, refused writes
       between taken ones, seed writes around ``ARM``, idle gaps of 1 to 17 cycles) and 160 random ones,
       about half of them back to back with ``apb_sel`` held high. Each response is checked against the
       model, and each transfer must have a wait state.
   * - ``test=reset_both,reset_in_run``
     - Both resets together at their minimum lengths, in either release order, from a running state.
       Then a core reset during a run, once mid-step with responses stalled and once right after a
       step's last beat with responses held, each followed by ``CLEAR``, all 8,192 sums read as zero and
       a new run against the model.
   * - ``test=tiny,step1023``
     - Faces of 2 x 2 and 3 x 2 samples, steps shorter than ``ROTATE_CYCLES``, a step period of 257 past
       step 64, boxes of 1 x 1 to 4 x 4 cells at five frequencies in bursts of back-to-back steps with
       every sum read after each burst, and ``STOP`` around the last beat of a step followed at once by
       ``CLEAR``, readouts or ``ARM`` and ``START``. Then 2 x 2 faces at ``F = 2`` run to step 1,024 with
       markers 48 cycles apart and seeds armed for step 1,024. A ``STOP`` is taken in step 1,024, and
       ``ARM`` and ``START`` follow back to back from its step done, so the start load waits for the
       marker spacing and seed writes follow right behind it. The reseeded step 1,024 and the new run's
       step 0 are checked against the model.
   * - ``test=saturation``
     - Full-scale samples at ``SCALE = 0``, clamps of products, sums and rotations, sticky flags and
       ``irq``.
   * - ``test=errors``
     - Refused writes (a duplicate mapping, ranges, writes while running, seeds while armed, more than one
       command bit), ``START_RANGE`` at exactly 1,023 and one index over, ``START_UNARMED``, ``ARM``
       refused while running with ``SEED_STEP = 0`` (``ARM_LATE``) or while armed, and while stopped with
       ``SEED_STEP`` other than 0, ``START`` refused with seeds armed for a reseed, framing errors,
       commands during a clear sweep, and ``START`` a few accesses after ``CLEAR``, refused until the
       sweep ends and then keeping the sums of its run.
   * - ``test=reseed``
     - Steps to 2,051 at two frequencies, no seeds armed for step 1,024, an ``ARM`` for step 1,024 just
       after the marker of step 1,023 (``ARM_LATE``), seeds written then and armed for step 2,048,
       seed writes right after that reseed, and a ``START`` refused with seeds armed for a reseed.
   * - ``test=bist``
     - Memory BIST over sums that are not zero, ``mbist_done`` and ``mbist_fail``, APB access during
       BIST, a March test cut short by leaving BIST mode and then a whole one that must pass, and BIST
       mode entered and left during a clear sweep, after which a ``CLEAR`` must zero every sum.
   * - ``test=bist_reset`` (after ``bist``, release 1.1)
     - A core reset at its minimum length during a March test, at five points counted from the edge that
       takes ``mbist_start``: that edge, word 200 of up w0 (write only), the first and the last cycle of
       up r0 w1, and word 76 of the last up r0 (read only), in the partitions' engines. The row buffers'
       shorter test is hit in up w0 and in the last cycle of down r0 w1. The SRAM model must flag no
       enable next to a change of ``*_BIST_EN``, ``mbist_done`` and ``mbist_fail`` must stay low through
       the reset and 8 cycles after it, and each reset is followed by a whole test that must pass and
       take as long as the first. Then BIST mode is left, and a ``CLEAR`` and two workload steps are
       checked against the model.
   * - ``test=random`` (two seeds)
     - Faces that sample a linear field at the Yee positions, each point compared with the field at
       its cell centre, then random geometries and frequency counts, faces of 256 x 2 and 2 x 256
       samples, overlapping index ranges, gaps between beats and ``rd_ready`` held low.
   * - ``test=mbist_stuck`` (after ``saturation`` and after ``apb_sequences``)
     - Memory BIST with one SRAM bit held stuck by the SRAM model (``+sram_stuck``) for the whole run,
       bit 31 of word 1,023 at 1 in the real SRAM of ``u_part0``'s bank 0 (after ``saturation``, which
       uses sums below index 48) and bit 3 of word 200 at 0 in the E row buffer (after
       ``apb_sequences``, whose faces are at most 6 wide). From release 1.1 the first March test is cut by
       a core reset after the engines have read the stuck word, and the next whole test must end with
       ``mbist_done`` and ``mbist_fail`` high, as must a second one right after it, and ``mbist_done``
       must fall with ``mbist_en``. The tests before it never touch the stuck word, so the fault joins two
       of the bench's own runs.

The bench also holds two figures to their limits. A workload step over 1,050 cycles fails
``test=workload``, and an idle readout over 10 cycles fails any run that measures one, which is every
run but ``test=reset_core,apb_core_reset``. Sign-off's gate-level simulation repeats every run on the
synthesized and final netlists, so both limits are checked there as well. ``+step_limit=N`` and
``+readout_limit=N`` lower the limits, and ``make bench-bounds`` (``tests/bench_bounds.sh``, in CI)
shows the workload run failing with each one set below its figure, at 1,000 and 8 cycles.

Other checks:

- ``make test`` runs the reference model's own tests (``tests/test_model.py``, 78 cases), among them the
  rounding and clamp rules, 1,023 rotations at periods 257, 333 and 500, the Q1.17 wrap at step 64, the
  start range check at its boundary and the reseed with and without arming.
- ``make model`` runs the two Murphi models outside CI, each as written and each with one of the
  design's rules undone, where it must find a counterexample. The bank-message model checks the run
  control, the reseed, the readout slot rule and the clear sweep (652,878 states, 88 s). The lane model
  checks the read-modify-write with its three-entry history and read-and-clear, cycle by cycle
  (4,663,860 states, 45 s).
- ``make latency`` (``scripts/latency.sh``) probes the bank write ports of the RTL and measures 12 cycles
  at all eight banks. Sign-off applies ``tests/cases/near_bank_skips_balance.patch``, in which a near
  bank skips its balance register, and the script must report ``LATENCY FAIL``.
- ``scripts/check_floorplan.py`` holds the placed partition and its flow settings to the floorplan and
  scan targets (utilization, keep-outs, macro orientation, pin sides and alignment, routing layers,
  supply pins) in CI. ``tests/cases/ntff_part_floorplan_faults.py`` plants five faults in a copy of the
  placed partition, and the check must name each one.

Results so far are below, from the sign-off runs of both levels unless the source says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
     - Source
   * - Step cycles, 8 x 8-cell box at five frequencies
     - At most 1,050
     - 1,019
     - ``test=workload``
   * - Readout latency, updates idle
     - At most 10 cycles
     - 9
     - Every idle readout of the testbench
   * - Update latency
     - 12 at every bank
     - 12 at all eight banks, on the RTL and on the final netlists of both levels
     - ``make latency``, ``make latency-netlist`` (run r29)
   * - Partition setup slack, slow corner
     - At least 0
     - +0.208 ns, sign-off, extracted
     - Run r29 (ECO database from a clean build, SIGNOFF PASS)
   * - Partition hold slack, fast corner
     - At least 0
     - +0.025 ns, sign-off, extracted
     - Run r29
   * - Top setup and hold slack
     - At least 0
     - +0.412 ns and +0.088 ns after the top's ECO stage, sign-off, extracted
     - Run r29
   * - Flat setup and hold across both levels, every mode
     - At least 0, every partition budget kept
     - +0.412 ns (slow) and +0.025 ns (fast), every budget kept
     - Run r29, ``make flat-sta``
   * - Partition utilization at RTL freeze
     - 52%
     - 51.9% before the placer's repairs, frozen outline
     - Runs r09 and r19
   * - Channels between partitions
     - At most 40 um
     - 20.16 um
     - Run r04
   * - Static IR drop
     - 1.25% at each level
     - 0.031% in the partition, fed over its TopMetal1 pins; 0.31% at the top, fed at its TopMetal2 pins
     - Run r29
   * - Hold buffers
     - 550 a partition and 300 at the top (budget)
     - 449 in the partition, 367 at the top, after the clock tree
     - Runs r03 and r04
   * - Mutants caught
     -
     - 30 of 30 over all modules, 19 of 20 in control logic, by the bench's own runs
     - ``make mutants``
   * - Longest scan chain
     - About 1,000 flops
     - 962 at the top
     - Run r29, ``make scan-sim``

What is weak or missing:

- One mutant survives on the top's draw. Bit 16 of step control's reseed count stuck at 1 shows only
  after 65,536 reseeds (about 2^26 steps), which no simulation reaches.
- Six mutants survive on the partition's draw, because the bench reaches the partition only through the
  top, whose registers mask them. The partition's reset synchronizer with its first stage stuck at 1,
  or with ``test_mode`` stuck at 1, releases the partition 1 to 3 edges early, while every input that
  could act then comes from a top register still held in reset. An inverted clock at the gate of a
  frequency's step phasor loads it half a cycle early, and the rotator reads it within 8 cycles of a
  marker, long after the APB write. ``in_cfg_valid`` inverted writes each configuration word a cycle
  late, which shows only with two writes in one cycle or a load right after a write, and the APB
  bridge takes one transfer in 10 cycles. ``far_cfg_valid`` without its reset differs only while
  ``rst_n`` is low, when nothing writes or reads. Release 1.0's draw also held an SRAM wrapper's
  ``bist_enable`` without its reset, which release 1.1 made the design. In its place the draw of run r30
  holds the partition engine's ``start_seen`` stuck at 0, which makes the engine start on every cycle
  that its start input is high, but the top's controller sends one-cycle pulses, so no port of the top
  can show it. A bench at the partition's own pins could reach the first four and the last, but it
  would be an extra bench, which does not count at a release.
- ``test=bist_reset`` places its resets by cycle counts from the start, so a change of a cycle in the
  engines' or links' latency would move the first-cycle and last-cycle points without the bench
  noticing. Every reset is at the minimum length, 1 ns after an edge. The row buffers' engine, which
  ends after 1,540 cycles, is reset only in its first and fourth elements, and no reset comes while
  ``mbist_done`` is already high. On release 1.0's RTL only the SRAM model's check fails.
- Faults planted by hand in the wrapper of release 1.1 (not mutants of sign-off's draw) were all caught
  but two: ``bist_changed`` without its reset, and reset to 1. Both change only the cycle after a reset,
  when every enable is already low, so we take them as changing no port.
- The bench runs in Verilator, which has two states, so an X or a partial word can never show at a
  port. A core reset that leaves ``apb_rdata`` partly loaded or ``apb_slverr`` metastable needs real
  delays, which neither the RTL nor sign-off's gate-level simulation has, and is left to sign-off's
  crossing check on the final netlist.
- A ``STOP`` taken while a start load still waits for the marker spacing cannot be reached over APB,
  so no test covers it. ``RUNNING`` falls 14 cycles after the last marker and each write takes about
  18 cycles, so a ``START`` lands 43 cycles after the marker at the earliest, and its load waits at
  most 5 cycles, too short for another write.
- The spacing of step markers and start loads at the partitions is not seen at the ports. Only
  ``make markers`` checks it, with probes inside the RTL on ``test=tiny`` (closest 48 cycles). The
  bench sees a marker that came too early only through wrong sums.
- The bench waits up to 200 cycles for ``fs_ready`` after a ``START``, which is looser than the stated
  2 x ``ROTATE_CYCLES`` + 16 cycles (112 at ``NFREQ = 5``).
- The Python model is untimed. It gives sums, flags and registers, and the cycle counts are checked
  only by the testbench against this specification.
- The Murphi models are cut down. The bank-message model has two banks, one sum counted modulo 3, a step
  of one issue cycle, update and readout paths of 3 and 1 edges, a reseed every two steps and a response
  FIFO of two, and leaves out resets, the APB bridge and overflow. The lane model has two indices and
  sums from -1 to 1, and leaves out the phasor, multiply and scale stages, the product clamp and the
  second SRAM of the pair.
- ``test=reset_apb`` allows a write cut by ``presetn`` to be lost, and a stray read changes nothing
  that the bench sees, so it passed while the bridge cleared its request words under the core side's
  load. ``make bridge`` checks that case at the bridge's ports alone, in Icarus, with ``presetn`` falling
  at every nanosecond around a write in flight, and fails on the RTL with that reset.
- The scan shift simulation has run on the final netlists of both levels (run r29, 30 chains).
  The four-state reset check runs on the RTL only.
- Flat timing across the levels (``make flat-sta``, run r29) is met in every mode at the slow
  and fast corners with every partition budget kept. The hold budgets of the responses and BIST results
  differ by corner (0.40 ns at the slow corner, 0.27 and 0.25 ns elsewhere), since the top's registers
  sit after the partitions' at the slow corner and before them at the fast one; flat timing is not run
  at the typical corner.
