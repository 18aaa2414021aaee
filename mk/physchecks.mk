FLOW_HOME ?= /opt/orfs/flow

PHYS_DIR      := build/physchecks
PHYS_SCRIPTS  := scripts/physchecks
PHYS_VARIANT  ?= base
PHYS_RESULTS   = build/flow/results/asap7/cre/$(PHYS_VARIANT)
PHYS_FINAL_DB  = $(PHYS_RESULTS)/6_final.odb
PHYS_DB       ?= $(PHYS_FINAL_DB)
PHYS_SDC      ?= constraints/cre_func.sdc

# PARASITICS
# The sign-off run leaves its extracted parasitics for each corner. They belong to the final
# database, so they are the default only for it. Without a SPEF the clock check estimates.
PHYS_SIGNOFF_PARASITICS ?= build/signoff/cre/parasitics
PHYS_SPEF_SS ?= $(if $(filter $(PHYS_FINAL_DB),$(PHYS_DB)),$(wildcard $(PHYS_SIGNOFF_PARASITICS)/SS.spef))
PHYS_SPEF_FF ?= $(if $(filter $(PHYS_FINAL_DB),$(PHYS_DB)),$(wildcard $(PHYS_SIGNOFF_PARASITICS)/FF.spef))
PHYS_SPEF_TT ?= $(if $(filter $(PHYS_FINAL_DB),$(PHYS_DB)),$(wildcard $(PHYS_SIGNOFF_PARASITICS)/TT.spef))

# LIBERTY BY CORNER
# The flow's own lists: SS and FF as its repair corners use them (cell libraries of every
# threshold voltage in use, and the macros), TT from the platform's typical set.
PHYS_LIBERTY = $(PHYS_DIR)/liberty

$(PHYS_LIBERTY)/SS.txt: flow/config.mk
	mkdir -p $(PHYS_LIBERTY) $(PHYS_DIR)/orfs
	print=$$(mktemp -d $(PHYS_LIBERTY)/print.XXXXXX) && \
	$(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(PHYS_DIR))/orfs print-SLOW_LIB_FILES print-FAST_LIB_FILES \
	  print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS > $$print/print.txt && \
	sed -n 's/^FAST_LIB_FILES: //p' $$print/print.txt | tr ' ' '\n' | grep . > $$print/FF.txt && \
	sed -n 's/^TC_NLDM_LIB_FILES: //p; s/^ADDITIONAL_LIBS: //p' $$print/print.txt | tr ' ' '\n' | grep . > $$print/TT.txt && \
	sed -n 's/^SLOW_LIB_FILES: //p' $$print/print.txt | tr ' ' '\n' | grep . > $$print/SS.txt && \
	mv $$print/FF.txt $$print/TT.txt $$print/SS.txt $(PHYS_LIBERTY)/ && rm -r $$print

.PHONY: check-utilization check-clocks check-count check-utilization-faults check-clocks-faults check-count-faults \
  count-by-kind count-by-kind-faults

# CHECKS
# The specification's 53% is the starting utilization, so it is judged on the placed database;
# the tree and repair buffers add to it later.
PHYS_PLACED_DB ?= $(PHYS_RESULTS)/3_place.odb
# An ECO names the released placed and final databases here (the check's ECO form).
PHYS_UTILIZATION_ARGS ?=

check-utilization:
	$(PHYS_SCRIPTS)/check_utilization.tcl -db $(PHYS_PLACED_DB) $(PHYS_UTILIZATION_ARGS)

# One OpenSTA session for each corner, so that no latency mixes corners. TT can be added.
PHYS_CLOCK_CORNERS ?= SS FF

check-clocks: $(PHYS_LIBERTY)/SS.txt
	status=0; \
	$(foreach corner,$(PHYS_CLOCK_CORNERS),$(PHYS_SCRIPTS)/check_clocks.tcl -corner $(corner) \
	  -libs $(PHYS_LIBERTY)/$(corner).txt -db $(PHYS_DB) -sdc $(PHYS_SDC) \
	  $(if $(PHYS_SPEF_$(corner)),-spef $(PHYS_SPEF_$(corner))) || status=1;) \
	exit $$status

