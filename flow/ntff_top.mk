# ntff_top flow targets, included from the project Makefile

TOP_WORK = $(ROOT)/build/flow/ntff_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/ntff_top/base
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/ntff_top/config.mk \
	WORK_HOME=$(TOP_WORK) NUM_CORES=4
PART_RESULTS = $(ROOT)/build/flow/ntff_part/results/ihp-sg13g2/ntff_part/base
PART_VIEWS ?= $(TOP_WORK)/part_views

.PHONY: top-fresh top-route top-final top-timing-cts top-part-views top-synth top-floorplan top-place top-cts top-early

# partition abstract from its latest database, one corner a session
top-part-views:
	@stage=$$(for s in 6_final 5_route 4_cts 3_place 2_floorplan; do \
		[ -f $(PART_RESULTS)/$$s.odb ] && echo $$s && break; done); \
	[ -n "$$stage" ] || { echo "no ntff_part database in $(PART_RESULTS)"; exit 1; }; \
	echo "ntff_part views from $$stage"; \
	mkdir -p $(PART_VIEWS); \
	for corner in slow fast typ; do \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PART_ODB=$(PART_RESULTS)/$$stage.odb \
		PART_VIEWS=$(PART_VIEWS) PART_CORNER=$$corner \
		openroad -exit -no_init -threads 4 $(ROOT)/flow/ntff_top/part_abstract.tcl \
			> $(PART_VIEWS)/abstract_$$corner.log 2>&1 || { tail $(PART_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

# As for the partition: start over when the content of an input has changed, the
# partition's views included.
TOP_INPUTS = $(ROOT)/design.json \
  $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")) \
  $(sort $(wildcard $(ROOT)/flow/ntff_top/*)) $(sort $(wildcard $(ROOT)/constraints/ntff_top_*.sdc)) \
  $(ROOT)/scripts/floorplan_top.py $(wildcard $(PART_VIEWS)/ntff_part*)

top-fresh:
	@sum=$$(cat $(TOP_INPUTS) | sha1sum | cut -c1-40); \
	if [ "$$sum" != "$$(cat $(TOP_WORK)/inputs.sha1 2>/dev/null)" ]; then \
		echo "ntff_top: inputs changed, starting over"; \
		$(TOP_ORFS) clean_synth clean_floorplan clean_place clean_cts > /dev/null; \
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

top-route: top-fresh
	$(TOP_ORFS) route

top-final: top-fresh
	$(TOP_ORFS) finish

top-early:
	signoff run signoff/ntff_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early

# slack with placement parasitics after the tree
top-timing-cts: $(TOP_RESULTS)/4_cts.odb
	cd $(ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 TOP_ODB=$< TOP_SDC=$(TOP_RESULTS)/4_cts.sdc \
	  PART_VIEWS=$(PART_VIEWS) openroad -no_init -exit -threads 4 -log $(TOP_WORK)/timing_cts.log flow/ntff_top/report_timing.tcl
