PYTHON ?= python3
GATESIM_NETLIST ?= build/flow/results/asap7/cre/base/6_final.v
GATESIM_CHAINS ?= build/flow/reports/asap7/cre/base/scan_chains.txt
GATESIM_SIMULATOR ?= icarus
GATESIM_WORK := build/gatesim
GATESIM_FAULT_CHAIN := 3
GATESIM_FAULT_PORT := lookup_ready

.PHONY: scan-flush xcheck scan-flush-faults xcheck-faults gatesim-netlist

# GATE-LEVEL SIMULATION
scan-flush:
	$(PYTHON) scripts/gatesim/scan_flush.py --netlist $(GATESIM_NETLIST) --chains $(GATESIM_CHAINS) \
	  --simulator $(GATESIM_SIMULATOR) --work $(GATESIM_WORK)/scan-flush

xcheck:
	$(PYTHON) scripts/gatesim/xcheck.py --netlist $(GATESIM_NETLIST) --work $(GATESIM_WORK)/xcheck

# Netlist of a database that has no Verilog yet (a placed or clock-tree stage)
GATESIM_ODB ?= build/flow/results/asap7/cre/base/3_place.odb

gatesim-netlist:
	mkdir -p $(GATESIM_WORK)/odb
	printf '%s\n' 'read_db $(GATESIM_ODB)' 'write_verilog $(GATESIM_WORK)/odb/$(notdir $(GATESIM_ODB:.odb=.v))' \
	  | openroad -no_init > $(GATESIM_WORK)/odb/write_verilog.log 2>&1
	test -s $(GATESIM_WORK)/odb/$(notdir $(GATESIM_ODB:.odb=.v))

# BAD INPUTS
# One chain skips its first flop, so it must come out one flop short while every other chain passes.
scan-flush-faults:
	mkdir -p $(GATESIM_WORK)/faults
	$(PYTHON) scripts/gatesim/faults.py chain --chain $(GATESIM_FAULT_CHAIN) \
	  --netlist $(GATESIM_NETLIST) --out $(GATESIM_WORK)/faults/broken_chain.v
	$(PYTHON) scripts/gatesim/scan_flush.py --netlist $(GATESIM_WORK)/faults/broken_chain.v \
	  --chains $(GATESIM_CHAINS) --simulator $(GATESIM_SIMULATOR) --work $(GATESIM_WORK)/faults/scan-flush \
	  > $(GATESIM_WORK)/faults/scan_flush.log 2>&1; status=$$?; cat $(GATESIM_WORK)/faults/scan_flush.log; \
	  test $$status -eq 1 && \
	  test "$$(grep -c 'FAIL$$' $(GATESIM_WORK)/faults/scan_flush.log)" -eq 1 && \
	  awk '$$1 == "$(GATESIM_FAULT_CHAIN)" && $$5 == "FAIL" && $$4 == $$3 - 1 { found = 1 } END { exit !found }' \
	    $(GATESIM_WORK)/faults/scan_flush.log
	@echo "scan-flush-faults: the broken chain failed one flop short, as expected"

# The reset pin next to the flop behind lookup_ready is left open, so lookup_ready must stay X.
xcheck-faults:
	mkdir -p $(GATESIM_WORK)/faults
	$(PYTHON) scripts/gatesim/faults.py reset --port $(GATESIM_FAULT_PORT) \
	  --netlist $(GATESIM_NETLIST) --out $(GATESIM_WORK)/faults/cut_reset.v
	$(PYTHON) scripts/gatesim/xcheck.py --netlist $(GATESIM_WORK)/faults/cut_reset.v \
	  --work $(GATESIM_WORK)/faults/xcheck > $(GATESIM_WORK)/faults/xcheck.log 2>&1; \
	  status=$$?; cat $(GATESIM_WORK)/faults/xcheck.log; \
	  test $$status -eq 1 && grep -q '^$(GATESIM_FAULT_PORT) .*final x  FAIL$$' $(GATESIM_WORK)/faults/xcheck.log
	@echo "xcheck-faults: $(GATESIM_FAULT_PORT) stayed X with its reset cut, as expected"
