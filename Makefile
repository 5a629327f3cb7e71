# ----------------------------------------------------------------------
# Makefile    Build and checks of the cse_top hard macro
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS      ?= 8
# Python of the project's scripts and of the model's tests, which need
# pytest and numpy (.ci/run names one that has them)
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The 1.0 GHz macro is built with GRADE empty. GRADE names another
# product of the same RTL, built with the settings of flow/grade_NAME.tcl
# over those of flow/settings.tcl in a build folder of its own: 1g2 the
# 1.2 GHz speed grade, r16 the sixteen-row derivative. A setting is the
# value that follows its name in the last of the two files that sets it.
GRADE          ?=
GRADE_SETTINGS := $(if $(GRADE),flow/grade_$(GRADE).tcl)
setting = $(shell sed -n 's/^set $(1)  *//p' flow/settings.tcl $(GRADE_SETTINGS) | tail -n 1 | tr -d '{}"')

ifneq ($(GRADE),)
ifeq ($(wildcard $(GRADE_SETTINGS)),)
$(error no settings $(GRADE_SETTINGS) for the product $(GRADE))
endif
BUILD          := $(call setting,build_dir)
CORE_PERIOD_PS := $(call setting,core_period_ps)
SIGNOFF_CONFIG := $(call setting,signoff_config)
export GRADE CORE_PERIOD_PS
else
BUILD          ?= build
SIGNOFF_CONFIG := signoff/cse_top.toml
unexport GRADE CORE_PERIOD_PS
endif
SYNTH_VT_FLAVORS := $(call setting,synth_vt_flavors)
export SYNTH_VT_FLAVORS

# The row count of the array is set in a product's settings and passed as
# a define to synthesis, the equivalence reference and every simulator
# build of the RTL. With none set the RTL builds eight rows.
ROWS        := $(call setting,rows)
RTL_DEFINES := $(if $(ROWS),CSE_ROWS=$(ROWS))
export RTL_DEFINES

SYNTH_DIR    := $(BUILD)/synth
FLOW_DIR     := $(BUILD)/flow
STAMPS       := $(BUILD)/stamps

RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
RTL_ORDERED  := rtl/cse_pkg.sv $(filter-out rtl/cse_pkg.sv,$(RTL_FILES))

# The layout is built from the base RTL of release 1.2, which is rtl/
# with the metal-only change taken out again; the change is then wired on
# the routed base from spare cells
ECO_PATCH    := eco/metal_change.patch
BASE_DIR     := $(BUILD)/base
BASE_RTL     := $(addprefix $(BASE_DIR)/,$(RTL_ORDERED))
ECO_DIR      := $(BUILD)/eco
ECO_SYNTH    := $(ECO_DIR)/synth

export THREADS PLATFORM_DIR SYNTH_DIR FLOW_DIR ECO_DIR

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
# Base RTL
# ----------------------------------------------------------------------

