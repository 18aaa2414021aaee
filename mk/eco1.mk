# ECO 1
# The patched copy holds the released RTL, testbench, models and cases with the patches of eco/
# applied. Its design description names the copy's files.
ECO1_DIR      = build/eco1
ECO1_SRC      = $(ECO1_DIR)/src
ECO1_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO1_COPIED   = rtl tb sim tests model formal doc design.json
ECO1_SYNTH    = eco1_synth
ECO1_SYNTH_RESULTS = $(FLOW_WORK)/results/asap7/cre/$(ECO1_SYNTH)

.PHONY: eco1-copy eco1-synth

eco1-copy:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	$(foreach patch,$(ECO1_PATCHES),patch -p1 -s -d $(ECO1_SRC) < $(patch) &&) true
	$(PYTHON_EXE) scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $(ECO1_DIR)/design.json

# SYNTHESIS
# The patched RTL with the released settings. It is the netlist that equivalence compares the
# ECO's layout with, and the source of the ECO's new cells.
eco1-synth: eco1-copy $(FLOW_CELLS)
	rm -rf $(foreach area,results logs reports objects,$(FLOW_WORK)/$(area)/asap7/cre/$(ECO1_SYNTH))
	@$(ORFS) FLOW_VARIANT=$(ECO1_SYNTH) \
	  VERILOG_FILES="$$(ls $(abspath $(ECO1_SRC))/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" synth
	test -s $(ECO1_SYNTH_RESULTS)/1_2_yosys.v

# PATCH
# The released database after its ECO stage is the start. Its netlist and the new synthesis give
# the cells to take out and put in, proved equal where the released logic stays.
ECO1_VARIANT  = eco1
ECO1_RESULTS  = $(FLOW_WORK)/results/asap7/cre/$(ECO1_VARIANT)
ECO1_REPORTS  = $(FLOW_WORK)/reports/asap7/cre/$(ECO1_VARIANT)
ECO1_LOGS     = $(FLOW_WORK)/logs/asap7/cre/$(ECO1_VARIANT)
ECO1_START    = $(ECO_RESULTS)/6_final.odb
ECO1_PATCH    = $(ECO1_DIR)/patch.json
# The detailed route is most of the ECO's time; it runs alone, at the flow's route thread count.
ECO1_THREADS ?= $(FLOW_ROUTE_CORES)
# The patch needs NumPy and python-sat.
ECO1_PYTHON  ?= python3

.PHONY: eco1-patch eco1-patch-faults eco1-apply eco1-route eco1-fill eco1-fill-check eco1-finish eco1

# physchecks.mk, which names the liberty list, is read after this file.
.SECONDEXPANSION:
eco1-patch: $$(PHYS_LIBERTY)/SS.txt
	$(ECO1_PYTHON) scripts/eco_patch.py --old $(ECO_RESULTS)/6_final.v --new $(ECO1_SYNTH_RESULTS)/1_2_yosys.v \
	  --liberty $(PHYS_LIBERTY)/SS.txt --out $(ECO1_PATCH) > $(ECO1_DIR)/patch.log 2>&1; \
	  status=$$?; cat $(ECO1_DIR)/patch.log; exit $$status

# PLACE AND ROUTE
# The apply script's inputs besides the patch: the released database, its extraction and SDC, both repair
# corners' Liberty lists and the flow's withheld cells
ECO1_APPLY_ENV = ECO1_START=$(ECO1_START) ECO1_SPEF=$(ECO_RESULTS)/6_final.spef ECO1_THREADS=$(ECO1_THREADS) \
  ECO1_SDC=$(ECO_RESULTS)/6_1_fill.sdc ECO1_PYTHON=$(ECO1_PYTHON) \
  ECO1_SLOW_LIBS=$(PHYS_LIBERTY)/SS.txt ECO1_FAST_LIBS=$(PHYS_LIBERTY)/FF.txt \
  ECO1_DONT_USE="$(FLOW_DONT_USE)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# The patch on the released database, with new cells in free sites and the changed nets routed
