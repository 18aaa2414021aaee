FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3

# INPUTS
# The routed database of a flow variant and its parasitics. By default these are the flow's own
# final extraction, which uses the sign-off run's rule file and gave the same SPEF as the sign-off
# run on pass 2 but for its date line, so the views are built before the sign-off run that
# compares them. VIEWS_PARASITICS can name a folder of SS, TT and FF SPEF files instead.
VIEWS_VARIANT    ?= $(FLOW_VARIANT)
VIEWS_RESULTS    ?= $(FLOW_WORK)/results/asap7/cre/$(VIEWS_VARIANT)
VIEWS_PARASITICS ?= $(VIEWS_DIR)/parasitics
VIEWS_LIBERTY    ?= $(PHYS_LIBERTY)
VIEWS_SDC        ?= constraints/cre_func.sdc
VIEWS_DB          = $(VIEWS_RESULTS)/6_final.odb

VIEWS_DIR     ?= build/views
VIEWS_LOGS     = $(VIEWS_DIR)/logs
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_SCRIPTS  = flow/views
VIEWS_CORNERS  = SS TT FF
VIEWS_THREADS ?= 4
VIEWS_COMMITTED = views

# Layers that the abstract obstructs: signals on M1 to M7, the supply mesh on M8 and M9
VIEWS_LEF_LAYERS = M1,M2,M3,M4,M5,M6,M7,M8,M9
VIEWS_TECH_LEF   = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_TRACKS     = $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Ports whose timing the views report
VIEWS_REPORT_OUTPUT = victim_valid
VIEWS_REPORT_INPUT  = lookup_valid
VIEWS_REPORT_CLOCK  = clk_core

# OpenROAD sessions, each with its own log, which is shown when the session fails
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_SUMMARY = ^PASS\|^FAIL\|^LEF \|^Pin table\|^Netlist\|^Timing model\|^Hand-off\|^Corner\|^  clk
views_log = > $(VIEWS_LOGS)/$(1) 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1); exit 1; }; \
  grep -h "$(VIEWS_SUMMARY)" $(VIEWS_LOGS)/$(1) || true

# The variables of one corner's session, for a shell loop over $$corner
VIEWS_CORNER_VARIABLES = VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$$corner \
  VIEWS_LIBERTY_LIST=$(VIEWS_LIBERTY)/$$corner.txt VIEWS_SPEF=$(VIEWS_PARASITICS)/$$corner.spef

.PHONY: views views-gds views-lef views-netlist views-spef views-liberty views-sdc views-pins \
  views-update views-faults

# ALL VIEWS
# One step after another, each corner in a session of its own, so that no two sessions share
# the machine.
views:
	$(MAKE) --no-print-directory views-gds
	$(MAKE) --no-print-directory views-netlist
	$(MAKE) --no-print-directory views-lef
	$(MAKE) --no-print-directory views-pins
	$(MAKE) --no-print-directory views-spef
	$(MAKE) --no-print-directory views-liberty
	$(MAKE) --no-print-directory views-sdc
	@echo "views: every view of $(VIEWS_DB) is in $(VIEWS_DIR) and passed its checks"

# GDS
# The flow streams the layout with the platform's layer map. The SRAM abstracts stay empty cells,
# which the top replaces with their layout.
views-gds:
	test -s $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/cre.gds
	$(PYTHON_EXE) $(VIEWS_SCRIPTS)/gds_merge_list.py --gds $(VIEWS_DIR)/cre.gds --out $(VIEWS_DIR)/gds_merge.csv

# NETLISTS
views-netlist:
	mkdir -p $(VIEWS_LOGS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$(VIEWS_DIR)/cre.v VIEWS_NETLIST_PHYSICAL=$(VIEWS_DIR)/cre_physical.v \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_netlists.tcl $(call views_log,netlist.log)

# LEF ABSTRACT
# Written from the database and read back: pins against the flow's netlist, obstructions against
# the die outline in the flow's DEF, and the detailed router's pin access.
views-lef:
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_DIR)/cre.lef \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_lef.tcl $(call views_log,lef.log)
	$(PYTHON) $(VIEWS_SCRIPTS)/check_lef.py --lef $(VIEWS_DIR)/cre.lef --netlist $(VIEWS_RESULTS)/6_final.v \
	  --def $(VIEWS_RESULTS)/6_final.def --layers $(VIEWS_LEF_LAYERS)
	VIEWS_LEF=$(VIEWS_DIR)/cre.lef VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_TRACKS=$(VIEWS_TRACKS) \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_pin_access.tcl $(call views_log,pin_access.log)

