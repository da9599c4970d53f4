r23: partition rebuilt with new budgets and buffered SRAM read data; its ECO stage did not converge
====================================================================================================

This run rebuilds the partition from synthesis with the changes of this round and without the density
screen of run r22:

- budgets: each side of a link keeps 0.1 ns back for the OCV of the clock paths that two copies do not
  share (inputs at 4.1 ns, outputs 6.1 ns), the response outputs hold 0.1 ns past the edge, and in shift
  mode the scan ports have 16 ns on either side and ``rst_n`` is held inactive by case analysis;
- every SRAM read-data pin drives a ``buf_4`` placed beside it outside the halo, legalized and locked
  there before the repairs (128 buffers).

The exceptions now match what they say. Run r19 counted 8,056 excepted endpoints: they came from the
removal false path and the 10 ns bound on ``rst_n``, which in shift mode reached every flop's reset pin
through the synchronizer's bypass. With ``rst_n`` held in shift mode the same two exceptions cover 16
endpoints (checked on run r19's database with the new constraints, ``--only`` the timing checks).

The base flow met timing with its own parasitics (setup +0.274 ns, hold +0.008 ns) and routed with no
violation and no antenna violation in 41 minutes on 8 threads. Global route needed 13 extra iterations,
as in run r19, and ended with no overflow.

The ECO stage did not finish. With the repair margins at 20% it changed 138 cells, and the incremental
global route of their 269 nets had not ended after 20 minutes, so the margin went back to 10% for the
partition (20% stays at the top, whose centre has room). The second try resized 57 cells, inserted 21
buffers and put a buffer beside each of 14 drivers that the routed parasitics left over a limit, and
193 nets were routed again. Detailed routing went from 13,757 violations to 962 in eight iterations
and 55 minutes, against 3,416 to none in 24 minutes in run r19, and was stopped so that the top could
be built in time. This landing therefore signs off the partition's base database (``-D variant=base``),
and the top is built on its views and GDS (``PART_VARIANT=base``).

``make top-part-views`` would also have read a stale ECO database of run r19: ``clean_all`` removes only
the base variant. ``part-fresh`` and ``top-fresh`` now remove the ECO variant too.

.. image:: r23_part_final.png

The whole sign-off run of the base database ended SIGNOFF FAIL with 26 checks passed. Two failures were
of the project's own making and are fixed in this landing: the antenna check failed only because the
pending list still held the antenna row of run r19 while nothing failed under it, and gate-level
simulation stopped on the readout's new response assertion, which fired at 25 ns, before the bench's
first reset, on registers that the gate-level runs start at random. The assertion now waits for a reset.
Electrical stays open.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 277 pins over; worst u_phasor/hold14478/A 3.023 ns (at most 0.6)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_phasor/g_freq[3].g_config[3].value[10]$_DFF_PN0_/Q
        466.9 fF (at most 300)

The worst of them is a scan link from a phasor configuration register to the next flop of its chain,
with a hold buffer that global route's repairs put on it: the register's weakest driver carries the
whole wire. These are the nets that the ECO stage's new driver buffers are for, once it converges.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - r19 (after its ECO)
     - r23 (base, no ECO)
   * - Setup, slow corner
     - +0.174 ns
     - +0.197 ns
   * - Hold, fast corner
     - +0.048 ns
     - +0.019 ns (the response outputs now hold 0.1 ns past the edge)
   * - Pins over 0.6 ns of slew, slow corner
     - 18, worst 1.26 ns
     - 277, worst 3.02 ns
   * - Pins over a capacitance limit
     - 2, SRAM ``A_DOUT[21]`` and ``A_DOUT[18]``
     - 1, a register's Q; no SRAM output
   * - Antenna
     - 1 net at 200.9
     - clean
   * - Excepted endpoints
     - 8,056
     - 16
   * - Standard-cell area
     - 563,547 um2
     - 569,430 um2
   * - Power, IR drop (VSS)
     - 30.07 mW, 0.022%
     - 29.95 mW, 0.025%

DRC and LVS are clean, and mutants catch 27 of 30 and 17 of 20. The guides of this run's global route ask
for as much of the channel's mouth as in run r19 (mean 50%, peak 185% over the same band), since the
placement there is the same.
