# VERIFICATION AND SIGN-OFF
SIGNOFF_CONFIG := signoff/saffron_dbg.toml
SIGNOFF_OUT := build/signoff
SYSTEM_PYTHON := /usr/bin/python3

.PHONY: ci ci-bench bench mbist-test signoff level-signoff

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench

mbist-test:
	$(SYSTEM_PYTHON) tests/mbist/run.py --jobs 4

# The three parts run side by side, each part's output kept together.
ci:
	$(MAKE) -j 3 -k --output-sync=recurse ci-bench ci-flow compact-ci-flow

ci-bench: bench mbist-test

# FULL SIGN-OFF
# Rebuilds every level from the RTL to the GDS, runs the sign-off command, then the project's
# own checks on the final netlist. Each own check runs even when an earlier one fails. The
# compact level (flow/compact.mk) is built beside it.
FINAL_NETLIST := $(BACKEND_DIR)/final.v

# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run.
SIGNOFF_RECORD :=

signoff:
	$(MAKE) -j 2 -k --output-sync=recurse level-signoff compact-signoff

level-signoff: backend views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/saffron_dbg || status=1; \
	$(SYSTEM_PYTHON) signoff/scripts/clock_gating.py $(FINAL_NETLIST) || status=1; \
	$(SYSTEM_PYTHON) signoff/scripts/xprop_sim.py $(FINAL_NETLIST) || status=1; \
	$(SYSTEM_PYTHON) signoff/scripts/scan_shift_sim.py $(FINAL_NETLIST) || status=1; \
	$(SYSTEM_PYTHON) signoff/scripts/power_workloads.py $(BACKEND_DIR)/final.odb --spef $(BACKEND_DIR)/final.spef --signoff-report $(SIGNOFF_OUT)/saffron_dbg/report.json || status=1; \
	$(SYSTEM_PYTHON) scripts/clock_tree_report.py $(BACKEND_DIR) || status=1; \
	$(OPENROAD) -python scripts/spare_report.py $(BACKEND_DIR)/final.odb || status=1; \
	$(MAKE) check-clock-slew || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) checksums || status=1; \
	exit $${status:-0}
