SIGNOFF_JOBS ?= 8

# Threads of the detailed route. The stages before it run with FLOW_CORES; each count is fixed so
# that a pass repeats exactly. The route needs the machine to itself (about 30 GB).
FLOW_ROUTE_CORES ?= 14

.PHONY: signoff signoff-run signoff-own signoff-own-faults

# WHOLE PASS
# From an empty build folder: synthesis through GDS, the ECO on extracted parasitics, the hand-off
# views, the sign-off run in both modes with its figures recorded, then the bad inputs of the
# project's own checks and the checks themselves.
# Each step stops the pass when it fails.
signoff:
	$(MAKE) synth
	$(MAKE) grt
	$(MAKE) route FLOW_CORES=$(FLOW_ROUTE_CORES)
	$(MAKE) finish
	$(MAKE) eco FLOW_CORES=$(FLOW_ROUTE_CORES)
	$(MAKE) views
	$(MAKE) signoff-run
	$(MAKE) signoff-own-faults
	$(MAKE) signoff-own

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# OWN CHECKS
# Run one after another and all of them, so that one miss does not hide the next.
SIGNOFF_OWN = check-cells scan-flush xcheck check-utilization check-clocks check-count

signoff-own:
	@failed=""; for target in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own: failed:$$failed"; exit 1; fi; \
	echo "signoff-own: every own check passed"

signoff-own-faults: check-cells-faults scan-flush-faults xcheck-faults check-utilization-faults \
  check-clocks-faults check-count-faults