# Rewritten on every call, so that the stamps judge its content
$(BASE_DIR)/rtl.done: FORCE
	@rm -rf $(BASE_DIR)/rtl.tmp && mkdir -p $(BASE_DIR)/rtl.tmp
	@cp -r rtl $(BASE_DIR)/rtl.tmp/
	@patch -s -R -p1 -d $(BASE_DIR)/rtl.tmp < $(ECO_PATCH) || { echo "base RTL: $(ECO_PATCH) does not take out of rtl/"; exit 1; }
	@mkdir -p $(BASE_DIR)/rtl
	@for file in $(BASE_DIR)/rtl.tmp/rtl/*; do cmp -s $$file $(BASE_DIR)/rtl/$$(basename $$file) || cp $$file $(BASE_DIR)/rtl/; done
	@rm -rf $(BASE_DIR)/rtl.tmp
	@touch $@

$(BASE_RTL): $(BASE_DIR)/rtl.done ;

.PHONY: base-rtl eco-patch
base-rtl: $(BASE_DIR)/rtl.done

# The patch is the difference of rtl/ from the commit of release 1.2
BASE_COMMIT := 0d6f256
eco-patch:
	{ sed -n '1,/^$$/p' $(ECO_PATCH); git diff $(BASE_COMMIT) -- rtl; } > $(ECO_PATCH).tmp
	mv $(ECO_PATCH).tmp $(ECO_PATCH)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

.PHONY: synth eco-synth
synth: $(SYNTH_DIR)/cse_top.v
eco-synth: $(ECO_SYNTH)/cse_top.v

# The 1.0 GHz layout starts from the base RTL, a speed grade from rtl/
LAYOUT_RTL := $(if $(GRADE),$(RTL_ORDERED),$(BASE_RTL))

# The period, the Vt flavors and the row count count as inputs too
$(STAMPS)/synth-settings.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "period $(CORE_PERIOD_PS) vt $(SYNTH_VT_FLAVORS)$(if $(ROWS), rows $(ROWS))" | cmp -s - $@ \
	  || echo "period $(CORE_PERIOD_PS) vt $(SYNTH_VT_FLAVORS)$(if $(ROWS), rows $(ROWS))" > $@

$(SYNTH_DIR)/cse_top.v: $(STAMPS)/rtl-files.txt $(STAMPS)/synth-settings.txt $(call stamp,$(LAYOUT_RTL) tools/synth.tcl constraints/func.sdc)
	@mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(LAYOUT_RTL),constraints/func.sdc,$(SYNTH_DIR)/synth.log)
	$(call check_synthesis_log,$(SYNTH_DIR)/synth.log)
	@$(call show_synthesis,$(SYNTH_DIR)/synth.log)

# The patched RTL, for the change's logic and for sign-off's equivalence
$(ECO_SYNTH)/cse_top.v: $(STAMPS)/rtl-files.txt $(STAMPS)/synth-settings.txt $(call stamp,$(RTL_ORDERED) tools/synth.tcl constraints/func.sdc)
	@mkdir -p $(ECO_SYNTH)
	$(call run_synthesis,$(ECO_SYNTH),$(RTL_ORDERED),constraints/func.sdc,$(ECO_SYNTH)/synth.log)
	$(call check_synthesis_log,$(ECO_SYNTH)/synth.log)
	@$(call show_synthesis,$(ECO_SYNTH)/synth.log)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# Behind the tree both modes are timed
SHARED := flow/settings.tcl $(GRADE_SETTINGS) flow/common.tcl constraints/func.sdc
TREE   := $(SHARED) constraints/shift.sdc

# A speed grade's pins stand where the 1.0 GHz macro's final layout has
# them, which a make of its own builds
PIN_LAYOUT := $(call setting,pin_layout)

ifneq ($(PIN_LAYOUT),)
$(PIN_LAYOUT): FORCE
	env -u GRADE -u CORE_PERIOD_PS $(MAKE) --no-print-directory GRADE= $(PIN_LAYOUT:.def=.odb)
endif

$(FLOW_DIR)/1_floorplan.odb: $(call stamp,$(SYNTH_DIR)/cse_top.v flow/1_floorplan.tcl $(SHARED) $(PIN_LAYOUT))
$(FLOW_DIR)/2_power_grid.odb: $(call stamp,$(FLOW_DIR)/1_floorplan.odb flow/2_power_grid.tcl $(SHARED))
$(FLOW_DIR)/3_scan_swap.odb: $(call stamp,$(FLOW_DIR)/2_power_grid.odb flow/3_scan_swap.tcl $(SHARED))
$(FLOW_DIR)/4_first_place.odb: $(call stamp,$(FLOW_DIR)/3_scan_swap.odb flow/4_first_place.tcl flow/array_fence.tcl $(SHARED))
$(FLOW_DIR)/5_scan_stitch.odb: $(call stamp,$(FLOW_DIR)/4_first_place.odb flow/5_scan_stitch.tcl $(SHARED))
$(FLOW_DIR)/6_place.odb: $(call stamp,$(FLOW_DIR)/5_scan_stitch.odb flow/6_place.tcl flow/read_fence.tcl flow/array_fence.tcl $(SHARED))
$(FLOW_DIR)/6_spare_cells.odb: $(call stamp,$(FLOW_DIR)/6_place.odb flow/6_spare_cells.tcl $(SHARED))
$(FLOW_DIR)/7_detail_place.odb: $(call stamp,$(FLOW_DIR)/6_spare_cells.odb flow/7_detail_place.tcl $(SHARED))

$(FLOW_DIR)/8_cts.odb: $(call stamp,$(FLOW_DIR)/7_detail_place.odb flow/8_cts.tcl $(TREE))
$(FLOW_DIR)/9_post_cts.odb: $(call stamp,$(FLOW_DIR)/8_cts.odb flow/9_post_cts.tcl $(TREE))
$(FLOW_DIR)/10_global_route.odb: $(call stamp,$(FLOW_DIR)/9_post_cts.odb flow/10_global_route.tcl $(TREE))
$(FLOW_DIR)/11_detail_route.odb: $(call stamp,$(FLOW_DIR)/10_global_route.odb flow/11_detail_route.tcl $(TREE))
$(FLOW_DIR)/12_eco.odb: $(call stamp,$(FLOW_DIR)/11_detail_route.odb flow/12_eco.tcl $(TREE))

$(FLOW_DIR)/%.odb:
	@mkdir -p $(FLOW_DIR)
	$(call run_layout,flow/$*.tcl,$(FLOW_DIR)/$*.log) || { tail -n 30 $(FLOW_DIR)/$*.log; exit 1; }
	$(call check_layout_log,$(FLOW_DIR)/$*.log) || { rm -f $@; exit 1; }
	$(if $(filter 10_global_route,$*),$(call check_global_route_log,$(FLOW_DIR)/$*.log) || { rm -f $@; exit 1; })
	@tail -n 4 $(FLOW_DIR)/$*.log

# The routed layout with fill: for the 1.0 GHz macro the base layout of
# release 1.2, for a speed grade the final one. Set before the first rule
# that names it, since make expands a rule's inputs where it reads them.
FINAL_STAGE := $(call setting,final_stage)

# Nets across the corridor under roots 1 and 2 by class, from the global
# route's guides, the nets between the two reference channels in the
# synthesized netlist, and the read path's setup by stage at SS
.PHONY: route-census read-path-nets read-path-timing
route-census: $(FLOW_DIR)/10_global_route.odb
	$(call run_layout,flow/route_census.tcl,$(FLOW_DIR)/10_global_route.census.log) || { tail -n 20 $(FLOW_DIR)/10_global_route.census.log; exit 1; }
	@grep -h "^census" $(FLOW_DIR)/10_global_route.census.log

read-path-timing: $(FLOW_DIR)/$(FINAL_STAGE).odb
	$(call run_layout,flow/read_path_timing.tcl,$(FLOW_DIR)/$(FINAL_STAGE).read_path.log) || { tail -n 20 $(FLOW_DIR)/$(FINAL_STAGE).read_path.log; exit 1; }
	@grep -h "^read path" $(FLOW_DIR)/$(FINAL_STAGE).read_path.log

read-path-nets: $(FLOW_DIR)/1_floorplan.odb
	$(call run_layout,flow/read_path_nets.tcl,$(FLOW_DIR)/1_floorplan.read_path.log) || { tail -n 20 $(FLOW_DIR)/1_floorplan.read_path.log; exit 1; }
	@grep -h "^read path nets" $(FLOW_DIR)/1_floorplan.read_path.log

.PHONY: floorplan place cts route eco
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/7_detail_place.odb
cts: $(FLOW_DIR)/9_post_cts.odb
route: $(FLOW_DIR)/11_detail_route.odb
eco: $(FLOW_DIR)/12_eco.odb

# ----------------------------------------------------------------------
# Final database, GDS and picture
# ----------------------------------------------------------------------

PYTHON_EXE ?= python3
LIB_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS     := fakeram_256x64 fakeram7_64x256 fakeram7_256x256

# Fill, DEF and netlist of the routed layout (FINAL_STAGE above)
$(FLOW_DIR)/$(FINAL_STAGE).odb: $(call stamp,$(FLOW_DIR)/12_eco.odb flow/13_final.tcl flow/figures.tcl $(TREE))
	$(call run_layout,flow/13_final.tcl,$(FLOW_DIR)/13_final.log) || { tail -n 30 $(FLOW_DIR)/13_final.log; exit 1; }
	$(call check_layout_log,$(FLOW_DIR)/13_final.log) || { rm -f $@; exit 1; }
	@grep -h "^$(FINAL_STAGE)" $(FLOW_DIR)/13_final.log

ifeq ($(GRADE),)

# ----------------------------------------------------------------------
# Metal-only change on the base layout
# ----------------------------------------------------------------------

# The patched RTL's logic for the registers that are new or that the
# change names, cut at nets of the base that the solver proves equal,
# mapped onto the spare cell types and placed on free spares
ECO_REGISTERS   := u_pkt_rx.answer_data* u_bridge.u_fab_tx.abort* u_bridge.report_ready* u_bridge.land_block* \
                   $(foreach end,wr_count wr_gray rd_count rd_gray,u_bridge.u_cmd_stage.$(end)* u_bridge.u_report_fifo.$(end)*)
ECO_REMOVED     := u_bridge.u_fab_tx.fab_reset_q
ECO_SPARE_TYPES := NAND2x1 NOR2x1 NAND3x1 NOR3x1 AOI22x1 OAI22x1 AO22x1 XOR2x2 INVx1 BUFx2
ECO_LIBS         = $(filter-out %fakeram_256x64.lib %fakeram7_64x256.lib %fakeram7_256x256.lib,$(EQUIV_LIBS))

.PHONY: eco-patch-netlist
eco-patch-netlist: $(ECO_DIR)/patch.tcl

$(ECO_DIR)/cone.v $(ECO_DIR)/cone.json &: $(call stamp,$(FLOW_DIR)/13_final.v $(ECO_SYNTH)/cse_top.v scripts/eco_cone.py)
	@mkdir -p $(ECO_DIR)
	$(PYTHON) scripts/eco_cone.py --base $(FLOW_DIR)/13_final.v --patched $(ECO_SYNTH)/cse_top.v \
	  --lib $(ECO_LIBS) --registers $(foreach register,$(ECO_REGISTERS),'$(register)') \
	  --removed $(ECO_REMOVED) --solver "$(ECO_SOLVER)" --work $(ECO_DIR)/proofs \
	  --module $(ECO_DIR)/cone.v --json $(ECO_DIR)/cone.json | tee $(ECO_DIR)/cone.log

$(ECO_DIR)/mapped.v: $(call stamp,$(ECO_DIR)/cone.v tools/eco_map.tcl)
	$(call run_eco_mapping,$(ECO_DIR)/cone.v,$@,$(addsuffix _ASAP7_75t_L,$(ECO_SPARE_TYPES)),$(ECO_DIR)/map.log)

$(ECO_DIR)/patch.tcl: $(call stamp,$(ECO_DIR)/mapped.v $(ECO_DIR)/cone.json $(FLOW_DIR)/13_final.def scripts/eco_spares.py)
	$(PYTHON) scripts/eco_spares.py --cone $(ECO_DIR)/cone.json --mapped $(ECO_DIR)/mapped.v \
	  --base $(FLOW_DIR)/13_final.v --def $(FLOW_DIR)/13_final.def --patched $(ECO_SYNTH)/cse_top.v \
	  --lib $(ECO_LIBS) --tcl $@.tmp --report $(ECO_DIR)/patch.rpt
	mv $@.tmp $@

$(FLOW_DIR)/final.odb: $(call stamp,$(FLOW_DIR)/13_final.odb $(ECO_DIR)/patch.tcl flow/14_metal_eco.tcl flow/figures.tcl $(TREE))
	$(call run_layout,flow/14_metal_eco.tcl,$(FLOW_DIR)/14_metal_eco.log) || { tail -n 30 $(FLOW_DIR)/14_metal_eco.log; exit 1; }
	$(call check_layout_log,$(FLOW_DIR)/14_metal_eco.log) || { rm -f $@; exit 1; }
	@grep -h "^final\|^metal eco" $(FLOW_DIR)/14_metal_eco.log
endif

# Cells go in as instances of the kit's layouts; the SRAMs have none and
# stay black boxes. $(1) stage
define merge_gds
$(PYTHON_EXE) scripts/merge_gds.py --def $(FLOW_DIR)/$(1).def --top cse_top \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(LIB_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  --black-box $(MACROS) --out $(FLOW_DIR)/$(1).tmp.gds > $(FLOW_DIR)/$(1).gds.log 2>&1 || { cat $(FLOW_DIR)/$(1).gds.log; exit 1; }
mv $(FLOW_DIR)/$(1).tmp.gds $(FLOW_DIR)/$(1).gds
md5sum $(FLOW_DIR)/$(1).def > $(FLOW_DIR)/$(1).gds.source
tail -n 1 $(FLOW_DIR)/$(1).gds.log
endef

$(FLOW_DIR)/final.gds: $(call stamp,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def scripts/merge_gds.py)
	@$(call merge_gds,final)

ifeq ($(GRADE),)
# The base layout's GDS, for the masks that the change touches
$(FLOW_DIR)/13_final.gds: $(call stamp,$(FLOW_DIR)/13_final.odb $(FLOW_DIR)/13_final.def scripts/merge_gds.py)
	@$(call merge_gds,13_final)

.PHONY: mask-diff
mask-diff: $(FLOW_DIR)/final.masks.rpt

$(FLOW_DIR)/final.masks.rpt: $(FLOW_DIR)/13_final.gds $(FLOW_DIR)/final.gds scripts/mask_diff.py
	$(PYTHON_EXE) scripts/mask_diff.py --base $(FLOW_DIR)/13_final.gds --final $(FLOW_DIR)/final.gds --top cse_top \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --report $@
endif

.PHONY: final gds image
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
image: $(FLOW_DIR)/layout.png

# Placement pictures by unit, large for the documents and small for the
# README
.PHONY: placement-image
placement-image: $(FLOW_DIR)/placement.png

$(FLOW_DIR)/placement.png $(FLOW_DIR)/placement-small.png &: $(FLOW_DIR)/final.odb scripts/unit_picture.py
	$(PYTHON_EXE) scripts/unit_picture.py --def $(FLOW_DIR)/final.def \
	  --lef $(LIB_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --image $(FLOW_DIR)/placement.png 1600 --image $(FLOW_DIR)/placement-small.png 800 \
	  > $(FLOW_DIR)/placement.log 2>&1 || { cat $(FLOW_DIR)/placement.log; exit 1; }
	@tail -n 2 $(FLOW_DIR)/placement.log

# The picture comes from the open OpenROAD, which reads the DEF
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/final.odb flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/layout_image.tcl > $(FLOW_DIR)/image.log 2>&1 || { tail -n 20 $(FLOW_DIR)/image.log; exit 1; }

# Hold cells of the final layout by path class and unit
.PHONY: hold-census
hold-census: $(FLOW_DIR)/final.hold_census.rpt

$(FLOW_DIR)/final.hold_census.rpt $(FLOW_DIR)/final.hold_census.csv &: $(FLOW_DIR)/final.odb scripts/hold_census.tcl
	CENSUS_STAGE=final CENSUS_REPORT=$(FLOW_DIR)/final.hold_census.rpt CENSUS_CSV=$(FLOW_DIR)/final.hold_census.csv \
	  $(call run_layout,scripts/hold_census.tcl,$(FLOW_DIR)/hold_census.log) || { tail -n 20 $(FLOW_DIR)/hold_census.log; exit 1; }
	@tail -n 16 $(FLOW_DIR)/final.hold_census.rpt

# Free tracks of the gcell edges at the first reference channel's mouth,
# by the router's own figures, with a model of its capacity checked
# against its totals
MOUTH_AREA   = $(shell sed -n 's/^set mouth_area *{\(.*\)}/\1/p' flow/settings.tcl)
MOUTH_MARGIN = $(shell sed -n 's/^set mouth_margin *//p' flow/settings.tcl)

