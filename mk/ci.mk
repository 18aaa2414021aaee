SIGNOFF_CONFIG := signoff/cre.toml
CI_PLACED ?= build/flow/results/asap7/cre/base/3_place.odb

.PHONY: ci

# Runs on every landing. Each step stops the run when it fails.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function
	$(MAKE) check-cells-faults
	$(MAKE) place
	$(MAKE) check-cells-synth
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED) -j 8
	$(PYTHON) scripts/check_floorplan.py
