# Hand-off views of both levels from their routed databases, included from the project Makefile

HANDOFF = $(ROOT)/build/handoff
HANDOFF_RUN = unnamed
HANDOFF_CORNERS = slow fast typ
HANDOFF_MODES = func shift bist
HANDOFF_OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -exit -no_init -threads 2
HANDOFF_PYTHON = openroad -python -exit -no_splash -threads 2
HANDOFF_INPUTS = $(foreach results,$(PART_FINAL) $(TOP_ECO),$(addprefix $(results)/6_final.,odb gds v spef)) \
  $(addprefix $(PART_VIEWS)/ntff_part,.lef $(HANDOFF_CORNERS:%=_%.lib)) \
  $(foreach level,ntff_part ntff_top,$(HANDOFF_MODES:%=$(ROOT)/constraints/$(level)_%.sdc)) \
  $(ROOT)/constraints/ntff_part_ports.sdc
HANDOFF_LEVEL_FILES = .gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc) $(HANDOFF_CORNERS:%=_%.spef) \
  _pins.tsv _pins.rst _blocks.tsv
HANDOFF_FILES = $(foreach level,ntff_part ntff_top,$(addprefix $(level)/$(level),$(HANDOFF_LEVEL_FILES)) $(level)/MANIFEST.tsv) \
  $(HANDOFF_CORNERS:%=ntff_part/ntff_part_budgets_%.sdc)

# The wires of a level change in every ECO round, so its SPEF comes only from a sign-off run that
# read the database handed off. Point these at another sign-off output folder when that run is there.
HANDOFF_SIGNOFF_PART = $(ROOT)/build/signoff/ntff_part
HANDOFF_SIGNOFF_TOP = $(ROOT)/build/signoff/ntff_top

HANDOFF_COMMIT = $(shell git -C $(ROOT) rev-parse HEAD)
HANDOFF_TREE = $(if $(shell git -C $(ROOT) --no-optional-locks status --porcelain),dirty,clean)

.PHONY: handoff handoff-inputs handoff-part handoff-top handoff-files handoff-sdc-check handoff-gds-bad \
  handoff-budgets handoff-budgets-check handoff-budgets-bad

handoff: handoff-top
	@for level in ntff_part ntff_top; do \
		python3 $(ROOT)/scripts/handoff_manifest.py $(HANDOFF)/$$level --run $(HANDOFF_RUN) \
		  --commit "$(HANDOFF_COMMIT)" --tree $(HANDOFF_TREE) --sources $(HANDOFF)/logs/$$level.sources || exit 1; \
	done
	@$(HANDOFF_LIST)

# routed databases, the views the top was built on, a scan netlist of each level, and sign-off
# parasitics of the same databases
handoff-inputs:
	@status=0; \
	for file in $(HANDOFF_INPUTS); do \
		[ -s $$file ] || { echo "handoff: $$file is missing or empty"; status=1; }; \
	done; \
	for netlist in $(PART_FINAL)/6_final.v $(TOP_ECO)/6_final.v; do \
		[ -s $$netlist ] && ! grep -q 'sg13g2_sdf' $$netlist && { echo "handoff: $$netlist has no scan flops"; status=1; }; \
	done; \
	python3 $(ROOT)/scripts/handoff_parasitics.py --root $(ROOT) --level ntff_part --odb $(PART_FINAL)/6_final.odb \
	  --signoff $(abspath $(HANDOFF_SIGNOFF_PART)) || status=1; \
	python3 $(ROOT)/scripts/handoff_parasitics.py --root $(ROOT) --level ntff_top --odb $(TOP_ECO)/6_final.odb \
	  --signoff $(abspath $(HANDOFF_SIGNOFF_TOP)) || status=1; \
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
HANDOFF_SDCS = $(foreach level,ntff_part ntff_top,$(HANDOFF_MODES:%=$(HANDOFF)/$(level)/$(level)_%.sdc)) \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/ntff_part/ntff_part_budgets_%.sdc)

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
		printf '%s\t%s\n' $(1)_$$mode.sdc "openroad flow/write_sdc.tcl constraints/$(1)_$$mode.sdc" >> $(HANDOFF)/logs/$(1).sources; \
	done

