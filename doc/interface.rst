Interface
=========

This page gives everything that can be seen at the ports of ``ntff_top`` and of the hardened partition
``ntff_part``, and the registers behind the APB port. It is the reference for the testbench and the
reference model. The design itself is described in the Specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 100 MHz. Everything but the APB side of the bridge runs on it.
   * - ``pclk``
     - APB clock, 50 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low. Asserted asynchronously, released through a synchronizer. Minimum
       length 100 ns (10 ``clk`` cycles), with both clocks running.
   * - ``presetn``
     - APB reset, active low, same rules. Minimum length 100 ns (5 ``pclk`` cycles).

Both resets may be asserted alone or together, in any order. The minimum lengths cover the two-stage
synchronizers of both sides and the four-phase handshake of the bridge.

A core reset (``rst_n`` alone) returns every register in the ``clk`` domain to its reset value, stops a
run, empties every pipeline and FIFO and drops queued readouts. The SRAM contents are kept when the reset
comes while no update or readout is in flight. A reset during a run can change any sum, because the
reset reaches the SRAM write ports at any point of the cycle, so the banks must be cleared after it. ``fs_ready``, ``rd_req_ready`` and ``rd_valid`` are
low during the reset and for 4 ``clk`` cycles after ``rst_n`` rises, by which time every partition has
left reset.

The core reset reaches the APB side through two ``pclk`` flops, as does the core's answer to an access,
so the APB side acts on the reset from the third rising edge of ``pclk`` after ``rst_n`` falls. From then
on, an APB access made while the core is in reset completes in its access phase, with no wait state
(back to back too), with ``apb_slverr`` and ``apb_rdata`` of zero. An access in progress when the core
reset starts ends in one of three ways:

- If ``apb_ready`` was already high, the access keeps its response.
- If the core had answered the access before the reset, it completes with its normal response, and
  ``apb_ready`` can rise as late as the second rising edge of ``pclk`` after ``rst_n`` falls, up to 2
  ``pclk`` cycles (40 ns) into the reset.
- Every other access completes with ``apb_slverr`` and ``apb_rdata`` of zero.

A master whose access completes within those 2 ``pclk`` cycles can thus see either answer, and after them
only the error. ``apb_rdata`` is always a whole word. For example, a read of ``SCALE`` that the core
answered just before the reset returns the value that ``SCALE`` had then, although the register is
already zero. A write that ends with ``apb_slverr`` may or may not have taken effect before the reset
cleared it.

After ``rst_n`` rises, the APB side refuses accesses with ``apb_slverr`` and ``apb_rdata`` of zero
until it has seen the core leave reset, at most 6 ``pclk`` cycles (120 ns).

When ``presetn`` rises while ``rst_n`` is low, no access completes before the seventh rising edge of
``pclk`` after ``presetn`` rises. While the core is still in reset, the access then ends with
``apb_slverr`` and ``apb_rdata`` of zero.

An APB reset (``presetn`` alone) clears only the APB side of the bridge. The core keeps running and its
registers keep their values. An access that the core side had already started is finished there (a write
takes effect), but its completion is dropped. The APB side then holds off the next access, with
``apb_ready`` low, until the core side has finished, so no access is lost or repeated.

Face-sample port
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``fs_valid``
     - in
     - 1
     - A beat is offered.
   * - ``fs_ready``
     - out
     - 1
     - The beat is taken at the rising edge of ``clk`` where both are high.
   * - ``fs_data``
     - in
     - 64
     - Four signed 16-bit samples of one sample point: E_u in [15:0], E_v in [31:16], H_u in [47:32],
       H_v in [63:48].
   * - ``fs_face``
     - in
     - 3
     - Face number 0 to 5, read on the first beat of a face.
   * - ``fs_sof``
     - in
     - 1
     - First beat of a face.

