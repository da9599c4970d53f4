# Corundum-NTFF

The near-to-far-field DFT accumulator of an FDTD solver accelerator, one per chip, in IHP SG13G2 at
100 MHz. Each time step, the chip's field-update array streams tangential E and H samples from the six
faces of a closed box. The block averages them to common points, expands every point into one update
per tangential component and frequency, and steers the updates through an 8x8 crossbar into eight banks
of 1,024 complex 32-bit running sums. A lane beside each bank multiplies the sample by its frequency's
phasor and read-modify-writes the sum. A readout port streams the sums to DMA, and the registers sit
behind APB. It is built as a top level, `ntff_top`, with four copies of one hardened partition,
`ntff_part`, each holding two banks.

![ntff_top routed (run r29): the 6:1 strip with four partitions and the centre region between the inner two](runs/r29_top_final.png)

Main carries release 2.4. Its RTL is release 1.1's, whose SRAM wrapper BIST select registers have no
reset, with one change: the APB bridge's request words have no reset either, so that an APB reset
during a write cannot change the access that the core side is loading (Specification, Resets). The
layout of releases 2.0 to 2.4 adds groups of spare cells at both levels (Specification, Spare cells)
and fences the phasor unit to the middle of the partition's channel during global placement
(Specification, Floorplan). Release 2.1 moves
the partition's spare groups off crowded gcells once the clock tree is built and again at global route,
so that no group at either level sits in a gcell over 90% of its tracks (`make spare-check` passes). The
outline, pins and pin order of both levels are release 1.1's, which `make pin-check` compares with the
tables in `tests/cases`. Release 2.2 makes the partition's scan budgets fit together from copy to copy,
holds the top's flow to the partition's budgets at every copy's pins, and moves the registers that the
top's tree builder left on its last branch nets onto leaf buffers (Specification, Clocks and modes).
Release 2.3 is a new layout of the top with that RTL change; the partition's layout is release 2.2's,
byte for byte. Release 2.4 is a new layout of both levels with an antenna diode beside every input of
an SRAM or a partition, beside every gate that one of them drives and beside every gate that a level's
input port drives (Specification, Floorplan, Antenna diodes), and the kit's antenna rule, with drivers
and diodes counted only from the metal that joins them, checked on each level's GDS (`make
antenna-part`, `make antenna-top`). It is signed off at both levels from a clean build (run r39, section
Releases); every own check passed but `make antenna-top`, which marks one gate of the top's register
block at a ratio of 200.1 against 200 (open items).

Release 1.0 was signed off from a clean build. In run r29, `make signoff SIGNOFF_RUN_FLAGS=--record
PART_CORES=6` on a clean clone of commit c7e7192 rebuilt the partition to GDS with its ECO stage, the top to GDS
on the partition's views with its ECO stage, ran `signoff` on each level, and ran the project's own
checks. The partition's and the top's sign-off runs ended SIGNOFF PASS, and every own check passed
(see the run's record for the list). The partition meets setup +0.208 ns and hold +0.025 ns, with
no pin over a slew, capacitance or clock-slew limit (worst slew 0.580 ns against 0.6 ns). The top
meets setup +0.412 ns and hold +0.088 ns. DRC, LVS, antennas, IR drop, gate-level simulation and
mutants pass at both levels. Flat timing across both levels passes in every mode at the slow and fast
corners with every partition budget kept (`make flat-sta`). The top's DRC runs the kit's main rule
set but not its extra one, as sign-off does at a release of over 10,000 cells; with the extra set,
sign-off's black-box view of the partitions marked five of their wires, which `make top-drc-area`
finds clean in the top's GDS (see the open items).

Release 1.0 was built from commit c7e7192 and is recorded in commit bcafc94 (see Releases below).

`signoff/pending` holds one row, for `make antenna-top` (run r39). The section on open items below says
what else is open.

The RTL is frozen at the commit that lands the scan return wires and the outline below. The partition
outline at the freeze is 1,583.52 x 1,270.08 um (2,011,197 um2 die area), at 51.9% standard-cell
utilization (runs r09 and r19). The top is the 6:1 strip of 7,892.64 x 1,315.44 um (10,382,294 um2,
runs r22 and r24). Four RTL changes came after the freeze, each asked for by a report line or a review
finding: the point FIFO's one-hot read pointer (run r07: -4.07 ns at placement on the head select), the
face averager's geometry taken from the registered face number (run r17: -1.98 ns at placement from
`fs_sof`), the readout's response select taken from its own dispatch history (run r21: -0.042 ns from
`u_part2/ft_rsp_valid[1]` to `rd_data[61]` after the ECO stage, review case 26), and the APB response
registers kept off the asynchronous core-reset copy (review finding 19). Two more came with releases:
the SRAM wrappers' BIST selects without a reset (release 1.1) and the APB bridge's request words without
a reset (release 2.3, review finding 44).

## Releases

A release is named by two commits: the one whose design and flow files were built and signed off, and
the one that holds that run's records (`runs/signoff.csv`, this file and the documents), which changes
no design or flow file. Clones carry no tags, so releases are named by these commits. A later release
adds a row.

| Release | Built from | Records | What it changed | `ntff_part` sign-off | `ntff_top` sign-off |
|---|---|---|---|---|---|
| 1.0 | c7e7192 | bcafc94 | First release: both levels from a clean build, with their hand-off views | SIGNOFF PASS, run r29 (`--release`, 29 passed) | SIGNOFF PASS, run r29 (`--release`, 31 passed) |
| 1.1 | 9452d10 | 754b2de | A core reset may come at any cycle of a March test; metal-only ECO on 1.0's layout, six flops' reset pins tied high, no cell added, removed, resized or moved | SIGNOFF PASS, run r30 (`--release`, 30 passed) | SIGNOFF PASS, run r30 (`--release`, 32 passed) |
| 2.0 | 6707aaa | 9f959fb | New base layout of both levels on 1.1's RTL, with spare cell groups at both levels; outline, pins and pin order unchanged | SIGNOFF PASS, run r34 (`--release`, 30 passed) | SIGNOFF PASS, run r34 (`--release`, 32 passed) |
| 2.1 | 4c55976 | eb7874f | New base layout of both levels: spare groups on gcell edges, and the partition's groups moved off crowded gcells after the tree and at global route; RTL, outline, pins and pin order unchanged | SIGNOFF PASS, run r35 (`--release`, 30 passed) | SIGNOFF PASS, run r35 (`--release`, 32 passed) |
| 2.2 | c216f33 | dcd48be | Partition scan budgets that fit from copy to copy (new budget files), the top's flow held to the partition's budgets, and the top's registers off the tree's last branch nets; new base layout of both levels, RTL, outline, pins and pin order unchanged | SIGNOFF PASS, run r37 (`--release`, 30 passed) | SIGNOFF PASS, run r37 (`--release`, 32 passed) |
| 2.3 | 1f04c24 | d9ad961 | The APB bridge's request words without a reset, so that an APB reset cannot change an access that the core side is loading; new layout of the top, the partition's layout byte-equal to 2.2's; outline, pins and pin order unchanged | SIGNOFF PASS, run r38 (`--release`, 30 passed) | SIGNOFF PASS, run r38 (`--release`, 32 passed) |
| 2.4 | 10f5e3b | 45b5cdb | An antenna diode beside every SRAM and partition input, beside every gate that they drive and beside every gate that a level's input drives, and the strict antenna check of both levels' GDS; new layout of both levels, RTL, outline, pins and pin order unchanged | SIGNOFF PASS, run r39 (`--release`, 30 passed) | SIGNOFF PASS, run r39 (`--release`, 32 passed) |

Release 2.4 was built from commit 10f5e3b and is recorded in commit 45b5cdb; the commit after it only
names that commit here. It comes from run r39: `make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6` on
a clean clone of 10f5e3b beside the locked limits, 203 minutes, on a build machine with an empty build
folder (`runs/r39_antenna_diodes.rst`). Both levels' sign-off runs with `--record` passed, with `lock`
compared, and every own check passed but `make antenna-top`, which marks one gate of the top at a ratio of
200.1 on Metal4 against 200 (open items). `make antenna-part` finds no gate of the partition over the
limit, where release 2.3's partition has 12 gates over it on six SRAM inputs, up to 257 on Metal4. Commit 6417970 adds
only the run's `runs/signoff.csv` to the build commit. In the same clone, at that commit, `make
release-part` and `make release-top` ended:

    SIGNOFF PASS ntff_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ntff_top: 32 passed; not applicable: frozen, rebuilt

and `make handoff HANDOFF_RUN=r39` built the hand-off of both levels on a clean tree (Integration notes,
Release 2.4). The digests of both levels' final DEFs are in `flow/release.sha1`, copied from the run's
`make start-digests`. Commit d5693d5 (the Specification) follows the build commit and changes no design or
flow file.

Release 2.3 was built from commit 1f04c24 and is recorded in commit d9ad961; the commit after it only
names that commit here. It comes from run r38: `make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6` on
a clean clone of 1f04c24 beside the locked limits, 132 minutes, on a build machine with an empty build
folder (`runs/r38_apb_request_words.rst`). Both levels' sign-off runs with `--record` passed, with `lock`
compared, and every own check passed. The partition's final DEF is byte-equal to release 2.2's. Commit
9b7de07 adds only the run's `runs/signoff.csv` to the build commit. In the same clone, at that commit,
`make release-part` and `make release-top` ended:

    SIGNOFF PASS ntff_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ntff_top: 32 passed; not applicable: frozen, rebuilt

and `make handoff HANDOFF_RUN=r38` built the hand-off of both levels on a clean tree (Integration notes,
Release 2.3). The digests of both levels' final DEFs, copied from the run's `make start-digests`, were in
`flow/release.sha1` at d9ad961 (bcd57ef5 for the partition, 91fce301 for the top). Commits 3e1e073 (`make bridge`, the bridge's APB reset check) and b147a61 (the
Interface and Specification) follow the build commit and change no design or flow file.

Release 2.2 was built from commit c216f33 and is recorded in commit dcd48be; the commit after it only
names that commit here. It comes from run r37: `make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6` on a
clean clone beside the locked limits, 137 minutes (`runs/r37_scan_budgets.rst`). The clone started at
58761a5 and was fast-forwarded to c216f33 during the partition's stages, before the top's synthesis; the
commits between change only the top's flow and the Specification, so no partition input and no recipe
of the whole run differ. Both levels' sign-off runs with `--record` passed, with `lock` compared, and
every own check passed. Commit 537ebdf adds only the run's `runs/signoff.csv` to the build commit. In the
same clone, at that commit, `make release-part` and `make release-top` ended:

    SIGNOFF PASS ntff_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ntff_top: 32 passed; not applicable: frozen, rebuilt

and `make handoff HANDOFF_RUN=r37` built the hand-off of both levels on a clean tree (Integration notes,
Release 2.2). The digests of both levels' final DEFs, copied from the run's `make start-digests`, were in
`flow/release.sha1` at dcd48be (bcd57ef5 for the partition, 0c81c012 for the top). Run r36, the whole run of 227d0c5 before the feedthrough's and the tree's changes,
failed the top's clock slew check; its record is in the same file.

Release 2.1 was built from commit 4c55976 and is recorded in commit eb7874f; the commit after it only
names that commit here. It comes from run r35: `make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6` on a clean clone of 4c55976
beside the locked limits, 122 minutes (`runs/r35_spare_move.rst`). Both levels' sign-off runs with `--record` passed, with
`lock` compared, and every own check passed except `make flat-sta`, which failed on two budgets (open
items below). Commit 41dc460 adds only the run's `runs/signoff.csv` to the build commit. In the same
clone, at that commit, `make release-part` and `make release-top` ended:

    SIGNOFF PASS ntff_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ntff_top: 32 passed; not applicable: frozen, rebuilt

and `make handoff HANDOFF_RUN=r35` built the hand-off of both levels on a clean tree (Integration notes,
Release 2.1). The digests of both levels' final DEFs, copied from the run's `make start-digests`, were in
`flow/release.sha1` at eb7874f (99596fbb for the partition, 714b9939 for the top). Its `make flat-sta`
failure on two partition budgets is fixed in release 2.2.

Release 2.0 was built from commit 6707aaa and is recorded in commit 9f959fb; the commit after it only
names that commit here. It comes from run r34: `make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6` on
a clean clone of 6707aaa beside the locked limits, 123 minutes (`runs/r34_spare_room.rst`). Both levels'
sign-off runs with `--record` passed, with `lock` compared, and every own check passed except `make
spare-check`. Commit 427decf adds only the run's `runs/signoff.csv` to the build commit. In the same
clone, at that commit, `make release-part` and `make release-top` ended:

    SIGNOFF PASS ntff_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ntff_top: 32 passed; not applicable: frozen, rebuilt

and `make handoff HANDOFF_RUN=r34` built the hand-off of both levels on a clean tree (Integration notes,
Release 2.0). Release 2.0's final DEF digests were a0f9e9a8 (partition) and 76ec1dfd (top), in
`flow/release.sha1` at 9f959fb. Runs r31 to r33 were release 2.0's earlier whole runs; their records say
what each left open.

Each release is rebuilt from a clean checkout of its own build commit, with that commit's `make
signoff`. For release 1.0 that is commit c7e7192 (`make signoff SIGNOFF_RUN_FLAGS=--record
PART_CORES=6`, as in run r29). For release 1.1 it is commit 9452d10, whose `make signoff` rebuilds
release 1.0's layout, checks its final DEFs against run r29's digests, patches both levels in metal and
signs off the patched levels. No whole run has yet started from 9452d10 alone, since run r30's clone
moved there from 7adc07e during release 1.0's partition ECO stage. Main no longer holds release 1.1's
patch flow (`eco/`), the patched levels' configurations or their targets; those commits do. For
release 2.0 it is commit 6707aaa (`make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6`, as in run
r34), for release 2.1 commit 4c55976 (the same command, as in run r35), and for release 2.2 commit
c216f33 (the same command, as in run r37; no whole run has yet started from c216f33 alone, since run
r37's clone moved there from 58761a5 before the top's stages began), for release 2.3 commit 1f04c24
(the same command, as in run r38), and for release 2.4 commit 10f5e3b (the same command, as in run r39);
`make start-check` then
compares the rebuilt final DEFs with that commit's `flow/release.sha1`.

Release 1.1 was built from commit 9452d10 and is recorded in commit 754b2de; the commit after it only
names that commit here. It comes from run r30, attempt b: `make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=8` on a
clean clone, which rebuilt release 1.0's layout of both levels equal to run r29's by their final DEFs,
patched it, and signed off both patched levels with `[frozen]` and `equiv` passing (the clone moved from
7adc07e to 9452d10 during release 1.0's partition ECO stage, as the record says). Its sign-off runs
with `--record` and then `make release-part` and `make release-top` in the same clone ended:

    SIGNOFF PASS ntff_part_patch: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS ntff_top_patch: 31 passed; not applicable: lock, rebuilt, record
    SIGNOFF PASS ntff_part_patch: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS ntff_top_patch: 32 passed; not applicable: lock, rebuilt

`make handoff-patch HANDOFF_RUN=r30` built the hand-off of both patched levels in the same clone
(Integration notes, Release 1.1).

Release 1.0 comes from run r29, attempt f: `make signoff SIGNOFF_RUN_FLAGS=--record PART_CORES=6` on a
clean clone of c7e7192. Its sign-off runs with `--record` passed 28 checks at the partition and 30 at
the top. On the run's databases and recorded figures, `signoff run signoff/NAME.toml --release` at each
level then ended as below. These are the command lines that `make release-part` and `make release-top`
had for release 1.0, run by hand in the clone, which predates those targets. The targets now apply to
the current release.

    SIGNOFF PASS ntff_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ntff_top: 31 passed; not applicable: lock, frozen, rebuilt

`lock` is not applicable in a checkout that stands alone; the limits in `signoff/` are the locked ones.
The commits between c7e7192 and bcafc94 add the release targets, the run's records and figures, and the
documents. `make handoff HANDOFF_RUN=r29` built the hand-off views of both levels in the same clone
(Integration notes, Hand-off views).

## Targets and results

The figures are those of release 2.4, the latest release that is signed off. They come from run r39,
its whole run; rows that name an earlier run were measured there, on an outline that has not changed
since. `runs/r39_antenna_diodes.rst` compares them with releases 1.1 (run r30) and 2.3 (run r38).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Step of the 8x8-cell box at 5 frequencies (7,680 updates) | 1,050 cycles | 1,019 cycles; the bench fails above 1,050 | testbench, test=workload; gate-level in r39 at both levels |
| Readout latency, updates idle | 10 cycles | 9 cycles; the bench fails above 10 | testbench, every idle readout |
| Update latency, crossbar issue to bank write | 12, same at every bank | 12 at all eight banks on the RTL and on the final netlists of both levels | `make latency`, `make latency-netlist` (r39) |
| Partition cells (estimate) | 16,000 (ceiling 32,000) | 23,563 synthesized cells at NFREQ 5 (22,387 logic cells) | r39 |
| Top cells (estimate) | 14,000 (ceiling 28,000) | 21,321 synthesized cells | r39 |
| Partition standard-cell utilization at RTL freeze | 52% | 51.9% before the placer's repairs | r19; 51.9% in r34 with the spare groups |
| Top outline | 6:1 strip, at most 10,450,000 um2 | 7,892.64 x 1,315.44 um, 10,382,294 um2, `make top-check-floorplan` passes | r39 |
| Channels between partitions | 40 um | 20.16 um | r30 |
| Partition setup and hold, sign-off, extracted, all modes | slack >= 0 | setup +0.151 ns (slow), hold +0.025 ns (fast) | r39 |
| Partition slew and capacitance (0.6 ns SDC, Liberty) | 0 pins over | 0 pins over at every corner (worst slew 0.522 ns, slow) | r39 |
| Partition clock slew, typical corner | 150 ps | 76.3 ps worst of 4,183 clock pins | r39 |
| Top setup and hold, sign-off, extracted, all modes | slack >= 0 | setup +0.588 ns (slow), hold +0.038 ns (fast) | r39 |
| Top slew and capacitance (Liberty) | 0 pins over | 0 pins over (worst slew 0.567 ns, slow); clock slew 37.6 ps against 150 ps (typical) | r39 |
| Top routing | clean | clean | r39 |
| Flat timing across both levels | slack >= 0, budgets kept | setup +0.588 ns (func, slow), hold +0.025 ns (fast); every partition budget kept at all four copies, `make flat-sta` passes | r39, `make flat-sta` |
| Static IR drop | 1.25% partition + 1.25% top | partition 0.026%, top 0.32% fed at its TopMetal2 pins | r39 |
| Current density, LEF DC limits | 100% | partition worst 14.1%, top worst 23.5% of the limit (Metal1) | r39, `make current-density` |
| Scan chains | about 1,000 flops | partition 6 chains of 697 or 698, top 5 of 991 or 992 and 1 of 90; all 30 chains shift in `make scan-sim` on the final netlists | r39 |
| Top clock skew, top against partition registers | 0.15 ns | 0.032 ns slow, 0.078 ns fast | r39, `make top-clock-skew` |
| Mutants | 85% and 70% | partition 27 of 30 and 17 of 20, top 30 of 30 and 19 of 20 | r39 |
| DRC and LVS | clean | both levels clean; the top without the kit's extra rule set, as at a release | r39 |
| Antennas, the kit's rule on the GDS with a driver or a diode counted from the metal that joins it | ratio 200 | partition: no gate over; top: one gate over, 200.1 on Metal4 at `u_regs/fanout2005` (open items); sign-off's `antenna` check (`check_antennas` on the routed database) passes at both levels | r39, `make antenna-part`, `make antenna-top` |
| Spare groups | none in a gcell over 90% of its tracks | none of 73 at the top (worst 65.3%) and none of 82 in the partition (worst 85.6%), `make spare-check` passes | r39 |
| Partition gcells over 90% at the final global route | at most 282 (half of release 1.0's) | 262 | r39 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ntff_pkg.sv` holds the shared sizes |
| `tb/` | the self-checking top-level testbench and the update-latency probe bench |
| `model/` | Python reference model and the Murphi models (`make model`) |
| `tests/` | model and script tests, and the checks' planted faults |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`, and the flow's own) |
| `flow/` | ORFS configurations and Tcl hooks of both levels, the spare-cell insertion, the own checks' make targets, and the digests of release 2.4's final DEFs (`flow/release.sha1`, written by `make start-digests` in run r39) |
| `scripts/` | floorplan generators, floorplan, spare and antenna checks, latency script, layout picture, wire-value fit, clock pad choice |
| `signoff/` | sign-off configurations of both levels (`NAME.toml`, with their macros, modes and budgets in `NAME.common.toml`), the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and the table of runs |