# incrementally. Its result is the new variant's filled database.
eco1-apply: $$(PHYS_LIBERTY)/SS.txt
	rm -rf $(foreach area,results logs reports objects,$(FLOW_WORK)/$(area)/asap7/cre/$(ECO1_VARIANT))
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	ECO1_PATCH=$(ECO1_PATCH) ECO1_OUT=$(ECO1_RESULTS)/6_0_placed.odb ECO1_REPORTS=$(ECO1_REPORTS) \
	  $(ECO1_APPLY_ENV) \
	  openroad -no_init -no_splash -exit flow/eco1/apply.tcl > $(ECO1_LOGS)/6_0_apply.log 2>&1; \
	  status=$$?; grep '^ECO1\|ERROR' $(ECO1_LOGS)/6_0_apply.log; exit $$status
	$(MAKE) --no-print-directory eco1-route

# The placed database of the route, and its log's stem: the first placement's, or a repair round's
ECO1_ROUTE_IN  ?= $(ECO1_RESULTS)/6_0_placed.odb
ECO1_ROUTE_LOG ?= $(ECO1_LOGS)/6_0_route.log

eco1-route:
	ECO1_PLACED=$(ECO1_ROUTE_IN) ECO1_OUT=$(ECO1_RESULTS)/6_1_fill.odb \
	  ECO1_REPORTS=$(ECO1_REPORTS) ECO1_THREADS=$(ECO1_THREADS) ECO1_LOG=$(ECO1_ROUTE_LOG) \
	  openroad -no_init -no_splash -exit flow/eco1/route.tcl > $(ECO1_ROUTE_LOG) 2>&1; \
	  status=$$?; grep '^ECO1\|ERROR' $(ECO1_ROUTE_LOG); exit $$status
	$(MAKE) --no-print-directory eco1-fill

# Fill in every empty site of the routed ECO (the removed cells' holes among them). The final
# report reads the released constraints beside the database.
eco1-fill:
	ECO1_IN=$(ECO1_RESULTS)/6_1_fill.odb ECO1_OUT=$(ECO1_RESULTS)/6_1_fill.odb ECO1_THREADS=$(ECO1_THREADS) \
	  openroad -no_init -no_splash -exit flow/eco1/fill.tcl > $(ECO1_LOGS)/6_0_fill.log 2>&1; \
	  status=$$?; grep '^ECO1\|ERROR' $(ECO1_LOGS)/6_0_fill.log; exit $$status
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc

# On release 1.0's final database, whose rows are full, the fill step must find no gap.
eco1-fill-check:
	ECO1_IN=$(ECO1_START) ECO1_OUT=$(ECO1_DIR)/fill-check.odb ECO1_THREADS=$(ECO1_THREADS) ECO1_FILL_EXPECT_NONE=1 \
	  openroad -no_init -no_splash -exit flow/eco1/fill.tcl > $(ECO1_DIR)/fill-check.log 2>&1; \
	  status=$$?; grep '^ECO1\|ERROR' $(ECO1_DIR)/fill-check.log; rm -f $(ECO1_DIR)/fill-check.odb; exit $$status

# REPAIR AND FINISH
# Extraction of the patched layout, then the released ECO stage's own repair on it, with its
# margins, and the final report, netlist, parasitics and GDS.
eco1-finish:
	@$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report
	cp $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_0_routed.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_0_routed.sdc
	@$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(ECO1_RESULTS)/6_1_fill.odb
	@$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report do-6_final.sdc do-gds
	$(call flow_picture,$(ECO1_RESULTS)/6_final.odb,$(FLOW_WORK)/reports/eco1.png)

# A second repair round on the routed ECO's own extraction, then its route, fill and finish
.PHONY: eco1-round2

eco1-round2:
	$(ECO1_APPLY_ENV) ECO1_IN=$(ECO1_RESULTS)/6_final.odb ECO1_SPEF=$(ECO1_RESULTS)/6_final.spef \
	  ECO1_OUT=$(ECO1_RESULTS)/6_2_placed.odb ECO1_REPORTS=$(ECO1_REPORTS) \
	  openroad -no_init -no_splash -exit flow/eco1/resize.tcl > $(ECO1_LOGS)/6_2_resize.log 2>&1; \
	  status=$$?; grep '^ECO1\|ERROR' $(ECO1_LOGS)/6_2_resize.log; exit $$status
	$(MAKE) --no-print-directory eco1-route ECO1_ROUTE_IN=$(ECO1_RESULTS)/6_2_placed.odb \
	  ECO1_ROUTE_LOG=$(ECO1_LOGS)/6_2_route.log
	$(MAKE) --no-print-directory eco1-finish

