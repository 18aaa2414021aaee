PYTHON ?= python3
CELLS_DIR := build/cells
CELLS_APPROVED := $(CELLS_DIR)/approved.txt
CELLS_SYNTH ?= build/flow/results/asap7/cre/base/1_2_yosys.v
CELLS_FINAL ?= build/flow/results/asap7/cre/base/6_final.v

.PHONY: cells check-cells-synth check-cells check-cells-faults

# APPROVED LIST
cells: $(CELLS_APPROVED)

$(CELLS_APPROVED): scripts/approved_cells.py
	$(PYTHON) scripts/approved_cells.py --out $(CELLS_DIR)

# NETLIST CHECKS
check-cells-synth: $(CELLS_APPROVED)
	$(PYTHON) scripts/check_cells.py $(CELLS_SYNTH)

check-cells: $(CELLS_APPROVED)
	$(PYTHON) scripts/check_cells.py $(CELLS_FINAL)

# BAD INPUTS
# Each bad netlist must fail, and for its own reason, while the clean one passes.
check-cells-faults: $(CELLS_APPROVED)
	$(PYTHON) scripts/check_cells.py tests/faults/cells_baseline.v
	$(PYTHON) scripts/check_cells.py tests/faults/cells_xp33.v > $(CELLS_DIR)/fault_xp33.log 2>&1; \
	  status=$$?; cat $(CELLS_DIR)/fault_xp33.log; \
	  test $$status -eq 1 && grep -q "NAND2xp33_ASAP7_75t_R x1: u_nand" $(CELLS_DIR)/fault_xp33.log
	$(PYTHON) scripts/check_cells.py tests/faults/cells_slvt.v > $(CELLS_DIR)/fault_slvt.log 2>&1; \
	  status=$$?; cat $(CELLS_DIR)/fault_slvt.log; \
	  test $$status -eq 1 && grep -q "SLVT share 50.00% is over 28%" $(CELLS_DIR)/fault_slvt.log
	@echo "check-cells-faults: every bad netlist failed as expected"
