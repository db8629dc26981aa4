# RELEASE 1.3 ECO
# Included by the top Makefile after backend.mk, verify.mk and views.mk, whose variables it
# uses. The level is built from release 1.2's final database in build/backend, which stays
# as it is. Its hand-off views are made by a second make on views.mk with BACKEND_DIR set to
# this level's folder, and that make must not see these rules.
ECO_DIR := build/eco
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCH := eco/revision_2.patch
ECO_SCRIPT := eco/revision_2.py
ECO_CONFIG := eco/saffron_dbg_eco.toml
ECO_SIGNOFF_OUT := $(SIGNOFF_OUT)/saffron_dbg_eco
ECO_VIEWS := $(ECO_DIR)/views
ECO_SPARES := $(ECO_DIR)/eco_spares.txt
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_CHECKSUMS := $(ECO_DIR)/checksums.txt

.PHONY: eco-source eco-bench eco-synth eco-layout eco-final eco-views eco-image eco-signoff

ifneq ($(BACKEND_DIR),$(ECO_DIR))

$(ECO_LOGS) $(ECO_STAMPS):
	mkdir -p $@

# PATCHED SOURCES
# rtl/, tb/ and model/ are copied whole and patched, and a design.json beside them names the
# copies. The patch must apply exactly, with no fuzz.
eco-source: $(ECO_SOURCE)/design.json

$(ECO_STAMPS)/source.sha: FORCE | $(ECO_STAMPS)
	$(STAMP) $@ $(ECO_PATCH) eco/patched_design.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py))

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/source.sha | $(ECO_LOGS)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH) > $(ECO_LOGS)/patch.log
	$(PYTHON) eco/patched_design.py $(ECO_SOURCE)

# BENCH OF THE PATCHED SOURCES
# CI runs it beside the main bench.
eco-bench: $(ECO_SOURCE)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench -j 4 --out $(SIGNOFF_OUT)/eco_bench

# SYNTHESIS OF THE PATCHED RTL
# The project's own script, with its RTL list and output folder from the environment, so
# build/flow is left alone. The netlist is the reference of the equivalence check.
eco-synth: $(ECO_DIR)/synth.v

$(ECO_STAMPS)/synth.sha: $(ECO_SOURCE)/design.json FORCE | $(ECO_STAMPS)
	$(STAMP) $@ $< $(ECO_RTL_FILES) =$(ECO_RTL_FILES) flow/synth.tcl flow/config.tcl@DESIGN flow/config.tcl@LIBRARIES flow/config.tcl@SYNTHESIS =$(PDK_ROOT)

$(ECO_DIR)/synth.v: $(ECO_STAMPS)/synth.sha | $(ECO_LOGS)
	FLOW_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(ECO_LOGS)/synth.log

# METAL CHANGE
# The ECO script reads release 1.2's final database and writes the changed database with
# the lists of the nets that it rerouted and the spares that it connected.
eco-layout: $(ECO_DIR)/eco.odb

$(ECO_STAMPS)/eco.sha: $(BACKEND_DIR)/final.gds FORCE | $(ECO_STAMPS)
	$(STAMP) $@ $(BACKEND_DIR)/final.odb $(ECO_SCRIPT) flow/common.tcl flow/config.tcl@DESIGN flow/config.tcl@LIBRARIES =$(PDK_ROOT)

# A round that ends in a violation against a held net lists that net and exits with 3, and
# the next round starts again from release 1.2's database with the net released.
$(ECO_DIR)/eco.odb $(ECO_DIR)/eco_nets.txt $(ECO_SPARES) &: $(ECO_STAMPS)/eco.sha | $(ECO_LOGS)
	rm -f $(ECO_DIR)/eco.odb $(ECO_DIR)/eco_nets.txt $(ECO_SPARES) $(ECO_DIR)/eco_release.txt
	for round in 1 2 3 4; do \
	  status=0; \
	  BACKEND_DIR=$(BACKEND_DIR) ECO_DIR=$(ECO_DIR) openroad -python -no_init -no_splash -exit $(ECO_SCRIPT) \
	    > $(ECO_LOGS)/eco_round$$round.log 2>&1 || status=$$?; \
	  grep '^eco:' $(ECO_LOGS)/eco_round$$round.log | tail -n 2 || true; \
	  [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || { tail -n 20 $(ECO_LOGS)/eco_round$$round.log; exit 1; }
	test -s $(ECO_DIR)/eco.odb && test -s $(ECO_DIR)/eco_nets.txt && test -s $(ECO_SPARES)

# FINAL VIEWS
# The final stage of release 1.2 run on this folder. It reads eco.odb and only renames nets
# that share a cell's name and connects supply pins, so no cell is added, removed or moved.
eco-final: $(ECO_DIR)/final.gds

$(ECO_STAMPS)/final.sha: $(ECO_DIR)/eco.odb FORCE | $(ECO_STAMPS)
	$(STAMP) $@ $< flow/final.tcl flow/final_report.tcl flow/corner_spef.py scripts/stream_gds.py $(BACKEND_COMMON) $(MODE_SDC)

$(ECO_DIR)/final.gds: $(ECO_STAMPS)/final.sha | $(ECO_LOGS)
	BACKEND_DIR=$(ECO_DIR) PYTHON_EXE=$(KLAYOUT_PYTHON) $(OPENROAD) flow/final.tcl > $(ECO_LOGS)/final.log

# HAND-OFF VIEWS
# Every view but the spare map comes from views.mk on this folder. The spare map marks the
# spares in use, which the views step of release 1.2 does not.
ECO_VIEW_FILES := $(patsubst $(VIEWS_DIR)/%,$(ECO_VIEWS)/%,$(filter-out $(VIEW_SPARES),$(VIEW_FILES) $(VIEW_PORTS)))
ECO_SPARE_MAP := $(ECO_VIEWS)/saffron_dbg_spares.tsv

eco-views: $(ECO_DIR)/final.gds $(ECO_SPARE_MAP)
	$(MAKE) BACKEND_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS) $(ECO_VIEW_FILES)