## Tools

The project needs, as installed on the build machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with
OpenROAD and Yosys (with `read_slang`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, Rumur for `make model`, and the `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the design off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model
tests, the testbench with coverage and mutants through `signoff`, the four-state check, the step-marker
check, both levels through placement (spare groups and scan chains included) with their early
constraint checks, and the floorplan checks with their planted faults.

| Target | What it does |
|---|---|
| `make test` | reference-model and script tests |
| `make bench`, `make mutants` | `signoff` function checks on the RTL and bench |
| `make latency` | update latency at every bank, by hierarchical probes |
| `make model` | the Murphi models, outside CI |
| `make part-place`, `part-cts`, `part-route` | the partition through ORFS |
| `make top-part-views`, `top-place`, `top-cts` | the partition's views, then the top |
| `make part-early`, `top-early` | `signoff --early` on each placed level |
| `make part-check-floorplan`, `make top-check-floorplan` | the floorplan and scan targets on the placed partition, and the top's outline, macro sites, pin groups and Metal1 rails |
| `make bench-bounds` | the bench's step and readout limits, each failing once on a lowered limit |
| `make xprop`, `make markers` | four-state reset check in Icarus, step-marker spacing at every partition |
| `make bridge` | APB reset at every nanosecond around a write in flight, at the bridge's ports in Icarus, and the check failing on request words that `presetn` clears |
| `make part-final`, `make part-eco` | the partition to GDS, and the ECO stage on its routed database |
| `make top-final`, `make top-eco` | the top to GDS, and the ECO stage on its routed database, with clock pads chosen from its own skew |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner, resolved SDCs, the partition's budgets per corner, pin tables and a manifest of both levels (`PART_VARIANT=base` for a partition without its ECO stage) |
| `make handoff-budgets-check`, `make handoff-budgets-bad` | each corner's budget file against the port SDC's hold budgets, and the check failing on a slow file without its corner |
| `make scan-sim` | shift through every chain of the layout netlists |
| `make flat-sta`, `make current-density`, `make latency-netlist` | own checks across the levels on sign-off's outputs |
| `make top-clock-skew` | clock arrival at the top's and the partitions' registers |
| `make top-drc-area`, `make top-drc-area-bad` | each minimum-area marker of the top's DRC measured on the top's merged GDS, and the same markers failing on sign-off's black-box copy |
| `make antenna-part`, `make antenna-top`, `make antenna-check-bad` | the kit's antenna deck on each level's final GDS with the macros merged in, rewritten so that a driver or a diode counts only from the metal that joins it to the gate; every marked gate fails, with its ratio and instance; and the check failing on a gate without a diode (`tests/cases/antenna_case.py`) while the same gate with one passes |
| `make signoff` | both levels from a clean build to GDS with their ECO stages, `signoff` on each (the partition's beside the top's flow, the top's at `JOBS_TOP`=6), the final DEFs' digests, and the own checks, each level's antenna check beside the later steps; no step runs after one that it depends on fails; `SIGNOFF_RUN_FLAGS=--record` writes the figures to `runs/signoff.csv`; `PART_CORES` (default 14) sets the partition's threads |
| `make release-part`, `make release-top` | each level's sign-off with `--release`, on the figures that `runs/signoff.csv` holds, into folders of their own |
| `make signoff-part`, `make signoff-top` | sign-off of one level (`signoff/ntff_part.toml`, `signoff/ntff_top.toml`) |
| `make spare-check`, `make spare-check-bad` | each level's spare groups on its final database: cells, ties, open outputs, the spare flops' pins, tie fanout, the farthest register from each spare type, and global-route use under each group; and the check failing on a removed group, a loaded spare output and a tie net with 9 loads |
| `make split-nets`, `make split-nets-bad` | the nets that sign-off's extraction splits, which must all be spare tie nets (runs r31 and r32 failed the partition's `parasitics` check on such nets; the ECO stages now bridge them, and in runs r33 to r35 none was left), and the check failing on a split ordinary net |
| `make pin-check`, `make pin-check-bad` | each level's pins and outline against release 1.1's tables in `tests/cases`, and the check failing on one pin moved by a track |
| `make start-digests`, `make start-check`, `make start-check-bad` | the final DEFs' digests of a build, the same DEFs against the signed-off release's (`flow/release.sha1`, release 2.4's from run r39), and the check failing on a DEF with one cell moved |

`build/` is a link to a folder outside the checkout (for example under /var/cache) on a developer's
machine; CI starts with an empty one.

## Open items and known weaknesses

- The top's DRC leaves out the kit's extra rule set (`[decks] extra_rules = false`), as sign-off does
  at a release of over 10,000 cells. In the first whole run of run r28, with the set, its latch-up pair
  LU.c and LU.c1 had not ended after 107 minutes over the flat strip, and its minimum-area rules marked
  five partition wires (four `M3.d`, one `M2.d`) of 0.57 x 0.20 um that end in a via stack 1.8 to 2.8 um
  inside a copy's edge. Sign-off checks the top with the partitions as black boxes, keeping their metal
  near the edges and none of their vias, so in its copy of the GDS these wires lose their via pads. In
  the top's own GDS, merged with the pads, each polygon is 0.146 um2 against the rule's 0.144 um2
  (`make top-drc-area`, which `make top-drc-area-bad` shows failing on sign-off's copy), and the
  partition's own DRC, which runs the extra set on the same GDS with its vias, passes. The main rule
  set runs in full at the top and passes.
- Release 2.1's `make flat-sta` failure (run r35: `ft_rsp_data` 63 ps and `ft_scan_out` 6 ps over
  their budgets at `u_part1`) is fixed in release 2.2. The scan budgets of two neighbouring copies now
  fit together, with 0.1 ns between an output's and the input that it feeds, and the top's flow times
  every budgeted partition pin against its budget (Specification, Clocks and modes). In run r37 every
  budget holds at all four copies. The partition's scan budgets changed in func and bist mode, so an
  integrator takes its budget files again (Integration notes, Release 2.2).
- The top's clock check failed in run r36 (166.2 ps of slew at typical against 150 ps) on a register
  that the tree builder left straight on a last branch net, 320 um from its buffer; run r35's worst
  pin (145.0 ps) hung on such a net too. Those registers now move onto leaf buffers once the tree is
  built, and run r37's worst top clock pin is at 37.7 ps. The partition's tree has the same habit: read with
  the same step on run r37's final partition, 17 registers sit on its last branch nets, up to 175 um from
  their branch buffer, and its worst clock pin is at 73.1 ps. The step runs at the top only.
- Release 2.0's `make spare-check` failure (three partition groups in gcells over 90% in run r34) is
  fixed in release 2.1: a route after the global placement foretold the final demand poorly
  (correlation 0.91 gcell by gcell, against 0.98 for a route after the tree), so the partition's groups
  now move off crowded gcells once the tree is built and again at the end of global route. The
  partition's gcells over 90% rose from 263 to 271, inside the bar of 282.
- `make antenna-top` fails in run r39 on one gate: the input of `u_regs/fanout2005`, a buffer of the
  top's register block, at a ratio of 200.1 on Metal4 against the kit's 200 (the check lists its two
  transistor gates and rounds the ratio to 200). Its net reaches its driver
  (`u_regs/fanout2006`, 227 um away) only on Metal5, and 157 of the ratio is Metal3. The router's
  antenna repair counts a driver on every level, as the kit's own deck does, so it saw nothing to mend,
  and the diodes go only where a hardened block or a level's input is. It stays in `signoff/pending`. The
  partition has no gate over the limit (`make antenna-part`), where release 2.3's had 12 on six SRAM
  inputs, up to 257 on Metal4 (run r39's record).
- Sign-off's `antenna` check runs `check_antennas` on the routed database, which reads neither the metal
  nor the gates inside a macro and counts a driver on every level; it passed on release 2.3's partition
  with those 12 gates over. `make antenna-part` and `make antenna-top` measure the rule on the GDS, but
  take 12 and 46 minutes at four threads (run r39), so they run only in `make signoff`.
- Where the cells are dense, the legalizer puts a diode far from its place: in run r39's partition up to
  about 130 um, by the response inputs on the west edge and the west SRAMs' address pins. Such a diode
  hangs on its net by a branch of that length. The strict check passes on both levels' SRAM inputs all
  the same, but a diode that far does not sit where the gate's wire starts.
- Against release 2.3 (run r38), run r39 lost 38 ps of the partition's setup (+0.151 ns, now from
  `scan_in[1]` to a lane's response register's scan input), 6 ps of the partition's hold (+0.025 ns, a
  lane's result into its SRAM's `B_DIN[10]`), 6 ps of the top's hold (+0.038 ns, the face averager's
  write data into the lower row buffer's `B_DIN[5]`, 12 ps under the ECO stage's 0.05 ns hold margin) and
  86 ps of the top's slew margin (0.567 ns against the 0.595 ns limit, at the upper row buffer's
  `B_BIST_DIN[31]`: one `sg13g2_buf_1`, 120 um from that pin, drives four of the buffer's BIST data pins,
  their four diodes and a buffer). It gained 46 ps of the top's setup (+0.588 ns). Only the slew was traced. Against
  release 1.1 (run r30), the partition's setup is 57 ps and the top's hold 50 ps lower, and the top's
  setup 176 ps higher.
- A write cut by `presetn` is made by the core side if the core side's synchronizer took `req_n` low
  before the reset, and not made otherwise; in `make bridge` that edge is one `clk` cycle after the
  setup edge. The master cannot see which, since the completion is dropped either way, and the
  Interface (Clocks and resets) does not say that such a write may or may not take effect, as it does
  for a core reset.
- The ECO stage's last incremental global route (`flow/common/eco.tcl`, the round after the extracted
  repair) names no congestion report, and in runs r34, r35, r37, r38 and r39 OpenROAD wrote a congestion report into
  the clone's root under a garbled file name. The file was moved out of the tree before the hand-off;
  the stage's results are not affected. It is not fixed.
- Run r30's clone was moved from commit 7adc07e to 9452d10 while release 1.0's partition ECO stage ran.
  No input of the base flows and no recipe of the whole run differ between them, and `make start-check`
  found release 1.0's layout equal to run r29's, but no whole run started from 9452d10 alone.
- The partition's hold budgets on the responses and BIST results differ by corner (0.40 ns at the slow
  corner, 0.27 and 0.25 ns elsewhere), because the top's registers sit after the partitions' at the
  slow corner and before them at the fast one. Flat timing holds both sides to them at the slow and
  fast corners only; the typical corner takes the fast corner's figure. Release 1.0's hand-off has one
  budget file with the typical and fast figures only. `make handoff` now writes a budget file for each
  corner and checks every file's hold budgets against the port SDC.
- One control mutant survives on the top's draw: bit 16 of step control's reseed count stuck at 1,
  which shows only after 65,536 reseeds. `mbist_fail` stuck at 0 is caught by the stuck-bit SRAM model
  in two of the bench's own runs. On the partition's draw 27 of 30 and 17 of 20 are caught: the six
  survivors change only the partition's reset release, a gated phasor load, a configuration write's
  cycle, a register while reset is held, or the BIST engine's start edge, which the top's registers and
  controller mask (Specification, section Verification). They stay listed, since a bench at the partition's pins would not count at a release.
- `test=bist_reset` places its five resets by cycle counts from the start, at the
  minimum reset length, so a change of latency would move its first-cycle and last-cycle points unseen.
  The row buffers' shorter test is reset only in its first and fourth elements. Sign-off drew no mutant
  in the SRAM wrapper; of eight faults planted there by hand, `bist_changed` without its reset and
  reset to 1 survive, since they change only a cycle in which every enable is already low.
- Release 1.1's metal patch left the patched flops with their release 1.0 instance names, whose suffix
  `$_DFF_PN0_` names a flop with a reset, and its scripts handled only a register pin whose cone became a
  constant. Release 2.0 builds the change from the RTL, and its spare groups are there for a later change
  of logic; no script yet patches logic into them.
- The bench is two-state, so an unknown or partial `apb_rdata` across a core reset cannot show in
  simulation; sign-off's crossing check covers the structure.
- The reference model is untimed, and the Murphi models use cut-down path lengths; their headers say what
  they leave out. The bank model keeps the plain arm bit; the step named by `ARM` is checked by the
  testbench and the model tests only.
- The partition is about 47% over its cell estimate with `NFREQ` at its lowest useful value, within
  the specification's ceiling of 32,000.