Each time step the field-update array sends the six faces of the box, in any order, each face exactly
once. A face of ``C`` columns and ``R`` rows of samples (``GEOM`` register of that face) is sent row by
row, ``C`` beats a row, ``C x R`` beats in all, the first with ``fs_sof`` high. ``fs_ready`` is high only
while a run is in progress and the block can take the beat. It may fall at any time, for example while
the point FIFO is full. ``fs_valid`` may fall before its beat is taken.

A beat with ``fs_sof`` while a face is still open, or a beat without ``fs_sof`` while no face is open,
sets ``ERROR.FRAMING``. In the first case the open face is abandoned and the new one starts; in the
second the beat is dropped. The abandoned face does not count as one of the step's six faces. The points
that it has already given are issued with its own ``BASE`` and ``MAP``, and a last odd point is issued as
a pair of one. A face numbered 6 or 7 sets ``ERROR.FRAMING`` once, on its first beat, and its
other beats are dropped without further errors until the next beat with ``fs_sof``. Such beats do not
count as taken for ``STOP``.

Averaging. The samples of a face come from the Yee grid, so the components of one beat do not lie
on one point. In cell units, with ``u`` along a row and ``v`` from row to row, the sample in row ``r``
and column ``c`` holds E_u and H_v at (c + 1/2, r) and E_v and H_u at (c, r + 1/2). We average each
component over the two samples on either side of the centre of a cell, so that all four meet there. The
point of cell (r, c), 0 <= r < R-1 and 0 <= c < C-1, lies at (c + 1/2, r + 1/2) and takes

- E_u and H_v from samples (r, c) and (r+1, c), one above the other,
- E_v and H_u from samples (r, c) and (r, c+1), side by side,

each as ``floor((a + b + 1) / 2)``. Sample (r+1, c+1) does not enter the point of cell (r, c). E_u and
H_v of the last column, and E_v and H_u of the last row, are not used. A face gives ``(C-1) x (R-1)``
points, numbered row by row: ``p = r x (C-1) + c``. For example, a field that is linear in position
gives each point exactly its value at the cell centre, up to the rounding.

Expansion. Points are taken in pairs of the same face: pair ``k`` holds points 2k and 2k+1, and the last
pair of a face with an odd point count holds one point. With ``F`` active frequencies (``NFREQ_ACT``),
each pair gives ``F`` issue cycles, one for each frequency ``f`` from 0 to F-1 in order. In each of them
every point of the pair gives four updates, one for each component, in slot ``s = 4 x q + component``,
where ``q`` is the point's place in the pair (0 or 1) and the components are numbered E_u 0, E_v 1, H_u
2, H_v 3. Slot ``s`` goes to bank ``MAP[face].slot[s]``, at index

    ``index = BASE[face] + k x F + f``

Updates of E components use the E phasor of frequency ``f`` and those of H components its H phasor.

When a face has left a full point FIFO behind it, the first updates of the next face, of ``C`` columns,
can come about ``C + 7 + k - 9F`` cycles late (``k`` is 2 for an even point count and 1 for an odd
one), so at ``F = 5`` faces up to about 36 columns follow each other without a gap.

A step ends when the sixth face's last beat has been taken and all its updates have been issued. The
step marker then follows, and step done is raised once the last update of the step has been written
(``IRQ_STATUS.STEP_DONE``).

Readout port
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``rd_req_valid``
     - in
     - 1
     - A readout request is offered.
   * - ``rd_req_ready``
     - out
     - 1
     - The request is taken at the edge where both are high.
   * - ``rd_req_addr``
     - in
     - 13
     - Sum address ``{bank[2:0], index[9:0]}``.
   * - ``rd_req_clear``
     - in
     - 1
     - Read and clear: the sum is returned and set to zero.
   * - ``rd_valid``
     - out
     - 1
     - A response is offered.
   * - ``rd_ready``
     - in
     - 1
     - The response is taken at the edge where both are high.
   * - ``rd_data``
     - out
     - 64
     - The sum: real part in [31:0], imaginary part in [63:32], both signed.
   * - ``rd_addr``
     - out
     - 13
     - The address of the request that this response answers.

