# Checks across the levels on sign-off's outputs, and the whole sign-off build, included from the project Makefile

CHECKS_WORK = $(ROOT)/build/checks
SIGNOFF_PART = $(ROOT)/build/signoff/ntff_part
SIGNOFF_TOP = $(ROOT)/build/signoff/ntff_top
FLAT_MODES = func shift bist
FLAT_CORNERS = slow fast

.PHONY: antenna-part antenna-top antenna-check-bad release-part release-top top-drc-area top-drc-area-bad flat-sta flat-sta-bad current-density current-density-bad latency-netlist latency-netlist-bad \
  signoff signoff-part signoff-top start-digests start-check start-check-bad spare-check spare-check-bad pin-check pin-check-bad split-nets split-nets-bad

# flat timing, one session for each mode and corner
flat-sta:
	@mkdir -p $(CHECKS_WORK)/flat; \
	status=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			log=$(CHECKS_WORK)/flat/$${mode}_$${corner}.log; \
			cd $(ROOT) && FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PART=$(SIGNOFF_PART) FLAT_TOP=$(SIGNOFF_TOP) \
			  FLAT_WORK=$(CHECKS_WORK)/flat timeout 3600 sta -no_init -exit -threads 4 scripts/flat_sta.tcl \
			  > $$log 2>&1 || status=1; \
			grep -E '^(FIGURE|FAIL:)' $$log | head -20; \
			grep -q '^FLAT_STA PASS' $$log || { status=1; echo "$$mode $$corner: FAIL, see $$log"; }; \
		done; \
	done; \
	[ $$status -eq 0 ] && echo "flat-sta: PASS" || { echo "flat-sta: FAIL"; exit 1; }

# The planted faults must fail: a setup uncertainty that no path meets, a budget no copy keeps,
# and a partition output folder without its parasitics.
flat-sta-bad:
	@mkdir -p $(CHECKS_WORK)/flat_bad/missing/layout; \
	cp $(SIGNOFF_PART)/layout/final.v $(CHECKS_WORK)/flat_bad/missing/layout/ 2>/dev/null; \
	cd $(ROOT) && FLAT_MODE=func FLAT_CORNER=slow FLAT_PART=$(SIGNOFF_PART) FLAT_TOP=$(SIGNOFF_TOP) \
	  FLAT_WORK=$(CHECKS_WORK)/flat_bad FLAT_TOP_SDC=tests/cases/flat_sta_late_capture.sdc \
	  FLAT_PART_SDC=tests/cases/flat_sta_tight_budget.sdc timeout 3600 sta -no_init -exit -threads 4 \
	  scripts/flat_sta.tcl > $(CHECKS_WORK)/flat_bad/faults.log 2>&1 && { echo "flat-sta-bad: the faults passed"; exit 1; }; \
	grep -q '^FAIL: setup slack -' $(CHECKS_WORK)/flat_bad/faults.log || { echo "flat-sta-bad: no setup failure"; exit 1; }; \
	grep -q '^FAIL: upd_\w* (in) setup uses .* budget of 0.100 ns' $(CHECKS_WORK)/flat_bad/faults.log || \
	  { echo "flat-sta-bad: no budget failure"; exit 1; }; \
	FLAT_MODE=func FLAT_CORNER=slow FLAT_PART=$(CHECKS_WORK)/flat_bad/missing FLAT_TOP=$(SIGNOFF_TOP) \
	  FLAT_WORK=$(CHECKS_WORK)/flat_bad sta -no_init -exit -threads 4 scripts/flat_sta.tcl \
	  > $(CHECKS_WORK)/flat_bad/missing.log 2>&1 && { echo "flat-sta-bad: a missing SPEF passed"; exit 1; }; \
	grep -q '^FAIL: missing .*\.spef' $(CHECKS_WORK)/flat_bad/missing.log || { echo "flat-sta-bad: no missing SPEF"; exit 1; }; \
	echo "flat-sta-bad: PASS, every planted fault failed"

# current of every supply segment and via of sign-off's IR runs against the technology LEF
current-density:
	cd $(ROOT) && openroad -python -exit -no_splash scripts/current_density.py \
	  ntff_part=$(SIGNOFF_PART) ntff_top=$(SIGNOFF_TOP)

