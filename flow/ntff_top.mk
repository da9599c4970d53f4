# ntff_top flow targets, included from the project Makefile

TOP_WORK = $(ROOT)/build/flow/ntff_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/ntff_top/base
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/ntff_top/config.mk \
	WORK_HOME=$(TOP_WORK) NUM_CORES=8
PART_RESULTS = $(ROOT)/build/flow/ntff_part/results/ihp-sg13g2/ntff_part/base
# The partition's final database: its ECO variant, or base where a run goes on without the ECO stage
PART_VARIANT ?= eco
export PART_VARIANT
PART_FINAL = $(ROOT)/build/flow/ntff_part/results/ihp-sg13g2/ntff_part/$(PART_VARIANT)
PART_VIEWS ?= $(TOP_WORK)/part_views

.PHONY: top-check-floorplan top-check-floorplan-bad top-eco top-clock-skew top-clock-skew-fault top-fresh top-grt top-route top-final top-timing-cts top-part-views top-synth top-floorplan top-place top-cts top-early

# partition abstract from its latest database, one corner a session: the ECO stage's when there
# is one, else the latest stage of the base flow
top-part-views:
	@odb=$$(for s in $(PART_FINAL)/6_final $(addprefix $(PART_RESULTS)/,6_final 5_route 4_cts 3_place 2_floorplan); do \
		[ -f $$s.odb ] && echo $$s.odb && break; done); \
	[ -n "$$odb" ] || { echo "no ntff_part database in $(PART_RESULTS)"; exit 1; }; \
	echo "ntff_part views from $$odb"; \
	mkdir -p $(PART_VIEWS); \
	for corner in slow fast typ; do \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PART_ODB=$$odb \
		PART_VIEWS=$(PART_VIEWS) PART_CORNER=$$corner \
		openroad -exit -no_init -threads 4 $(ROOT)/flow/ntff_top/part_abstract.tcl \
			> $(PART_VIEWS)/abstract_$$corner.log 2>&1 || { tail $(PART_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

# As for the partition: start over when the content of an input has changed, the
# partition's views included.
TOP_INPUTS = $(ROOT)/design.json \
  $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")) \
  $(sort $(wildcard $(ROOT)/flow/ntff_top/*)) $(sort $(wildcard $(ROOT)/constraints/ntff_top_*.sdc)) \
  $(ROOT)/scripts/floorplan_top.py $(sort $(wildcard $(ROOT)/flow/common/*)) $(wildcard $(PART_VIEWS)/ntff_part*)

top-fresh:
	@sum=$$(cat $(TOP_INPUTS) | sha1sum | cut -c1-40); \
	if [ "$$sum" != "$$(cat $(TOP_WORK)/inputs.sha1 2>/dev/null)" ]; then \
		echo "ntff_top: inputs changed, starting over"; \
		$(TOP_ORFS) clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish > /dev/null; \
		rm -rf $(addsuffix /ihp-sg13g2/ntff_top/eco,$(addprefix $(TOP_WORK)/,results logs reports)); \
		mkdir -p $(TOP_WORK); echo $$sum > $(TOP_WORK)/inputs.sha1; \
	fi

top-synth: top-fresh
	$(TOP_ORFS) synth

top-floorplan: top-fresh
	$(TOP_ORFS) floorplan

top-place: top-fresh
	$(TOP_ORFS) place

top-cts: top-fresh
	$(TOP_ORFS) cts

# global route alone, where routability and timing are judged before detailed routing
top-grt: top-fresh
	$(TOP_ORFS) grt

top-route: top-fresh
	$(TOP_ORFS) route

top-final: top-fresh
	$(TOP_ORFS) finish

# ECO on the routed top, as for the partition: repairs with the routed wires' parasitics, then the
# stock final report and GDS of the flow variant eco. The flow's nominal parasitics had the register
# decode from bus_addr at +0.49 ns, which sign-off's maximum RC took to -0.009 ns (run r22), so the
# setup repair aims 0.5 ns higher.
TOP_ECO = $(TOP_WORK)/results/ihp-sg13g2/ntff_top/eco
TOP_ROW_BUFFER_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
# The clock pads in front of the centre's tree come from the routed base's own skew at both corners.
top-eco: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_ECO) $(TOP_WORK)/logs/ihp-sg13g2/ntff_top/eco $(TOP_WORK)/reports/ihp-sg13g2/ntff_top/eco
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO)/5_route.sdc
	cd $(ROOT) && for corner in slow fast; do \
		TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_SDC=$(TOP_RESULTS)/6_final.sdc PART_VIEWS=$(PART_VIEWS) \
		TOP_SPEF=$(TOP_RESULTS)/6_final.spef CORNER=$$corner CLOCK_SKEW_REPORT=$(TOP_ECO)/clock_skew_base_$$corner.rpt \
		openroad -no_init -exit -threads 4 scripts/clock_skew.tcl > $(TOP_ECO)/clock_skew_base_$$corner.log 2>&1; \
		grep -q '^clock_skew: \(PASS\|FAIL\)' $(TOP_ECO)/clock_skew_base_$$corner.log || { tail -5 $(TOP_ECO)/clock_skew_base_$$corner.log; exit 1; }; \
	done
	cd $(ROOT) && python3 scripts/clock_pads.py $(TOP_ECO)/clock_skew_base_slow.log $(TOP_ECO)/clock_skew_base_fast.log \
	  > $(TOP_ECO)/clock_pads.txt 2> $(TOP_ECO)/clock_pads.log || { cat $(TOP_ECO)/clock_pads.log; exit 1; }; \
	  cat $(TOP_ECO)/clock_pads.log
	cd $(ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_BASE=$(TOP_RESULTS) ECO_OUT=$(TOP_ECO) \
	  ECO_PRE_REPAIR_TCL=$(ROOT)/flow/ntff_top/clock_pads.tcl ECO_CLOCK_PADS=$$(cat $(TOP_ECO)/clock_pads.txt) \
	  ECO_SLOW_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(TOP_ROW_BUFFER_LIB)_slow_1p08V_125C.lib $(PART_VIEWS)/ntff_part_slow.lib" \
	  ECO_FAST_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	    $(TOP_ROW_BUFFER_LIB)_fast_1p32V_m55C.lib $(PART_VIEWS)/ntff_part_fast.lib" \
	  ECO_LAYER_ADJUST="Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15" ECO_LAYER_RC=$(ROOT)/flow/ntff_top/layer_rc.tcl ECO_SETUP_MARGIN=0.5 ECO_DESIGN_MARGIN=20 \
	  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  openroad -no_init -exit -threads 8 -log $(TOP_ECO)/eco.log flow/common/eco.tcl
	cd $(ROOT) && bash scripts/bridge_split_nets.sh $(TOP_ECO)/6_1_fill.odb $(TOP_ECO)/bridges
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# outline, macro sites, pin groups and Metal1 rails against scripts/floorplan_top.py
top-check-floorplan: $(TOP_RESULTS)/3_place.odb
	cd $(ROOT) && python3 scripts/check_floorplan.py top $< --config $(ROOT)/flow/ntff_top/config.mk \
	  --part-lef $(PART_VIEWS)/ntff_part.lef

# The check must name every fault planted in a copy of the placed top.
top-check-floorplan-bad: $(TOP_RESULTS)/3_place.odb
	cd $(ROOT) && openroad -python -exit -no_splash tests/cases/ntff_top_floorplan_faults.py \
	  $< $(ROOT)/flow/ntff_top/config.mk $(PART_VIEWS)/ntff_part.lef $(TOP_WORK)/faults

top-early:
	signoff run signoff/ntff_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early

# slack with placement parasitics after the tree
top-timing-cts: $(TOP_RESULTS)/4_cts.odb
	cd $(ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 TOP_ODB=$< TOP_SDC=$(TOP_RESULTS)/4_cts.sdc \
	  PART_VIEWS=$(PART_VIEWS) openroad -no_init -exit -threads 4 -log $(TOP_WORK)/timing_cts.log flow/ntff_top/report_timing.tcl

# clock arrival at the top's registers against the partitions' registers, from the latest tree
CLOCK_SKEW_FAULT ?=
# The top's latest database: its ECO stage's when there is one, else the latest stage of the base flow.
top-clock-skew:
	@cd $(ROOT) && db=$$(for s in $(TOP_ECO)/6_final $(addprefix $(TOP_RESULTS)/,6_final 5_route 4_cts); do \
		[ -f $$s.odb ] && echo $$s && break; done); \
	[ -n "$$db" ] || { echo "no ntff_top database after the tree in $(TOP_RESULTS) or $(TOP_ECO)"; exit 1; }; \
	echo "clock_skew on $$db"; \
	for corner in slow fast; do \
		log=$(TOP_WORK)/clock_skew_$$corner.log; \
		TOP_ODB=$$db.odb TOP_SDC=$$db.sdc PART_VIEWS=$(PART_VIEWS) \
		TOP_SPEF=$$([ -f $$db.spef ] && echo $$db.spef) \
		CORNER=$$corner CLOCK_SKEW_REPORT=$(TOP_WORK)/clock_skew_$$corner.rpt CLOCK_SKEW_FAULT=$(CLOCK_SKEW_FAULT) \
		openroad -no_init -exit -threads 4 scripts/clock_skew.tcl > $$log 2>&1; status=$$?; \
		grep '^clock_skew' $$log; \
		[ $$status -eq 0 ] || { grep -q '^clock_skew: FAIL' $$log || tail -5 $$log; exit 1; }; \
	done

# The check must fail with a delay cell planted in front of u_part1's clock pin.
top-clock-skew-fault:
	@out=$$($(MAKE) --no-print-directory -C $(ROOT) top-clock-skew \
		CLOCK_SKEW_FAULT=$(ROOT)/tests/cases/top_clock_late_partition.tcl 2>&1); echo "$$out"; \
	if echo "$$out" | grep -q '^clock_skew: FAIL'; then echo "clock_skew: the planted late clock was caught"; \
	else echo "clock_skew: the planted late clock was not caught"; exit 1; fi