Responses come back in the order of the requests. With no updates in flight and the response FIFO empty, the
response to a request taken at edge 0 is offered (``rd_valid`` high) just after edge 8 and can be taken at
edge 9: the readout latency is 9 cycles, counted between the two handshakes' edges. While updates are running, a request waits for a cycle in which its bank has no update in
the same pipeline slot, with ``rd_req_ready`` low meanwhile. Exactly 16 requests can be outstanding;
``rd_req_ready`` is low when the response FIFO could not take all their responses.

``rd_req_ready`` is also low during a clear sweep, in memory BIST mode and in and just after a core reset.

Once ``rd_valid`` is high, it stays high, with ``rd_data`` and ``rd_addr`` unchanged, until the response is
taken. ``rd_req_valid`` may fall before its request is taken.

APB port
--------

APB3 on ``pclk``: ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[11:0]`` (byte address, word
aligned; bits [1:0] are ignored), ``apb_wdata[31:0]``, ``apb_rdata[31:0]``, ``apb_ready``,
``apb_slverr``. The bridge starts an access in its setup phase and raises ``apb_ready`` no earlier than
the access phase, so ``apb_enable`` is not read. Every register lives in the ``clk`` domain, so every
access has wait states. An access that follows three or more idle cycles completes at the fifth rising
edge of ``pclk`` after its setup edge, and one that follows two idle cycles at the sixth. ``apb_slverr`` marks a refused access: a write that is
refused leaves every register as it was, but for the ``ERROR`` bit that a refused ``START`` or ``ARM``
sets. A read of an unmapped address, or of a write-only register, returns zero without ``apb_slverr``.
A write to an unmapped address, or to a read-only register, is refused. A write to ``CTRL`` within
100 ``clk`` cycles of a write to ``GEOM``, ``BASE`` or ``NFREQ_ACT`` can take up to 100 more ``clk``
cycles, because the start range check is recomputed serially after such a write.