$(ECO_STAMPS)/spare_map.sha: $(ECO_DIR)/final.gds FORCE | $(ECO_STAMPS)
	$(STAMP) $@ $(ECO_DIR)/final.odb eco/spare_map.tcl $(VIEWS_COMMON)

$(ECO_SPARE_MAP): $(ECO_STAMPS)/spare_map.sha | $(ECO_LOGS)
	BACKEND_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS) $(OPENROAD) eco/spare_map.tcl > $(ECO_LOGS)/spare_map.log

# PICTURE
# The ECO level's layout with the rerouted wires and the spares in use marked, whole and
# around the change.
eco-image: runs/eco_revision_2.png

runs/eco_revision_2.png: $(ECO_DIR)/final.gds $(ECO_DIR)/eco_nets.txt $(ECO_SPARES) eco/eco_shapes.py eco/eco_png.py
	openroad -python -no_init -no_splash -exit eco/eco_shapes.py $(ECO_DIR)/final.odb $(ECO_DIR)/eco_nets.txt $(ECO_SPARES) $(ECO_DIR)/eco_shapes.txt
	$(KLAYOUT_PYTHON) eco/eco_png.py $(ECO_DIR)/final.gds $(ECO_DIR)/eco_shapes.txt $@ runs/eco_revision_2_zoom.png

# SIGN-OFF OF THE ECO LEVEL
# The sign-off command and then every own check of release 1.2, each on this level's folders.
# Each check runs even when an earlier one fails.
eco-signoff: $(ECO_DIR)/synth.v $(ECO_DIR)/final.gds eco-views
	$(SIGNOFF) run $(ECO_CONFIG) -j 8 $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(SYSTEM_PYTHON) signoff/scripts/clock_gating.py $(ECO_DIR)/final.v --spares-in-use $(ECO_SPARES) || status=1; \
	$(SYSTEM_PYTHON) signoff/scripts/xprop_sim.py $(ECO_DIR)/final.v --folder $(ECO_DIR)/own_scripts/xprop \
	  --spares-in-use $(ECO_SPARES) || status=1; \
	$(SYSTEM_PYTHON) signoff/scripts/scan_shift_sim.py $(ECO_DIR)/final.v --folder $(ECO_DIR)/own_scripts/scan_shift \
	  --spares-in-use $(ECO_SPARES) || status=1; \
	$(SYSTEM_PYTHON) signoff/scripts/power_workloads.py $(ECO_DIR)/final.odb --spef $(ECO_DIR)/final.spef \
	  --config $(ECO_CONFIG) --design $(ECO_SOURCE)/design.json --folder $(ECO_DIR)/power \
	  --signoff-report $(ECO_SIGNOFF_OUT)/report.json --spares-in-use $(ECO_SPARES) || status=1; \
	$(SYSTEM_PYTHON) scripts/clock_tree_report.py $(ECO_DIR) --power $(ECO_DIR)/power || status=1; \
	$(OPENROAD) -python scripts/spare_report.py $(ECO_DIR)/final.odb --in-use $(ECO_SPARES) || status=1; \
	$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(ECO_DIR)/final.gds || status=1; \
	for mode in $(MODES); do \
	  CHECK_MODE=$$mode CHECK_ODB=$(ECO_DIR)/final.odb CHECK_SPEF=$(ECO_DIR)/final \
	    $(OPENROAD) scripts/check_clock_slew.tcl > $(ECO_LOGS)/check_clock_slew_$$mode.log || status=1; \
	  grep '^check_clock_slew' $(ECO_LOGS)/check_clock_slew_$$mode.log || { tail -n 5 $(ECO_LOGS)/check_clock_slew_$$mode.log; status=1; }; \
	done; \
	$(SYSTEM_PYTHON) scripts/check_views.py $(ECO_VIEWS) --backend $(ECO_DIR) --signoff $(ECO_SIGNOFF_OUT) \
	  --signoff-config $(ECO_CONFIG) || status=1; \
	$(PYTHON) flow/checksums.py $(ECO_CHECKSUMS) $(ECO_DIR)/synth.v $(ECO_DIR)/eco.odb $(ECO_DIR)/final.odb \
	  $(ECO_DIR)/final.v $(ECO_DIR)/final.gds || status=1; \
	exit $${status:-0}

endif
