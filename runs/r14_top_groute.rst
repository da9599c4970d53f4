r14: top level global route with the tie cells beside their pins
================================================================

The top with the views of the partition's tree database (1,698.24 x 1,183.14 um), the point FIFO with a
one-hot read pointer, the top's scan chains 24 to 29 stitched by ``flow/common/scan_stitch.tcl`` and
the clock trunk of ``flow/ntff_top/clock_trunk.tcl``. ``make top-part-views top-final`` stopped in
global routing after 12.6 minutes on 4 threads.

.. image:: r14_top_groute.png

Run r06 failed because the outer partitions' tie cells could only stand in the corridor. The floorplan
now has rows where the ties belong:

- The outer margins are 20.16 um wide instead of 10.08 um, with rows up to 1 um from the partition.
- The channels between partitions keep their rows, since the partitions get 1 um of keep-out at their
  sides and none below. The row buffers keep their 10 um.
- Each margin and channel has a TopMetal1 pair of its own for its rows.
- Before global routing an ``sg13g2_antennanp`` goes beside each of the 1,080 partition inputs that no tie
  drives and beside each of the 1,057 gates that a partition drives.

The placer then put all 540 ties beside their pins (for example ``u_part0/far_bist_done`` at y = 460.74
um, its tie at 461.16 um), and the margins and channels routed with no overflow. What overflowed is the
centre region::

    Metal2           99061         48194           48.65%             0 /  1 / 25
    Metal4          245981         60391           24.55%             0 /  1 / 73
    Total           844981        259133           30.67%             0 /  2 / 98
    [ERROR GRT-0116] Global routing finished with congestion.

All 98 tiles lie between x = 3,900 and 4,210 um and y = 800 and 950 um, over the south row buffer and in
the 77 um gap east of it, on the nets between the averager above and the expander below::

    violation type: Vertical congestion
        srcs: net:u_front/head_entry\[27\] net:u_front/u_face_avg/_1107_ net:u_front/u_face_avg/point\[46\] ...
        comment: capacity:7 usage:8 overflow:1

The top's cells (540,486 um2 after the tree, 4,865 flops against 2,807 at run r04) take 72% of the centre
region's rows. Run r15 widens the centre region.

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, placement parasitics)
     - Figure
   * - placed, before timing repair
     - -1.911 / -123.9 ns, at ``u_front/u_face_avg/s0_col[1]`` from ``fs_sof``; the point FIFO +1.72 ns,
       the expander +2.44 ns
   * - after the tree and repair
     - +0.040 ns setup, +0.050 ns hold (fast corner), 152 hold buffers
   * - clock means of the top and the partitions (``make top-clock-skew``)
     - within 0.033 ns (slow) and 0.025 ns (fast)

Not run: detailed routing.