# The partition's currents taken a thousand times must exceed the limits.
current-density-bad:
	@mkdir -p $(CHECKS_WORK); \
	cd $(ROOT) && openroad -python -exit -no_splash scripts/current_density.py --scale 1000 \
	  ntff_part=$(SIGNOFF_PART) > $(CHECKS_WORK)/current_density_bad.log 2>&1 && \
	  { echo "current-density-bad: the fault passed"; exit 1; }; \
	grep -q 'over the limit on' $(CHECKS_WORK)/current_density_bad.log || \
	  { tail $(CHECKS_WORK)/current_density_bad.log; echo "current-density-bad: no segment over its limit"; exit 1; }; \
	echo "current-density-bad: PASS, the overload failed"

latency-netlist:
	cd $(ROOT) && bash scripts/latency_netlist.sh --part-out $(SIGNOFF_PART) --top-out $(SIGNOFF_TOP) \
	  --work $(CHECKS_WORK)/latency_netlist

latency-netlist-bad:
	@mkdir -p $(CHECKS_WORK); \
	cd $(ROOT) && bash scripts/latency_netlist.sh --part-out $(SIGNOFF_PART) --top-out $(SIGNOFF_TOP) \
	  --work $(CHECKS_WORK)/latency_netlist_bad --fault tests/cases/netlist_near_bank_skips_balance.py \
	  > $(CHECKS_WORK)/latency_netlist_bad.log 2>&1 && { echo "latency-netlist-bad: the fault passed"; exit 1; }; \
	grep -q '^LATENCY FAIL: 1 banks' $(CHECKS_WORK)/latency_netlist_bad.log && \
	  ! grep -q '^latency bank 2: 12 cycles' $(CHECKS_WORK)/latency_netlist_bad.log || \
	  { tail $(CHECKS_WORK)/latency_netlist_bad.log; echo "latency-netlist-bad: bank 2 was not the one bank off"; exit 1; }; \
	echo "latency-netlist-bad: PASS, the bypassed balance register failed"

