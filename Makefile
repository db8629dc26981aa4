SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# TOOLS
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
SIGNOFF ?= signoff

# DESIGN
FLOW_DIR := build/flow
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
RTL_FILES ?= $(shell $(PYTHON) flow/design.py files)
MODES := func shift mbist
CORNERS := slow fast
SDC_FILES := $(wildcard constraints/*.sdc)
STAMP = $(PYTHON) flow/stamp.py

# LEVEL
# A derivative level runs this Makefile with LEVEL_CONFIG naming its own settings file, whose
# sections override those of flow/config.tcl and are stamped with them.
LEVEL_CONFIG :=
config = flow/config.tcl@$(1) $(if $(LEVEL_CONFIG),$(LEVEL_CONFIG)@$(1))
FLOW_LEVEL_CONFIG := $(LEVEL_CONFIG)
FLOW_COMMON := flow/common.tcl $(call config,DESIGN) $(call config,LIBRARIES) =$(PDK_ROOT)

export FLOW_DIR RTL_FILES FLOW_LEVEL_CONFIG

.PHONY: all synth floorplan scan pdn place reports route-estimate image check-floorplan ci-flow ci-place signoff-early clean-flow FORCE

all: reports image check-floorplan

$(LOGS) $(STAMPS):
	mkdir -p $@

# SYNTHESIS
synth: $(FLOW_DIR)/synth.v

$(STAMPS)/synth.sha: FORCE | $(STAMPS)
	$(STAMP) $@ design.json $(RTL_FILES) =$(RTL_FILES) flow/synth.tcl $(call config,DESIGN) $(call config,LIBRARIES) $(call config,SYNTHESIS) =$(PDK_ROOT)

$(FLOW_DIR)/synth.v: $(STAMPS)/synth.sha | $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log
	$(PYTHON) flow/unit_cells.py $(FLOW_DIR)/synth_units.txt > $(FLOW_DIR)/synth_units.rst

# FLOORPLAN
floorplan: $(FLOW_DIR)/floorplan.odb

$(STAMPS)/floorplan.sha: $(FLOW_DIR)/synth.v FORCE
	$(STAMP) $@ $< flow/floorplan.tcl $(FLOW_COMMON) $(call config,FLOORPLAN) $(call config,PINS) $(SDC_FILES)

$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log

# SCAN FLOPS
scan: $(FLOW_DIR)/scan.odb

$(STAMPS)/scan.sha: $(FLOW_DIR)/floorplan.odb FORCE
	$(STAMP) $@ $< flow/scan.tcl $(FLOW_COMMON) $(call config,SCAN)

$(FLOW_DIR)/scan.odb: $(STAMPS)/scan.sha
	$(OPENROAD) flow/scan.tcl > $(LOGS)/scan.log

# POWER GRID
pdn: $(FLOW_DIR)/pdn.odb

$(STAMPS)/pdn.sha: $(FLOW_DIR)/scan.odb FORCE
	$(STAMP) $@ $< flow/pdn.tcl $(FLOW_COMMON) $(call config,POWER\ GRID)

$(FLOW_DIR)/pdn.odb: $(STAMPS)/pdn.sha
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log

# PLACEMENT
place: $(FLOW_DIR)/placed.odb

$(STAMPS)/place_global.sha: $(FLOW_DIR)/pdn.odb FORCE
	$(STAMP) $@ $< flow/place_global.tcl $(FLOW_COMMON) $(call config,PLACEMENT) $(SDC_FILES)

$(FLOW_DIR)/place_global.odb: $(STAMPS)/place_global.sha
	$(OPENROAD) flow/place_global.tcl > $(LOGS)/place_global.log

$(STAMPS)/spares.sha: $(FLOW_DIR)/place_global.odb FORCE
	$(STAMP) $@ $< flow/spares.tcl $(FLOW_COMMON) $(call config,SPARES)

$(FLOW_DIR)/spares.odb: $(STAMPS)/spares.sha
	$(OPENROAD) flow/spares.tcl > $(LOGS)/spares.log

$(STAMPS)/place_repair.sha: $(FLOW_DIR)/spares.odb FORCE
	$(STAMP) $@ $< flow/place_repair.tcl $(FLOW_COMMON) $(call config,PLACEMENT) $(SDC_FILES)

$(FLOW_DIR)/place_repair.odb: $(STAMPS)/place_repair.sha
	$(OPENROAD) flow/place_repair.tcl > $(LOGS)/place_repair.log

$(STAMPS)/place_detail.sha: $(FLOW_DIR)/place_repair.odb FORCE
	$(STAMP) $@ $< flow/place_detail.tcl $(FLOW_COMMON)

$(FLOW_DIR)/place_detail.odb: $(STAMPS)/place_detail.sha
	$(OPENROAD) flow/place_detail.tcl > $(LOGS)/place_detail.log

$(STAMPS)/placed.sha: $(FLOW_DIR)/place_detail.odb FORCE
	$(STAMP) $@ $< flow/place_timing.tcl $(FLOW_COMMON) $(call config,PLACEMENT) $(SDC_FILES)

$(FLOW_DIR)/placed.odb: $(STAMPS)/placed.sha
	$(OPENROAD) flow/place_timing.tcl > $(LOGS)/place_timing.log

# REPORTS
REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW_DIR)/reports/place_$(mode)_$(corner).txt))

reports: $(REPORTS)
	cat $(REPORTS)

$(FLOW_DIR)/reports/place_%.txt: $(FLOW_DIR)/placed.odb flow/report_place.tcl $(SDC_FILES)
	REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) flow/report_place.tcl > $(LOGS)/report_$*.log

PLACED_IMAGE := runs/placed.png

# A global route of the placement with the global-route stage's reserves, for judging a
# floorplan before the tree.
route-estimate: $(FLOW_DIR)/reports/route_estimate.txt

$(FLOW_DIR)/reports/route_estimate.txt: $(FLOW_DIR)/placed.odb flow/route_estimate.tcl flow/route_parasitics.tcl
	mkdir -p $(FLOW_DIR)/reports
	$(OPENROAD) flow/route_estimate.tcl > $@

image: $(PLACED_IMAGE)

$(PLACED_IMAGE): $(FLOW_DIR)/placed.odb flow/image.tcl flow/layout_image.py
	$(OPENROAD) flow/image.tcl > $(LOGS)/image.log
	$(KLAYOUT_PYTHON) flow/layout_image.py $(FLOW_DIR)/placed_boxes.txt $(FLOW_DIR)/placed_boxes.gds $@

# CHECKS
FLOORPLAN_CHECK = $(OPENROAD) -python scripts/check_floorplan.py --floorplan $(FLOW_DIR)/floorplan.odb \
  --config flow/config.tcl $(if $(LEVEL_CONFIG),--config $(LEVEL_CONFIG)) --signoff $(SIGNOFF_CONFIG) \
  --taps $(FLOW_DIR)/power_taps.txt

check-floorplan: $(FLOW_DIR)/placed.odb
	$(FLOORPLAN_CHECK) --placed $<

# STAGE CHECKSUMS
# A database written twice from one state is the same byte for byte, so two machines' runs
# can be compared stage by stage. An output that is not there is listed as missing. The list
# is expanded late, because BACKEND_DIR is set in flow/backend.mk.
CHECKSUMS := build/checksums.txt
CHECKSUM_FILES = $(FLOW_DIR)/synth.v \
  $(foreach stage,floorplan scan pdn place_global spares place_repair place_detail placed,$(FLOW_DIR)/$(stage).odb) \
  $(foreach stage,scan_stitch cts cts_shift global_route detail_route route,$(BACKEND_DIR)/$(stage).odb) \
  $(sort $(wildcard $(BACKEND_DIR)/eco/*.odb)) $(BACKEND_DIR)/eco.odb $(BACKEND_DIR)/final.odb \
  $(BACKEND_DIR)/final.v $(BACKEND_DIR)/final.gds

.PHONY: checksums

checksums:
	$(PYTHON) flow/checksums.py $(CHECKSUMS) $(CHECKSUM_FILES)

# CONTINUOUS INTEGRATION
# CI takes the flow through global placement and fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply, on the
# floorplan check and on the early sign-off of constraints.
ci-flow: $(FLOW_DIR)/place_global.odb
	for mode in $(MODES); do \
	  CHECK_MODE=$$mode CHECK_STAGE=place_global $(OPENROAD) flow/check_place.tcl > $(LOGS)/check_place_$$mode.log || { tail -n 30 $(LOGS)/check_place_$$mode.log; exit 1; }; \
	  tail -n 1 $(LOGS)/check_place_$$mode.log; \
	done
	$(FLOORPLAN_CHECK) --placed $<
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(FLOW_DIR)/signoff_early_global

ci-place: ci-flow

signoff-early: $(FLOW_DIR)/placed.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(FLOW_DIR)/signoff_early

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/synth.v $(STAMPS) $(FLOW_DIR)/reports

# LATER STAGES
include flow/backend.mk
include verify.mk
include flow/views.mk
include flow/compact.mk
