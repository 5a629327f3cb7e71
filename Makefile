# ----------------------------------------------------------------------
# Makefile    Build and checks of the cse_top hard macro
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build
SYNTH_DIR    := $(BUILD)/synth
FLOW_DIR     := $(BUILD)/flow
STAMPS       := $(BUILD)/stamps

RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
RTL_ORDERED  := rtl/cse_pkg.sv $(filter-out rtl/cse_pkg.sv,$(RTL_FILES))

export THREADS PLATFORM_DIR SYNTH_DIR FLOW_DIR

include tools/tools.mk

ifneq ($(filter-out 1 2 3 4 5 6 7 8,$(THREADS)),)
$(error THREADS must be 1 to 8)
endif

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp changes only when the file's content does, so a stage is redone
# for a real change and not for a touched file.
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

# The list of RTL files counts as an input too
$(STAMPS)/rtl-files.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(RTL_ORDERED)" | cmp -s - $@ || echo "$(RTL_ORDERED)" > $@

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_DIR)/cse_top.v

$(SYNTH_DIR)/cse_top.v: $(STAMPS)/rtl-files.txt $(call stamp,$(RTL_ORDERED) tools/synth.tcl constraints/func.sdc)
	@mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(RTL_ORDERED),constraints/func.sdc,$(SYNTH_DIR)/synth.log)
	$(call check_synthesis_log,$(SYNTH_DIR)/synth.log)
	@$(call show_synthesis,$(SYNTH_DIR)/synth.log)

# ----------------------------------------------------------------------
# Layout through detailed placement
# ----------------------------------------------------------------------

SHARED := flow/settings.tcl flow/common.tcl constraints/func.sdc

$(FLOW_DIR)/1_floorplan.odb: $(call stamp,$(SYNTH_DIR)/cse_top.v flow/1_floorplan.tcl $(SHARED))
$(FLOW_DIR)/2_power_grid.odb: $(call stamp,$(FLOW_DIR)/1_floorplan.odb flow/2_power_grid.tcl $(SHARED))
$(FLOW_DIR)/3_scan_swap.odb: $(call stamp,$(FLOW_DIR)/2_power_grid.odb flow/3_scan_swap.tcl $(SHARED))
$(FLOW_DIR)/4_first_place.odb: $(call stamp,$(FLOW_DIR)/3_scan_swap.odb flow/4_first_place.tcl $(SHARED))
$(FLOW_DIR)/5_scan_stitch.odb: $(call stamp,$(FLOW_DIR)/4_first_place.odb flow/5_scan_stitch.tcl $(SHARED))
$(FLOW_DIR)/6_place.odb: $(call stamp,$(FLOW_DIR)/5_scan_stitch.odb flow/6_place.tcl $(SHARED))
$(FLOW_DIR)/7_detail_place.odb: $(call stamp,$(FLOW_DIR)/6_place.odb flow/7_detail_place.tcl $(SHARED))

$(FLOW_DIR)/%.odb:
	@mkdir -p $(FLOW_DIR)
	$(call run_layout,flow/$*.tcl,$(FLOW_DIR)/$*.log) || { tail -n 30 $(FLOW_DIR)/$*.log; exit 1; }
	$(call check_layout_log,$(FLOW_DIR)/$*.log) || { rm -f $@; exit 1; }
	@tail -n 4 $(FLOW_DIR)/$*.log

.PHONY: floorplan place
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/7_detail_place.odb

# ----------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-selftest early
check-floorplan: $(FLOW_DIR)/7_detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/7_detail_place.def \
	  --start-def $(FLOW_DIR)/3_scan_swap.def --settings flow/settings.tcl \
	  --report $(FLOW_DIR)/7_detail_place.floorplan.json

check-floorplan-selftest:
	python3 scripts/check_floorplan.py --selftest tests/cases/floorplan

early: $(FLOW_DIR)/7_detail_place.odb
	signoff run signoff/cse_top.toml --early $(FLOW_DIR)/7_detail_place.def

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR) $(STAMPS)/$(FLOW_DIR)

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

-include scripts/checks.mk