eco1: eco1-synth eco1-patch eco1-apply eco1-finish

# RELEASE 1.0
# Each stage's database of a rebuild must hold what the release run's did. The databases differ
# in the order of some internal lists from run to run (5_1_grt of a rebuild, by 32 bytes), so the
# digest is of their content in a fixed order: instances, nets with pins and wires, ports, die.
RELEASE_DIGESTS = runs/release-1.0.digest
RELEASE_WORK    = $(ECO1_DIR)/release

.PHONY: release-1.0-check release-1.0-check-faults

release-1.0-check:
	@$(call release_check,$(RELEASE_DIGESTS))

# A list with one digest changed must fail.
release-1.0-check-faults:
	mkdir -p $(RELEASE_WORK)
	awk 'NR == 3 { $$1 = "0000000000000000000000000000000000000000" } { print $$1 "  " $$2 }' $(RELEASE_DIGESTS) > $(RELEASE_WORK)/spoilt.digest
	! cmp -s $(RELEASE_DIGESTS) $(RELEASE_WORK)/spoilt.digest
	( $(call release_check,$(RELEASE_WORK)/spoilt.digest) ) > $(RELEASE_WORK)/spoilt.log 2>&1; status=$$?; \
	  cat $(RELEASE_WORK)/spoilt.log; test $$status -ne 0 && grep -q '^FAIL .*3_place.odb' $(RELEASE_WORK)/spoilt.log
	@echo "release-1.0-check-faults: the spoilt list failed as expected"

define release_check
	mkdir -p $(RELEASE_WORK); status=0; \
	while read digest path; do \
	  DIGEST_DB=$$path DIGEST_OUT=$(RELEASE_WORK)/content.txt \
	    openroad -no_init -no_splash -exit flow/eco1/digest.tcl > $(RELEASE_WORK)/digest.log 2>&1 \
	    || { echo "FAIL $$path: no content digest"; status=1; continue; }; \
	  actual=$$(sha1sum < $(RELEASE_WORK)/content.txt | cut -d' ' -f1); \
	  if [ "$$actual" = "$$digest" ]; then echo "PASS $$path"; else echo "FAIL $$path: $$actual, release $$digest"; status=1; fi; \
	done < $(1); exit $$status
endef

# VIEWS OF 1.1
# The LEF abstract must equal the released one; the timing models, netlists, parasitics, hand-off
# SDC and GDS are 1.1's own.
ECO1_VIEWS = $(ECO1_DIR)/views

.PHONY: eco1-views eco1-views-update

eco1-views:
	$(MAKE) --no-print-directory views VIEWS_VARIANT=$(ECO1_VARIANT) VIEWS_DIR=$(ECO1_VIEWS)

eco1-views-update:
	mkdir -p views/1.1
	cp $(foreach corner,$(VIEWS_CORNERS),$(ECO1_VIEWS)/cre_$(corner).lib) views/1.1/

# SIGN-OFF OF 1.1
ECO1_CONFIG  = signoff/cre_eco1.toml
ECO1_SIGNOFF = build/signoff-results/eco1
ECO1_SIGNOFF_LOG = $(ECO1_SIGNOFF)/signoff-run.log

# The own checks on the ECO's results. The placed count is the released one with the patch's
# cells added and removed; utilization is the released placed figure with the change's cells.
RELEASE_PLACED = 71105
# Release 1.0's placed database, the base of the utilization check's ECO form
RELEASE_PLACED_DB = $(FLOW_WORK)/results/asap7/cre/base/3_place.odb
ECO1_COUNT = $(shell $(PYTHON_EXE) -c 'import json; p = json.load(open("$(ECO1_PATCH)")); \
  print($(RELEASE_PLACED) - len(p["removed"]) + len(p["cells"]) + len(p["flops"]))' 2>/dev/null)
