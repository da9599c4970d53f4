# Corundum-NTFF

The near-to-far-field DFT accumulator of an FDTD solver accelerator, one per chip, in IHP SG13G2 at
100 MHz. Each time step, the chip's field-update array streams tangential E and H samples from the six
faces of a closed box. The block averages them to common points, expands every point into one update
per tangential component and frequency, and steers the updates through an 8x8 crossbar into eight banks
of 1,024 complex 32-bit running sums. A lane beside each bank multiplies the sample by its frequency's
phasor and read-modify-writes the sum. A readout port streams the sums to DMA, and the registers sit
behind APB. It is built as a top level, `ntff_top`, with four copies of one hardened partition,
`ntff_part`, each holding two banks.

![ntff_top routed (run r24): the 6:1 strip with four partitions and the centre region between the inner two](runs/r24_top_final.png)

The design is **not signed off**. The figures below come from the commit that lands this README, with
partition run r23 and top run r24. The top passes every check that it ran (setup +0.152 ns and hold
+0.037 ns at sign-off, no pin over a slew or capacitance limit, clean routing, IR drop 0.32%, mutants
30 of 30), but its run left out DRC and LVS to end in time (LVS passed in a run of its own, DRC was not run),
and its levels check fails because the
partition is not signed off. The partition meets timing (+0.197 ns, +0.019 ns), DRC, LVS, antennas and
the rest, and fails electrical with 277 pins over the 0.6 ns slew limit: its ECO stage, which buffers
such drivers, did not converge in time, so both levels were built on the partition's base database.
`signoff/pending` lists every open item with its figure, and the section on open items below says what
is closed and what is not.

The RTL is frozen at the commit that lands the scan return wires and the outline below. The partition
outline at the freeze is 1,583.52 x 1,270.08 um (2,011,197 um2 die area), at 51.9% standard-cell
utilization (runs r09 and r19). The top is the 6:1 strip of 7,892.64 x 1,315.44 um (10,382,294 um2,
runs r22 and r24). Four RTL changes came after the freeze, each asked for by a report line or a review
finding: the point FIFO's one-hot read pointer (run r07: -4.07 ns at placement on the head select), the
face averager's geometry taken from the registered face number (run r17: -1.98 ns at placement from
`fs_sof`), the readout's response select taken from its own dispatch history (run r21: -0.042 ns from
`u_part2/ft_rsp_valid[1]` to `rd_data[61]` after the ECO stage, review case 26), and the APB response
registers kept off the asynchronous core-reset copy (review finding 19).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Step of the 8x8-cell box at 5 frequencies (7,680 updates) | 1,050 cycles | 1,019 cycles; the bench fails above 1,050 | testbench, test=workload; gate-level in r23 and r24 |
| Readout latency, updates idle | 10 cycles | 9 cycles; the bench fails above 10 | testbench, every idle readout |
| Update latency, crossbar issue to bank write | 12, same at every bank | 12 at all eight banks on the RTL and on the final netlists of both levels | `make latency`, `make latency-netlist` (r23, r24) |
| Partition cells (estimate) | 16,000 (ceiling 32,000) | 23,563 synthesized cells at NFREQ 5 | r23 |
| Top cells (estimate) | 14,000 (ceiling 28,000) | 21,304 synthesized cells | r24 |
| Partition standard-cell utilization at RTL freeze | 52% | 51.9% before the placer's repairs | r19 |
| Top outline | 6:1 strip, at most 10,450,000 um2 | 7,892.64 x 1,315.44 um, 10,382,294 um2, `make top-check-floorplan` passes | r24 |
| Channels between partitions | 40 um | 20.16 um | r24 |
| Partition setup and hold, sign-off, extracted, all modes | slack >= 0 | setup +0.197 ns (slow), hold +0.019 ns (fast) | r23 |
| Partition slew and capacitance (0.6 ns SDC, Liberty) | 0 pins over | 277 slew pins (worst 3.02 ns) and 1 capacitance pin, base database without its ECO stage; no SRAM output over its limit | r23 |
| Top setup and hold, sign-off, extracted, all modes | slack >= 0 | setup +0.152 ns, hold +0.037 ns | r24 |
| Top slew and capacitance (Liberty) | 0 pins over | 0 pins over | r24 |
| Top routing | clean | clean; the Metal1 shorts of r21 are gone | r24 |
| Flat timing across both levels | slack >= 0, budgets kept | setup +0.152 ns (func, slow), hold +0.019 ns (fast); link, response and shift-mode scan budgets kept; the scan ports' 4.0 ns budget in func and bist is not | r23, r24, `make flat-sta` |
| Static IR drop | 1.25% partition + 1.25% top | partition 0.025%, top 0.32% fed at its TopMetal2 pins | r23, r24 |
| Current density, LEF DC limits | 100% | partition worst 12.7%, top worst 26.4% of the limit (Metal1) | r23, r24, `make current-density` |
| Scan chains | about 1,000 flops | partition 6 chains, top 5 x about 960 and 1 x 90; all 30 chains shift in `make scan-sim` on the final netlists | r23, r24 |
| Top clock skew, top against partition registers | 0.15 ns | 0.221 ns (slow corner; fast not reached) | r24, `make top-clock-skew` |
| Mutants | 85% and 70% | partition 27 of 30 and 17 of 20, top 30 of 30 and 19 of 20 | r23, r24 |
| DRC and LVS | clean | partition clean; top LVS clean, top DRC not run on r24 (clean in r21) | r23, r24 |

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
| `make part-check-floorplan`, `make top-check-floorplan` | the floorplan and scan targets on the placed partition, and the top's outline, macro sites, pin groups and Metal1 rails |
| `make bench-bounds` | the bench's step and readout limits, each failing once on a lowered limit |
| `make xprop`, `make markers` | four-state reset check in Icarus, step-marker spacing at every partition |
| `make part-final`, `make part-eco` | the partition to GDS, and the ECO stage on its routed database |
| `make top-final`, `make top-eco` | the top to GDS, and the ECO stage on its routed database |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, resolved SDCs, budgets, pin tables and a manifest of both levels (`PART_VARIANT=base` for a partition without its ECO stage) |
| `make scan-sim` | shift through every chain of the layout netlists |
| `make flat-sta`, `make current-density`, `make latency-netlist` | own checks across the levels on sign-off's outputs |
| `make top-clock-skew` | clock arrival at the top's and the partitions' registers |
| `make signoff` | every level from a clean build to GDS, `signoff` on each, and the own checks |

