Run r38: release 2.3, the APB bridge's request words without a reset
=====================================================================

The APB side of the bridge cleared its request words (``req_addr``, ``req_write``, ``req_wdata``) on
``presetn``, but the core side loads them at the ``clk`` edge after its synchronized ``req_n`` falls,
which can come up to two ``clk`` cycles after ``presetn`` has already raised ``req_n``. In a simulation
of the bridge, a write of ``0xDEADBEEF`` to word 0x123 with ``presetn`` falling 2 ns after the
synchronizer's first stage took ``req_n`` low became a read of word 0 on the core side, and the write was
lost. In silicon the 43 flops clear at different moments, so such a load can take a mix of old and
cleared bits. The Interface (Clocks and resets) asks that the core side finish the access that it had
started, and the crossing entry in sign-off's configuration gave "held until ``ack_n`` returns" as the
reason for the crossing, which did not hold under an APB reset.

Change
------

Commit 1f04c24 (``rtl/ntff_apb_bridge.sv``) takes the reset off the request words. ``req_n`` is still
reset, so nothing reads the words' start value. They are loaded with each request and hold until the
next one. The other crossings were read for the same fault: the response words already had no reset,
and ``req_n``, ``ack_n`` and the core-reset copy each pass a two-flop synchronizer. The Specification's
list of flops without a reset and the crossing entry's reason now say so.

Commit 3e1e073 adds ``make bridge`` to CI: the bridge alone in Icarus, 365 cases with ``presetn``
falling at every nanosecond from 10 ns before the synchronizer's first stage to 109 ns after it, each
with three register-file response delays. On the RTL with the request-word reset
(``tests/cases/apb_request_reset.patch``) it fails, as it must:

.. code-block:: text

   presetn_at_k0+2ns: ... writes made 0, read returned 0xc0de0123
   BRIDGE FAIL: 62 misses in 365 cases
   FAIL: case presetn_at_k0+2ns: core side made a read of word 0x000, which was never issued

and on the mended RTL it passes:

.. code-block:: text

   presetn_at_k0+2ns: P0 4691 ns, K0 4695 ns, presetn low 4697 ns to 4797 ns, writes made 1, read returned 0xdeadbeef
   BRIDGE PASS: 365 cases, each write made as issued and at most once, each read once

The run
-------

``make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6`` on a clean clone of 1f04c24 beside the locked
limits, 132 minutes, on a new build machine with an empty build folder:

.. code-block:: text

   part-final             PASS      signoff-top            PASS      top-clock-skew         PASS
   part-eco               PASS      start-digests          PASS      top-drc-area           PASS
   top-part-views         PASS      scan-sim               PASS      part-check-floorplan   PASS
   top-final              PASS      xprop                  PASS      top-check-floorplan    PASS
   signoff-part           PASS      latency-netlist        PASS      spare-check            PASS
   top-eco                PASS      flat-sta               PASS      pin-check              PASS
                                    current-density        PASS      split-nets             PASS

   SIGNOFF PASS ntff_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ntff_top: 31 passed; not applicable: frozen, rebuilt, record

The partition's inputs are those of release 2.2, and its final DEF is byte-equal to run r37's
(``bcd57ef5``), so the flow repeats exactly at six threads. The top is new. Its sign-off ``crossings``
check passed with the entry's new reason, and the request flops are ``sg13g2_sdfrbpq_1`` with
``RESET_B`` on a tie cell, in the ``pclk`` chain (90 flops, as before). The top synthesized to 21,321
cells (21,304 in run r37).

``make flat-sta``, the scan ports and the top's side of ``ft_rsp_data`` at the slow corner, func mode
(budget column: an input's latest arrival, an output's earliest due time):

