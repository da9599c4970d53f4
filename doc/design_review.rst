Design review
=============

Before any RTL was written, the architecture was worked through with concrete cases. These covered area
and pin counts against the floorplan, timing budgets across the partition boundary and the corners, the
clock and power plans, and the hazards of the design itself. Every fault below was shown with a failing
case and is fixed in the Specification. A later change to the architecture is worked through the same
way, and its findings are added to this table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a face mapping that sent two slots to one bank, the crossbar arbitrated between them. The sum
       index has no slot term, so slots 0 and 1 of pair 0 both reached bank 0 at index ``BASE``. The
       forwarding logic added them together, and neither sum could be read alone.
     - Serious
     - A ``MAP`` write that is not a permutation of the eight banks is refused with ``apb_slverr`` and
       leaves the mapping unchanged. The arbiter is gone and the crossbar never stalls.
     - ``test=errors`` (a duplicate mapping is refused and the old one stays in force)
   * - 2
     - With eight active frequencies the 8 x 8-cell box needs 6 x 32 x 8 = 1,536 sums a bank, and a face
       256 samples wide fills a bank in one row. The 10-bit index wrapped onto other sums without a trace.
     - Serious
     - ``START`` is refused with ``ERROR.START_RANGE`` when the last index of any face would pass 1,023.
       With ``NFREQ = 5`` (run r01) ``F`` is at most 5, so the overrun is now reached only through the
       geometry or ``BASE``.
     - ``test=errors`` (last index exactly 1,023 taken and one over refused at every face, a face of
       256 x 256 samples at ``F = NFREQ``, no beat taken after a refused start), and
       ``test_start_range_check_at_the_boundary`` in ``tests/test_model.py``
   * - 3
     - An 18-bit phasor read as Q1.17 cannot hold +1. Rotating without saturation by a step of magnitude
       1 + 2.5e-6 (period 257 steps) wrapped from -j to +j at step 64, and ten times before the reseed.
     - Serious
     - Phasors are Q2.16 (1.0 is 65,536), and every rotation is rounded and clamped to the 18-bit range.
       The reference model does the same.
     - ``tests/test_model.py`` (``test_1023_rotations_stay_in_range`` at periods 257, 333 and 500,
       ``test_period_257_passes_step_64_without_wrapping``, ``test_q1_17_wraps_at_step_64``),
       ``test=tiny`` (period 257 to step 70) and ``test=saturation`` (a rotation that clamps)
   * - 4
     - A point FIFO one face row deep holds 255 x 64 = 16,320 flops at 256 columns. That is about
       1.1 mm2 and over 22,000 cells, more than the centre region and the whole cell estimate of the top.
     - Serious
     - The FIFO holds 16 points, which covers the 9-beat first row of a face at five frequencies. Wider
       faces stall the expander at each face change by the amount given in the Specification
       (Throughput).
     - ``test=workload`` (1,019 cycles), ``test=random`` (faces 256 samples wide, sums only), and
       13,963 top cells (run r01). The stall at a face change is not yet covered.
   * - 5
     - A read-and-clear of sum X followed one to three slots later by an update of X forwarded the
       returned sum S instead of the zero written, so X ended at S + p.
     - Serious
     - The forwarding history holds the value written to the SRAM, which is zero after a clear.
     - ``test=readout`` (read-and-clear against an update at 24 distances and inside bursts, against
       the reference arithmetic), and the Murphi lane model, which fails as
       ``lane_clear_forwards_sum`` in ``make model`` when the clear forwards the returned sum
   * - 6
     - A one-cycle ``presetn`` just after the core raised its acknowledge, or an ``rst_n`` shorter than
       the handshake round trip, let the first access after the reset complete with stale data or repeat
       a write that had been refused.
     - Serious
     - After either reset each side of the bridge waits until it sees the other side's handshake signal
       low before it raises or answers a request. The minimum reset lengths of 100 ns cover the round
       trip.
     - ``test=reset_core`` (``rst_n`` at its minimum length at 60 offsets in an APB write and in a read,
       then an access in the first cycle after release), ``test=reset_apb`` (``presetn`` in 170 cases
       around APB accesses) and ``test=reset_both``
   * - 7
     - Writing 32 seed words over APB takes about 5 us. The reseed at step 1,024 could fall between the
       two words of one seed (new real part, old imaginary part), or find no new seeds and reload the
       step-0 values without any sign.
     - Serious
     - Seeds go into shadow registers with an arm bit. A reseed loads all armed seeds at once and clears
       the bit. An unarmed reseed keeps rotating and sets ``ERROR.RESEED_UNARMED``. Seed writes are
       refused while armed.
     - ``test=reseed`` (seeds armed before step 1,023, writes right after the reseed, an unarmed
       reseed at step 1,024, a late arm refused and seeds armed for step 2,048), ``tests/test_model.py``
       (``test_reseed_with_arm``, ``test_reseed_without_arm_keeps_rotating``), and the Murphi bank
       model (``bank_arm_early``), which keeps the plain arm bit of this fix. Row 24 adds the named
       step.
   * - 8
     - Sign-off's utilisation figure counts the macros, which alone filled 53% of the first partition
       outline. A target of 52% could not be met as that figure, and what it meant was not stated.
     - Serious
     - Utilization is standard-cell area over the core area less the macros and their halos, reported by
       ``scripts/check_floorplan.py``. The partition outline is set from it at RTL freeze.
     - ``scripts/check_floorplan.py`` in CI, with the planted faults of
       ``tests/cases/ntff_part_floorplan_faults.py``. 44.7% at global placement on the first-cut outline
       (run r03). The freeze run is not yet done.
   * - 9
     - A step was counted as one beat per point. A face of 8 x 8 cells is sent as 9 x 9 samples, and a
       step is 6 x 81 = 486 beats.
     - Minor
     - Face geometry is given in samples, 81 beats for an 8 x 8-cell face.
     - ``test=workload`` (9 x 9 samples a face), ``test_figures_of_the_8x8_box_at_five_frequencies`` in
       ``tests/test_model.py``
   * - 10
     - The current phasors changed only at a step marker, so step 0 used whatever the reset had left in
       them.
     - Minor
     - ``START`` loads the armed seeds into the current phasors and computes the next ones before
       ``fs_ready`` rises.
     - ``test=workload`` (step 0 read back alone), ``test_start_loads_seeds_and_each_step_rotates`` in
       ``tests/test_model.py``
   * - 11
     - The first outlines had no room for halos (a partition 1,200 um tall for 1,200.7 um of macros and
       channel), and a row buffer 703 um wide in a centre of 760 um left no 40 um gap for the face bus.
     - Minor
     - Outlines are derived from the macro sizes plus halos. The centre region is at least 800 um wide,
       the row buffers are offset to the west and the face bus runs in an east gap of at least 60 um.
       The floorplan script stops if a macro does not fit.
     - The fit checks of ``scripts/floorplan.py``, ``scripts/check_floorplan.py`` in CI for the
       partition, and run r04 for the top (800.16 um centre, 77.17 um gap). No CI check of the top's
       floorplan yet.
   * - 12
     - The SRAM input hold at the slow corner is about 0.85 ns on the address and 1 ns on data, against
       about 0.37 ns of register clock-to-output. That costs about 550 delay cells a partition, which no
       budget counted.
     - Minor
     - The delay cells are counted in the cell and area budgets. The macros are not clocked late to ease
       hold, because the read path has only about 1.5 ns to spare.
     - Runs r03 and r04 (449 hold buffers in the partition, 367 at the top, hold met at the fast corner
       with placement parasitics). Sign-off hold in ``func`` and ``bist`` at the slow corner is not yet
       run.