# Minimum-area markers of the top's DRC, measured again on the top's GDS with the partitions merged.
# Sign-off checks the top with its partitions as black boxes, keeping their metal near their edges and
# none of their vias, so a partition wire that ends in a via stack there is marked as too small.
TOP_DRC_GDS = $(ROOT)/build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.gds
top-drc-area:
	@reports=$$(ls $(SIGNOFF_TOP)/drc/*.lyrdb 2>/dev/null); \
	[ -n "$$reports" ] || { echo "top-drc-area: no DRC report in $(SIGNOFF_TOP)/drc"; exit 1; }; \
	cd $(ROOT) && $(PYTHON_EXE) scripts/drc_area_markers.py $(TOP_DRC_GDS) ntff_top $$reports 2>&1 | grep -v '^Warning'; \
	exit $${PIPESTATUS[0]}

# The five markers of run r28 (tests/cases/drc_area_r28_markers.lyrdb) on sign-off's own copy of the
# GDS, where the partitions' vias are left out, must fail as too small.
top-drc-area-bad:
	@[ -f $(SIGNOFF_TOP)/drc/checked.gds ] || { echo "top-drc-area-bad: no DRC run in $(SIGNOFF_TOP)/drc"; exit 1; }; \
	mkdir -p $(CHECKS_WORK); \
	cd $(ROOT) && ! $(PYTHON_EXE) scripts/drc_area_markers.py $(SIGNOFF_TOP)/drc/checked.gds ntff_top \
	  tests/cases/drc_area_r28_markers.lyrdb > $(CHECKS_WORK)/drc_area_bad.log 2>&1 || \
	  { echo "top-drc-area-bad: the markers passed on sign-off's copy"; exit 1; }; \
	[ $$(grep -c 'merged polygon .* under 0.144' $(CHECKS_WORK)/drc_area_bad.log) -eq 5 ] || \
	  { grep -v '^Warning' $(CHECKS_WORK)/drc_area_bad.log | tail -6; echo "top-drc-area-bad: not the five small polygons"; exit 1; }; \
	echo "top-drc-area-bad: PASS, the five markers are too small on sign-off's copy of the GDS"

# The kit's antenna rule on each level's final GDS, macros merged in, with a driver or a diode
# counted only from the metal level that joins it to the gate (scripts/antenna_check.sh). The ECO
# stage's check_antennas sees neither the metal nor the gates inside a macro.
ANTENNA_WORK = $(CHECKS_WORK)/antenna
antenna-part:
	cd $(ROOT) && bash scripts/antenna_check.sh $(PART_FINAL)/6_final.gds ntff_part $(PART_FINAL)/6_final.odb \
	  $(ANTENNA_WORK)/ntff_part

antenna-top:
	cd $(ROOT) && bash scripts/antenna_check.sh $(TOP_ECO)/6_final.gds ntff_top $(TOP_ECO)/6_final.odb \
	  $(ANTENNA_WORK)/ntff_top

# The check must mark the gate of tests/cases/antenna_case.py that has no diode, at its ratio of 346
# on Metal1, and not the one beside it that a diode joins on Metal1.
antenna-check-bad:
	@mkdir -p $(ANTENNA_WORK)/bad; \
	cd $(ROOT) && $(PYTHON_EXE) tests/cases/antenna_case.py $(ANTENNA_WORK)/bad/case.gds || exit 1; \
	bash scripts/antenna_check.sh $(ANTENNA_WORK)/bad/case.gds antenna_case - $(ANTENNA_WORK)/bad/run \
	  > $(ANTENNA_WORK)/bad/check.log 2>&1 && { echo "antenna-check-bad: the bare gate passed"; exit 1; }; \
	grep -q '^FAIL: .* gate at (1.0, 0.5) .*: 346 on Metal1' $(ANTENNA_WORK)/bad/check.log && \
	  grep -q '^ANTENNA FAIL: 1 gates marked' $(ANTENNA_WORK)/bad/check.log || \
	  { cat $(ANTENNA_WORK)/bad/check.log; echo "antenna-check-bad: not the bare gate alone"; exit 1; }; \
	echo "antenna-check-bad: PASS, the gate without a diode failed and the one with a diode passed"

# sign-off runs of both levels into their own folders; only SIGNOFF PASS counts (SIGNOFF_RUN_FLAGS=--record
# writes the figures of a rebuilt design to runs/signoff.csv; signoff takes it only without --release)
SIGNOFF_RUN_FLAGS ?=
signoff-part:
	@mkdir -p $(CHECKS_WORK)
	cd $(ROOT) && signoff run signoff/ntff_part.toml $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_PART) -j $(JOBS) 2>&1 | tee $(CHECKS_WORK)/signoff_ntff_part.txt
	@tail -1 $(CHECKS_WORK)/signoff_ntff_part.txt | grep -q '^SIGNOFF PASS'

signoff-top:
	@mkdir -p $(CHECKS_WORK)
	cd $(ROOT) && signoff run signoff/ntff_top.toml $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_TOP) -j $(JOBS) 2>&1 | tee $(CHECKS_WORK)/signoff_ntff_top.txt
	@tail -1 $(CHECKS_WORK)/signoff_ntff_top.txt | grep -q '^SIGNOFF PASS'

# The release bars on the figures of a whole run that runs/signoff.csv holds: each level's sign-off
# with --release, into folders of their own, after make signoff SIGNOFF_RUN_FLAGS=--record.
RELEASE_PART = $(ROOT)/build/signoff/release_ntff_part
RELEASE_TOP = $(ROOT)/build/signoff/release_ntff_top
release-part:
	@mkdir -p $(CHECKS_WORK)
	cd $(ROOT) && signoff run signoff/ntff_part.toml --release --out $(RELEASE_PART) -j $(JOBS) 2>&1 | tee $(CHECKS_WORK)/release_ntff_part.txt
	@tail -1 $(CHECKS_WORK)/release_ntff_part.txt | grep -q '^SIGNOFF PASS'

release-top:
	@mkdir -p $(CHECKS_WORK)
	cd $(ROOT) && signoff run signoff/ntff_top.toml --release --out $(RELEASE_TOP) -j $(JOBS) 2>&1 | tee $(CHECKS_WORK)/release_ntff_top.txt
	@tail -1 $(CHECKS_WORK)/release_ntff_top.txt | grep -q '^SIGNOFF PASS'

# Digests of both levels' final DEFs. A later ECO rebuilds its start with make signoff and shows
# with start-check that it equals the signed-off layout, whose digests flow/release.sha1 holds.
FINAL_DEFS = build/flow/ntff_part/results/ihp-sg13g2/ntff_part/eco/6_final.def \
  build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.def
start-digests:
	@mkdir -p $(CHECKS_WORK)
	cd $(ROOT) && sha1sum $(FINAL_DEFS) > $(CHECKS_WORK)/release.sha1
	@cat $(CHECKS_WORK)/release.sha1

start-check:
	cd $(ROOT) && sha1sum -c flow/release.sha1

# The check must fail on a start with one cell moved.
start-check-bad:
	@mkdir -p $(CHECKS_WORK)/start_bad; \
	cd $(ROOT) && sed '0,/ + PLACED ( \([0-9]*\) /s// + PLACED ( 1\1 /' $(PART_FINAL)/6_final.def > $(CHECKS_WORK)/start_bad/6_final.def; \
	sed 's|build/flow/ntff_part/results/ihp-sg13g2/ntff_part/eco/|build/checks/start_bad/|' flow/release.sha1 \
	  | grep start_bad | sha1sum -c > $(CHECKS_WORK)/start_bad/check.log 2>&1 && { echo "start-check-bad: the moved cell passed"; exit 1; }; \
	grep -q 'FAILED' $(CHECKS_WORK)/start_bad/check.log && echo "start-check-bad: PASS, the moved cell failed"

# Whole sign-off from a clean build: both levels to GDS with their ECO stages, sign-off of each, and
# the project's own checks. The list shows every step's result, and any failure fails the target. The
# partition's sign-off runs beside the top's flow, which reads only its views; the top's sign-off,
# whose levels check reads the partition's, waits for it and runs alone at JOBS_TOP jobs. Each
# level's strict antenna check starts as soon as its GDS is written and runs beside the later steps.
# A step whose inputs come from a failed step is not run, and fails.
SIGNOFF_STEPS = part-final part-eco top-part-views top-final top-eco signoff-part signoff-top start-digests \
  antenna-part antenna-top scan-sim xprop latency-netlist flat-sta current-density top-clock-skew top-drc-area part-check-floorplan \
  top-check-floorplan spare-check pin-check split-nets
SIGNOFF_CHAIN = part-final part-eco top-part-views top-final top-eco signoff-part signoff-top start-digests \
  antenna-part antenna-top
JOBS_TOP ?= 6

signoff:
	@$(MAKE) --no-print-directory part-clean
	@rm -rf $(TOP_WORK) $(ROOT)/build/signoff $(CHECKS_WORK)
	@mkdir -p $(CHECKS_WORK); \
	: > $(CHECKS_WORK)/signoff.txt; \
	step() { name=$$1; shift; \
		if $(MAKE) --no-print-directory $$name "$$@" > $(CHECKS_WORK)/make_$$name.log 2>&1; then result=PASS; else result=FAIL; fi; \
		printf '%-22s %s  build/checks/make_%s.log\n' $$name $$result $$name | tee -a $(CHECKS_WORK)/signoff.txt; }; \
	after() { before=$$1; shift; \
		if grep -q "^$$before *PASS" $(CHECKS_WORK)/signoff.txt; then step "$$@"; \
		else printf '%-22s FAIL  not run, since %s failed\n' $$1 $$before | tee -a $(CHECKS_WORK)/signoff.txt; fi; }; \
	step part-final; after part-final part-eco; \
	after part-eco signoff-part & part_signoff=$$!; \
	after part-eco antenna-part & \
	after part-eco top-part-views; after top-part-views top-final; after top-final top-eco; \
	after top-eco antenna-top & \
	wait $$part_signoff; \
	after top-eco signoff-top JOBS=$(JOBS_TOP); \
	after top-eco start-digests; \
	for name in $(filter-out $(SIGNOFF_CHAIN),$(SIGNOFF_STEPS)); do \
		step $$name; \
	done; \
	wait; \
	for name in $(SIGNOFF_STEPS); do \
		grep -q "^$$name " $(CHECKS_WORK)/signoff.txt || { echo "$$name did not run"; exit 1; }; \
	done; \
	! grep -q ' FAIL ' $(CHECKS_WORK)/signoff.txt

# Pins and outline of both levels against release 1.1's, which tests/cases holds. The integrator's
# floorplan depends on them, so a new layout must keep every pin, side, layer and position.
# make pin-reference REFERENCE_PART=... REFERENCE_TOP=... wrote the tables from run r30's patched
# databases of release 1.1 (pins equal to release 1.0's by the [frozen] check of that run).
PIN_LEVELS = ntff_part ntff_top
PIN_WORK = $(CHECKS_WORK)/pins
pin_final_ntff_part = $(PART_FINAL)
pin_final_ntff_top = $(TOP_ECO)
pin-reference:
	@[ -n "$(REFERENCE_PART)" ] && [ -n "$(REFERENCE_TOP)" ] || { echo "pin-reference: set REFERENCE_PART and REFERENCE_TOP to a results folder"; exit 1; }
	@mkdir -p $(PIN_WORK)
	@for level in $(PIN_LEVELS); do \
		folder=$$([ $$level = ntff_part ] && echo $(REFERENCE_PART) || echo $(REFERENCE_TOP)); \
		cd $(ROOT) && $(HANDOFF_PYTHON) scripts/pin_table.py $$folder/6_final.odb $(PIN_WORK)/$$level.tsv $(PIN_WORK)/$$level.rst \
		  > $(PIN_WORK)/$$level.log 2>&1 || { tail $(PIN_WORK)/$$level.log; exit 1; }; \
		{ echo "# release 1.1 pins of $$level, written by make pin-reference from $$folder/6_final.odb"; \
		  grep -m1 '^DIEAREA' $$folder/6_final.def | sed 's/^/# /'; cat $(PIN_WORK)/$$level.tsv; } > tests/cases/$${level}_pins_1.1.tsv; \
	done

# compare_pins TABLE REFERENCE DEF: the same rows in any order, and the same die
compare_pins = diff <(grep -v '^\#' $(2) | sort) <(sort $(1)) > $(1).diff && \
  [ "$$(grep -m1 '^\# DIEAREA' $(2))" = "\# $$(grep -m1 '^DIEAREA' $(3))" ]

pin-check:
	@mkdir -p $(PIN_WORK); status=0; \
	for level in $(PIN_LEVELS); do \
		folder=$$([ $$level = ntff_part ] && echo $(pin_final_ntff_part) || echo $(pin_final_ntff_top)); \
		cd $(ROOT) && $(HANDOFF_PYTHON) scripts/pin_table.py $$folder/6_final.odb $(PIN_WORK)/$$level.tsv $(PIN_WORK)/$$level.rst \
		  > $(PIN_WORK)/$$level.log 2>&1 || { tail $(PIN_WORK)/$$level.log; status=1; continue; }; \
		if $(call compare_pins,$(PIN_WORK)/$$level.tsv,tests/cases/$${level}_pins_1.1.tsv,$$folder/6_final.def); then \
			echo "$$level: $$(grep -vc '^#' tests/cases/$${level}_pins_1.1.tsv) rows and the outline equal release 1.1's"; \
		else echo "$$level: FAIL, pins or outline differ from release 1.1's"; head -6 $(PIN_WORK)/$$level.tsv.diff; status=1; fi; \
	done; \
	[ $$status -eq 0 ] && echo "pin-check: PASS" || { echo "pin-check: FAIL"; exit 1; }

# The check must fail on a copy of the partition's table with one pin moved by one track.
pin-check-bad: pin-check
	@cd $(ROOT) && awk -F'\t' -v OFS='\t' '!done && $$3 == "signal" { $$7 = sprintf("%.3f", $$7 + 0.42); done = 1 } 1' \
	  $(PIN_WORK)/ntff_part.tsv > $(PIN_WORK)/moved.tsv; \
	if $(call compare_pins,$(PIN_WORK)/moved.tsv,tests/cases/ntff_part_pins_1.1.tsv,$(pin_final_ntff_part)/6_final.def); then \
		echo "pin-check-bad: the moved pin passed"; exit 1; fi; \
	echo "pin-check-bad: PASS, the moved pin failed:"; cat $(PIN_WORK)/moved.tsv.diff

# Spare cells of both levels' final databases against the plans that spares.tcl wrote at placement
# The distance bar is two pitches of each level's grid: a register among four grid points is at most one
# pitch from the nearest, and the keep-outs round the macros and along the core edge take points away.
SPARE_WORK = $(CHECKS_WORK)/spares
SPARE_LEVELS = ntff_part ntff_top
spare_final_ntff_part = $(PART_FINAL)
spare_final_ntff_top = $(TOP_ECO)
spare_base_ntff_part = $(PART_RESULTS)
spare_base_ntff_top = $(TOP_RESULTS)
spare_distance_ntff_part = 200
spare_distance_ntff_top = 300

# spare_check LEVEL: the check's command on the level's final database, with the guide of its base flow
spare_check = $(HANDOFF_PYTHON) scripts/spare_check.py --design $(1) --odb $(spare_final_$(1))/6_final.odb \
  --plan $(subst /results/,/reports/,$(spare_base_$(1)))/3_spares.rpt --guide $(spare_base_$(1))/route.guide \
  --spares flow/common/spares.tcl --max-distance $(spare_distance_$(1))

spare-check:
	@mkdir -p $(SPARE_WORK); status=0; \
	$(foreach level,$(SPARE_LEVELS), \
	cd $(ROOT) && $(call spare_check,$(level)) > $(SPARE_WORK)/$(level).log 2>&1 || status=1; \
	grep -E '^(FIGURE|FAIL:)' $(SPARE_WORK)/$(level).log | sed 's/^/$(level): /'; \
	grep -q '^SPARE_CHECK PASS' $(SPARE_WORK)/$(level).log || { status=1; echo "$(level): FAIL, see $(SPARE_WORK)/$(level).log"; };) \
	[ $$status -eq 0 ] && echo "spare-check: PASS" || { echo "spare-check: FAIL"; exit 1; }

# Each fault, planted in memory in the partition's final database, must fail with its own line.
SPARE_FAULTS = missing_group loaded_output tie_fanout
spare_fault_missing_group = ^FAIL: groups: spare_[0-9]* is planned but not in the database
spare_fault_loaded_output = ^FAIL: gates: spare_[0-9]*_[a-z0-9_]* output [A-Z]* is loaded
spare_fault_tie_fanout = ^FAIL: tie fanout: spare_[0-9]*_low_[0-9]* drives 9 loads

spare-check-bad:
	@mkdir -p $(SPARE_WORK); status=0; \
	$(foreach fault,$(SPARE_FAULTS), \
	log=$(SPARE_WORK)/bad_$(fault).log; \
	if cd $(ROOT) && $(call spare_check,ntff_part) --fault $(fault) > $$log 2>&1; then \
		echo "spare-check-bad: $(fault) passed"; status=1; \
	elif grep -q '$(spare_fault_$(fault))' $$log; then \
		echo "$(fault): $$(grep -m1 '$(spare_fault_$(fault))' $$log)"; \
	else tail -4 $$log; echo "spare-check-bad: $(fault) failed without its line, see $$log"; status=1; fi;) \
	[ $$status -eq 0 ] && echo "spare-check-bad: PASS, every planted fault failed" || { echo "spare-check-bad: FAIL"; exit 1; }

# Nets that sign-off's extraction splits. OpenRCX orders each net's wire before it extracts it, and
# on some routed loops it drops the segment that joins two parts, so sign-off's parasitics check
# finds the net partly extracted although routing and LVS pass (signoff/pending, the tool row of run
# r31). This check stands in for that item: every split net must be a spare group's tie net, which
# is constant and untimed, and no other net may be split.
SPLIT_SPARE_TIE = ^spare_[0-9]*_\(low_[0-9]*\|high\)$$
split_nets = status=0; for spef in $(1); do \
	  python3 $(ROOT)/scripts/split_nets.py $$spef > $$spef.split || { echo "$$spef: not read"; status=1; continue; }; \
	  echo "$$spef: $$(wc -l < $$spef.split) split nets $$(tr '\n' ' ' < $$spef.split)"; \
	  if grep -v '$(SPLIT_SPARE_TIE)' $$spef.split > /dev/null; then echo "FAIL: not a spare tie: $$(grep -v '$(SPLIT_SPARE_TIE)' $$spef.split | tr '\n' ' ')"; status=1; fi; \
	done

split-nets:
	@spefs="$$(ls $(SIGNOFF_PART)/parasitics/*.spef $(SIGNOFF_TOP)/parasitics/*.spef 2>/dev/null)"; \
	[ $$(echo $$spefs | wc -w) -eq 6 ] || { echo "split-nets: FAIL, sign-off's three corners of both levels not found"; exit 1; }; \
	$(call split_nets,$$spefs); \
	[ $$status -eq 0 ] && echo "split-nets: PASS" || { echo "split-nets: FAIL"; exit 1; }

# The check must fail on a case with a split net that is not a spare tie.
split-nets-bad:
	@mkdir -p $(CHECKS_WORK)/split_bad; cp $(ROOT)/tests/cases/split_nets_cases.spef $(CHECKS_WORK)/split_bad/; \
	$(call split_nets,$(CHECKS_WORK)/split_bad/split_nets_cases.spef) > $(CHECKS_WORK)/split_bad/check.log; \
	cat $(CHECKS_WORK)/split_bad/check.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL: not a spare tie: u_lane/net5 $$' $(CHECKS_WORK)/split_bad/check.log || \
	  { echo "split-nets-bad: the split net passed"; exit 1; }; \
	echo "split-nets-bad: PASS, the split ordinary net failed"
