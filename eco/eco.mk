# Release 1.1: a functional ECO on release 1.0's routed databases, included from the project Makefile
#
# rtl.patch and tb.patch hold the change; make applies them to a copy in build/eco/src, so that the
# RTL, bench and flow of release 1.0 stay as they are and rebuild its databases.

ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_SRC = build/eco/src
ECO_LIBRARY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
ECO_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P
PART_PATCH = $(PART_WORK)/results/ihp-sg13g2/ntff_part/patch
TOP_PATCH = $(TOP_WORK)/results/ihp-sg13g2/ntff_top/patch
PATCH_VIEWS = $(TOP_WORK)/part_views_patch
PATCH_OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -no_init -exit

.PHONY: eco-src start-check start-check-bad part-patch top-patch-views top-patch signoff-part-patch signoff-top-patch \
  bench-patch mutants-patch xprop-patch handoff-patch

eco-src:
	cd $(ROOT) && python3 eco/sources.py --out $(ECO_SRC) $(ECO_PATCHES)

bench-patch: eco-src
	cd $(ROOT) && signoff run signoff/ntff_top_patch.toml --only lock,design,bench --out build/signoff/bench_patch -j $(JOBS)

mutants-patch: eco-src
	cd $(ROOT) && signoff run signoff/ntff_top_patch.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants_patch -j $(JOBS)

# The start is release 1.0's layout of both levels, which the base flows repeat exactly at a fixed
# thread count: its final DEFs must equal run r29's.
start-check:
	cd $(ROOT) && sha1sum -c eco/release_1.0.sha1

# The check must fail on a start with one cell moved.
start-check-bad:
	@mkdir -p $(ROOT)/build/eco/start_bad; \
	cd $(ROOT) && sed '0,/ + PLACED ( \([0-9]*\) /s// + PLACED ( 1\1 /' $(PART_FINAL)/6_final.def > build/eco/start_bad/6_final.def; \
	sed 's|build/flow/ntff_part/results/ihp-sg13g2/ntff_part/eco/|build/eco/start_bad/|' eco/release_1.0.sha1 \
	  | grep start_bad | sha1sum -c > build/eco/start_bad/check.log 2>&1 && { echo "start-check-bad: the moved cell passed"; exit 1; }; \
	grep -q 'FAILED' build/eco/start_bad/check.log && echo "start-check-bad: PASS, the moved cell failed"

# partition: the new RTL's netlist, its register cones against 1.0's, and the patch in metal
part-patch: eco-src
	rm -rf $(PART_PATCH) $(PART_WORK)/logs/ihp-sg13g2/ntff_part/patch $(PART_WORK)/reports/ihp-sg13g2/ntff_part/patch
	$(PART_ORFS) FLOW_VARIANT=patch \
	  VERILOG_FILES="$$(cd $(ROOT) && python3 -c "import json; print(' '.join('$(ROOT)/' + f for f in json.load(open('$(ECO_SRC)/designs/ntff_part.json'))['files']))")" \
	  synth
	cd $(ROOT) && python3 eco/register_cones.py --top ntff_part --work $(PART_PATCH)/cones --out $(PART_PATCH)/changes.txt \
	  --lib $(ECO_LIBRARY)_slow_1p08V_125C.lib --lib $(ECO_SRAM_LIB)_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
	  $(PART_RESULTS)/1_2_yosys.v $(PART_PATCH)/1_2_yosys.v | tee $(PART_PATCH)/changes.log
	cp $(PART_FINAL)/5_route.sdc $(PART_PATCH)/5_route.sdc
	cd $(ROOT) && PATCH_BASE=$(PART_FINAL) PATCH_OUT=$(PART_PATCH) PATCH_CHANGES=$(PART_PATCH)/changes.txt \
	  PATCH_SLOW_LIBS="$(ECO_LIBRARY)_slow_1p08V_125C.lib $(ECO_SRAM_LIB)_1024x32_c2_bm_bist_slow_1p08V_125C.lib" \
	  PATCH_FAST_LIBS="$(ECO_LIBRARY)_fast_1p32V_m40C.lib $(ECO_SRAM_LIB)_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" \
	  PATCH_LAYER_RC=$(ROOT)/flow/ntff_part/layer_rc.tcl PATCH_LAYER_ADJUST="Metal2 0.6 Metal3 0.35 Metal4 0.0 Metal5 0.0" \
	  $(PATCH_OPENROAD) -threads $(PART_CORES) -log $(PART_PATCH)/patch.log eco/patch.tcl
	$(PART_ORFS) FLOW_VARIANT=patch do-6_final.sdc do-6_report do-gds

