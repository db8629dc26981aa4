# HAND-OFF VIEWS
# Included by the top Makefile after backend.mk and verify.mk, whose BACKEND_DIR,
# BACKEND_COMMON, MODE_SDC, SIGNOFF_OUT and SYSTEM_PYTHON it uses.
VIEWS_DIR := build/views
VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift mbist
VIEW_SETTINGS := signoff model
VIEWS_COMMON := flow/views_common.tcl $(BACKEND_COMMON)

VIEW_LAYOUT := $(VIEWS_DIR)/saffron_dbg.gds
VIEW_NETLIST := $(VIEWS_DIR)/saffron_dbg.v
VIEW_SUPPLY_NETLIST := $(VIEWS_DIR)/saffron_dbg_pg.v
VIEW_ABSTRACT := $(VIEWS_DIR)/saffron_dbg.lef
VIEW_PARASITICS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/saffron_dbg_$(corner).spef)
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/saffron_dbg_$(corner).lib)
VIEW_EARLY_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/saffron_dbg_$(corner)_min.lib)
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/saffron_dbg_$(mode)_$(corner).sdc))
VIEW_PORTS := $(foreach setting,$(VIEW_SETTINGS),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ports/$(setting)_$(corner).tsv))
VIEW_SPARES := $(VIEWS_DIR)/saffron_dbg_spares.tsv
VIEW_FILES := $(VIEW_LAYOUT) $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST) $(VIEW_ABSTRACT) $(VIEW_PARASITICS) $(VIEW_TIMING) $(VIEW_EARLY_TIMING) $(VIEW_CONSTRAINTS) $(VIEW_SPARES)

# The views of a level's own back end are redone after its final stage. A frozen copy of a
# final database elsewhere (BACKEND_DIR=...) is taken as it stands, so that no stage is rebuilt.
ifneq ($(filter build/backend build/compact/backend,$(BACKEND_DIR)),)
VIEWS_DATABASE := $(BACKEND_DIR)/final.gds
endif

export VIEWS_DIR

.PHONY: views handoff

views: $(VIEW_FILES) $(VIEW_PORTS)

handoff: views
	$(SYSTEM_PYTHON) scripts/check_views.py $(VIEWS_DIR) --backend $(BACKEND_DIR) --signoff $(SIGNOFF_OUT)/saffron_dbg

$(VIEWS_LOGS) $(VIEWS_STAMPS):
	mkdir -p $@

# LAYOUT AND NETLISTS
$(VIEWS_STAMPS)/copies.sha: $(VIEWS_DATABASE) FORCE | $(VIEWS_STAMPS)
	$(STAMP) $@ $(BACKEND_DIR)/final.gds $(BACKEND_DIR)/final.v $(BACKEND_DIR)/final_pg.v

$(VIEW_LAYOUT): $(VIEWS_STAMPS)/copies.sha
	cp $(BACKEND_DIR)/final.gds $@

$(VIEW_NETLIST): $(VIEWS_STAMPS)/copies.sha
	cp $(BACKEND_DIR)/final.v $@

$(VIEW_SUPPLY_NETLIST): $(VIEWS_STAMPS)/copies.sha
	cp $(BACKEND_DIR)/final_pg.v $@

# PARASITICS
# Sign-off extracts once with the kit's rules and scales the capacitance of each corner in
# the SPEF header alone. The final stage extracts with the same rules, and its nominal SPEF
# is scaled in the same way.
$(VIEWS_STAMPS)/parasitics.sha: $(VIEWS_DATABASE) FORCE | $(VIEWS_STAMPS)
	$(STAMP) $@ $(BACKEND_DIR)/final.spef flow/corner_spef.py

$(VIEW_PARASITICS) &: $(VIEWS_STAMPS)/parasitics.sha
	$(SYSTEM_PYTHON) flow/corner_spef.py $(BACKEND_DIR)/final.spef $(VIEWS_DIR)/saffron_dbg

# ABSTRACT
$(VIEWS_STAMPS)/abstract.sha: $(VIEWS_DATABASE) FORCE | $(VIEWS_STAMPS)
	$(STAMP) $@ $(BACKEND_DIR)/final.odb flow/views.tcl $(VIEWS_COMMON)

$(VIEW_ABSTRACT): $(VIEWS_STAMPS)/abstract.sha | $(VIEWS_LOGS)
	VIEW=abstract $(OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/abstract.log

# SPARE MAP
$(VIEWS_STAMPS)/spares.sha: $(VIEWS_DATABASE) FORCE | $(VIEWS_STAMPS)
	$(STAMP) $@ $(BACKEND_DIR)/final.odb flow/views.tcl $(VIEWS_COMMON)

$(VIEW_SPARES): $(VIEWS_STAMPS)/spares.sha | $(VIEWS_LOGS)
	VIEW=spares $(OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/spares.log

# TIMING MODELS
# One openroad session for each corner, with that corner's SPEF. It writes the model and
# its early companion for min analysis.
$(VIEWS_STAMPS)/timing_%.sha: $(VIEWS_DATABASE) FORCE | $(VIEWS_STAMPS)
	$(STAMP) $@ $(BACKEND_DIR)/final.odb flow/views.tcl $(VIEWS_COMMON) $(MODE_SDC)

define view_timing_rule
$(VIEWS_DIR)/saffron_dbg_$(1).lib $(VIEWS_DIR)/saffron_dbg_$(1)_min.lib &: $(VIEWS_STAMPS)/timing_$(1).sha $(VIEWS_DIR)/saffron_dbg_$(1).spef | $(VIEWS_LOGS)
	VIEW=$(1) $$(OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/timing_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing_rule,$(corner))))

# MODE CONSTRAINTS
# One file for each mode and corner, each from a session with only that corner loaded.
$(VIEWS_STAMPS)/constraints_%.sha: $(VIEWS_DATABASE) FORCE | $(VIEWS_STAMPS)
	$(STAMP) $@ $(BACKEND_DIR)/final.odb flow/views_sdc.tcl $(VIEWS_COMMON) constraints/$(firstword $(subst _, ,$*)).sdc constraints/ports.sdc constraints/crossings.sdc

$(VIEW_CONSTRAINTS): $(VIEWS_DIR)/saffron_dbg_%.sdc: $(VIEWS_STAMPS)/constraints_%.sha $(VIEW_PARASITICS) | $(VIEWS_LOGS)
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  $(OPENROAD) flow/views_sdc.tcl > $(VIEWS_LOGS)/constraints_$*.log

# PORT TIMING
# The reference for the view check: each port's paths at one corner, once as signed off and
# once in the models' setting.
$(VIEWS_STAMPS)/ports_%.sha: $(VIEWS_DATABASE) FORCE | $(VIEWS_STAMPS)
	$(STAMP) $@ $(BACKEND_DIR)/final.odb flow/views_ports.tcl $(VIEWS_COMMON) $(MODE_SDC)

$(VIEW_PORTS): $(VIEWS_DIR)/ports/%.tsv: $(VIEWS_STAMPS)/ports_%.sha $(VIEW_PARASITICS) | $(VIEWS_LOGS)
	PORT_SETTING=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  $(OPENROAD) flow/views_ports.tcl > $(VIEWS_LOGS)/ports_$*.log
