# ----------------------------------------------------------------------
# views.mk    Hand-off views of cse_top from the final layout
# ----------------------------------------------------------------------

# Set, never taken from the environment: the grade's make, started from
# release 1.3's, would else inherit release 1.3's folder
VIEWS_DIR    := $(BUILD)/views
VIEWS_WORK   := $(VIEWS_DIR)/work
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
STA          := sta -exit -no_init -threads $(THREADS)

export VIEWS_DIR

VIEW_FILES  := cse_top.gds cse_top.lef cse_top.v cse_top_physical.v \
               $(foreach corner,$(VIEW_CORNERS),cse_top_$(corner).lib cse_top_$(corner).spef \
                 $(foreach mode,$(VIEW_MODES),cse_top_$(mode)_$(corner).sdc))
VIEW_CHECKS := lef $(foreach corner,$(VIEW_CORNERS),model_$(corner) $(foreach mode,$(VIEW_MODES),sdc_$(mode)_$(corner)))

# The views read the final layout as it stands and never start a layout
# stage. final.def is written with the final database and stands for it.
VIEW_LAYOUT := $(call stamp,$(FLOW_DIR)/final.def flow/settings.tcl $(GRADE_SETTINGS) flow/common.tcl flow/views_common.tcl)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

.PHONY: views
views: $(VIEWS_DIR)/SHA256SUMS
	@cd $(VIEWS_DIR) && du -h --apparent-size $(VIEW_FILES)

$(VIEWS_DIR)/SHA256SUMS: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(foreach check,$(VIEW_CHECKS),$(VIEWS_WORK)/$(check).ok)
	cd $(VIEWS_DIR) && sha256sum $(VIEW_FILES) > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS

# The kit has no layout of the SRAMs. The merge keeps their three masters
# as empty cells, so the GDS holds their placements and the wires to their
# pins but nothing inside their outlines. The copy has its dates cleared.
$(VIEWS_DIR)/cse_top.gds: $(FLOW_DIR)/final.gds $(VIEW_LAYOUT) $(call stamp,flow/views_gds.tcl)
	@mkdir -p $(VIEWS_DIR)
	@md5sum --status -c $(FLOW_DIR)/final.gds.source 2>/dev/null || { echo "views: $(FLOW_DIR)/final.gds was not merged from the final DEF"; exit 1; }
	tclsh flow/views_gds.tcl $(FLOW_DIR)/final.gds $@

$(VIEWS_DIR)/cse_top.lef $(VIEWS_DIR)/cse_top.v $(VIEWS_DIR)/cse_top_physical.v &: $(VIEW_LAYOUT) $(call stamp,flow/views_abstract.tcl)
	@mkdir -p $(VIEWS_WORK)
	$(call run_layout,flow/views_abstract.tcl,$(VIEWS_WORK)/abstract.log) || { tail -n 30 $(VIEWS_WORK)/abstract.log; exit 1; }
	$(call check_layout_log,$(VIEWS_WORK)/abstract.log)
	@grep -h "^views" $(VIEWS_WORK)/abstract.log

# One session a corner. The written model counts each input's port net
# twice on the early side of its checks and times the resets with their
# clock latency, so the hand-off copy takes the session's figures for
# both (flow/views_model.tcl).
$(VIEWS_DIR)/cse_top_%.lib $(VIEWS_DIR)/cse_top_%.spef: $(VIEW_LAYOUT) \
    $(call stamp,flow/views_model.tcl constraints/func.sdc scripts/adjust_model.py)
	@mkdir -p $(VIEWS_WORK)
	VIEWS_CORNER=$* $(call run_layout,flow/views_model.tcl,$(VIEWS_WORK)/model_$*.log) || { tail -n 30 $(VIEWS_WORK)/model_$*.log; exit 1; }
	$(call check_layout_log,$(VIEWS_WORK)/model_$*.log)
	@grep -h "^views" $(VIEWS_WORK)/model_$*.log
	$(PYTHON) scripts/adjust_model.py --lib $(VIEWS_WORK)/model_$*.raw.lib --figures $(VIEWS_WORK)/model_$*.figures \
	  --out $(VIEWS_DIR)/cse_top_$*.lib --label "views $* model"