# The top keeps release 1.0's abstract of the partition, so the patched one must equal it.
top-patch-views:
	$(MAKE) --no-print-directory -C $(ROOT) top-part-views PART_VARIANT=patch PART_VIEWS=$(PATCH_VIEWS)
	cmp $(PART_VIEWS)/ntff_part.lef $(PATCH_VIEWS)/ntff_part.lef

TOP_PATCH_ORFS = $(TOP_ORFS) FLOW_VARIANT=patch PART_VARIANT=patch PART_VIEWS=$(PATCH_VIEWS)
top-patch: eco-src
	rm -rf $(TOP_PATCH) $(TOP_WORK)/logs/ihp-sg13g2/ntff_top/patch $(TOP_WORK)/reports/ihp-sg13g2/ntff_top/patch
	$(TOP_PATCH_ORFS) \
	  VERILOG_FILES="$$(cd $(ROOT) && python3 -c "import json; print(' '.join('$(ROOT)/' + f for f in json.load(open('$(ECO_SRC)/design.json'))['files'] if not f.endswith('/ntff_part.sv')))")" \
	  synth
	cd $(ROOT) && python3 eco/register_cones.py --top ntff_top --work $(TOP_PATCH)/cones --out $(TOP_PATCH)/changes.txt \
	  --lib $(ECO_LIBRARY)_slow_1p08V_125C.lib --lib $(ECO_SRAM_LIB)_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	  --lib $(PATCH_VIEWS)/ntff_part_slow.lib \
	  $(TOP_RESULTS)/1_2_yosys.v $(TOP_PATCH)/1_2_yosys.v | tee $(TOP_PATCH)/changes.log
	cp $(TOP_ECO)/5_route.sdc $(TOP_PATCH)/5_route.sdc
	cd $(ROOT) && PATCH_BASE=$(TOP_ECO) PATCH_OUT=$(TOP_PATCH) PATCH_CHANGES=$(TOP_PATCH)/changes.txt \
	  PATCH_SLOW_LIBS="$(ECO_LIBRARY)_slow_1p08V_125C.lib $(ECO_SRAM_LIB)_256x32_c2_bm_bist_slow_1p08V_125C.lib $(PATCH_VIEWS)/ntff_part_slow.lib" \
	  PATCH_FAST_LIBS="$(ECO_LIBRARY)_fast_1p32V_m40C.lib $(ECO_SRAM_LIB)_256x32_c2_bm_bist_fast_1p32V_m55C.lib $(PATCH_VIEWS)/ntff_part_fast.lib" \
	  PATCH_LAYER_RC=$(ROOT)/flow/ntff_top/layer_rc.tcl PATCH_LAYER_ADJUST="Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15" \
	  $(PATCH_OPENROAD) -threads 8 -log $(TOP_PATCH)/patch.log eco/patch.tcl
	$(TOP_PATCH_ORFS) do-6_final.sdc do-6_report do-gds

# sign-off of the patched levels (make release-part and release-top apply the release bars to them)
SIGNOFF_PART_PATCH = $(ROOT)/build/signoff/ntff_part_patch
SIGNOFF_TOP_PATCH = $(ROOT)/build/signoff/ntff_top_patch
signoff-part-patch:
	@mkdir -p $(CHECKS_WORK)
	cd $(ROOT) && signoff run signoff/ntff_part_patch.toml $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_PART_PATCH) -j $(JOBS) 2>&1 | tee $(CHECKS_WORK)/signoff_ntff_part_patch.txt
	@tail -1 $(CHECKS_WORK)/signoff_ntff_part_patch.txt | grep -q '^SIGNOFF PASS'

signoff-top-patch:
	@mkdir -p $(CHECKS_WORK)
	cd $(ROOT) && signoff run signoff/ntff_top_patch.toml $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_TOP_PATCH) -j $(JOBS) 2>&1 | tee $(CHECKS_WORK)/signoff_ntff_top_patch.txt
	@tail -1 $(CHECKS_WORK)/signoff_ntff_top_patch.txt | grep -q '^SIGNOFF PASS'

# four-state reset check of the patched RTL, and the same with a flop that has lost its reset
xprop-patch:
	cd $(ROOT) && bash scripts/xprop.sh --patch eco/rtl.patch
	cd $(ROOT) && ! bash scripts/xprop.sh --patch eco/rtl.patch --fault tests/cases/apb_ready_without_reset.patch > build/xprop_fault.log 2>&1
	grep -q "XPROP FAIL" $(ROOT)/build/xprop_fault.log

# hand-off views of both patched levels, with the parasitics of their sign-off runs
handoff-patch:
	$(MAKE) --no-print-directory -C $(ROOT) handoff $(PATCHED) HANDOFF_SIGNOFF_PART=$(SIGNOFF_PART_PATCH) \
	  HANDOFF_SIGNOFF_TOP=$(SIGNOFF_TOP_PATCH) HANDOFF_RUN=$(HANDOFF_RUN)
