# ----------------------------------------------------------------------
# tools.mk    Tool commands for synthesis, layout and checks
# ----------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(1) netlist folder, $(2) RTL files, $(3) SDC, $(4) log
define run_synthesis
SYNTH_TOP=cse_top SYNTH_OUT=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) THREADS=$(THREADS) \
  $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl > $(4) 2>&1
endef

# Cell count, area and slack as the run's last note gives them
define show_synthesis
grep -h "FLOW-040" $(1) || true
endef

# An SDC line that synthesis could not apply is only a warning there
define check_synthesis_log
! grep -E "\[SDC-[0-9]+\]" $(1)
endef

# Elaboration only, for counting cells of work in progress
define run_elaboration
$(SYNTH_TOOL) elab --top cse_top -o $(1) $(2)
endef

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# $(1) stage script, $(2) log; the stage reads flow/settings.tcl itself
define run_layout
THREADS=$(THREADS) $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1
endef

# A constraint that matches nothing is only a warning in the layout tool
define check_layout_log
! grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)" $(1)
endef