ECO1_OWN_VARIABLES = CELLS_FINAL=$(ECO1_RESULTS)/6_final.v CELLS_SYNTH=$(ECO1_SYNTH_RESULTS)/1_2_yosys.v \
  GATESIM_NETLIST=$(ECO1_RESULTS)/6_final.v GATESIM_CHAINS=$(ECO1_REPORTS)/scan_chains.txt \
  PHYS_VARIANT=$(ECO1_VARIANT) PHYS_PLACED_DB=$(ECO1_RESULTS)/6_final.odb \
  PHYS_SIGNOFF_PARASITICS=build/signoff/cre_eco1/parasitics \
  VIEWS_VARIANT=$(ECO1_VARIANT) VIEWS_DIR=$(ECO1_VIEWS) \
  PHYS_UTILIZATION_ARGS='-released_placed $(RELEASE_PLACED_DB) -released_final $(ECO1_START)'

.PHONY: signoff-eco1 signoff-eco1-run signoff-eco1-own signoff-eco1-own-faults signoff-eco1-summary \
  release-1.0

signoff-eco1-run:
	mkdir -p $(ECO1_SIGNOFF)
	rm -f $(ECO1_SIGNOFF_LOG)
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --record > $(ECO1_SIGNOFF_LOG) 2>&1; \
	  status=$$?; cat $(ECO1_SIGNOFF_LOG); exit $$status

signoff-eco1-own signoff-eco1-own-faults:
	mkdir -p $(ECO1_SIGNOFF)
	@rm -f $(ECO1_SIGNOFF)/$@.txt; failed=""; \
	for target in $(if $(filter signoff-eco1-own,$@),$(SIGNOFF_OWN) release-1.0-check,$(SIGNOFF_OWN_FAULTS) release-1.0-check-faults); do \
	  if $(MAKE) --no-print-directory $$target $(ECO1_OWN_VARIABLES) PHYS_COUNT_ESTIMATE=$(ECO1_COUNT); then \
	    result=PASS; else result=FAIL; failed="$$failed $$target"; fi; \
	  echo "$$result $$target" >> $(ECO1_SIGNOFF)/$@.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: every one passed"

signoff-eco1-summary:
	@$(MAKE) --no-print-directory signoff-summary SIGNOFF_LOG=$(ECO1_SIGNOFF_LOG) SIGNOFF_RESULTS=$(ECO1_SIGNOFF) \
	  SIGNOFF_LISTS="signoff-eco1-own-faults signoff-eco1-own"

# Release 1.0's final database: kept where the build folder already holds the released content,
# built with make signoff's stages where it does not.
release-1.0:
	if $(MAKE) --no-print-directory release-1.0-check; then \
	  echo "release-1.0: the build folder holds release 1.0's databases"; \
	else \
	  $(MAKE) synth && $(MAKE) grt && $(MAKE) route FLOW_CORES=$(FLOW_ROUTE_CORES) && $(MAKE) finish && \
	  $(MAKE) eco FLOW_CORES=$(FLOW_ROUTE_CORES) && $(MAKE) --no-print-directory release-1.0-check; \
	fi

# WHOLE PASS OF 1.1
# Release 1.0's database, proved to be the released one, then the ECO, the 1.1 views, the
# sign-off run of cre_eco1 and the own checks on the ECO's results.
signoff-eco1:
	$(MAKE) release-1.0
	$(MAKE) eco1
	$(MAKE) eco1-views
	@status=0; \
	$(MAKE) signoff-eco1-run || status=1; \
	$(MAKE) signoff-eco1-own-faults || status=1; \
	$(MAKE) signoff-eco1-own || status=1; \
	$(MAKE) --no-print-directory signoff-eco1-summary || status=1; \
	exit $$status

# THE NEW TEST ON 1.0
# The clear-order run on release 1.0's RTL, with only the testbench patch applied, must fail and
# name a clear that was passed over and a hit that kept the write cycle of an unchanged row.
ECO1_OLD_SRC = $(ECO1_DIR)/src-1.0
# The run's own log: the compiled bench holds the message texts too.
ECO1_OLD_LOG = 'build/signoff/eco1-bench-1.0/bench/run.test=races,seed=2,clear_order.log'

.PHONY: eco1-bench-1.0

