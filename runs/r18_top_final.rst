r18: top level with the face averager's geometry taken from the face number
===========================================================================

As run r17, on the same partition views, with one change in ``ntff_face_avg``. Run r17 placed the top
1.98 ns short at ``u_front/u_face_avg/rows[5]`` from ``fs_sof``: the face port's first-beat flag loaded
the open face's 18 geometry bits and, through the beat-taken enable, 80 more registers of the first
stage, behind a fanout tree of seven buffers. The geometry is now selected from ``GEOM`` by the
registered face number, which is stable while a face is open because ``GEOM`` is written only while no
run is in progress, and the first stage's beat fields load in every cycle, since they are used only
with their valid bit. The testbench passed unchanged (``step_cycles`` 1,019, ``readout_latency`` 9).
``make top-place top-final`` took 38.8 minutes on 4 threads, 27.1 of them in detailed routing.

.. image:: r18_top_final.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r17
     - Run r18
   * - Placed, before timing repair (slow corner, placement parasitics)
     - -1.980 / -43.0 ns
     - -0.358 / -3.02 ns, at ``u_front/u_point_fifo/head_data[1]`` and ``u_face_avg/col[4]``
   * - Global route, after repair
     - +0.103 ns setup, +0.100 ns hold
     - +0.298 ns setup, +0.098 ns hold, no overflow
   * - Final, extracted: setup (slow corner)
     - -0.299 / -2.32 ns
     - -0.235 / -0.36 ns, from ``mbist_en`` to the point FIFO's head
   * - Final, extracted: hold (fast corner)
     - -0.002 ns
     - +0.053 ns
   * - Slew over the Liberty limit
     - 7 pins
     - 6 pins
   * - Detailed route
     - 0 violations
     - 0 violations, 0 antenna violations
   * - Standard-cell area
     - 569,039 um2
     - 566,946 um2

The flow's constraints leave ``mbist_en`` free so that the repairs see the BIST paths, so the worst path
of the final report starts at that static input. Every sign-off mode holds it by case analysis. The face
port's own paths are no longer among the worst.

``make top-clock-skew`` on the extracted database::

    clock_skew: PASS, the means of the top and the partitions spread by 0.062 ns, within 0.150   (slow)
    clock_skew: PASS, the means of the top and the partitions spread by 0.082 ns, within 0.150   (fast)

Not run: sign-off of this database, since the partition was re-implemented next (run r19).