Reads and writes can follow each other in any order, to one register or to different ones. A master
can start the next setup phase in the cycle after ``apb_ready`` is high, with ``apb_sel`` held high,
or leave any number of idle cycles with ``apb_sel`` low between transfers. Each transfer sees the
effect of every transfer completed before it, so a read right after a write to the same register
returns the new value, and a refused write changes nothing for the transfers after it. The address,
direction and write data are taken in the setup phase and must stay as they are until ``apb_ready`` is
high, as APB3 requires. The bridge takes a new transfer only once the handshake of the previous one has
returned to idle, so one that follows a single idle cycle completes at the seventh edge, and one that
follows back to back at the eighth. An ``ARM`` takes one ``pclk`` cycle more. Where the two clocks'
edges meet, a synchronizer can take a cycle more or less, so any of these can come one edge later, and
one that follows fewer than three idle cycles one edge earlier.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E54_4601
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - Commands, each on writing 1: [0] ``START``, [1] ``STOP``, [2] ``CLEAR`` (clear sweep), [3]
       ``ARM`` (arm the seeds). [31:16] ``SEED_STEP``, read with ``ARM`` only: the seeds are the
       phasors of step ``SEED_STEP x 1024``.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``RUNNING``, [1] ``SWEEP`` (clear sweep in progress), [2] ``ARMED``, [3] ``STOPPING``.
   * - 0x00C
     - ``STEP``
     - RO
     - 0
     - Steps completed since the last start. A step counts when its step marker is sent, 13 cycles
       before ``IRQ_STATUS.STEP_DONE`` is set.
   * - 0x010
     - ``ERROR``
     - RW1C
     - 0
     - [0] ``START_RANGE``, [1] ``START_UNARMED``, [2] ``RESEED_UNARMED``, [3] ``FRAMING``, [4]
       ``ARM_LATE``.
   * - 0x014
     - ``OVERFLOW``
     - RW1C
     - 0
     - [7:0] sticky overflow flag of each bank.
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``STEP_DONE``, [1] ``OVERFLOW``, [2] ``ERROR``.
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0], one enable for each bit of ``IRQ_STATUS``.
   * - 0x020
     - ``NFREQ_ACT``
     - RW
     - 1
     - [4:0] active frequencies ``F``, 1 to ``NFREQ``.
   * - 0x024
     - ``SCALE``
     - RW
     - 0
     - [4:0] right shift of each product.
   * - 0x028
     - ``CONFIG``
     - RO
     - ``NFREQ``
     - [4:0] frequencies held, the design parameter ``NFREQ``.
   * - 0x040 + 4f
     - ``GEOM[f]``
     - RW
     - 0x0002_0002
     - Face f (0 to 5): [8:0] columns ``C``, [24:16] rows ``R``, each 2 to 256 samples.
   * - 0x060 + 4f
     - ``BASE[f]``
     - RW
     - 0
     - Face f: [9:0] first sum index.
   * - 0x080 + 4f
     - ``MAP[f]``
     - RW
     - 0x00FA_C688
     - Face f: [3s+2:3s] bank of slot s, s = 0 to 7. Reset is the identity.
   * - 0x100 + 8k
     - ``STEP_RE[k]``
     - WO
     - 0
     - Frequency k: [17:0] real part of the step phasor, signed Q2.16.
   * - 0x104 + 8k
     - ``STEP_IM[k]``
     - WO
     - 0
     - Imaginary part.
   * - 0x200 + 16k
     - ``SEED_E_RE[k]``
     - WO
     - 0
     - Frequency k: [17:0] E seed, real part.
   * - 0x204 + 16k
     - ``SEED_E_IM[k]``
     - WO
     - 0
     - E seed, imaginary part.
   * - 0x208 + 16k
     - ``SEED_H_RE[k]``
     - WO
     - 0
     - H seed, real part.
   * - 0x20C + 16k
     - ``SEED_H_IM[k]``
     - WO
     - 0
     - H seed, imaginary part.

Write rules. ``NFREQ_ACT``, ``SCALE``, ``GEOM``, ``BASE``, ``MAP`` and ``STEP_*`` are written only while
``RUNNING`` and ``SWEEP`` are both low; a write at another time is refused. A ``NFREQ_ACT`` outside 1 to
``NFREQ``, a ``GEOM`` field outside 2 to 256, and a ``MAP`` whose eight fields are not a permutation of
the banks 0 to 7 are refused. ``STEP_*`` and ``SEED_*`` of a frequency ``k >= NFREQ`` are refused.
``SEED_*`` writes are refused while ``ARMED`` is high. Bits above a field are ignored on writes and read
as zero.

Commands. A write to ``CTRL`` with more than one of bits [3:0] set is refused. One with none of them set
is taken and does nothing. Bits [15:4] are ignored, and so are bits [31:16] of every command but
``ARM``.

- ``START``, taken only while ``RUNNING`` and ``SWEEP`` are low (else refused). It is refused, with
  ``ERROR.START_RANGE`` set, when for any face ``BASE + ceil((C-1)(R-1)/2) x F - 1 > 1023``, and with
  ``ERROR.START_UNARMED`` set when ``ARMED`` is low or the seeds were armed for a ``SEED_STEP`` other
  than 0 (both bits when both apply). Otherwise it clears ``STEP``, sets ``RUNNING`` and loads the armed seeds into the current phasors of every
  frequency. ``ARMED`` clears once every phasor unit has loaded them, a few cycles later, and seed
  writes stay refused until then. ``fs_ready`` rises
  once the next phasors have been computed, within 2 x ``ROTATE_CYCLES`` + 16 cycles (112 at
  ``NFREQ = 5``). Sums are not cleared by a start.