.. code-block:: text

   port             dir   timed  setup_ns    budget at         hold_ns    budget at       status
   ft_rsp_data      out  256/512     4.004     3.100 u_part1     -0.533     0.150 u_part1  ok
   ft_scan_in       in    12/24     5.997     6.500 u_part2      0.590     0.000 u_part1  ok
   ft_scan_out      out   12/24     7.958     7.650 u_part2     -0.500     0.050 u_part2  ok
   ret_scan_in      in    12/24     1.226     2.000 u_part2      0.626     0.000 u_part1  ok
   ret_scan_out     out   12/24     3.463     3.200 u_part2     -0.608     0.050 u_part1  ok
   scan_in          in    24/24     6.609     7.750 u_part3      0.606     0.000 u_part1  ok
   scan_out         out   24/24     2.456     1.800 u_part3     -0.584     0.050 u_part1  ok

``make release-part`` and ``make release-top`` then ran in the clone on the recorded figures (commit
9b7de07, the build commit with the run's ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS ntff_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ntff_top: 32 passed; not applicable: frozen, rebuilt

``make handoff HANDOFF_RUN=r38`` built the hand-off of both levels in the clone at 9b7de07, on a clean
tree (the congestion report that the ECO stage writes into the clone's root under a garbled name was
moved out first, as in runs r34 to r37). Its GDS cell and budget checks passed. With the digests below
copied in, ``make start-check`` passed and ``make start-check-bad`` failed the start with one cell
moved, as it must. ``make spare-check-bad``, ``make pin-check-bad`` and ``make split-nets-bad`` failed
their planted faults.

``make start-digests``, now in ``flow/release.sha1`` (the partition's line is release 2.2's):

.. code-block:: text

   bcd57ef5198394d525b64be0d77b861cde10d654  build/flow/ntff_part/results/ihp-sg13g2/ntff_part/eco/6_final.def
   91fce3010381f8a872213053d0d2d5796e18c5ef  build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.def

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r30)
     - Release 2.2 (run r37)
     - Release 2.3 (run r38)
   * - Partition setup, hold (sign-off)
     - +0.208, +0.025 ns
     - +0.189, +0.031 ns
     - +0.189, +0.031 ns (same layout)
   * - Top setup, hold (sign-off)
     - +0.412, +0.088 ns
     - +0.508, +0.055 ns
     - +0.542, +0.044 ns
   * - Top worst slew (limit 0.595 ns)
     - 0.440 ns
     - 0.484 ns
     - 0.481 ns
   * - Top clock slew (typical, limit 150 ps)
     -
     - 37.7 ps
     - 36.4 ps
   * - Flat timing, setup and hold
     - +0.412, +0.025 ns
     - +0.508, +0.031 ns
     - +0.542, +0.031 ns; every budget kept
   * - Static IR drop, top
     - 0.31%
     - 0.31%
     - 0.32%
   * - Current density, worst of the LEF limit, partition and top
     - 13.9%, 21.5%
     - 14.1%, 24.2%
     - 14.1%, 19.7% (Metal1)
   * - Top clock skew, top against partition registers (slow, fast)
     - 0.092, 0.062 ns
     - 0.046, 0.077 ns
     - 0.040, 0.081 ns
   * - Top gcells over 90%, worst spare group's gcell
     -
     - 49, 51.3%
     - 47, 59.1%
   * - Whole run
     - 222 min
     - 137 min
     - 132 min

The top's hold is the one figure that moved back: +0.044 ns against +0.055 ns in run r37 and +0.088 ns
in release 1.1, now on the face averager's write data into the upper row buffer
(``u_face_avg/s0_data[45]`` to ``u_h_buffer`` ``B_DIN[13]``), 6 ps under the ECO stage's 0.05 ns hold
margin. The top's worst slew is again at ``u_h_buffer``'s ``B_WEN``. Neither was traced further.

.. image:: r38_top_final.png

Each red square marks a spare group's ``sg13g2_tiehi`` (``scripts/layout_picture.py`` on the top's final
database). The partition's pictures are run r37's (``r37_part_final.png``), since its layout is the same.