handoff-sdc-check:
	@$(call handoff_sdc_check,$(HANDOFF_SDCS))

# layout, netlist and sign-off parasitics as they are
handoff_copy = for type in gds v; do \
		cp $(2)/6_final.$$type $(HANDOFF)/$(1)/$(1).$$type || exit 1; \
		printf '%s\t%s\n' $(1).$$type "cp $(patsubst $(ROOT)/%,%,$(2))/6_final.$$type" >> $(HANDOFF)/logs/$(1).sources; \
	done; \
	python3 $(ROOT)/scripts/handoff_parasitics.py --root $(ROOT) --level $(1) --odb $(2)/6_final.odb \
	  --signoff $(3) --out $(HANDOFF)/$(1) --sources $(HANDOFF)/logs/$(1).sources

# pin table and block placements from the routed database
handoff_pins = cd $(ROOT) && $(HANDOFF_PYTHON) scripts/pin_table.py $(2)/6_final.odb $(HANDOFF)/$(1)/$(1)_pins.tsv \
	  $(HANDOFF)/$(1)/$(1)_pins.rst --blocks $(HANDOFF)/$(1)/$(1)_blocks.tsv > $(HANDOFF)/logs/$(1)_pins.log 2>&1 || \
	  { tail $(HANDOFF)/logs/$(1)_pins.log; exit 1; }; \
	grep '^$(1):' $(HANDOFF)/logs/$(1)_pins.log; \
	for file in $(1)_pins.tsv $(1)_pins.rst $(1)_blocks.tsv; do \
		printf '%s\t%s\n' $$file "openroad scripts/pin_table.py $(patsubst $(ROOT)/%,%,$(2))/6_final.odb" >> $(HANDOFF)/logs/$(1).sources; \
	done

# partition views by the script that writes them for the top
handoff-part: handoff-inputs
	rm -rf $(HANDOFF)/ntff_part
	mkdir -p $(HANDOFF)/ntff_part $(HANDOFF)/logs
	@: > $(HANDOFF)/logs/ntff_part.sources
	@$(call handoff_copy,ntff_part,$(PART_FINAL),$(abspath $(HANDOFF_SIGNOFF_PART)))
	@$(call handoff_sdc,ntff_part,$(PART_FINAL),$(HANDOFF_PART_LIBERTY))
	@for corner in $(HANDOFF_CORNERS); do \
		echo "ntff_part $$corner"; \
		PART_ODB=$(PART_FINAL)/6_final.odb PART_VIEWS=$(HANDOFF)/ntff_part PART_CORNER=$$corner \
		  $(HANDOFF_OPENROAD) $(ROOT)/flow/ntff_top/part_abstract.tcl > $(HANDOFF)/logs/ntff_part_$$corner.log 2>&1 || \
		  { tail $(HANDOFF)/logs/ntff_part_$$corner.log; exit 1; }; \
		printf '%s\t%s\n' ntff_part_$$corner.lib "openroad flow/ntff_top/part_abstract.tcl $$corner" >> $(HANDOFF)/logs/ntff_part.sources; \
	done; \
	printf '%s\t%s\n' ntff_part.lef "openroad flow/ntff_top/part_abstract.tcl slow" >> $(HANDOFF)/logs/ntff_part.sources
	@$(call handoff_pins,ntff_part,$(PART_FINAL))
	@$(PYTHON_EXE) $(ROOT)/scripts/gds_cells.py $(HANDOFF)/ntff_part/ntff_part.gds $(HANDOFF)/ntff_part/ntff_part.v \
	  > $(HANDOFF)/logs/ntff_part_gds.log 2>&1; status=$$?; tail -n +2 $(HANDOFF)/logs/ntff_part_gds.log; exit $$status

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
	@: > $(HANDOFF)/logs/ntff_top.sources
	@$(call handoff_copy,ntff_top,$(TOP_ECO),$(abspath $(HANDOFF_SIGNOFF_TOP)))
	@$(call handoff_sdc,ntff_top,$(TOP_ECO),$(HANDOFF_TOP_LIBERTY))
	@for corner in $(HANDOFF_CORNERS); do \
		echo "ntff_top $$corner"; \
		TOP_ODB=$(TOP_ECO)/6_final.odb TOP_SPEF=$(TOP_ECO)/6_final.spef \
		  TOP_CLOCKS=$(ROOT)/constraints/ntff_top_flow.sdc PART_VIEWS=$(PART_VIEWS) \
		  TOP_VIEWS=$(HANDOFF)/ntff_top TOP_CORNER=$$corner \
		  $(HANDOFF_OPENROAD) $(ROOT)/flow/top_abstract.tcl > $(HANDOFF)/logs/ntff_top_$$corner.log 2>&1 || \
		  { tail $(HANDOFF)/logs/ntff_top_$$corner.log; exit 1; }; \
		grep 'clock tree path' $(HANDOFF)/logs/ntff_top_$$corner.log; \
		printf '%s\t%s\n' ntff_top_$$corner.lib "openroad flow/top_abstract.tcl $$corner" >> $(HANDOFF)/logs/ntff_top.sources; \
	done; \
	printf '%s\t%s\n' ntff_top.lef "openroad flow/top_abstract.tcl slow" >> $(HANDOFF)/logs/ntff_top.sources
	@$(call handoff_pins,ntff_top,$(TOP_ECO))
	@$(MAKE) --no-print-directory handoff-gds
	@$(MAKE) --no-print-directory handoff-budgets

