r17: top level to GDS with the trunk balanced on extracted views
=================================================================

As the third try of run r16, with a trunk branch padded only when it is at least 0.08 ns early. Partition
views from its final database with extracted parasitics, strip 7,344.48 x 1,315.44 um, centre region
920.16 um. ``make top-part-views top-final`` took 35.4 minutes on 4 threads: placement 3.3, tree 1.2,
global route 4.0 with its repairs, detailed route 23.0 and the final report 2.2.

.. image:: r17_top_final.png

Global routing finished with no overflow, and detailed routing with 0 violations after its antenna
round::

    Total          1003842        273141           27.21%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The 540 ties stand beside their pins in the outer margins and channels. 2,155 antenna diodes are in,
2,094 of them placed before global routing, beside the 1,080 partition inputs that no tie drives and the
1,014 gates that partitions drive.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Placed, before timing repair (slow corner, placement parasitics)
     - -1.980 / -43.0 ns at ``u_front/u_face_avg/rows[5]`` from ``fs_sof``. The point FIFO's head
       -0.28 ns, only from the static ``mbist_en`` input; the expander +1.70 ns
   * - Global route, after repair
     - +0.103 ns setup, +0.100 ns hold
   * - Final, extracted: setup (slow corner)
     - -0.299 / -2.32 ns, ``fs_sof`` to ``u_front/u_face_avg/cols[4]``
   * - Final, extracted: hold (fast corner)
     - -0.002 ns at a row buffer address pin from ``u_mbist_ctrl/u_march/bist_write_addr[0]``
   * - Slew
     - 7 pins over the Liberty limit in the averager, worst 2.82 ns against 2.51 ns; no capacitance or
       fanout miss
   * - Hold buffers
     - 423 after the tree and 32 at global route, against a budget of 300
   * - Scan
     - chains 24 to 28 of 955 or 956 flops on ``clk`` and chain 29 of 90 on ``pclk``
   * - Power (final report, default activity)
     - 96.4 mW

``make top-clock-skew``, with the extracted parasitics::

    clock_skew: corner slow, extracted, partition insertion 1.745 to 2.125 ns (view)
    clock_skew: top registers   4776  2.889 to 3.179, mean 3.057
    clock_skew: u_part0  clk pin 1.212, registers 2.957 to 3.337, mean 3.147, +0.090 from the top
    clock_skew: u_part3  clk pin 1.206, registers 2.951 to 3.332, mean 3.141, +0.084 from the top
    clock_skew: PASS, the means of the top and the partitions spread by 0.098 ns, within 0.150
    clock_skew: corner fast, extracted, partition insertion 0.856 to 1.038 ns (view)
    clock_skew: PASS, the means of the top and the partitions spread by 0.102 ns, within 0.150

The four partitions agree within 0.014 ns and sit about 0.1 ns after the top's registers at both corners.
``make top-clock-skew-fault`` plants a delay cell in front of ``u_part1/clk`` and fails with a spread of
0.736 ns.

The worst setup path is a face port input: 4.0 ns of input delay, then about a dozen gates of the
averager's control and the fanout of one enable, before the first register.

A whole ``signoff run`` of this database was started and stopped after 64 minutes, while three DRC
processes held 31 GB of the machine's memory, so it has no verdict. Of the checks that had finished,
design, size, placement, grid, antenna, macros, coverage, clocks, constrained, exceptions, sdc and IR
passed. Structure and crossings failed because the top's configuration listed neither the unread APB
inputs (``apb_addr[1:0]``, ``apb_enable``) nor its clock and reset crossings, and equivalence and the
RTL check failed because it did not list the inserted scan. LVS stopped at the partition, whose own
sign-off run was of another GDS. With the entries added, structure and crossings pass on this database
(``--only structure,crossings``).
