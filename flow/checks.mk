# Checks across the levels on sign-off's outputs, and the whole sign-off build, included from the project Makefile

CHECKS_WORK = $(ROOT)/build/checks
SIGNOFF_PART = $(ROOT)/build/signoff/ntff_part
SIGNOFF_TOP = $(ROOT)/build/signoff/ntff_top
FLAT_MODES = func shift bist
FLAT_CORNERS = slow fast

.PHONY: release-part release-top top-drc-area top-drc-area-bad flat-sta flat-sta-bad current-density current-density-bad latency-netlist latency-netlist-bad \
  signoff signoff-part signoff-top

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

# sign-off runs of release 1.0's levels into their own folders; only SIGNOFF PASS counts (SIGNOFF_RUN_FLAGS=--record
# writes the figures of a rebuilt design to runs/signoff.csv; signoff takes it only without --release)
SIGNOFF_RUN_FLAGS ?=
signoff-part:
	@mkdir -p $(CHECKS_WORK)
	cd $(ROOT) && signoff run signoff/ntff_part.toml $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_PART) -j $(JOBS) 2>&1 | tee $(CHECKS_WORK)/signoff_ntff_part.txt
	@tail -1 $(CHECKS_WORK)/signoff_ntff_part.txt | grep -q '^SIGNOFF PASS'

# The release bars of the current release (1.1, the patched levels), on the figures of a whole run that
# runs/signoff.csv holds: each level's sign-off with --release, into folders of their own, after make
# signoff SIGNOFF_RUN_FLAGS=--record.
RELEASE_PART = $(ROOT)/build/signoff/release_ntff_part
RELEASE_TOP = $(ROOT)/build/signoff/release_ntff_top
release-part:
	@mkdir -p $(CHECKS_WORK)
	cd $(ROOT) && signoff run signoff/ntff_part_patch.toml --release --out $(RELEASE_PART) -j $(JOBS) 2>&1 | tee $(CHECKS_WORK)/release_ntff_part.txt
	@tail -1 $(CHECKS_WORK)/release_ntff_part.txt | grep -q '^SIGNOFF PASS'

release-top:
	@mkdir -p $(CHECKS_WORK)
	cd $(ROOT) && signoff run signoff/ntff_top_patch.toml --release --out $(RELEASE_TOP) -j $(JOBS) 2>&1 | tee $(CHECKS_WORK)/release_ntff_top.txt
	@tail -1 $(CHECKS_WORK)/release_ntff_top.txt | grep -q '^SIGNOFF PASS'

signoff-top:
	@mkdir -p $(CHECKS_WORK)
	cd $(ROOT) && signoff run signoff/ntff_top.toml $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_TOP) -j $(JOBS) 2>&1 | tee $(CHECKS_WORK)/signoff_ntff_top.txt
	@tail -1 $(CHECKS_WORK)/signoff_ntff_top.txt | grep -q '^SIGNOFF PASS'

# Whole sign-off from a clean build: release 1.0's layout of both levels, checked against run r29's,
# then release 1.1's ECO on it, sign-off of each patched level, and the project's own checks on the
# patched levels. The list shows every step's result, and any failure fails the target. The
# partition's sign-off runs beside the top's patch, which reads only its views; the top's sign-off,
# whose levels check reads the partition's, waits for it and runs alone at JOBS_TOP jobs. A step
# whose inputs come from a failed step is not run, and fails.
PATCHED = SIGNOFF_PART=$(SIGNOFF_PART_PATCH) SIGNOFF_TOP=$(SIGNOFF_TOP_PATCH) TOP_ECO=$(TOP_PATCH) PART_VARIANT=patch \
  PART_VIEWS=$(PATCH_VIEWS) TOP_DRC_GDS=$(TOP_PATCH)/6_final.gds
SIGNOFF_STEPS = part-final part-eco top-part-views top-final top-eco start-check part-patch top-patch-views top-patch \
  signoff-part-patch signoff-top-patch scan-sim xprop-patch latency-netlist flat-sta current-density top-clock-skew \
  top-drc-area part-check-floorplan top-check-floorplan
SIGNOFF_CHAIN = part-final part-eco top-part-views top-final top-eco start-check part-patch top-patch-views top-patch \
  signoff-part-patch signoff-top-patch
JOBS_TOP ?= 6

signoff:
	@$(MAKE) --no-print-directory part-clean
	@rm -rf $(TOP_WORK) $(ROOT)/build/signoff $(CHECKS_WORK) $(ROOT)/build/eco
	@mkdir -p $(CHECKS_WORK); \
	: > $(CHECKS_WORK)/signoff.txt; \
	step() { name=$$1; shift; \
		if $(MAKE) --no-print-directory $$name "$$@" > $(CHECKS_WORK)/make_$$name.log 2>&1; then result=PASS; else result=FAIL; fi; \
		printf '%-22s %s  build/checks/make_%s.log\n' $$name $$result $$name | tee -a $(CHECKS_WORK)/signoff.txt; }; \
	after() { before=$$1; shift; \
		if grep -q "^$$before *PASS" $(CHECKS_WORK)/signoff.txt; then step "$$@"; \
		else printf '%-22s FAIL  not run, since %s failed\n' $$1 $$before | tee -a $(CHECKS_WORK)/signoff.txt; fi; }; \
	step part-final; after part-final part-eco; \
	after part-eco top-part-views; after top-part-views top-final; after top-final top-eco; \
	after top-eco start-check; \
	after top-eco part-patch; \
	after part-patch signoff-part-patch & \
	after part-patch top-patch-views; after top-patch-views top-patch; \
	wait; \
	after top-patch signoff-top-patch JOBS=$(JOBS_TOP); \
	for name in $(filter-out $(SIGNOFF_CHAIN),$(SIGNOFF_STEPS)); do \
		step $$name $(PATCHED); \
	done; \
	for name in $(SIGNOFF_STEPS); do \
		grep -q "^$$name " $(CHECKS_WORK)/signoff.txt || { echo "$$name did not run"; exit 1; }; \
	done; \
	! grep -q ' FAIL ' $(CHECKS_WORK)/signoff.txt
