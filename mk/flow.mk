FLOW_HOME    ?= /opt/orfs/flow
FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_CORES   ?= 8
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/cre/$(FLOW_VARIANT)
PYTHON_EXE   ?= python3

# CELL LIST
# The approved-cell script writes the list of withheld cells. Until it has run, a provisional list
# withholds the same families by pattern.
FLOW_DONT_USE_FILE = $(FLOW_ROOT)/build/cells/dont_use.txt
FLOW_DONT_USE_PROVISIONAL = *xp33* NAND4* NOR4* AND4* OR4* AOI4* OAI4* NAND5* NOR5* AND5* OR5* \
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform's own list is repeated
# because a list on make's command line replaces it.
FLOW_DONT_USE_PLATFORM = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_DONT_USE = $(if $(wildcard $(FLOW_DONT_USE_FILE)),$(shell cat $(FLOW_DONT_USE_FILE)),$(FLOW_DONT_USE_PROVISIONAL)) \
  $(FLOW_DONT_USE_PLATFORM)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb
FLOW_FAULTS = $(FLOW_WORK)/faults

# The approved-cell target comes first where the project's Makefile has it.
FLOW_CELLS = $(if $(filter %/cells.mk cells.mk,$(MAKEFILE_LIST)),cells)

.PHONY: synth floorplan place cts grt route finish eco flow-picture flow-timing flow-clean flow-count \
  check-floorplan check-floorplan-faults

# STAGES
# A synthesis starts from an empty work area, so that no database of an older netlist survives.
synth: flow-clean $(FLOW_CELLS)
	@echo "ORFS synth: $(FLOW_RESULTS)"
	@$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) synth

floorplan: $(FLOW_CELLS)
	@echo "ORFS floorplan: $(FLOW_RESULTS)"
	@$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) floorplan

place: $(FLOW_CELLS)
	@echo "ORFS place: $(FLOW_RESULTS)"
	@$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) place
	$(call flow_picture,$(FLOW_PLACED),$(FLOW_WORK)/reports/place.png)

cts: $(FLOW_CELLS)
	@echo "ORFS cts: $(FLOW_RESULTS)"
	@$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) cts

grt: $(FLOW_CELLS)
	@echo "ORFS global route: $(FLOW_RESULTS)"
	@$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) grt

route: $(FLOW_CELLS)
	@echo "ORFS route: $(FLOW_RESULTS)"
	@$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) route

# Final database, netlist, parasitics and GDS, then the routed picture
finish: $(FLOW_CELLS)
	@echo "ORFS finish: $(FLOW_RESULTS)"
	rm -f $(FLOW_RESULTS)/6_final_route.*
	@$(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) finish
	$(call flow_picture,$(FLOW_RESULTS)/6_final.odb,$(FLOW_WORK)/reports/final.png)

# ECO
# Setup repair on extracted parasitics of the routed database by threshold-voltage swaps, which
# leave the wires as they are, as a flow variant of its own that the final report and GDS steps
# finish.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/cre/$(ECO_VARIANT)

# The ECO's result becomes the variant's final database, netlist, parasitics and GDS, which
# sign-off and the own checks read; the routed ones before it are kept as 6_final_route.*.
ECO_FINAL = odb gds v sdc spef

eco:
	rm -rf $(foreach area,results logs reports objects,$(FLOW_WORK)/$(area)/asap7/cre/$(ECO_VARIANT))
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_0_routed.sdc
	cp $(if $(wildcard $(FLOW_RESULTS)/6_final_route.spef),$(FLOW_RESULTS)/6_final_route.spef,$(FLOW_RESULTS)/6_final.spef) \
	  $(ECO_RESULTS)/6_final.spef
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	@$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	@$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-6_final.sdc do-gds
	$(call flow_picture,$(ECO_RESULTS)/6_final.odb,$(FLOW_WORK)/reports/eco.png)
	$(foreach file,$(ECO_FINAL),test -e $(FLOW_RESULTS)/6_final_route.$(file) || \
	  cp -p $(FLOW_RESULTS)/6_final.$(file) $(FLOW_RESULTS)/6_final_route.$(file);)
	$(foreach file,$(ECO_FINAL),cp -p $(ECO_RESULTS)/6_final.$(file) $(FLOW_RESULTS)/6_final.$(file);)

flow-picture:
	$(call flow_picture,$(FLOW_PLACED),$(FLOW_WORK)/reports/place.png)

# Layout picture of a database ($(1)) into $(2), supply nets hidden, drawn without a display
define flow_picture
	mkdir -p -m 700 $(FLOW_WORK)/objects/xdg
	printf '%s\n' 'read_db $(1)' \
	  'save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $(2)' \
	  | QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(FLOW_WORK)/objects/xdg openroad -no_init
	test -s $(2)
endef

# Setup at the slow corner, with placement parasitics and the SDC's derates
flow-timing:
	@printf '%s\n' 'report_tns -digits 1' 'report_wns -digits 1' \
	  'report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1' \
	  'report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1' \
	  'report_check_types -max_slew -max_capacitance -max_fanout -violators' 'exit' \
	  | $(ORFS) FLOW_VARIANT=$(FLOW_VARIANT) GUI_TIMING=1 open_3_place.odb > $(FLOW_WORK)/reports/place_timing.txt 2>&1
	grep -A3 "^tns\|^wns" $(FLOW_WORK)/reports/place_timing.txt

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/cre/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/cre/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/cre/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/cre/$(FLOW_VARIANT)

# CELL COUNT BY MODULE
# A separate synthesis that keeps every module, for the size report only.
flow-count:
	rm -rf $(FLOW_WORK)/results/asap7/cre/count $(FLOW_WORK)/reports/asap7/cre/count
	@$(ORFS) FLOW_VARIANT=count SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth

# FLOORPLAN CHECK
check-floorplan:
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/check_floorplan.py --db $(FLOW_PLACED)

# A spoilt copy of the placed database must fail, each fault under its own check.
check-floorplan-faults:
	mkdir -p $(FLOW_FAULTS)
	FLOORPLAN_GOOD=$(FLOW_PLACED) FLOORPLAN_BAD=$(FLOW_FAULTS)/floorplan_bad.odb \
	  openroad -no_init -exit $(FLOW_ROOT)/tests/faults/floorplan_bad.tcl > $(FLOW_FAULTS)/floorplan_bad.log 2>&1
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/check_floorplan.py --db $(FLOW_FAULTS)/floorplan_bad.odb \
	  > $(FLOW_FAULTS)/check_floorplan.log 2>&1; status=$$?; cat $(FLOW_FAULTS)/check_floorplan.log; \
	  test $$status -eq 1 && \
	  grep -q "^FAIL macro_orientation" $(FLOW_FAULTS)/check_floorplan.log && \
	  grep -q "^FAIL notch_instances" $(FLOW_FAULTS)/check_floorplan.log && \
	  grep -q "^FAIL pin_sides" $(FLOW_FAULTS)/check_floorplan.log
	@echo "check-floorplan-faults: the spoilt database failed as expected"