check-count:
	$(PHYS_SCRIPTS)/check_count.tcl -db $(PHYS_DB) $(if $(PHYS_COUNT_ESTIMATE),-estimate $(PHYS_COUNT_ESTIMATE))

# Placed instances by kind at each stage, for the plan's size figures
PHYS_COUNT_STAGES ?= 3_place 4_cts 5_1_grt 6_final

count-by-kind:
	status=0; \
	for stage in $(PHYS_COUNT_STAGES); do \
	  $(PHYS_SCRIPTS)/count_by_kind.tcl -db $(PHYS_RESULTS)/$$stage.odb || status=1; \
	done; \
	exit $$status

# BAD INPUTS
# Each bad input must fail, and for its own reason. The copies are made from the database under
# check and left in $(PHYS_DIR)/faults.
PHYS_FAULTS = $(PHYS_DIR)/faults

# A core that is the L's bounding rectangle, a limit just under the measured figure, and the ECO
# form with its released placed database missing
check-utilization-faults:
	mkdir -p $(PHYS_FAULTS)
	$(PHYS_SCRIPTS)/faults/rectangle_core.tcl -db $(PHYS_PLACED_DB) -out $(PHYS_FAULTS)/rectangle_core.odb
	$(PHYS_SCRIPTS)/check_utilization.tcl -db $(PHYS_FAULTS)/rectangle_core.odb > $(PHYS_FAULTS)/rectangle_core.log 2>&1; \
	  status=$$?; cat $(PHYS_FAULTS)/rectangle_core.log; \
	  test $$status -eq 1 && grep -q "^FAIL utilization: the core is a rectangle, not the L" $(PHYS_FAULTS)/rectangle_core.log
	$(PHYS_SCRIPTS)/check_utilization.tcl -db $(PHYS_PLACED_DB) -limit 100 > $(PHYS_FAULTS)/utilization_good.log 2>&1; \
	  status=$$?; cat $(PHYS_FAULTS)/utilization_good.log; test $$status -eq 0
	figure=$$(sed -n 's/^PASS utilization: \([0-9.]*\)% of the core L.*/\1/p' $(PHYS_FAULTS)/utilization_good.log); \
	  limit=$$(echo "$$figure - 0.1" | bc); test -n "$$figure" && \
	  { $(PHYS_SCRIPTS)/check_utilization.tcl -db $(PHYS_PLACED_DB) -limit $$limit > $(PHYS_FAULTS)/utilization_limit.log 2>&1; \
	  status=$$?; cat $(PHYS_FAULTS)/utilization_limit.log; \
	  test $$status -eq 1 && grep -q "^FAIL utilization: $$figure% of the core L.*limit $$limit%" $(PHYS_FAULTS)/utilization_limit.log; }
	$(PHYS_SCRIPTS)/check_utilization.tcl -db $(PHYS_PLACED_DB) -released_placed $(PHYS_FAULTS)/no_such.odb \
	  -released_final $(PHYS_PLACED_DB) > $(PHYS_FAULTS)/utilization_eco_missing.log 2>&1; \
	  status=$$?; cat $(PHYS_FAULTS)/utilization_eco_missing.log; \
	  test $$status -eq 1 && grep -q "^FAIL utilization: could not run (no database at" $(PHYS_FAULTS)/utilization_eco_missing.log
	@echo "check-utilization-faults: the three bad inputs failed as expected"

# A chain of buffers ahead of the clk_axi tree, which must make clk_axi late at both corners
check-clocks-faults: $(PHYS_LIBERTY)/SS.txt
	mkdir -p $(PHYS_FAULTS)
	$(PHYS_SCRIPTS)/faults/delayed_clk_axi.tcl -db $(PHYS_DB) -out $(PHYS_FAULTS)/delayed_clk_axi.odb
	for corner in SS FF; do \
	  $(PHYS_SCRIPTS)/check_clocks.tcl -corner $$corner -libs $(PHYS_LIBERTY)/$$corner.txt \
	    -db $(PHYS_FAULTS)/delayed_clk_axi.odb -sdc $(PHYS_SDC) > $(PHYS_FAULTS)/delayed_clk_axi_$$corner.log 2>&1; \
	  status=$$?; cat $(PHYS_FAULTS)/delayed_clk_axi_$$corner.log; \
	  test $$status -eq 1 && grep -Eq "^FAIL clock_latency_difference $$corner: .* registers: \+([3-9][0-9]|[0-9]{3,})\.[0-9] ps" \
	    $(PHYS_FAULTS)/delayed_clk_axi_$$corner.log || exit 1; \
	done
	@echo "check-clocks-faults: the delayed clk_axi tree failed at SS and FF as expected"