views-pins:
	mkdir -p $(VIEWS_LOGS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_PINS=$(VIEWS_DIR)/pins.csv \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_pins.tcl $(call views_log,pins.log)

# PARASITICS
# Copies of the sign-off run's extraction. A SPEF older than the database belongs to an earlier
# layout.
views-spef:
	mkdir -p $(VIEWS_DIR) $(VIEWS_PARASITICS)
	$(if $(filter $(VIEWS_DIR)/parasitics,$(VIEWS_PARASITICS)),for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_PARASITICS)/$$corner.spef || exit 1; done)
	for corner in $(VIEWS_CORNERS); do \
	  test $(VIEWS_PARASITICS)/$$corner.spef -nt $(VIEWS_DB) || { echo "$(VIEWS_PARASITICS)/$$corner.spef is missing or older than $(VIEWS_DB)"; exit 1; }; \
	  cp $(VIEWS_PARASITICS)/$$corner.spef $(VIEWS_DIR)/cre_$$corner.spef || exit 1; \
	done

# TIMING MODELS
# The model's SDC has no driving cell, because write_timing_model would count the clock port's
# driver into every arc.
views-liberty: $(VIEWS_LIBERTY)/SS.txt
	mkdir -p $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $(VIEWS_SDC) > $(VIEWS_WORK)/model.sdc
	test $$(grep -c '^[[:space:]]*set_driving_cell' $(VIEWS_SDC)) -ge 1
	! grep -q set_driving_cell $(VIEWS_WORK)/model.sdc
	mkdir -p $(VIEWS_LOGS)
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_CORNER_VARIABLES) VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_LIB=$(VIEWS_DIR)/cre_$$corner.lib \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_timing_model.tcl $(call views_log,liberty_$$corner.log); \
	done
	$(PYTHON) $(VIEWS_SCRIPTS)/check_liberty.py --netlist $(VIEWS_RESULTS)/6_final.v \
	  --lib $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_DIR)/cre_$(corner).lib) \
	  --output $(VIEWS_REPORT_OUTPUT) --input $(VIEWS_REPORT_INPUT) --clock $(VIEWS_REPORT_CLOCK)

# HAND-OFF SDC
# One for each corner, with the port budgets counted from the clock ports, so that they read
# without the sign-off helpers. Each must time every port as the project's SDC does.
views-sdc: $(VIEWS_LIBERTY)/SS.txt
	mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_CORNER_VARIABLES) VIEWS_PROJECT_SDC=$(VIEWS_SDC) VIEWS_HANDOFF_SDC=$(VIEWS_DIR)/cre_$$corner.sdc \
	    VIEWS_SLACKS=$(VIEWS_WORK)/slacks_$$corner.txt \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/write_sdc.tcl $(call views_log,sdc_$$corner.log); \
	  $(VIEWS_CORNER_VARIABLES) VIEWS_HANDOFF_SDC=$(VIEWS_DIR)/cre_$$corner.sdc \
	    VIEWS_SLACKS=$(VIEWS_WORK)/slacks_$$corner.txt \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_sdc.tcl $(call views_log,check_sdc_$$corner.log); \
	done

# COMMITTED COPIES
# The LEF and the timing models are committed under views/, and sign-off compares them with the
# ones just built.
views-update:
	mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_DIR)/cre.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cre_$(corner).lib) $(VIEWS_COMMITTED)/

# BAD INPUTS
# Each bad view must fail, and for its own reason. The stock abstract obstructs the notch and
# buries the pins on the notch's edges, a spoilt copy of the LEF loses one pin and moves another
# off its edge, an SS model stands in for FF, and the lookup input budget of a hand-off SDC is
# 10 ps off, which moves the setup slack of its 49 ports.
VIEWS_FAULTS = $(VIEWS_DIR)/faults