The second round worked through the changes made after the RTL was written: ``NFREQ`` lowered to 5,
the registered APB and readout outputs, the stop and disarm rules from the Murphi models, the readout
slot rule and the partition budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Steps of 2 x 2 faces at F = 2 put markers 48 cycles apart. A ``STOP`` and a new ``START`` taken
       while a start load still waited for its marker spacing could share that load with the old run,
       and seed writes after ``ARMED`` fell could reach the new run's step 0.
     - Serious
     - ``RUNNING`` falls only once the last marker or start load has reached every phasor unit, so a
       new start never overlaps a waiting load. A waiting reseed marker already held the run open.
     - ``test=tiny`` (stop, restart and seed writes behind the load) and ``test=step1023``, which runs
       2 x 2 faces at F = 2 to step 1,024 with markers 48 cycles apart, stops in step 1,024 and writes
       ``ARM`` and ``START`` back to back from its step done. The load of that start waits 5 cycles for
       the marker spacing, seed writes follow it, and the reseeded step 1,024 and the new step 0 are
       checked against the model. A ``STOP`` taken while a start load still waits cannot be reached
       over APB, because ``RUNNING`` falls 14 cycles after the last marker and each write takes 18
       cycles, so a start lands 43 cycles after the marker at the earliest.
   * - 14
     - The core reset is asserted asynchronously and reaches the lanes' SRAM write-port registers at any
       point of the cycle. Within about 1.1 ns of a write edge the macro can write a word at a mixed
       address, so a reset during a run can change any sum, not only the one in flight.
     - Serious
     - None in the RTL. The Interface now says that a reset during a run can change any sum and that
       the banks must be cleared after it.
     - ``test=reset_in_run`` checks the stated rule. A core reset comes in mid-step and right after a
       step's last beat, then ``CLEAR``, every one of the 8,192 sums must read zero, and a new run
       must match the model. The corruption itself still needs a gate-level simulation with the
       macro's timing checks.
   * - 15
     - ``fs_ready`` was promised within 200 cycles of ``START``, but a load that waits for the marker
       spacing plus the rotation takes 2 x ``ROTATE_CYCLES`` + 5, which is 213 at ``NFREQ = 12``.
     - Minor
     - The bound is stated as 2 x ``ROTATE_CYCLES`` + 16 cycles.
     - ``test=tiny`` (restart right after a stop); the bound itself is not measured
   * - 16
     - ``step_cycles`` was measured from a step's first beat; with the source streaming across step
       boundaries the next step's first updates wait behind the previous step's FIFO and marker.
     - Minor
     - The workload run streams its steps back to back and reports the worst step (1,019 cycles).
     - ``test=workload``
   * - 17
     - ``STOP`` before a step's first beat and ``CLEAR`` against streaming readouts had no stated
       outcome, and a readout stream could starve a sweep.
     - Minor
     - ``fs_ready`` falls the cycle after such a ``STOP``. ``rd_req_ready`` is low from ``CLEAR`` until
       the sweep ends, as the RTL already did.
     - ``test=tiny`` and ``test=readout`` (stop and clear with traffic)
   * - 18
     - "Defined between steps after step done" never holds while steps stream, because the next step's
       updates start before step done.
     - Minor
     - The Interface defines a readout's value while stopped, or after step done when no beat of the
       next step was taken.
     - Text only
   * - 19
     - The APB response registers take the core-reset copy, which asserts asynchronously, so a reset
       just before a completing edge can leave ``apb_rdata`` partly zero or ``apb_ready`` metastable.
     - Minor
     - The copy reaches the APB side's registers only through two ``pclk`` flops, the same depth as
       ``ack_n``. The core-side response words have no reset and keep their value through a core
       reset. An access whose acknowledge was sampled first ends with its true response, even when
       ``apb_ready`` rises up to 2 ``pclk`` cycles after the reset started. Any other access in flight
       ends with ``apb_slverr``.
     - ``test=apb_core_reset`` reads ``ID`` and ``SCALE`` with ``rst_n`` asserted in each ``clk``
       cycle of the read and 0.1 ns either side of each ``pclk`` edge, 72 cases, each of which must end
       with its data or with ``apb_slverr`` and never with a partial word. A partial word or a
       metastable ``apb_ready`` shows only with delays, which neither the RTL nor sign-off's gate
       simulation has, so sign-off's crossing check on the final netlist still covers those. The APB
       sweep of ``test=reset_core`` holds every cut access to the Interface's rule: the true answer
       before the reset, either answer inside the 2 ``pclk`` cycles, ``apb_slverr`` with zero data
       after them.
   * - 20
     - The link budget (3.7 + 0.3 + 5.7 + 0.3 ns) leaves nothing for the 5% OCV on the clock path that the
       two partitions do not share, about 0.1 to 0.2 ns on the ``u_part1`` to ``u_part0`` link.
     - Minor
     - Each side of a link keeps 0.1 ns back: the partition's link inputs assume an arrival of 4.1 ns
       and its link outputs leave 3.6 ns from the register to the pin (output delay 6.1 ns), with 3.1 and
       7.1 ns for ``rdq_*`` and ``far_rdq_*``.
     - ``make flat-sta`` with extracted parasitics of both levels, in every mode at the slow and fast
       corners, and the partition's sign-off against those budgets

