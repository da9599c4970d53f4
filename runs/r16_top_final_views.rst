r16: top level routed on the partition's final views, three tries
=================================================================

The partition had been re-implemented at 1,583.52 x 1,270.08 um. ``make top-part-views`` abstracted its
final database, and the top came to 7,344.48 x 1,315.44 um with the 920.16 um centre region of run
r15. The centre region's tree now hangs on a trunk branch of its own, as long as the partitions'
branches. Each try was ``make top-final`` on 4 threads and routed with no global-route overflow and 0
violations at detailed route, and each ended short of setup on extracted parasitics.

.. image:: r16_top_final_views.png

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Setup WNS / TNS (ns)
     - Hold (ns)
     - Slew over the limit
     - Hold buffers
     - Minutes
   * - a
     - pads of delay cells at the branch roots
     - -0.382 / -2.04
     - -0.024
     - 2 pins
     - 192 + 34
     - 39.7
   * - b
     - buffer pads at the second stage, repeaters every 600 um, setup and hold margins of 0.1 ns, slew
       margin 30%, the pclk root split
     - -0.258 / -2.35
     - -0.011
     - 5 pins
     - 400 + 57
     - 38.4
   * - c
     - partition views with the partition's extracted parasitics
     - -0.332 / -2.83
     - +0.015
     - 4 pins, worst 3.38 ns against 2.51 ns
     - 428 + 57
     - 45.8

The worst setup path of b and c is the same port path, ``fs_sof`` or ``fs_valid`` (4.0 ns input delay) into
``u_front/u_face_avg/rows`` and ``cols``, through about a dozen gates and the fanout of one enable::

    4.00    6.95 ^ input external delay
    ...
   -0.332   slack (VIOLATED)   fs_sof -> u_front/u_face_avg/cols[2]

In a the worst was inside the averager (``s2_point`` to ``hold[4]``, -0.38 ns), behind ``sg13g2_buf_1``
fanout buffers driving up to 0.29 pF, which the repeaters of b removed.

``make top-clock-skew`` on the extracted database of b found the partitions' registers 0.19 to 0.20 ns
later than the top's at the slow corner, and 0.71 ns later once the views were written from the
partition's extracted parasitics. Placement estimates had put the partition's clock insertion at 1.21 to
1.63 ns at the slow corner, the extraction puts it at 1.75 to 2.13 ns, mostly on the 1.4 mm wire from its
clk pin to the root of its tree. With those views (c) the top and three partitions ended within 0.01 ns
at the slow corner, and ``u_part1`` 0.16 ns late: its branch took a pad when it was 0.053 ns early, and
that pad adds 0.1 ns in the estimate and 0.15 ns once extracted::

    clock_skew: u_part1  clk pin 1.374, registers 3.119 to 3.499, mean 3.309, +0.163 from the top
    clock_skew: FAIL, the means of the top and the partitions spread by 0.168 ns, over 0.150

Run r17 pads a branch only when it is at least 0.08 ns early.
