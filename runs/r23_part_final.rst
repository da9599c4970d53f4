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