A third round worked five more cases through the plan and the requirements. Cases 22 and 24 were real
faults, the other three were already handled by the design as it stood, and each now has a directed test.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - With every lane busy, readouts A and B to bank 0 and C to bank 4 could wait at their lanes, enter
       in the same free slot, reach the single response register on one edge, and return out of order.
     - None (handled)
     - Requests never wait in a lane. The top holds each one in its request register and dispatches one
       a cycle, in order, only into a slot of its bank that the issue history shows empty, and near and
       far returns are balanced.
     - ``test=readout`` (A, B and C offered mid-step, each answered once, in order, with its address and
       sum)
   * - 22
     - On the Yee grid E_u and H_v lie at (c + 1/2, r) and E_v and H_u at (c, r + 1/2). The four-sample
       mean moved them to (c + 1, r + 1/2) and (c + 1/2, r + 1), still half a cell apart, about 9 degrees
       of phase at 20 cells a wavelength. The model followed the same rule, so bit-exact tests passed.
     - Serious
     - Each point is the centre of its cell. E_u and H_v are the mean of the two samples above each
       other on the cell's left edge, E_v and H_u of the two on its top edge, each
       ``floor((a + b + 1) / 2)``.
     - ``test_linear_field_meets_at_the_cell_centre`` in ``tests/test_model.py`` and a linear field in
       both ``test=random`` runs, each compared with the field at the cell centre from the geometry
   * - 23
     - A ``START`` a few APB accesses after ``CLEAR`` would let the sweep, which only uses free slots,
       zero sums that already hold hundreds of steps of data.
     - None (handled)
     - ``START`` is refused while ``SWEEP`` is high, which covers the wait for earlier readouts, and
       ``CLEAR`` is refused while running.
     - ``test=errors`` (``START`` refused during the sweep, every sum zero after it, a later ``START``
       keeps its sums)
   * - 24
     - An ``ARM`` that landed just after the step 1,023 marker was taken, so the seeds for step 1,024
       stayed armed, could no longer be rewritten, and were loaded at step 2,048, 1,024 steps of rotation
       wrong, with no error.
     - Serious
     - ``ARM`` names its step in ``CTRL.SEED_STEP``. One whose marker has gone is refused with
       ``ERROR.ARM_LATE`` and the seeds stay writable. A reseed loads only seeds armed for that step.
     - ``test=reseed`` (late arm refused, seeds rewritten and armed for step 2,048, which loads) and
       ``test=errors``, and the ARM cases in ``tests/test_model.py``
   * - 25
     - A phasor unit sized for the 960-cycle workload would still be rotating when a short step's marker
       arrives (a 4 x 4-cell box at five frequencies needs about 240 cycles a step), and swap in stale
       phasors.
     - None (handled)
     - The rotation time is stated as ``ROTATE_CYCLES`` = 8 x ``NFREQ`` + 8, and step control holds
       each marker, with the updates behind it, until that long after the previous one.
     - ``test=tiny`` (1 x 1, 2 x 2 and 4 x 4-cell boxes at five frequencies back to back against the
       model) and ``make markers`` (no two markers closer than ``ROTATE_CYCLES`` at any partition;
       closest 48)