eco1-bench-1.0:
	rm -rf $(ECO1_OLD_SRC)
	mkdir -p $(ECO1_OLD_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_OLD_SRC)/
	patch -p1 -s -d $(ECO1_OLD_SRC) < eco/tb.patch
	$(PYTHON_EXE) scripts/eco_design.py $(ECO1_OLD_SRC)/design.json $(ECO1_OLD_SRC) > $(ECO1_DIR)/design-1.0.json
	sed 's|build/eco1/design.json|build/eco1/design-1.0.json|' $(ECO1_CONFIG) > $(ECO1_DIR)/cre_eco1_rtl10.toml
	signoff run $(ECO1_DIR)/cre_eco1_rtl10.toml --only bench --out build/signoff/eco1-bench-1.0 -j 4 \
	  > $(ECO1_DIR)/bench-1.0.log 2>&1; status=$$?; tail -5 $(ECO1_DIR)/bench-1.0.log; \
	  test $$status -ne 0 && grep -q "^ERROR edge [0-9]*: clear order: .*passed over" $(ECO1_OLD_LOG) && \
	  grep -q "^ERROR edge [0-9]*: clear order: .*changed nothing.*kept its write cycle" $(ECO1_OLD_LOG)
	@echo "eco1-bench-1.0: the clear-order run fails on release 1.0's RTL as expected"

# TRIAL
# One buffer on the D net of a write-candidate register, through the same place and route stages
# as the patch, to time them on a change of one cell.
ECO1_TRIAL = $(ECO1_DIR)/trial
ECO1_TRIAL_REGISTER = u_pin_table.candidate_valid[0]$$_SDFF_PN0_

.PHONY: eco1-trial

eco1-trial: $$(PHYS_LIBERTY)/SS.txt
	rm -rf $(ECO1_TRIAL)
	mkdir -p $(ECO1_TRIAL)
	$(PYTHON_EXE) scripts/eco_trial_patch.py --old $(ECO_RESULTS)/6_final.v --register '$(ECO1_TRIAL_REGISTER)' \
	  --out $(ECO1_TRIAL)/patch.json
	ECO1_PATCH=$(ECO1_TRIAL)/patch.json ECO1_OUT=$(ECO1_TRIAL)/placed.odb ECO1_REPORTS=$(ECO1_TRIAL) \
	  $(ECO1_APPLY_ENV) \
	  openroad -no_init -no_splash -exit flow/eco1/apply.tcl > $(ECO1_TRIAL)/apply.log 2>&1
	ECO1_PLACED=$(ECO1_TRIAL)/placed.odb ECO1_OUT=$(ECO1_TRIAL)/routed.odb \
	  ECO1_REPORTS=$(ECO1_TRIAL) ECO1_THREADS=$(ECO1_THREADS) ECO1_LOG=$(ECO1_TRIAL)/route.log \
	  openroad -no_init -no_splash -exit flow/eco1/route.tcl > $(ECO1_TRIAL)/route.log 2>&1
	grep -h '^ECO1' $(ECO1_TRIAL)/apply.log $(ECO1_TRIAL)/route.log

# PICTURE
# The placed ECO with its cells marked, drawn with ImageMagick.
ECO1_PICTURE_DB ?= $(ECO1_RESULTS)/6_0_placed.odb

.PHONY: eco1-picture

eco1-picture:
	PICTURE_DB=$(ECO1_PICTURE_DB) PICTURE_WIDTH=900 PICTURE_MVG=$(ECO1_DIR)/picture.mvg \
	  openroad -no_init -no_splash -exit flow/eco1/picture.tcl
	convert -background white mvg:$(ECO1_DIR)/picture.mvg $(ECO1_DIR)/eco1_placed.png

# A patch cut off after one round must fail and say so, not write a partial patch as good.
eco1-patch-faults: $$(PHYS_LIBERTY)/SS.txt
	$(ECO1_PYTHON) scripts/eco_patch.py --old $(ECO_RESULTS)/6_final.v --new $(ECO1_SYNTH_RESULTS)/1_2_yosys.v \
	  --liberty $(PHYS_LIBERTY)/SS.txt --out $(ECO1_DIR)/patch_one_round.json --rounds 1 \
	  > $(ECO1_DIR)/patch_one_round.log 2>&1; status=$$?; tail -1 $(ECO1_DIR)/patch_one_round.log; \
	  test $$status -eq 1 && grep -q "^error: the patch did not converge" $(ECO1_DIR)/patch_one_round.log
	@echo "eco1-patch-faults: the cut-off patch failed as expected"