- ``STOP``, taken only while ``RUNNING`` is high. If no beat of the current step has been taken,
  ``fs_ready`` is low from the cycle after the ``STOP``, ``STOPPING`` is high until the previous step
  is done, and the run then stops. Otherwise ``STOPPING`` is set, the current step is finished, and the
  run stops at its step done, with ``fs_ready`` low once the step's last beat has been taken.
  ``RUNNING`` falls only once the last update of the run has been written and the last step marker
  or start load has reached every phasor unit, so a clear sweep or a readout after it never meets an
  update in flight, and a new start never shares a load with the old run.
- ``CLEAR``, taken only while ``RUNNING`` and ``SWEEP`` are low. It waits until every readout already
  taken has read its sum (the responses may still wait in the response FIFO), then sets every sum of
  every bank to zero in 1,024 cycles, with ``SWEEP`` high. Overflow flags are not changed. In memory BIST mode
  a ``CLEAR`` is taken but changes no sum, and ``SWEEP`` is high for its 1,024 cycles as usual.
- ``ARM``, with ``SEED_STEP = n``. While ``RUNNING`` is low it is taken only for ``n = 0``, the seeds
  of a start, and replaces any ``n`` armed before. While ``RUNNING`` is high it is refused while
  ``ARMED`` is high, and otherwise taken only if the step marker that ends step ``n x 1024 - 1`` has not
  yet been sent (``n = 0`` is always late then). That marker goes after the step's last update has been
  issued, a few cycles before its step done, and an ``ARM`` taken in the same cycle as the marker is
  late. A late ``ARM`` is refused and sets ``ERROR.ARM_LATE``, and the seeds stay unarmed and writable,
  so the host can write the seeds of a later reseed and arm them for it. A taken ``ARM`` sets ``ARMED``
  and records ``n``.

Refusals other than those above set no error bit.

A step marker, and the load of a start, goes at least ``8 x NFREQ + 8`` cycles after the previous
one, and the next step's updates wait behind it with ``fs_ready`` low, so a step takes at least that
long.

Phasors and reseeding. The steps are numbered from 0 at each start. At the end of step ``m``, each
frequency's current phasors (E and H) are replaced by the next ones, ``next = current x STEP``. When
``m + 1`` is a multiple of 1,024, and the seeds are armed for exactly that step
(``SEED_STEP x 1024 = m + 1``), the seeds are loaded instead and ``ARMED`` clears once they are in.
Otherwise the phasors rotate as usual and ``ERROR.RESEED_UNARMED`` is set, and seeds armed for a later
step stay armed. The host thus writes the exact phasors of step ``n x 1024`` as seeds, and arms them
with ``SEED_STEP = n``, during the 1,024 steps before. Seeds that arrive too late are refused at the
``ARM``, never loaded a reseed later. Seeds still armed when a run stops stay armed. They can be
armed again with ``SEED_STEP = 0`` and loaded by the next ``START``, which makes them writable again.
``SEED_STEP`` reaches step 65,535 x 1,024. Past that reseed every ``ARM`` of the run is late and every
later reseed rotates with ``ERROR.RESEED_UNARMED``.
H seeds are those of the time half a step later than E, so both rotate by the same step phasor.

Interrupt. ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. ``STEP_DONE`` is set when
the last update of a step has been written, ``OVERFLOW`` when a bank's overflow flag goes from 0 to 1,
``ERROR`` when any ``ERROR`` bit goes from 0 to 1. An event in the cycle of a W1C of its bit wins, and
the bit stays set. For ``ERROR`` and ``OVERFLOW`` that is no change from 0 to 1, so ``IRQ_STATUS`` is
not set again.

Arithmetic
----------