views-faults:
	mkdir -p $(VIEWS_FAULTS)
	printf '%s\n' 'read_db $(VIEWS_DB)' 'write_abstract_lef -bloat_occupied_layers $(VIEWS_FAULTS)/stock.lef' \
	  | openroad -no_init -no_splash -exit > $(VIEWS_FAULTS)/stock_lef.log 2>&1
	$(PYTHON) $(VIEWS_SCRIPTS)/check_lef.py --lef $(VIEWS_FAULTS)/stock.lef --netlist $(VIEWS_RESULTS)/6_final.v \
	  --def $(VIEWS_RESULTS)/6_final.def --layers $(VIEWS_LEF_LAYERS) > $(VIEWS_FAULTS)/stock_check.log 2>&1; \
	  status=$$?; cat $(VIEWS_FAULTS)/stock_check.log; \
	  test $$status -eq 1 && grep -q "^FAIL lef_notch: .* overlap the notch" $(VIEWS_FAULTS)/stock_check.log && \
	  grep -q "^FAIL lef_supply" $(VIEWS_FAULTS)/stock_check.log
	VIEWS_LEF=$(VIEWS_FAULTS)/stock.lef VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_TRACKS=$(VIEWS_TRACKS) \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_pin_access.tcl > $(VIEWS_FAULTS)/stock_access.log 2>&1; status=$$?; grep "^PASS\|^FAIL" $(VIEWS_FAULTS)/stock_access.log; \
	  test $$status -eq 1 && grep -q "^FAIL lef_pin_access: .*DRT-0073" $(VIEWS_FAULTS)/stock_access.log
	$(PYTHON) $(VIEWS_SCRIPTS)/spoil_lef.py --lef $(VIEWS_DIR)/cre.lef --out $(VIEWS_FAULTS)/spoilt.lef \
	  --remove victim_valid --move dma_valid
	$(PYTHON) $(VIEWS_SCRIPTS)/check_lef.py --lef $(VIEWS_FAULTS)/spoilt.lef --netlist $(VIEWS_RESULTS)/6_final.v \
	  --def $(VIEWS_RESULTS)/6_final.def --layers $(VIEWS_LEF_LAYERS) > $(VIEWS_FAULTS)/spoilt_check.log 2>&1; \
	  status=$$?; cat $(VIEWS_FAULTS)/spoilt_check.log; \
	  test $$status -eq 1 && grep -q "^FAIL lef_pins: .*missing: victim_valid" $(VIEWS_FAULTS)/spoilt_check.log && \
	  grep -q "^FAIL lef_pin_edges: .*dma_valid .* does not touch the outline" $(VIEWS_FAULTS)/spoilt_check.log
	cp $(VIEWS_DIR)/cre_SS.lib $(VIEWS_FAULTS)/cre_FF.lib
	$(PYTHON) $(VIEWS_SCRIPTS)/check_liberty.py --netlist $(VIEWS_RESULTS)/6_final.v \
	  --lib SS=$(VIEWS_DIR)/cre_SS.lib FF=$(VIEWS_FAULTS)/cre_FF.lib \
	  --output $(VIEWS_REPORT_OUTPUT) --input $(VIEWS_REPORT_INPUT) --clock $(VIEWS_REPORT_CLOCK) \
	  > $(VIEWS_FAULTS)/liberty_check.log 2>&1; status=$$?; cat $(VIEWS_FAULTS)/liberty_check.log; \
	  test $$status -eq 1 && grep -q "^FAIL liberty_corners SS FF: .* 0 changed" $(VIEWS_FAULTS)/liberty_check.log
	awk '/^set_input_delay -clock clk_core -max .*lookup_valid/ && !done { $$5 = sprintf("%.1f", $$5 + 10); done = 1 } \
	  { print }' $(VIEWS_DIR)/cre_SS.sdc > $(VIEWS_FAULTS)/cre_SS.sdc
	! cmp -s $(VIEWS_DIR)/cre_SS.sdc $(VIEWS_FAULTS)/cre_SS.sdc
	corner=SS; $(VIEWS_CORNER_VARIABLES) VIEWS_HANDOFF_SDC=$(VIEWS_FAULTS)/cre_SS.sdc \
	  VIEWS_SLACKS=$(VIEWS_WORK)/slacks_SS.txt $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_sdc.tcl \
	  > $(VIEWS_FAULTS)/sdc_check.log 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL" $(VIEWS_FAULTS)/sdc_check.log; \
	  test $$status -eq 1 && grep -q "^FAIL sdc_handoff SS: 49 port slacks differ" $(VIEWS_FAULTS)/sdc_check.log
	@echo "views-faults: every bad view failed as expected"
