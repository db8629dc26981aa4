# BACK END
# Included by the top Makefile, whose FLOW_DIR, STAMP, OPENROAD, KLAYOUT_PYTHON, FLOW_COMMON
# and SDC_FILES it uses. Each stage reads the previous checkpoint and is redone when the
# content of its inputs changes.
BACKEND_DIR := build/backend
BACKEND_STAMPS := $(BACKEND_DIR)/stamps
BACKEND_LOGS := $(BACKEND_DIR)/logs
BACKEND_COMMON := flow/backend.tcl $(FLOW_COMMON)
MODE_SDC := constraints/func.sdc constraints/ports.sdc constraints/crossings.sdc

export BACKEND_DIR

.PHONY: backend stitch cts cts-shift global-route route eco final bank-correlation check-topmetal2 check-clock-slew

backend: final check-topmetal2

$(BACKEND_LOGS) $(BACKEND_STAMPS):
	mkdir -p $@

# SCAN STITCHING
stitch: $(BACKEND_DIR)/scan_stitch.odb

$(BACKEND_STAMPS)/scan_stitch.sha: $(FLOW_DIR)/placed.odb FORCE | $(BACKEND_STAMPS)
	$(STAMP) $@ $< flow/scan_stitch.tcl $(BACKEND_COMMON) $(call config,SCAN) $(MODE_SDC)

$(BACKEND_DIR)/scan_stitch.odb: $(BACKEND_STAMPS)/scan_stitch.sha | $(BACKEND_LOGS)
	$(OPENROAD) flow/scan_stitch.tcl > $(BACKEND_LOGS)/scan_stitch.log

# CLOCK TREES
cts: $(BACKEND_DIR)/cts.odb

$(BACKEND_STAMPS)/cts.sha: $(BACKEND_DIR)/scan_stitch.odb FORCE | $(BACKEND_STAMPS)
	$(STAMP) $@ $< flow/cts.tcl $(BACKEND_COMMON) $(MODE_SDC)

$(BACKEND_DIR)/cts.odb: $(BACKEND_STAMPS)/cts.sha | $(BACKEND_LOGS)
	$(OPENROAD) flow/cts.tcl > $(BACKEND_LOGS)/cts.log

cts-shift: $(BACKEND_DIR)/cts_shift.odb

$(BACKEND_STAMPS)/cts_shift.sha: $(BACKEND_DIR)/cts.odb FORCE | $(BACKEND_STAMPS)
	$(STAMP) $@ $< flow/cts_shift.tcl $(BACKEND_COMMON) constraints/shift.sdc constraints/ports.sdc constraints/crossings.sdc

$(BACKEND_DIR)/cts_shift.odb: $(BACKEND_STAMPS)/cts_shift.sha | $(BACKEND_LOGS)
	$(OPENROAD) flow/cts_shift.tcl > $(BACKEND_LOGS)/cts_shift.log

# ROUTING
global-route: $(BACKEND_DIR)/global_route.odb

$(BACKEND_STAMPS)/global_route.sha: $(BACKEND_DIR)/cts_shift.odb FORCE | $(BACKEND_STAMPS)
	$(STAMP) $@ $< flow/global_route.tcl flow/route_parasitics.tcl $(call config,GLOBAL\ ROUTE) $(call config,PLACEMENT) $(BACKEND_COMMON) $(MODE_SDC)

$(BACKEND_DIR)/global_route.odb: $(BACKEND_STAMPS)/global_route.sha | $(BACKEND_LOGS)
	$(OPENROAD) flow/global_route.tcl > $(BACKEND_LOGS)/global_route.log

# Detailed routing takes about an hour at four threads.
route: $(BACKEND_DIR)/route.odb

$(BACKEND_STAMPS)/route.sha: $(BACKEND_DIR)/global_route.odb FORCE | $(BACKEND_STAMPS)
	$(STAMP) $@ $< flow/route.tcl flow/antennas.tcl $(call config,DECAP) $(BACKEND_COMMON) $(MODE_SDC)

$(BACKEND_DIR)/route.odb: $(BACKEND_STAMPS)/route.sha | $(BACKEND_LOGS)
	$(OPENROAD) flow/route.tcl > $(BACKEND_LOGS)/route.log