All values are two's complement. Phasors are 18-bit Q2.16 (1.0 is 65,536), range -131,072 to 131,071.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
   * - product
     - ``P = sample x phasor``, exact (34 bits), separately for the real and imaginary parts.
   * - scaled product
     - ``floor((P + h) / 2^SCALE)``, with ``h = 2^(SCALE-1)`` for ``SCALE > 0`` and 0 otherwise, clamped
       to the 32-bit range. A clamp sets the bank's overflow flag.
   * - sum
     - ``sum + scaled``, clamped to the 32-bit range (-2^31 to 2^31-1). A clamp sets the flag.
   * - rotation
     - ``re = floor((a c - b d + 2^15) / 2^16)``, ``im = floor((a d + b c + 2^15) / 2^16)`` for current
       ``a + jb`` and step ``c + jd``, each clamped to the 18-bit range.

The real and imaginary parts of one update are clamped separately; either sets the flag.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two updates of one sum
     - Applied in issue order (pair, then frequency, then face order of arrival), each on the result of
       the one before, whatever their distance in cycles. With saturation the order matters, and it is
       this one.
   * - Readout and update of one sum
     - The readout returns the sum with exactly the updates issued to that bank before it entered the
       bank's pipeline. Which updates those are is not visible at the ports, so it is defined only while
       no update is in flight: while stopped, or after step done when no beat of the next step was
       taken before it.
   * - Read and clear and update of one sum
     - As a readout, and the updates after it add to zero. No update is lost or counted twice.
   * - Clear sweep and readout
     - Readouts taken before the ``CLEAR``'s access completes are answered first, with the old sums,
       and ``rd_req_ready`` is low from then until the sweep ends.
   * - Seed writes and reseed
     - A reseed uses the armed seeds of every frequency at once. Seeds cannot change while armed, so
       a reseed never mixes old and new values.
   * - Configuration write and run
     - Refused while running, so a run always uses one configuration.
   * - APB access and either reset
     - As under Clocks and resets.
   * - Two faces with overlapping index ranges
     - Their sums add, in the order above. The start check does not look for overlap.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Function
   * - ``test_mode``
     - in
     - Static, high in scan modes. Opens the clock gates of the top's configuration registers and
       readout queue, and bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - Scan shift enable. Also opens the clock gates of the partitions' phasor units, which follow
       their functional enables in capture.
   * - ``scan_in[29:0]``, ``scan_out[29:0]``
     - in, out
     - Scan chains: 0 to 23 through the partitions (six each, ``u_part0`` first), 24 to 28 on the top's
       ``clk`` flops, 29 on the ``pclk`` flops. Tied off in the RTL and stitched by the flow.
   * - ``mbist_en``
     - in
     - Static. Selects memory BIST mode: the face and readout ports are idle, and the SRAMs are driven
       from their BIST ports.
   * - ``mbist_start``
     - in
     - In BIST mode, a rising ``mbist_start`` held high for at least one ``clk`` cycle starts a March C-
       test of all 18 SRAMs. It is taken no sooner than 8 ``clk`` cycles after ``mbist_en`` rises, since
       the SRAM enables are held low around the change of mode, and no sooner than 8 ``clk`` cycles after
       ``rst_n`` rises. The test takes 6,159 ``clk`` cycles: ``mbist_done`` is first sampled high at the 6,159th edge after
       the one that samples ``mbist_start`` high. It destroys the SRAM contents. Ignored outside BIST
       mode.
   * - ``mbist_done``
     - out
     - High once every SRAM has been tested, until the next start or until ``mbist_en`` falls. After a
       start it is still sampled high at the next two edges.
   * - ``mbist_fail``
     - out
     - Valid with ``mbist_done``: high if any SRAM failed.

Entering and leaving BIST mode without ``mbist_start`` keeps every sum. ``test_mode`` and ``scan_en`` are low in functional and BIST modes. In BIST mode the APB port works as
usual.

