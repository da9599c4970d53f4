# Corundum-NTFF

The near-to-far-field DFT accumulator of an FDTD solver accelerator, one per chip, in IHP SG13G2 at
100 MHz. Each time step, the chip's field-update array streams tangential E and H samples from the six
faces of a closed box. The block averages them to common points, expands every point into one update
per tangential component and frequency, and steers the updates through an 8x8 crossbar into eight banks
of 1,024 complex 32-bit running sums. A lane beside each bank multiplies the sample by its frequency's
phasor and read-modify-writes the sum. A readout port streams the sums to DMA, and the registers sit
behind APB. It is built as a top level, `ntff_top`, with four copies of one hardened partition,
`ntff_part`, each holding two banks.

![ntff_part routed (run r09): four bank SRAMs, the logic channel between them and the inner strip on the east](runs/r09_part_final.png)

The design is **not signed off**. The partition's whole `signoff` run on its routed GDS (run r09)
ends SIGNOFF OPEN: DRC, LVS, equivalence, gate-level simulation, crossings, IR drop, antenna, coverage
and mutants pass, and slack (setup -1.48 ns, hold -0.025 ns) and electrical (slew) are on the pending
list. The top is placed and through the clock tree with scan stitched, but has no GDS or sign-off run
yet. `signoff/pending` lists every open item with its figure.

The RTL is frozen at the commit that lands the scan return wires and the outline below. The partition
outline at the freeze is 1,583.52 x 1,270.08 um (2,011,200 um2 die area), at 51.9% standard-cell
utilization (run r09). The top's die area follows from it and is recorded once the top is routed.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Step of the 8x8-cell box at 5 frequencies (7,680 updates) | 1,050 cycles | 1,019 cycles | testbench, test=workload |
| Readout latency, updates idle | 10 cycles | 9 cycles | testbench, every idle readout |
| Update latency, crossbar issue to bank write | 12, same at every bank | 12 at all eight banks on the RTL, and on the partition's final netlist with the top's clock-tree netlist | `make latency`, `make latency-netlist` |
| Partition cells (estimate) | 16,000 | 22,387 logic cells at NFREQ 5 | r09 |
| Top cells (estimate) | 14,000 | 13,963 logic cells | r01 |
| Partition standard-cell utilization at RTL freeze | 52% | 51.9% at global placement | r09 |
| Channels between partitions | 40 um | 20.16 um | r04 |
| Partition setup and hold, sign-off, extracted, all modes | slack >= 0 | setup -1.48 ns (slow), hold -0.025 ns (fast) | r09 |
| Partition slew limit (0.6 ns, SDC) | 0 pins over | 351 pins over, worst 2.39 ns (r09); 124 pins over, worst 1.02 ns, with the repair after the tree (r10) | r09, r10 |
| Top setup and hold, after the tree (placement parasitics) | slack >= 0 | WNS +0.007 ns, hold +0.050 ns (-4.07 ns at placement before repair) | r07 |
| Static IR drop | 1.25% partition + 1.25% top | partition 0.022% fed over its TopMetal1 pins (optimistic); top not run | r09 |
| Current density, LEF DC limits | 100% | partition worst 11.5% of the limit (Metal1) | r08, `make current-density` |
| Scan chains | about 1,000 flops | partition 6 x 670, top 5 x 955 and 1 x 90; every chain shifts in `make scan-sim` (partition final netlist, top after the tree) | r09 |
| Partition DRC and LVS | clean | clean | r09 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ntff_pkg.sv` holds the shared sizes |
| `tb/` | the self-checking top-level testbench and the update-latency probe bench |
| `model/` | Python reference model and the Murphi models (`make model`) |
| `tests/` | model tests and the floorplan check's planted faults |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`, and the flow's own) |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `scripts/` | floorplan generators, floorplan check, latency script, layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and the table of runs |

## Tools

The project needs, as installed on the build machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with
OpenROAD and Yosys (with `read_slang`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, Rumur for `make model`, and the `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the design off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model
tests, the testbench with coverage and mutants through `signoff`, the four-state and step-marker
checks, both levels through placement with their early constraint checks, and the floorplan check
with its planted faults.

| Target | What it does |
|---|---|
| `make test` | reference-model tests |
| `make bench`, `make mutants` | `signoff` function checks on the RTL |
| `make latency` | update latency at every bank, by hierarchical probes |
| `make model` | the Murphi models, outside CI |
| `make part-place`, `part-cts`, `part-route` | the partition through ORFS |
| `make top-part-views`, `top-place`, `top-cts` | the partition's views, then the top |
| `make part-early`, `top-early` | `signoff --early` on each placed level |
| `make part-check-floorplan` | the floorplan and scan targets on the placed partition |
| `make xprop`, `make markers` | four-state reset check in Icarus, step-marker spacing at every partition |
| `make part-final`, `make part-eco` | the partition to GDS, and the ECO stage on its routed database |
| `make scan-sim` | shift through every chain of the layout netlists |
| `make flat-sta`, `make current-density`, `make latency-netlist` | own checks across the levels on sign-off's outputs |
| `make top-clock-skew` | clock arrival at the top's and the partitions' registers |
| `make signoff` | every level from a clean build to GDS, `signoff` on each, and the own checks |

`build/` is a link to a folder outside the checkout (for example under /var/cache) on a developer's
machine; CI starts with an empty one.

## Open items and known weaknesses

- Partition slack and slew (run r09): lane 1's forward-and-add cycle misses setup by 1.48 ns because its
  cells are split between the channel and the strip's south arm, 15 SRAM data inputs miss hold by up to
  0.025 ns, and clock-gate enables broke the slew limit. The repair after the tree (run r10) took the
  slew misses to 124 (worst 1.02 ns) and setup moved to -1.67 ns; the ECO stage on the routed database (`make part-eco`) is written
  but has not completed on any database (its incremental reroute stalled in run r08's congested corner).
- The top is not routed, so it has had no sign-off run, and flat timing (`make flat-sta`), the top's
  current density and the netlist latency across both final netlists have not run on it. The flat run
  on a placed top showed that the top's 5.0 ns scan input delay does not fit the partition's 4.0 ns
  scan budget; the budgets of the scan ports are still to be settled.
- Three mutants survive on the top's draw (29 of 30, 18 of 20): `mbist_fail` stuck at 0 (the kit's SRAM
  model never fails), the SRAM wrapper's enable blanking (it matters only across a change of
  `mbist_en`, which the interface rules out), and bit 16 of step control's reseed count stuck at 1,
  which shows only after 65,536 reseeds. On the partition's draw 26 of 30 and 15 of 20 are caught.
- The reference model is untimed, and the Murphi models use cut-down path lengths; their headers say what
  they leave out. The bank model keeps the plain arm bit; the step named by `ARM` is checked by the
  testbench and the model tests only.
- Review findings 19 (APB response registers take the asynchronous core-reset copy) and 20 (no OCV
  margin in the link budget) are open.
- The partition is 40% over its cell estimate with `NFREQ` at its lowest useful value.