.PHONY: channel-margin
channel-margin: $(FLOW_DIR)/10_global_route.margin.rpt

$(FLOW_DIR)/10_global_route.margin.rpt: $(FLOW_DIR)/10_global_route.odb scripts/channel_margin.tcl
	MARGIN_STAGE=10_global_route MARGIN_AREA="$(MOUTH_AREA)" MARGIN_FREE=$(MOUTH_MARGIN) MARGIN_REPORT=$@.tmp \
	  $(call run_layout,scripts/channel_margin.tcl,$(FLOW_DIR)/channel_margin.log) || { tail -n 20 $(FLOW_DIR)/channel_margin.log; exit 1; }
	mv $@.tmp $@
	@grep -h "^channel margin" $(FLOW_DIR)/channel_margin.log

# ----------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-selftest early
check-floorplan: $(FLOW_DIR)/7_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/7_detail_place.def \
	  --start-def $(FLOW_DIR)/3_scan_swap.def --settings $(strip flow/settings.tcl $(GRADE_SETTINGS)) \
	  --product $(basename $(notdir $(SIGNOFF_CONFIG))) \
	  --report $(FLOW_DIR)/7_detail_place.floorplan.json

# The read path's fences as the timing-driven placement stage builds
# them, on the scan-stitched placement; a query that finds no register
# fails, as it stops that stage
.PHONY: check-read-fence
check-read-fence: $(FLOW_DIR)/5_scan_stitch.odb
	READ_FENCE_DEF=$(FLOW_DIR)/5_scan_stitch.def $(call run_layout,flow/read_fence_check.tcl,$(FLOW_DIR)/read_fence_check.log) \
	  || { grep -h "^READ-FENCE" $(FLOW_DIR)/read_fence_check.log; exit 1; }
	@grep -h "^read path\|^READ-FENCE" $(FLOW_DIR)/read_fence_check.log