A core reset may come at any cycle of a March test. It ends the test: every SRAM port is disabled with
the reset, while each SRAM stays in BIST mode for as long as ``mbist_en`` is high, so no port is enabled
next to a change of its BIST select. ``mbist_done`` and ``mbist_fail`` read 0 from the reset until the end
of the next whole test. The SRAMs hold whatever part of the March pattern was written, so the banks must
be cleared before the next run. ``mbist_start`` must be low when ``rst_n`` rises, and the next test starts
on its next rise, no sooner than 8 ``clk`` cycles after the release.

Partition ports
---------------

``ntff_part`` holds two banks. Local bank 0 is on the partition's outer half and local bank 1 on its inner
half, so ``u_partP`` holds global banks 2P and 2P+1. Per-bank buses are packed, local bank 0 in the low
part. All of them are registered on both sides, except that ``rdq_*`` goes straight into the lane's SRAM
address register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock, and the raw core reset (synchronized inside).
   * - ``scan_en``, ``test_mode``, ``mbist_en``
     - in
     - 1
     - Static test controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - Own scan chains.
   * - ``ft_scan_in``, ``ft_scan_out``
     - in, out
     - 6
     - Plain wires carrying the outer partition's chains through an inner one.
   * - ``upd_valid``
     - in
     - 2
     - An update for the bank, at pipeline edge 1 (captured at edge 2).
   * - ``upd_h``
     - in
     - 2
     - The update is of an H component.
   * - ``upd_freq``
     - in
     - 2 x 4
     - Frequency. One of ``NFREQ`` or more reads a zero phasor.
   * - ``upd_index``
     - in
     - 2 x 10
     - Sum index.
   * - ``upd_sample``
     - in
     - 2 x 16
     - Averaged sample.
   * - ``step_cmd``
     - in
     - 2
     - Step marker: 01 rotate the phasors, 10 load the seeds, 11 is ignored. It travels with the
       updates, so it acts between the last update of a step and the first of the next. An update that
       arrives in the marker's own cycle still uses the old phasors.
   * - ``rdq_valid``, ``rdq_clear``, ``rdq_silent``
     - in
     - 2 each
     - Readout for the bank; clear the sum; return no response (clear sweep).
   * - ``rdq_index``
     - in
     - 2 x 10
     - Sum index of the readout.
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 7, 18
     - Phasor table write: ``cfg_addr = {table[2:0], frequency[3:0]}`` with tables step real,
       step imaginary, E seed real, E seed imaginary, H seed real, H seed imaginary (0 to 5).
   * - ``scale``
     - in
     - 5
     - The ``SCALE`` register.
   * - ``bist_start``
     - in
     - 1
     - Start the partition's memory BIST.
   * - ``rsp_valid``
     - out
     - 2
     - A readout response for the bank, from the partition output register.
   * - ``rsp_data``
     - out
     - 2 x 64
     - The sum, ``{imaginary, real}``.
   * - ``ovf``
     - out
     - 2
     - A clamp in the bank: a one-cycle pulse for each clamped update, in the cycle after its bank write
       edge (edge 12).
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - Partition BIST result.
   * - ``ft_`` + each input above from ``upd_valid`` to ``bist_start``
     - in
     - as above
     - The outer partition's links, on the inner edge.
   * - ``far_`` + each input above from ``upd_valid`` to ``bist_start``
     - out
     - as above
     - The same, one register later, on the outer edge.
   * - ``far_rsp_valid``, ``far_rsp_data``, ``far_ovf``, ``far_bist_done``, ``far_bist_fail``
     - in
     - as above
     - The outer partition's results, on the outer edge.
   * - ``ft_rsp_valid``, ``ft_rsp_data``, ``ft_ovf``, ``ft_bist_done``, ``ft_bist_fail``
     - out
     - as above
     - The same, one register later, on the inner edge.

The top's crossbar output register is edge 0 of the update pipeline. The top drives the inner
partitions' ``upd_*`` from a balance register (edge 1), and their ``ft_upd_*`` straight from the
crossbar register, so that the outer partitions' ``upd_*`` come from the inner partitions' ``far_``
register, also at edge 1. Responses are balanced the same way on the way back.