# every cell and macro that either netlist names, and the partition as handed off
.PHONY: handoff-gds
handoff-gds:
	@$(PYTHON_EXE) $(ROOT)/scripts/gds_cells.py $(HANDOFF)/ntff_top/ntff_top.gds $(HANDOFF)/ntff_top/ntff_top.v \
	  $(HANDOFF)/ntff_part/ntff_part.v --same ntff_part=$(HANDOFF)/ntff_part/ntff_part.gds \
	  > $(HANDOFF)/logs/ntff_top_gds.log 2>&1; status=$$?; tail -n +2 $(HANDOFF)/logs/ntff_top_gds.log; exit $$status

# The check must fail on a copy of the top's netlist that names a cell the block's GDS lacks.
handoff-gds-bad:
	@mkdir -p $(HANDOFF)/faults
	@python3 $(ROOT)/tests/cases/netlist_unmerged_cell.py $(TOP_ECO)/6_final.v $(HANDOFF)/faults/ntff_top_unmerged.v
	@$(PYTHON_EXE) $(ROOT)/scripts/gds_cells.py $(TOP_ECO)/6_final.gds $(HANDOFF)/faults/ntff_top_unmerged.v \
	  > $(HANDOFF)/faults/gds_cells.log 2>&1 && { echo "handoff-gds-bad: the fault passed"; exit 1; }; \
	grep '^FAIL' $(HANDOFF)/faults/gds_cells.log; \
	[ "$$(grep -c '^FAIL' $(HANDOFF)/faults/gds_cells.log)" = 1 ] && \
	  grep -q '^FAIL: sg13g2_a21o_2 (1 instances in .*) is not in the GDS' $(HANDOFF)/faults/gds_cells.log || \
	  { tail $(HANDOFF)/faults/gds_cells.log; echo "handoff-gds-bad: sg13g2_a21o_2 was not the one missing cell"; exit 1; }; \
	echo "handoff-gds-bad: PASS, the unmerged cell failed"