check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan.py --selftest tests/cases/floorplan

early: $(FLOW_DIR)/7_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/7_detail_place.def

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every stage from the RTL to the GDS, the hand-off views and the own
# checks, then the whole sign-off run. Run one at a time; the 1.0 GHz
# macro takes about an hour and a half. With GRADE empty the 1.2 GHz
# grade and the sixteen-row derivative follow, each in a make of its
# own, after the 1.0 GHz run, because the grade's pins come from the
# 1.0 GHz final layout. SIGNOFF_FLAGS=--record writes
# the figures to runs/signoff.csv, which the record check reads.
SIGNOFF_FLAGS ?=

# The own checks run first, since the sign-off's planted faults judge
# their results. They run in a make of their own, which finds the final
# netlist that this one has just built.
.PHONY: signoff signoff-timing own-checks
own-checks: checks check-floorplan equivalence power-reports

signoff: $(FLOW_DIR)/final.gds
	$(MAKE) views own-checks
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(if $(GRADE),,$(MAKE) GRADE=1g2 signoff)
	$(if $(GRADE),,$(MAKE) GRADE=r16 signoff)

# Slack and electrical checks alone, between layouts
signoff-timing: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only slack,electrical --out $(BUILD)/signoff/timing

# ----------------------------------------------------------------------
# Equivalence of the placed netlist
# ----------------------------------------------------------------------