# One session a mode and corner; the stem is MODE_CORNER
$(VIEWS_DIR)/cse_top_%.sdc: $(VIEW_LAYOUT) $(call stamp,flow/views_sdc.tcl constraints/func.sdc constraints/shift.sdc)
	@mkdir -p $(VIEWS_WORK)
	VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(call run_layout,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log) || { tail -n 30 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	$(call check_layout_log,$(VIEWS_WORK)/sdc_$*.log)
	@grep -h "^views" $(VIEWS_WORK)/sdc_$*.log

# The abstract and the models are committed, a speed grade's in a folder
# of its own, and sign-off proves the committed ones equal to those just
# built
COMMITTED_VIEWS := cse_top.lef $(foreach corner,$(VIEW_CORNERS),cse_top_$(corner).lib)
COMMITTED_DIR   := views$(if $(GRADE),/$(GRADE))

.PHONY: views-copy
views-copy: views
	@mkdir -p $(COMMITTED_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_DIR)/

# ----------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------

$(VIEWS_WORK)/lef.ok: $(VIEWS_DIR)/cse_top.lef $(call stamp,flow/views_check_lef.tcl)
	$(call run_layout,flow/views_check_lef.tcl,$(VIEWS_WORK)/lef_check.log) || { tail -n 30 $(VIEWS_WORK)/lef_check.log; exit 1; }
	@grep -h "^views" $(VIEWS_WORK)/lef_check.log
	@touch $@

# The model as a cell of a top, timed with the functional constraints
$(VIEWS_WORK)/model_%.ok: $(VIEWS_DIR)/cse_top_%.lib $(VIEWS_DIR)/cse_top_func_%.sdc $(VIEWS_DIR)/cse_top.v \
                          $(call stamp,flow/views_check_model.tcl)
	VIEWS_CORNER=$* $(STA) flow/views_check_model.tcl > $(VIEWS_WORK)/model_$*.check.log 2>&1 \
	  || { tail -n 30 $(VIEWS_WORK)/model_$*.check.log; exit 1; }
	@grep -h "^views" $(VIEWS_WORK)/model_$*.check.log
	@touch $@

# Each stand-alone file on the final netlist with its corner's parasitics
$(VIEWS_WORK)/sdc_%.ok: $(VIEWS_DIR)/cse_top_%.sdc $(VIEWS_DIR)/cse_top.v $(VIEWS_DIR)/cse_top_ss.spef \
                        $(VIEWS_DIR)/cse_top_tt.spef $(VIEWS_DIR)/cse_top_ff.spef $(call stamp,flow/views_check_sdc.tcl)
	VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(STA) flow/views_check_sdc.tcl > $(VIEWS_WORK)/sdc_$*.check.log 2>&1 || { tail -n 30 $(VIEWS_WORK)/sdc_$*.check.log; exit 1; }
	@grep -h "^views" $(VIEWS_WORK)/sdc_$*.check.log
	@touch $@

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

# Each read-back check on a damaged copy must fail, and name the damage:
# clk_core moved to M3 in the abstract, the slow model without the
# latest insertion delay of clk_core, the fast model with the hold
# constraint of smp_tdata[0] lowered by 2 ps, and the slow functional
# constraints with smp_tready misspelt
VIEWS_FAULTS := $(VIEWS_WORK)/faults

# Takes 2 ps off every value of the hold arc of smp_tdata[0]
LOWER_HOLD := index($$0, "pin(\"smp_tdata[0]\")") { pin = 1 } \
  pin && /timing_type : hold_rising;/ { hold = 1 } \
  hold && /"/ { rest = $$0; $$0 = ""; \
    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { $$0 = $$0 substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) - 2); rest = substr(rest, RSTART + RLENGTH) } \
    $$0 = $$0 rest } \
  hold && /^      }/ { hold = 0; pin = 0 } \
  { print }

.PHONY: views-selftest
views-selftest: views
	rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)
	cd $(VIEWS_FAULTS) && for file in $(VIEW_FILES); do ln -s ../../$$file $$file; done
	rm $(VIEWS_FAULTS)/cse_top.lef $(VIEWS_FAULTS)/cse_top_ss.lib $(VIEWS_FAULTS)/cse_top_ff.lib $(VIEWS_FAULTS)/cse_top_func_ss.sdc
	sed '/PIN clk_core/,/END clk_core/s/LAYER M4/LAYER M3/' $(VIEWS_DIR)/cse_top.lef > $(VIEWS_FAULTS)/cse_top.lef
	sed '0,/timing_type : max_clock_tree_path;/s//timing_type : min_clock_tree_path;/' $(VIEWS_DIR)/cse_top_ss.lib > $(VIEWS_FAULTS)/cse_top_ss.lib
	awk '$(LOWER_HOLD)' $(VIEWS_DIR)/cse_top_ff.lib > $(VIEWS_FAULTS)/cse_top_ff.lib
	sed 's/get_ports smp_tready/get_ports smp_treddy/' $(VIEWS_DIR)/cse_top_func_ss.sdc > $(VIEWS_FAULTS)/cse_top_func_ss.sdc
	! VIEWS_LEF=$(VIEWS_FAULTS)/cse_top.lef $(call run_layout,flow/views_check_lef.tcl,$(VIEWS_FAULTS)/lef.log)
	grep -h "views lef: clk_core has M3" $(VIEWS_FAULTS)/lef.log
	! VIEWS_SOURCE=$(VIEWS_FAULTS) VIEWS_CORNER=ss $(STA) flow/views_check_model.tcl > $(VIEWS_FAULTS)/model.log 2>&1
	grep -h "views ss model: clk_core has no max clock tree path arc" $(VIEWS_FAULTS)/model.log
	! VIEWS_SOURCE=$(VIEWS_FAULTS) VIEWS_CORNER=ff $(STA) flow/views_check_model.tcl > $(VIEWS_FAULTS)/hold.log 2>&1
	grep -h "views ff model: .*port checks" $(VIEWS_FAULTS)/hold.log
	grep -h "views ff model: smp_tdata\[0\] min: .* ps more" $(VIEWS_FAULTS)/hold.log
	! VIEWS_SOURCE=$(VIEWS_FAULTS) VIEWS_CORNER=ss VIEWS_MODE=func $(STA) flow/views_check_sdc.tcl > $(VIEWS_FAULTS)/func.log 2>&1
	grep -h "views ss func: .*'smp_treddy' not found" $(VIEWS_FAULTS)/func.log
	@echo "views-selftest: the four damaged views were found"