# partition budgets
# The hold budgets of rsp_*, ovf, bist_done and bist_fail follow sign-off's corner (SIGNOFF_CORNER in
# constraints/ntff_part_ports.sdc), so each corner gets a file of its own, resolved with that corner's
# Liberty on the routed partition with the functional clock, under a header that lists where ntff_top
# places the copies.
HANDOFF_BUDGET_KEEP = create_clock set_propagated_clock set_input_delay set_output_delay set_load set_driving_cell
HANDOFF_SIGNOFF_slow = slow_1p08V_125C
HANDOFF_SIGNOFF_typ = typ_1p20V_25C
HANDOFF_SIGNOFF_fast = fast_1p32V_m40C
HANDOFF_SRAM_slow = slow_1p08V_125C
HANDOFF_SRAM_typ = typ_1p20V_25C
HANDOFF_SRAM_fast = fast_1p32V_m55C
handoff_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(HANDOFF_SIGNOFF_$(1)).lib \
  $(wildcard $(HANDOFF_SRAM)/RM_IHPSG13_2P_*_$(HANDOFF_SRAM_$(1)).lib)

handoff_budget_header = { \
	  echo "\# ntff_part port budgets at the $(1) corner ($(HANDOFF_SIGNOFF_$(1))), resolved on the routed partition"; \
	  echo "\# from constraints/ntff_part_ports.sdc"; \
	  echo "\#"; \
	  echo "\# The hold budgets of rsp_*, ovf, bist_done and bist_fail differ by corner, so every corner has a"; \
	  echo "\# file of its own: $(foreach corner,$(HANDOFF_CORNERS),ntff_part_budgets_$(corner).sdc)."; \
	  echo "\# Time each corner with its own file."; \
	  echo "\#"; \
	  echo "\# Each delay counts from the mean clock arrival at the partition's registers, which is the"; \
	  echo "\# -reference_pin given with it. One set serves every copy. The flat timing of the assembled block"; \
	  echo "\# (make flat-sta) holds each copy to it at its placement in ntff_top:"; \
	  echo "\#"; \
	  awk -F '\t' '$$2 == "ntff_part" { printf "\#   %-8s %-3s at x %9s um, y %7s um, %s half\n", $$1, $$7, $$3, $$4, $$8 }' \
	    $(HANDOFF)/ntff_top/ntff_top_blocks.tsv; \
	  echo "\#"; \
	} > $(HANDOFF)/logs/ntff_part_budgets_$(1).header; \
	[ $$(grep -c '^\#   u_part' $(HANDOFF)/logs/ntff_part_budgets_$(1).header) = 4 ] || \
	  { echo "handoff: ntff_top does not place four copies of ntff_part"; exit 1; }

handoff_budget = echo "ntff_part budgets $(1)"; \
	$(call handoff_budget_header,$(1)); \
	budgets=$(HANDOFF)/ntff_part/ntff_part_budgets_$(1).sdc; \
	cd $(ROOT) && SIGNOFF_CORNER=$(HANDOFF_SIGNOFF_$(1)) SDC_LIBERTY="$(call handoff_liberty,$(1))" \
	  SDC_ODB=$(PART_FINAL)/6_final.odb SDC_SPEF=$(PART_FINAL)/6_final.spef \
	  SDC_MODE=$(HANDOFF)/logs/ntff_part_budgets_source.sdc SDC_OUT=$$budgets \
	  SDC_KEEP="$(HANDOFF_BUDGET_KEEP)" SDC_HEADER=$(HANDOFF)/logs/ntff_part_budgets_$(1).header \
	  $(HANDOFF_OPENROAD) flow/write_sdc.tcl > $(HANDOFF)/logs/ntff_part_budgets_$(1).log 2>&1 || \
	  { tail $(HANDOFF)/logs/ntff_part_budgets_$(1).log; exit 1; }; \
	$(call handoff_sdc_check,$$budgets) || exit 1; \
	grep -q '^set_input_delay' $$budgets && grep -q '^set_output_delay' $$budgets && grep -q '^set_load' $$budgets && \
	  grep -q '^set_driving_cell' $$budgets || { echo "handoff: $$budgets lacks delays, loads or drivers"; exit 1; }; \
	if grep -E '^set_(in|out)put_delay' $$budgets | grep -vq -- '-reference_pin'; then \
		echo "handoff: $$budgets has delays without a -reference_pin"; exit 1; \
	fi; \
	printf '%s\t%s\n' ntff_part_budgets_$(1).sdc "openroad flow/write_sdc.tcl constraints/ntff_part_ports.sdc $(1)" \
	  >> $(HANDOFF)/logs/ntff_part.sources