EQUIV_DIR := $(BUILD)/equivalence

# The placed and stitched netlist against the RTL it was built from: the
# base RTL for the 1.0 GHz macro, rtl/ for a speed grade
EQUIV_RTL := $(LAYOUT_RTL)

.PHONY: equivalence equivalence-selftest
equivalence: $(FLOW_DIR)/7_detail_place.odb $(BASE_DIR)/rtl.done
	@$(call prepare_equivalence,$(EQUIV_DIR)/placed,$(FLOW_DIR)/7_detail_place.v,)
	$(call run_equivalence,$(EQUIV_DIR)/placed) || { tail -n 20 $(EQUIV_DIR)/placed/equivalence.log; exit 1; }
	@$(call show_equivalence,$(EQUIV_DIR)/placed)

# The same check on a copy whose smp_tready is inverted must find the
# difference, and nothing else passes
equivalence-selftest: $(FLOW_DIR)/7_detail_place.odb $(BASE_DIR)/rtl.done
	@$(call prepare_equivalence,$(EQUIV_DIR)/fault,$(FLOW_DIR)/7_detail_place.v,--invert-output smp_tready)
	status=0; $(call run_equivalence,$(EQUIV_DIR)/fault) || status=$$?; \
	  if [ $$status -eq 1 ] && $(call equivalence_found,$(EQUIV_DIR)/fault,smp_tready); then \
	    echo "equivalence-selftest: the inverted smp_tready was found"; \
	  else tail -n 20 $(EQUIV_DIR)/fault/equivalence.log; echo "equivalence-selftest: exit $$status, 1 expected"; exit 1; fi

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR) $(STAMPS)/$(FLOW_DIR)

# ----------------------------------------------------------------------
# Test of every landing
# ----------------------------------------------------------------------

# The model's own tests, the packet bridge's reset simulation and its
# planted faults, the bench with coverage and mutants, the bench
# at the 1.2 GHz grade's period and at sixteen rows, the flow through placement with its
# floorplan, equivalence and early sign-off checks. Each sign-off subset
# writes to a folder of its own.
.PHONY: test
test:
	$(PYTHON) -m pytest -q tests/test_model.py
	$(MAKE) check-bridge check-bridge-selftest
	signoff validate signoff/cse_top.toml
	signoff run signoff/cse_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/landing
	signoff validate signoff/cse_top_1g2.toml
	signoff run signoff/cse_top_1g2.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/landing-1g2
	signoff validate signoff/cse_top_r16.toml
	signoff run signoff/cse_top_r16.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/landing-r16
	$(MAKE) place
	$(MAKE) check-floorplan-selftest check-floorplan
	$(MAKE) equivalence
	$(MAKE) early

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

-include scripts/checks.mk
include flow/views.mk
