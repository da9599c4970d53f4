r02: partition first pass to detailed route, NFREQ 8
====================================================

The first partition run went from the full-size RTL at ``NFREQ = 8`` through detailed routing, to
test the floorplan, pins and grid. Outline 1698.24 x 1266.30 um, four SRAMs in two rows with their pins
toward a 465 um channel, a 285 um inner strip, 10 um halos, link pins at a 1.26 um pitch on Metal3 and
Metal5 with every ``far_`` pin at the height of its own pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Std-cell utilization
     - WNS / TNS (ns)
     - Hold (ns)
     - Cells
   * - global placement
     - 50.4%
     - not meaningful (reset and fanout nets unbuffered)
     - n/a
     - 26,176
   * - placed, no repair
     - 54.8%
     - -0.444 / -0.692
     - -0.42
     - 30,254
   * - after the tree and repair
     - 61.4%
     - -0.272 / -1.22
     - +0.051
     - 32,309
   * - after global route and repair
     - 61.7%
     - -0.305
     - +0.050
     - 32,568
   * - detailed route
     - n/a
     - not timed
     - n/a
     - 0 DRC, 0 antenna

Global route had no overflow (Metal2 57%, Metal3 54%, Metal4 29%, Metal5 33%). The worst paths after the
tree were the BIST compare straight from the SRAM's ``A_DOUT`` (-0.27 ns, with the SRAM clock 0.52 ns
late) and the rotator's operand select (-0.44 ns after placement, mostly buffering of the select).
Hold repair added 562 buffers after the tree and 923 more after global route, against about 550
planned. The static IR drop estimate of the first grid (TopMetal1 at 50.4 um) was 1.46% on VSS against
the partition's 1.25%, so the pitch was halved to 25.2 um, which gave about 0.33% (typical corner,
0.2 activity, all TopMetal1 pins as feeds: an estimate, not sign-off's figure).

What followed: ``NFREQ`` was set to 5 (run r01), and the BIST compare now reads registered data. Not run
on this database: sign-off, timing after detailed route, the abstract.