# ECO
# Steps of repair on sign-off's parasitics, each rerouting only the nets of its changed
# cells and kept only if no other class of figures gets worse.
eco: $(BACKEND_DIR)/eco.odb

$(BACKEND_STAMPS)/eco.sha: $(BACKEND_DIR)/route.odb FORCE | $(BACKEND_STAMPS)
	$(STAMP) $@ $< flow/eco.tcl flow/eco_extract.tcl flow/eco_step.tcl flow/antennas.tcl flow/eco_measure.tcl flow/corner_spef.py $(call config,ECO) $(BACKEND_COMMON) $(MODE_SDC)

$(BACKEND_DIR)/eco.odb: $(BACKEND_STAMPS)/eco.sha | $(BACKEND_LOGS)
	$(OPENROAD) flow/eco.tcl > $(BACKEND_LOGS)/eco.log

# FINAL VIEWS
final: $(BACKEND_DIR)/final.gds

$(BACKEND_STAMPS)/final.sha: $(BACKEND_DIR)/eco.odb FORCE | $(BACKEND_STAMPS)
	$(STAMP) $@ $< flow/final.tcl flow/final_report.tcl flow/corner_spef.py scripts/stream_gds.py $(BACKEND_COMMON) $(MODE_SDC)

$(BACKEND_DIR)/final.gds: $(BACKEND_STAMPS)/final.sha | $(BACKEND_LOGS)
	PYTHON_EXE=$(KLAYOUT_PYTHON) $(OPENROAD) flow/final.tcl > $(BACKEND_LOGS)/final.log

# ESTIMATE CORRELATION
# Setup slack at every bank input on the global-route stage's estimate and on the extraction
# that the ECO starts from, and the worst paths side by side. A level names its own key in
# signoff/pending.
BANK_CORRELATION_KEY := bank_correlation
bank-correlation: $(BACKEND_DIR)/eco.odb | $(BACKEND_LOGS)
	BANK_PATHS=estimate BANK_PATHS_OUT=$(BACKEND_DIR)/bank_paths_estimate.txt \
	  $(OPENROAD) flow/bank_paths.tcl > $(BACKEND_LOGS)/bank_paths_estimate.log
	BANK_PATHS=extracted BANK_PATHS_OUT=$(BACKEND_DIR)/bank_paths_extracted.txt \
	  $(OPENROAD) flow/bank_paths.tcl > $(BACKEND_LOGS)/bank_paths_extracted.log
	$(SYSTEM_PYTHON) scripts/bank_correlation.py $(BACKEND_DIR)/bank_paths_estimate.txt \
	  $(BACKEND_DIR)/bank_paths_extracted.txt --key $(BANK_CORRELATION_KEY) > $(BACKEND_DIR)/bank_correlation.txt || status=1; \
	cat $(BACKEND_DIR)/bank_correlation.txt; exit $${status:-0}

# OWN CHECKS
check-topmetal2: $(BACKEND_DIR)/final.gds
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $<

check-clock-slew: $(BACKEND_DIR)/final.gds
	for mode in $(MODES); do \
	  CHECK_MODE=$$mode CHECK_ODB=$(BACKEND_DIR)/final.odb CHECK_SPEF=$(BACKEND_DIR)/final \
	    $(OPENROAD) scripts/check_clock_slew.tcl > $(BACKEND_LOGS)/check_clock_slew_$$mode.log || status=1; \
	  grep '^check_clock_slew' $(BACKEND_LOGS)/check_clock_slew_$$mode.log || { tail -n 5 $(BACKEND_LOGS)/check_clock_slew_$$mode.log; status=1; }; \
	done; exit $${status:-0}

# PICTURE
ROUTED_IMAGE := runs/backend_routed.png

$(ROUTED_IMAGE): $(BACKEND_DIR)/final.gds scripts/layout_png.py
	$(KLAYOUT_PYTHON) scripts/layout_png.py $< $@

runs/clock_tree.png: $(BACKEND_DIR)/final.gds scripts/clock_tree_png.tcl scripts/clock_tree_png.py
	CLOCK_TREE_ODB=$(BACKEND_DIR)/final.odb CLOCK_TREE_TEXT=$(BACKEND_DIR)/clock_tree.txt $(OPENROAD) scripts/clock_tree_png.tcl
	$(KLAYOUT_PYTHON) scripts/clock_tree_png.py $(BACKEND_DIR)/clock_tree.txt $@
