# ntff_part flow targets, included from the top Makefile

NTFF_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PART_WORK = $(NTFF_ROOT)/build/flow/ntff_part
# Threads of the partition's flow and ECO stage. They run alone in make signoff, and detailed
# routing is most of their time. The flow gave the same results at 4 and 8 threads.
PART_CORES ?= 14
PART_CONFIG = $(NTFF_ROOT)/flow/ntff_part/config.mk
PART_RESULTS = $(PART_WORK)/results/ihp-sg13g2/ntff_part/base
PART_ORFS = cd $(NTFF_ROOT) && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) \
  WORK_HOME=$(PART_WORK) NUM_CORES=$(PART_CORES)

.PHONY: part-fresh part-synth part-floorplan part-place part-cts part-grt part-route part-final part-eco part-abstract \
  part-timing-place part-timing-cts part-check-floorplan part-check-floorplan-bad part-early part-clean

# ORFS redoes a stage by file dates, so when the content of any input has changed we
# start the level over. clean_all leaves the ECO variant, which would then pass for the new one.
PART_INPUTS = $(NTFF_ROOT)/designs/ntff_part.json \
  $(addprefix $(NTFF_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(NTFF_ROOT)/designs/ntff_part.json'))['files']))")) \
  $(filter-out $(PART_ECO_INPUTS),$(sort $(wildcard $(NTFF_ROOT)/flow/ntff_part/*))) \
  $(sort $(wildcard $(NTFF_ROOT)/constraints/ntff_part_*.sdc)) \
  $(filter-out $(PART_ECO_INPUTS),$(sort $(wildcard $(NTFF_ROOT)/flow/common/*))) $(NTFF_ROOT)/scripts/floorplan.py
# read by the ECO stage alone, which runs whenever it is asked for
PART_ECO_INPUTS = $(NTFF_ROOT)/flow/common/eco.tcl $(wildcard $(NTFF_ROOT)/flow/ntff_part/eco_*.tcl)

part-fresh:
	@sum=$$(cat $(PART_INPUTS) | sha1sum | cut -c1-40); \
	if [ "$$sum" != "$$(cat $(PART_WORK)/inputs.sha1 2>/dev/null)" ]; then \
		echo "ntff_part: inputs changed, starting over"; \
		$(PART_ORFS) clean_all > /dev/null; \
		rm -rf $(addsuffix /ihp-sg13g2/ntff_part/eco,$(addprefix $(PART_WORK)/,results logs reports)); \
		mkdir -p $(PART_WORK); echo $$sum > $(PART_WORK)/inputs.sha1; \
	fi

part-synth: part-fresh
	$(PART_ORFS) synth

part-floorplan: part-fresh
	$(PART_ORFS) floorplan

part-place: part-fresh
	$(PART_ORFS) place

part-cts: part-fresh
	$(PART_ORFS) cts

# global route alone, where routability and timing are judged before detailed routing
part-grt: part-fresh
	$(PART_ORFS) grt

part-route: part-fresh
	$(PART_ORFS) route

part-final: part-fresh
	$(PART_ORFS) finish

# ECO on the routed database: repairs with the routed wires' parasitics, the bridges for nets that
# extraction splits (run r31: spare tie nets whose parasitics sign-off found partial), then the stock
# final report and GDS of the flow variant eco
# After its routing, a round on the extracted wires buffers each driver still over a limit, and on
# slew over 0.54 ns: sign-off's slow-corner extraction reads about 11% more than the flow's nominal
# one, and run r27's worst sign-off slew was 0.578 ns against the 0.6 ns limit.
PART_ECO = $(PART_WORK)/results/ihp-sg13g2/ntff_part/eco
ECO_STDCELL = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
ECO_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ECO_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
part-eco: $(PART_RESULTS)/6_final.odb
	mkdir -p $(PART_ECO) $(PART_WORK)/logs/ihp-sg13g2/ntff_part/eco $(PART_WORK)/reports/ihp-sg13g2/ntff_part/eco
	cp $(PART_RESULTS)/5_route.sdc $(PART_ECO)/5_route.sdc
	cd $(NTFF_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_BASE=$(PART_RESULTS) ECO_OUT=$(PART_ECO) \
	  ECO_SLOW_LIBS="$(ECO_STDCELL)_slow_1p08V_125C.lib $(ECO_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib" \
	  ECO_FAST_LIBS="$(ECO_STDCELL)_fast_1p32V_m40C.lib $(ECO_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" \
	  ECO_LAYER_ADJUST="Metal2 0.6 Metal3 0.35 Metal4 0.0 Metal5 0.0" ECO_LAYER_RC=$(NTFF_ROOT)/flow/ntff_part/layer_rc.tcl ECO_DESIGN_MARGIN=20 \
	  ECO_PRE_REPAIR_TCL=$(NTFF_ROOT)/flow/ntff_part/eco_clock_leaves.tcl \
	  ECO_EXTRACTED_ROUND=1 ECO_EXTRACTED_SLEW_NS=0.54 ECO_RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  DONT_USE_CELLS="$(ECO_DONT_USE)" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  openroad -no_init -exit -threads $(PART_CORES) -log $(PART_ECO)/eco.log flow/common/eco.tcl
	cd $(NTFF_ROOT) && bash scripts/bridge_split_nets.sh $(PART_ECO)/6_1_fill.odb $(PART_ECO)/bridges
	$(PART_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# Views for the top, one corner a session
part-abstract:
	$(PART_ORFS) do-generate_abstract CORNERS=fast
	$(PART_ORFS) do-generate_abstract CORNERS=slow

# slack with placement parasitics: after placement (no timing repair yet) and after the tree
PART_TIMING = cd $(NTFF_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

part-timing-place: $(PART_RESULTS)/3_place.odb
	$(PART_TIMING) PART_ODB=$< PART_SDC=$(PART_RESULTS)/3_place.sdc \
	  openroad -no_init -exit -threads 4 -log $(PART_WORK)/timing_place.log flow/ntff_part/report_timing.tcl

part-timing-cts: $(PART_RESULTS)/4_cts.odb
	$(PART_TIMING) PART_ODB=$< PART_SDC=$(PART_RESULTS)/4_cts.sdc \
	  openroad -no_init -exit -threads 4 -log $(PART_WORK)/timing_cts.log flow/ntff_part/report_timing.tcl

part-check-floorplan: $(PART_RESULTS)/3_place.odb
	cd $(NTFF_ROOT) && python3 scripts/check_floorplan.py part $< --area-odb $(PART_RESULTS)/3_3_place_gp.odb \
	  --before-odb $(PART_RESULTS)/3_1_place_gp_skip_io.odb \
	  --config $(PART_CONFIG)

# The check must name every fault planted in a copy of the placed design.
part-check-floorplan-bad: $(PART_RESULTS)/3_place.odb
	cd $(NTFF_ROOT) && openroad -python -exit -no_splash tests/cases/ntff_part_floorplan_faults.py \
	  $< $(PART_CONFIG) $(PART_WORK)/faults

part-early: $(PART_RESULTS)/3_place.odb
	cd $(NTFF_ROOT) && signoff run signoff/ntff_part.toml --early $< --out $(PART_WORK)/early

part-clean:
	rm -rf $(PART_WORK)
