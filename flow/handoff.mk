# Hand-off views of both levels from their routed databases, included from the project Makefile

HANDOFF = $(ROOT)/build/handoff
HANDOFF_CORNERS = slow fast typ
HANDOFF_MODES = func shift bist
HANDOFF_OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -exit -no_init -threads 2
HANDOFF_INPUTS = $(foreach results,$(PART_FINAL) $(TOP_ECO),$(addprefix $(results)/6_final.,odb gds v spef)) \
  $(addprefix $(PART_VIEWS)/ntff_part,.lef $(HANDOFF_CORNERS:%=_%.lib)) \
  $(foreach level,ntff_part ntff_top,$(HANDOFF_MODES:%=$(ROOT)/constraints/$(level)_%.sdc))
HANDOFF_FILES = $(foreach level,ntff_part ntff_top,$(addprefix $(level)/$(level),.gds .lef .v .spef \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)))

.PHONY: handoff handoff-inputs handoff-part handoff-top handoff-files handoff-sdc-check

handoff: handoff-top
	@$(HANDOFF_LIST)

# routed databases, the views the top was built on, and a scan netlist of each level
handoff-inputs:
	@status=0; \
	for file in $(HANDOFF_INPUTS); do \
		[ -s $$file ] || { echo "handoff: $$file is missing or empty"; status=1; }; \
	done; \
	for netlist in $(PART_FINAL)/6_final.v $(TOP_ECO)/6_final.v; do \
		[ -s $$netlist ] && ! grep -q 'sg13g2_sdf' $$netlist && { echo "handoff: $$netlist has no scan flops"; status=1; }; \
	done; \
	exit $$status

# mode SDCs with their sources resolved
# The mode SDCs source other files by relative path, so each is read from the project root on the routed
# database at the slow corner and written out whole. A source line left in the result would not resolve
# where the SDC is received.
HANDOFF_STDCELL = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_PART_LIBERTY = $(HANDOFF_STDCELL) $(wildcard $(HANDOFF_SRAM)/RM_IHPSG13_2P_*_slow_1p08V_125C.lib)
HANDOFF_TOP_LIBERTY = $(HANDOFF_STDCELL) $(HANDOFF_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PART_VIEWS)/ntff_part_slow.lib
HANDOFF_SDCS = $(foreach level,ntff_part ntff_top,$(HANDOFF_MODES:%=$(HANDOFF)/$(level)/$(level)_%.sdc))

handoff_sdc_check = status=0; \
	for sdc in $(1); do \
		if [ ! -s $$sdc ]; then echo "handoff: $$sdc is missing or empty"; status=1; \
		elif grep -Eq '(^|[;[{])[[:space:]]*source([[:space:]]|$$)' $$sdc; then echo "handoff: $$sdc sources another file"; status=1; \
		elif ! grep -Eq '^[[:space:]]*create_clock[[:space:]]' $$sdc; then echo "handoff: $$sdc has no create_clock"; status=1; \
		fi; \
	done; \
	[ $$status -eq 0 ]

handoff_sdc = cd $(ROOT) && for mode in $(HANDOFF_MODES); do \
		echo "$(1) $$mode"; \
		SDC_LIBERTY="$(3)" SDC_ODB=$(2)/6_final.odb SDC_SPEF=$(2)/6_final.spef SDC_MODE=constraints/$(1)_$$mode.sdc \
		  SDC_OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc $(HANDOFF_OPENROAD) flow/write_sdc.tcl \
		  > $(HANDOFF)/logs/$(1)_$$mode.sdc.log 2>&1 || { tail $(HANDOFF)/logs/$(1)_$$mode.sdc.log; exit 1; }; \
		$(call handoff_sdc_check,$(HANDOFF)/$(1)/$(1)_$$mode.sdc) || exit 1; \
	done

handoff-sdc-check:
	@$(call handoff_sdc_check,$(HANDOFF_SDCS))

# partition views by the script that writes them for the top
handoff-part: handoff-inputs
	rm -rf $(HANDOFF)/ntff_part
	mkdir -p $(HANDOFF)/ntff_part $(HANDOFF)/logs
	for type in gds v spef; do \
		cp $(PART_FINAL)/6_final.$$type $(HANDOFF)/ntff_part/ntff_part.$$type || exit 1; \
	done
	@$(call handoff_sdc,ntff_part,$(PART_FINAL),$(HANDOFF_PART_LIBERTY))
	@for corner in $(HANDOFF_CORNERS); do \
		echo "ntff_part $$corner"; \
		PART_ODB=$(PART_FINAL)/6_final.odb PART_VIEWS=$(HANDOFF)/ntff_part PART_CORNER=$$corner \
		  $(HANDOFF_OPENROAD) $(ROOT)/flow/ntff_top/part_abstract.tcl > $(HANDOFF)/logs/ntff_part_$$corner.log 2>&1 || \
		  { tail $(HANDOFF)/logs/ntff_part_$$corner.log; exit 1; }; \
	done

# The top was assembled from the views in PART_VIEWS, and its GDS holds the partition's GDS of that time.
# Views written now from another partition database would hand over a partition that the top does not contain.
handoff-top: handoff-part
	@for view in ntff_part.lef $(HANDOFF_CORNERS:%=ntff_part_%.lib); do \
		cmp -s $(HANDOFF)/ntff_part/$$view $(PART_VIEWS)/$$view || \
		  { echo "handoff: $(PART_VIEWS)/$$view differs from the view of the routed ntff_part," \
		    "so ntff_top was assembled from another partition: rerun make top-part-views and the top"; exit 1; }; \
	done
	rm -rf $(HANDOFF)/ntff_top
	mkdir -p $(HANDOFF)/ntff_top $(HANDOFF)/logs
	for type in gds v spef; do \
		cp $(TOP_ECO)/6_final.$$type $(HANDOFF)/ntff_top/ntff_top.$$type || exit 1; \
	done
	@$(call handoff_sdc,ntff_top,$(TOP_ECO),$(HANDOFF_TOP_LIBERTY))
	@for corner in $(HANDOFF_CORNERS); do \
		echo "ntff_top $$corner"; \
		TOP_ODB=$(TOP_ECO)/6_final.odb TOP_SPEF=$(TOP_ECO)/6_final.spef \
		  TOP_CLOCKS=$(ROOT)/constraints/ntff_top_flow.sdc PART_VIEWS=$(PART_VIEWS) \
		  TOP_VIEWS=$(HANDOFF)/ntff_top TOP_CORNER=$$corner \
		  $(HANDOFF_OPENROAD) $(ROOT)/flow/top_abstract.tcl > $(HANDOFF)/logs/ntff_top_$$corner.log 2>&1 || \
		  { tail $(HANDOFF)/logs/ntff_top_$$corner.log; exit 1; }; \
		grep 'clock tree path' $(HANDOFF)/logs/ntff_top_$$corner.log; \
	done

# table of the views, which fails on a missing or empty one
HANDOFF_LIST = status=0; \
	printf '%-28s %12s\n' file bytes; \
	for file in $(HANDOFF_FILES); do \
		size=$$(stat -c %s $(HANDOFF)/$$file 2>/dev/null || echo missing); \
		printf '%-28s %12s\n' $$file $$size; \
		[ "$$size" != missing ] && [ "$$size" -gt 0 ] || status=1; \
	done; \
	[ $$status -eq 0 ] || { echo "handoff: a view is missing or empty"; exit 1; }

handoff-files:
	@$(HANDOFF_LIST)
