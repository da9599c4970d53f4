# Corundum-NTFF

The near-to-far-field DFT accumulator of an FDTD solver accelerator, one per chip, in IHP SG13G2 at
100 MHz. Each time step, the chip's field-update array streams tangential E and H samples from the six
faces of a closed box. The block averages them to common points, expands every point into one update
per tangential component and frequency, and steers the updates through an 8x8 crossbar into eight banks
of 1,024 complex 32-bit running sums. A lane beside each bank multiplies the sample by its frequency's
phasor and read-modify-writes the sum. A readout port streams the sums to DMA, and the registers sit
behind APB. It is built as a top level, `ntff_top`, with four copies of one hardened partition,
`ntff_part`, each holding two banks.

![ntff_top after the clock tree: four partitions, the centre region with its two row buffers](runs/r07_top_cts.png)

The design is **not signed off**. The partition is routed and has been through one whole `signoff`
run (run r05: DRC, LVS, routing, antenna, IR drop and slack in every mode and corner pass; the checks
that need stitched scan chains fail). The top is through the clock tree, and its global route fails
(run r06). `signoff/pending` lists every open item.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Step of the 8x8-cell box at 5 frequencies (7,680 updates) | 1,050 cycles | 1,019 cycles | testbench, test=workload |
| Readout latency, updates idle | 10 cycles | 9 cycles | testbench, every idle readout |
| Update latency, crossbar issue to bank write | 12, same at every bank | 12 at all eight banks (RTL only) | `make latency` |
| Partition cells (estimate) | 16,000 | 22,405 logic cells at NFREQ 5 | r01 |
| Top cells (estimate) | 14,000 | 13,963 logic cells | r01 |
| Partition standard-cell utilization at RTL freeze | 52% | 44.7% at global placement (first cut, before the freeze) | r03 |
| Channels between partitions | 40 um | 20.16 um | r04 |
| Partition setup and hold, sign-off, extracted, all modes | slack >= 0 | setup +0.721 ns (slow), hold +0.015 ns (fast) | r05 |
| Top setup and hold, after the tree (placement parasitics) | slack >= 0 | WNS +0.007 ns, hold +0.050 ns (-4.07 ns at placement before repair) | r07 |
| Static IR drop | 1.25% partition + 1.25% top | partition 0.029% fed over its TopMetal1 pins (optimistic); top not run | r05 |
| Partition DRC and LVS | clean | clean | r05 |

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
tests, the testbench with mutants through `signoff`, both levels through placement with their early
constraint checks, and the floorplan check with its planted faults.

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

`build/` is a link to a folder outside the checkout (for example under /var/cache) on a developer's
machine; CI starts with an empty one.

## Open items and known weaknesses

- On the top's draw two mutants survive the testbench (29 of 30 and 19 of 20 caught, above the bars); on the partition's draw 26 of 30 and 15 of 20 are caught, with the survivors reasoned unobservable at the ports in the testbench's notes: `mbist_fail` stuck
  at 0 (the kit's SRAM model never fails, so no port-level test can show it) and the SRAM wrapper's
  enable blanking stuck off (it matters only for an access across a change of `mbist_en`, which the
  interface rules out). Neither has a test yet.
- The reference model is untimed, and the Murphi models use cut-down path lengths; their headers say what
  they leave out.
- The update latency has been measured on the RTL only. Gate-level simulation, scan shift simulation,
  coverage, flat timing and the whole `signoff` run are not done yet.
- The top's placed timing before repair is -4.07 ns on the point FIFO's head select (run r07), and its
  margin after the tree is thin (+0.007 ns). The top's global route fails at the outer partitions'
  tie-offs (run r06).
- The partition is 40% over its cell estimate with `NFREQ` at its lowest useful value (run r01).