Review of the 6:1 outline
-------------------------

The top outline changed from 7,344.48 x 1,315.44 um (5.6:1) to the 6:1 strip that the die plan leaves,
7,892.64 x 1,315.44 um, with the 548 um added to the centre region. One reviewer worked the change
through from the requirements and the plan alone, with the figures of the last whole runs (r19 and r21).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The far bank's ``rsp_valid`` leaves ``u_part2`` on ``ft_rsp_valid[1]`` and chooses the sum for
       ``rd_data`` in the same cycle. After ``make top-eco`` that path, to ``rd_data[61]``, missed setup
       by 0.042 ns (run r21). The inner edge moves 274 um further from the middle, about 0.1 ns of
       repeated wire at the slow corner, and the partition is frozen, so its output budget cannot give
       time back.
     - Serious
     - Responses return in dispatch order exactly 7 edges after they leave the request register, so the
       readout keeps the banks it dispatched to for 7 cycles and takes the bank select and the FIFO
       write from that history. Only ``rsp_data`` crosses the centre in that cycle. ``rsp_valid`` feeds
       an RTL assertion that compares it with the history. A register at each inner edge stays the
       fallback, at the cost of ``rd_valid`` in cycle 10.
     - Every bench run, through the assertion, with ``test=readout`` and ``test=random`` for order and
       sums (readout latency still 9 cycles), and ``make flat-sta`` on the whole run
   * - 27
     - The outer partitions' scan inputs arrive at up to 7.65 ns against the partition's 4.0 ns input
       budget, and the longer centre adds to that. Shift runs at 40 ns, so the budget is wrong, not the
       timing.
     - Serious
     - In shift mode the scan ports get their own budget of 16 ns on either side of the partition,
       derived from the 40 ns period. The link ports keep their functional budgets. In func and bist
       mode ``scan_en`` is 0, but the flops' scan-data checks are still timed at 10 ns, and flat timing
       of runs r25 and r26 showed the 4.0 ns budget broken there too (``scan_in`` at 7.14 ns): the
       scan ports now split that period as the top's chain wires need it (7.5 ns on ``scan_in``).
     - ``make flat-sta`` budget check in every mode, and the partition's sign-off in every mode
   * - 28
     - The south pins (``rd_``, ``apb_``, scan and BIST, at x 3,530 to 3,804 um) were centred on the old
       strip. Left in place they would sit 142 to 416 um west of the new middle at 3,946 um and double
       the added length on the east partitions' paths.
     - Minor
     - ``scripts/floorplan_top.py`` centres the south group and the face port on the middle of the die,
       whatever its width.
     - ``make top-check-floorplan`` (pin groups within 40 um of the middle)
   * - 29
     - The plan gave the partition as about 1,700 x 1,260 um, at which a 1,470 um centre needs an
       8,351 um strip.
     - Minor
     - The floorplan takes the partition's size from its abstract (1,583.52 x 1,270.08 um), sets the die
       to six times its height, and gives the centre what is left, 1,468.32 um.
     - ``make top-check-floorplan`` (aspect ratio 6:1 within 0.5%, centre width)
   * - 30
     - Row buffers 20 um from the centre's west side put the west end of their pin edge 714 um from the
       middle, against 440 um before, on the averager-to-FIFO nets that carried the top's slew and
       capacitance misses.
     - Minor
     - The face port sits on the middle and the buffers stand right beside its gap, which is as close as
       the 703 um buffers get with the port between them and the middle: the west half of the centre is
       only 31 um wider than a buffer. The distance stays 714 um. Every read-data pin now drives a buffer
       placed beside it, and the ECO stage buffers any driver that the router's detours leave over a
       limit.
     - The top's sign-off electrical check
   * - 31
     - A core reset during a March test cleared each SRAM wrapper's ``bist_enable`` and the engine's
       enables at the same moment, anywhere in the cycle. On the edge before the reset a port could be
       enabled, and the next edge saw its ``*_BIST_EN`` changed, which the SRAM datasheet forbids. The
       SRAM model flags it (release 1.0 allowed no core reset during a test).
     - Serious
     - Release 1.1. ``bist_enable`` has no reset and follows ``mbist_en`` on every edge, in reset too,
       so a core reset only drops the enables and never changes the BIST select. The test ends,
       ``mbist_done`` and ``mbist_fail`` read 0, and a new ``mbist_start`` runs a whole test (Interface,
       Test ports). Made as a metal-only ECO on the routed databases of release 1.0.
     - ``test=bist_reset`` (reset in a read element, in a write element, in the first and last cycle of
       an element and in the cycle after ``mbist_start``, each followed by a whole test, then a clear and
       a workload step) and the stuck-bit run
   * - 32
     - Release 1.1 could be made in metal only because each changed pin became a constant. A change of
       logic, such as a new term in a lane's forwarding compare or a state machine's next state, found
       no gate or flop in release 1.0's layout and would have needed a new base layout.
     - Serious
     - From release 2.0 each level carries groups of 19 spare cells on a square grid, at a pitch of
       100 um in a partition (82 groups) and 150 um at the top (73), with every register within two pitches of
       each spare type (Specification, Spare cells).
     - ``make spare-check`` on both levels' final databases, and ``make spare-check-bad`` failing on
       a removed group
   * - 33
     - The first insertion left the spare flops' clocks open, because the clock pin's type is CLOCK and
       the script tied only SIGNAL pins, and 2,720 supply pins unconnected, because ``global_connect``
       skips cells held with ``dont_touch``. A later legalization then moved 581 spare cells, one tie
       cell 305 um from its group.
     - Serious
     - The clock pin is connected with the other inputs, supplies are connected before the cells are
       held, and every spare cell is fixed once detailed placement has legalized it.
     - ``make spare-check`` (every spare flop's clock traced to ``clk``, supply pins, each group's
       cells under 90% routing use)
   * - 34
     - A spare flop outside the chains, with its clock tied, fails the floorplan check and shifts
       nothing in ``make scan-sim``. A later change that used one would add a sink to the tree.
     - Minor
     - Spare flops are scan flops on ``clk`` with data tied low and reset tied high, stitched into the
       chains with the rest: 164 in a partition and 146 at the top, whose chains end at 991 or 992
       flops against the limit of 1,000.
     - ``make part-check-floorplan`` (chains), ``make scan-sim``, ``make spare-check`` (each spare
       flop's clock, enable, chain and ties)
   * - 35
     - A group has 23 gate inputs and two flop data pins to tie low. One tie cell for all of them drives
       25 loads, over the library's default fanout limit of 8, which sign-off's electrical check holds
       on every net.
     - Minor
     - Each ``sg13g2_tielo`` takes at most 7 pins, four to a group, and the flops' resets share a
       ``sg13g2_tiehi``.
     - ``make spare-check`` (largest tie fanout 7), and ``make spare-check-bad`` failing on a tie net
       with 9 loads
   * - 36
     - A new base layout can move a pin without any check noticing, since each level's own floorplan
       check judges only its plan, and the integrator's floorplan depends on release 1.1's pins.
     - Serious
     - ``tests/cases`` holds release 1.1's pin table and outline of both levels, written from run r30's
       databases by ``make pin-reference``, and every final database is compared with them.
     - ``make pin-check``, and ``make pin-check-bad`` failing on one pin moved by a track
   * - 37
     - A later ECO on release 2.0 starts from a rebuilt layout. Without the signed-off layout's digests
       it cannot show that the rebuilt start is the layout that was signed off.
     - Minor
     - The whole run writes the digests of both levels' final DEFs (``make start-digests``), and
       ``flow/release.sha1`` holds those of the release.
     - ``make start-check``, and ``make start-check-bad`` failing on a DEF with one cell moved
   * - 38
     - The channel's inner end had 564 gcells over 90% of their tracks at the final global route (run
       r29), the worst slew and the thinnest hold. The phasor unit sat there, 97% of the north arm's
       cells, with all 51 clock gates in the arm and each gated tree across the corner. A spare group
       there could not have been wired, and adding the groups without a change gave 1,016 such gcells
       and -3.1 ns of setup at global route.
     - Serious
     - The phasor unit is fenced to the middle of the channel for global placement only
       (Specification, Floorplan). At x = 600 to 1,210 um the neck had no hot gcell left, but with the
       spare groups the partition still had 622 such gcells, in the phasor's own block and the inner
       edge's pin band, and 9 groups sat in them (run r31). The fence is now x = 550 to 1,260 um at a
       density of 0.49, with a half-density band beside the link pins: 225 gcells and 4 groups at
       the final global route (run r32). Still open: those 4 groups, and 2 at the top.
     - ``scripts/congestion_map.py`` on the final route guides, and ``make spare-check`` (each group's
       gcells under 90%)
   * - 39
     - Sign-off's extraction split a spare group's tie net in two (``spare_041_low_1``, run r31), so its
       ``parasitics`` check failed although routing and LVS passed. The router had written two
       collinear Metal2 paths that meet end to end at a ``Via1_YY``, and the extractor lost the join.
       Run r32's partition had two more such nets.
     - Serious
     - Both ECO stages extract their result, find the split nets, and lay a path over each pair of
       collinear segments that meet end to end, which adds no metal (``scripts/bridge_split_nets.sh``).
       In run r33 the partition's ``parasitics`` check passed with them.
     - ``make split-nets`` on sign-off's SPEF, and ``make split-nets-bad`` failing on a split net that
       is not a spare tie
   * - 40
     - Spare groups sat in gcells over 90% of their tracks at the final global route: 4 in the partition
       and 2 at the top (run r33). The legalizations after global placement had moved spare cells up to
       25 um out of their groups into the logic round them, other cells filled the free ends of a
       group's shorter rows, and a group's top row reached into the first rows of the phasor fence,
       the channel's most crowded band.
     - Moderate
     - The spare cells are fixed as they go in. Each group takes, within a quarter pitch of its grid
       point, the place whose gcells carry the least demand in a global route of the globally placed
       cells. Hard blockages keep other cells out of the row ends inside each group and, at the top,
       out of the rest of its gcells until the filler cells (Specification, Spare cells). At the top no
       group is left in such a gcell (run r34). In the partition, where the gcell blockages crowded the
       channel, three of 82 groups still touch one, two of them by a single site at their left end
       (run r34); row 41 closes that.
     - ``make spare-check`` (each group's gcells under 90%), and the check's planted faults
   * - 41
     - Three of the partition's 82 spare groups sat in gcells over 90% of their tracks at the final
       global route (run r34, 90.2 to 115.1%). Each group had taken its place from a global route of
       the globally placed cells, which misses the scan chains, the repairs and the tree: on run r34's
       databases it matched the final route gcell by gcell with a correlation of 0.91 and read 51 to 62%
       in the three failing groups, where a route after the tree matched with 0.98 and read 92 to 107%.
       Two groups also began a site short of a gcell's edge.
     - Moderate
     - Groups start on a gcell's edge, four gcells wide, and a place costs its busiest gcell or its
       ring's less 0.1. In the partition, every group at 70% or more moves after the tree's timing
       repair to its place of least cost on a route of that database, and every group still touching
       a gcell over 90% at the end of global route moves again on the stage's own routes (Specification,
       Spare cells). In run r35 no group at either level touches such a gcell (worst 80.9% and 54.4%),
       and the partition has 271 gcells over 90%, inside the bar of 282.
     - ``make spare-check`` (each group's gcells under 90%), and the check's planted faults
   * - 42
     - The scan budgets did not fit together from copy to copy. The inner copy's ``ft_scan_out`` runs
       straight into the outer copy's ``scan_in``, but its output delay (1.85 ns) asked for the data by
       7.85 ns after the edge while ``scan_in`` promised to take it up to 7.5 ns, and ``scan_out``
       (due by 2.2 ns) against ``ret_scan_in`` (2.0 ns) had the same fault. Each check held only while
       the neighbouring copy had time to spare: in run r35 the outer copy's first flop sat behind a 0.98
       ns hold delay cell, and ``make flat-sta`` found ``ft_scan_out`` 7 ps short. The top's flow also
       timed the copies by their views, not their budgets, and used 63 ps of ``ft_rsp_data``'s.
     - Moderate
     - Where one copy's output meets a neighbour's input, the output's budget leaves the input's 0.1 ns
       for the wire and the OCV of the two copies' clocks (``ft_scan_out`` 7.65 ns for ``scan_in`` at
       7.75 ns, ``scan_out`` 1.8 ns for ``ret_scan_in`` at 2.0 ns), and the top delivers ``ft_scan_in``
       by 6.5 ns. The top's flow constraints start each budgeted partition output at its budget and end
       each budgeted input there (Specification, Clocks and modes). In run r37
       every budget holds at all four copies (``ft_scan_out`` due 7.943 ns against 7.65, ``ft_rsp_data``
       leaving at 3.601 ns against 3.1, ``ft_scan_in`` arriving at 5.925 ns against 6.5).
     - ``make flat-sta`` (each budget at all four copies, every mode and corner)
   * - 43
     - The top's tree builder left registers straight on its last branch nets, beside the leaf buffers
       that those nets drive and up to 440 um from the branch buffer. In run r36 one such clock pin
       (``u_march/captured[48]``, 320 um from its buffer) reached 166 ps of slew at the typical corner,
       and the top failed sign-off's ``clocks`` check (limit 150 ps); run r35's worst pin, at 145.0 ps,
       hung on such a net too.
     - Serious
     - After the tree is built, each such register moves onto the nearest leaf buffer of its own branch
       with room under the fanout limit of 8 within 100 um, or onto a new leaf buffer beside it
       (``flow/ntff_top/clock_sinks.tcl``). On run r36's placement 20 moved and 14 got a leaf of their
       own, and the worst clock pin slew estimated at global route fell from 286 ps to 43 ps. In run r37
       the top's worst clock pin slew at sign-off is 37.7 ps.
     - Sign-off's ``clocks`` check (slew at every register clock pin), and ``4_clock_sinks.rpt``
   * - 44
     - The APB side's request words (``req_addr``, ``req_write``, ``req_wdata``) were cleared by
       ``presetn``, while the core side loads them at the ``clk`` edge after its synchronized ``req_n``
       falls, up to two ``clk`` cycles after ``presetn`` has raised ``req_n``. A write of ``0xDEADBEEF``
       to word 0x123, with ``presetn`` falling 2 or 12 ns after the synchronizer's first stage took
       ``req_n`` low, became a read of word 0 on the core side, and the write was lost. In silicon the
       43 flops clear at different moments, so the load could take a mix of old and cleared bits: a write
       of ``STEP_IM[0]`` could land on ``CTRL`` and start a ``CLEAR``.
     - Serious
     - The request words have no reset (Specification, Resets). They are loaded with every request and
       hold until the next, so the core side always takes the issued access. ``req_n`` itself is still
       reset. No other crossing clears its source words with the sending side's reset: the response
       words already had none, and the handshake bits and the core-reset copy pass synchronizers. Release
       2.3 (run r38) is laid out with the change.
     - ``make bridge``: 365 cases at the bridge's ports, ``presetn`` falling at every nanosecond from 10 ns
       before the synchronizer's first stage to 109 ns after it, with three register-file response
       delays. It fails on the RTL with the request-word reset (62 misses, a read of word 0) and passes on
       the mended RTL.
   * - 45
     - Release 2.3's partition breaks the kit's antenna rule on six SRAM inputs once a driver or a diode
       counts only from the metal that joins it to the gate: 12 gates inside ``g_bank[0]``'s SRAMs, up to
       a ratio of 257 on Metal4 against 200 (the antenna check below, on a side rebuild of release 2.3's
       partition whose final DEF is byte-equal to it; run r39's record). Sign-off's ``antenna`` check and the router's repair missed them,
       since ``check_antennas`` reads neither the SRAM's own wire, up to 82.4 of the 200, nor its gates,
       and counts a driver on every level. Only the first gate behind each partition input had a diode.
     - Serious
     - A diode beside every input pin of an SRAM or a partition, beside every gate that one of them
       drives and beside every gate that a level's input port drives, one for each pin or gate, before
       global route and again after the ECO stage's buffers (Specification, Floorplan, Antenna diodes).
       In run r39 the partition has no gate over the limit. The top has one, the input of
       ``u_regs/fanout2005`` at 200.1 on Metal4, on a net that no diode rule covers (README, open items).
     - ``make antenna-part`` and ``make antenna-top``: the kit's antenna deck, rewritten so that a driver
       or a diode counts only from the metal that joins it, on each level's GDS with the macros merged
       in; ``make antenna-check-bad`` shows it failing on a gate without a diode
