# COMPACT DERIVATIVE
# Included by the top Makefile last. The compact level runs this Makefile again with its own
# folders, sign-off configuration and settings file. The other level's folders are left alone.
COMPACT_DIR := build/compact
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_CONFIG := signoff/saffron_dbg_compact.toml
COMPACT_SIGNOFF_OUT := $(SIGNOFF_OUT)/saffron_dbg_compact
COMPACT_BACKEND := $(COMPACT_DIR)/backend
COMPACT_MAKE = $(MAKE) LEVEL_CONFIG=$(COMPACT_SETTINGS) FLOW_DIR=$(COMPACT_DIR)/flow \
  BACKEND_DIR=$(COMPACT_BACKEND) VIEWS_DIR=$(COMPACT_DIR)/views SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
  SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) CHECKSUMS=$(COMPACT_DIR)/checksums.txt \
  PLACED_IMAGE=runs/compact_placed.png ROUTED_IMAGE=runs/compact_routed.png BANK_CORRELATION_KEY=compact_bank_correlation

.PHONY: compact-place compact-ci-flow compact-global-route compact-backend compact-views compact-image compact-signoff

ifeq ($(LEVEL_CONFIG),)

# PLACEMENT
# Synthesis to placement, the reports, the picture, the floorplan check and a global route of
# the placement.
compact-place:
	$(COMPACT_MAKE) all route-estimate

compact-ci-flow:
	$(COMPACT_MAKE) ci-flow

# BACK END AND VIEWS
compact-global-route:
	$(COMPACT_MAKE) global-route

compact-backend:
	$(COMPACT_MAKE) backend

compact-views: compact-backend
	$(COMPACT_MAKE) views

compact-image: compact-backend
	$(COMPACT_MAKE) runs/compact_routed.png

# SIGN-OFF OF THE COMPACT LEVEL
# The sign-off command and then every own check of release 1.2, each on this level's folders.
# Each check runs even when an earlier one fails.
compact-signoff: compact-views
	$(SIGNOFF) run $(COMPACT_CONFIG) -j 8 $(SIGNOFF_RECORD) --out $(COMPACT_SIGNOFF_OUT) || status=1; \
	$(SYSTEM_PYTHON) signoff/scripts/clock_gating.py $(COMPACT_BACKEND)/final.v || status=1; \
	$(SYSTEM_PYTHON) signoff/scripts/xprop_sim.py $(COMPACT_BACKEND)/final.v --folder $(COMPACT_DIR)/own_scripts/xprop || status=1; \
	$(SYSTEM_PYTHON) signoff/scripts/scan_shift_sim.py $(COMPACT_BACKEND)/final.v --folder $(COMPACT_DIR)/own_scripts/scan_shift || status=1; \
	$(SYSTEM_PYTHON) signoff/scripts/power_workloads.py $(COMPACT_BACKEND)/final.odb --spef $(COMPACT_BACKEND)/final.spef \
	  --config $(COMPACT_CONFIG) --folder $(COMPACT_DIR)/power \
	  --signoff-report $(COMPACT_SIGNOFF_OUT)/report.json || status=1; \
	$(SYSTEM_PYTHON) scripts/clock_tree_report.py $(COMPACT_BACKEND) --power $(COMPACT_DIR)/power || status=1; \
	FLOW_LEVEL_CONFIG=$(COMPACT_SETTINGS) $(OPENROAD) -python scripts/spare_report.py $(COMPACT_BACKEND)/final.odb || status=1; \
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(COMPACT_BACKEND)/final.gds || status=1; \
	$(COMPACT_MAKE) check-clock-slew || status=1; \
	$(COMPACT_MAKE) bank-correlation || status=1; \
	$(SYSTEM_PYTHON) scripts/check_views.py $(COMPACT_DIR)/views --backend $(COMPACT_BACKEND) --signoff $(COMPACT_SIGNOFF_OUT) \
	  --signoff-config $(COMPACT_CONFIG) || status=1; \
	$(COMPACT_MAKE) checksums || status=1; \
	exit $${status:-0}

endif