# 5,000 extra placed buffers, judged with a tolerance that the database under check just meets
check-count-faults:
	mkdir -p $(PHYS_FAULTS)
	$(PHYS_SCRIPTS)/faults/extra_instances.tcl -db $(PHYS_DB) -out $(PHYS_FAULTS)/extra_instances.odb -count 5000
	$(PHYS_SCRIPTS)/check_count.tcl -db $(PHYS_DB) -tolerance 1000 > $(PHYS_FAULTS)/count_good.log 2>&1; \
	  status=$$?; cat $(PHYS_FAULTS)/count_good.log; test $$status -eq 0
	count=$$(sed -n 's/^PASS instance_count: \([0-9]*\) placed instances.*/\1/p' $(PHYS_FAULTS)/count_good.log); \
	  estimate=$$(sed -n 's/^PASS instance_count: .* the estimate of \([0-9]*\) .*/\1/p' $(PHYS_FAULTS)/count_good.log); \
	  test -n "$$count" && test -n "$$estimate" && \
	  tolerance=$$(echo "scale=3; ($$count + 2500) * 100 / $$estimate - 100" | bc) && \
	  $(PHYS_SCRIPTS)/check_count.tcl -db $(PHYS_DB) -tolerance $$tolerance > $(PHYS_FAULTS)/count_bracket.log 2>&1 && \
	  tail -1 $(PHYS_FAULTS)/count_bracket.log && \
	  { $(PHYS_SCRIPTS)/check_count.tcl -db $(PHYS_FAULTS)/extra_instances.odb -tolerance $$tolerance \
	    > $(PHYS_FAULTS)/extra_instances.log 2>&1; \
	  status=$$?; cat $(PHYS_FAULTS)/extra_instances.log; \
	  test $$status -eq 1 && grep -q "^FAIL instance_count: $$((count + 5000)) placed instances" $(PHYS_FAULTS)/extra_instances.log; }
	@echo "check-count-faults: the extra instances failed as expected"

# A database that is not there, and one with instances that no flow step names
count-by-kind-faults:
	mkdir -p $(PHYS_FAULTS)
	test ! -e $(PHYS_FAULTS)/missing.odb
	$(PHYS_SCRIPTS)/count_by_kind.tcl -db $(PHYS_FAULTS)/missing.odb > $(PHYS_FAULTS)/count_missing.log 2>&1; \
	  status=$$?; cat $(PHYS_FAULTS)/count_missing.log; \
	  test $$status -eq 1 && grep -q "^FAIL count_by_kind: could not run (no database at" $(PHYS_FAULTS)/count_missing.log
	$(PHYS_SCRIPTS)/faults/extra_instances.tcl -db $(PHYS_DB) -out $(PHYS_FAULTS)/unnamed_instances.odb -count 10
	$(PHYS_SCRIPTS)/count_by_kind.tcl -db $(PHYS_FAULTS)/unnamed_instances.odb > $(PHYS_FAULTS)/count_unnamed.log 2>&1; \
	  status=$$?; cat $(PHYS_FAULTS)/count_unnamed.log; \
	  test $$status -eq 1 && grep -q "^FAIL count_by_kind: could not run (10 instances of no known kind, first: extra_buffer_0" \
	    $(PHYS_FAULTS)/count_unnamed.log
	$(PHYS_SCRIPTS)/count_by_kind.tcl -db $(PHYS_DB) > $(PHYS_FAULTS)/count_kinds_good.log 2>&1; \
	  status=$$?; tail -1 $(PHYS_FAULTS)/count_kinds_good.log; test $$status -eq 0
	@echo "count-by-kind-faults: the missing and the unnamed instances failed as expected"