`build/` is a link to a folder outside the checkout (for example under /var/cache) on a developer's
machine; CI starts with an empty one.

## Open items and known weaknesses

- Partition electrical (run r23): 277 pins over the 0.6 ns slew limit and one register output at
  467 fF, mostly scan links and phasor nets that the router detours round the channel's inner end. The
  ECO stage now buffers every driver that the routed parasitics leave over a limit, but on this
  partition its detailed routing went from 13,757 violations to 962 in 55 minutes and was stopped, so
  both levels were built and signed off on the partition's base database (`PART_VARIANT=base`,
  `-D variant=base`). A density screen at the channel's mouth (run r22) made global routing diverge and
  was dropped.
- The top's run r24 left out DRC and LVS; LVS then passed in a run of its own (`--only lvs`), and DRC
  has not run on the 6:1 strip. Its levels check fails because the partition is not signed off. `make signoff`, the rebuild of every level from a clean checkout in one command, has not
  been run; its steps were run one by one for runs r23 and r24.
- `make top-clock-skew` fails: the partitions' registers are 0.17 to 0.22 ns later than the top's on
  average (limit 0.15 ns, 0.062 ns in run r18). Its cause has not been analysed yet; flat timing,
  which counts that skew, is met.
- `make flat-sta` fails only on the scan ports' budget in func and bist, where `scan_en` is 0 and the
  4.0 ns link budget still applies.
- One control mutant survives on the top's draw: bit 16 of step control's reseed count stuck at 1,
  which shows only after 65,536 reseeds. `mbist_fail` stuck at 0 is caught by the stuck-bit SRAM model
  only in an extra bench run. On the partition's draw 27 of 30 and 17 of 20 are caught.
- The bench is two-state, so an unknown or partial `apb_rdata` across a core reset cannot show in
  simulation; sign-off's crossing check covers the structure.
- The reference model is untimed, and the Murphi models use cut-down path lengths; their headers say what
  they leave out. The bank model keeps the plain arm bit; the step named by `ARM` is checked by the
  testbench and the model tests only.
- The partition is about 47% over its cell estimate with `NFREQ` at its lowest useful value, within
  the specification's ceiling of 32,000.
