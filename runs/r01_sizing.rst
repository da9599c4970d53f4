r01: first synthesis and the choice of NFREQ
============================================

We synthesized the partition with the flow's own synthesis (``make part-synth``, hierarchical, ABC
area script, ABC buffers removed) at three values of ``NFREQ`` and counted cells as sign-off's ``size``
check counts them, buffers and ties aside. The top was counted the same way from its first synthesis,
with the partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - ``NFREQ``
     - Logic cells
     - Registers
     - Estimate
   * - ``ntff_part``
     - 8
     - 24,599
     - 4,644
     - 16,000
   * - ``ntff_part``
     - 6
     - about 23,300 (23,578 cells with buffers at 5, 24,369 at 6)
     - n/a
     - 16,000
   * - ``ntff_part``
     - 5
     - 22,405
     - 3,888
     - 16,000
   * - ``ntff_top``
     - any
     - 13,963
     - 2,807
     - 14,000

Each frequency costs about 730 cells and 252 flops. The rest of the partition is about 18,750 cells,
mostly the two lanes (7,900 cells and 1,000 flops each at ``NFREQ = 8``: two 16 x 18 multipliers, the
scale and clamp stage, the forwarding history and the pipeline registers) and the rotator. Even the
smallest ``NFREQ`` that still runs the 8x8-cell box at five frequencies leaves the partition 40% above
the estimate, so we set ``NFREQ = 5``, which is nearest. The top is at its estimate.

Sign-off's size check passes at every value, since the locked ``cells`` of 32,000 for the partition and
28,000 for the top are twice the requirements' estimates. That difference is kept on the pending list.

Not done: no attempt was made yet to shrink the lanes (for example by sharing one multiplier between the
real and imaginary products at half rate), since the throughput needs one update a cycle a bank.
