# ----------------------------------------------------------------------
# checks.mk    Simulator command lines of the own checks
# ----------------------------------------------------------------------

# $(1) file list, $(2) top, $(3) log; four states, no cell timing.
# A failed assertion or $error ends the run with status 1, which the
# caller reads from the log instead.
define run_fourstate_sim
$(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify > $(3) 2>&1 || true
endef