handoff-budgets:
	@rm -f $(HANDOFF)/ntff_part/ntff_part_budgets*.sdc
	@touch $(HANDOFF)/logs/ntff_part.sources && sed -i '/^ntff_part_budgets/d' $(HANDOFF)/logs/ntff_part.sources
	@grep -E '^[[:space:]]*create_clock[[:space:]]' $(ROOT)/constraints/ntff_part_func.sdc > $(HANDOFF)/logs/ntff_part_budgets_source.sdc
	@echo "source constraints/ntff_part_ports.sdc" >> $(HANDOFF)/logs/ntff_part_budgets_source.sdc
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_budget,$(corner));)
	@$(MAKE) --no-print-directory handoff-budgets-check

# each corner's hold budgets as the port SDC gives them there
handoff-budgets-check:
	@cd $(ROOT) && python3 scripts/handoff_budgets.py --sdc constraints/ntff_part_ports.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/ntff_part/ntff_part_budgets_$(corner).sdc)

# The check must fail on a slow budget file that carries the typical corner's hold budgets, as one
# written without the corner does, and on no other file.
handoff-budgets-bad:
	@mkdir -p $(HANDOFF)/faults
	@python3 $(ROOT)/tests/cases/budgets_slow_without_corner.py $(HANDOFF)/ntff_part/ntff_part_budgets_slow.sdc \
	  $(HANDOFF)/ntff_part/ntff_part_budgets_typ.sdc $(HANDOFF)/faults/ntff_part_budgets_slow.sdc
	@cd $(ROOT) && python3 scripts/handoff_budgets.py --sdc constraints/ntff_part_ports.sdc \
	  slow=$(HANDOFF)/faults/ntff_part_budgets_slow.sdc typ=$(HANDOFF)/ntff_part/ntff_part_budgets_typ.sdc \
	  fast=$(HANDOFF)/ntff_part/ntff_part_budgets_fast.sdc > $(HANDOFF)/faults/budgets.log 2>&1 && \
	  { echo "handoff-budgets-bad: the fault passed"; exit 1; }; \
	grep '^FAIL' $(HANDOFF)/faults/budgets.log; \
	grep -q '^handoff budgets: typ: ' $(HANDOFF)/faults/budgets.log && grep -q '^handoff budgets: fast: ' $(HANDOFF)/faults/budgets.log && \
	  [ "$$(grep -c '^FAIL' $(HANDOFF)/faults/budgets.log)" = "$$(grep -c '^FAIL: slow: .* at slow_1p08V_125C$$' $(HANDOFF)/faults/budgets.log)" ] && \
	  [ "$$(grep -c '^FAIL' $(HANDOFF)/faults/budgets.log)" -ge 1 ] || \
	  { cat $(HANDOFF)/faults/budgets.log; echo "handoff-budgets-bad: the slow corner's hold budgets were not the only failure"; exit 1; }; \
	echo "handoff-budgets-bad: PASS, the slow file without its corner failed"

# table of the views, which fails on a missing or empty one and on a file that is not listed
HANDOFF_LIST = status=0; \
	printf '%-34s %12s\n' file bytes; \
	for file in $(HANDOFF_FILES); do \
		size=$$(stat -c %s $(HANDOFF)/$$file 2>/dev/null || echo missing); \
		printf '%-34s %12s\n' $$file $$size; \
		[ "$$size" != missing ] && [ "$$size" -gt 0 ] || status=1; \
	done; \
	[ $$status -eq 0 ] || { echo "handoff: a view is missing or empty"; exit 1; }; \
	for path in $(HANDOFF)/ntff_part/* $(HANDOFF)/ntff_top/*; do \
		file=$$(basename $$(dirname $$path))/$$(basename $$path); \
		case " $(strip $(HANDOFF_FILES)) " in *" $$file "*) ;; *) echo "handoff: $$file is not among HANDOFF_FILES"; status=1;; esac; \
	done; \
	[ $$status -eq 0 ] || exit 1

handoff-files:
	@$(HANDOFF_LIST)
