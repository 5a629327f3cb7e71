# ----------------------------------------------------------------------
# checks.mk    Tool command lines of the own checks
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Layout tool
# ----------------------------------------------------------------------

# Tcl scripts of the checks read their inputs from the environment
LAYOUT_BATCH = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(CHECK_THREADS)

# $(1) log, less the tool's own messages
define layout_output
grep -v -E "^(\[INFO|\[WARNING|generated-by:|read .* generated-by:|$$)" $(1)
endef

# ----------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------

# $(1) file list, $(2) top; four states, no cell timing, with the
# product's RTL defines. Plusargs may follow.
define fourstate_sim
$(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(CHECK_THREADS) $(addprefix -D,$(RTL_DEFINES))
endef

# $(1) file list, $(2) top, $(3) log. A failed assertion or $error ends
# the run with status 1, which the caller reads from the log instead.
define run_fourstate_sim
$(call fourstate_sim,$(1),$(2)) > $(3) 2>&1 || true
endef

# ----------------------------------------------------------------------
# Power activity
# ----------------------------------------------------------------------

# The simulator takes Verilator's options and C++ harness here
POWER_SIM = $(SIM_TOOL) verilate --timing -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) \
            -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

# $(1) build folder, $(2) sources; the RTL bench alone
define build_power_rtl
$(POWER_SIM) --binary --top-module cse_tb -Mdir $(1) $(addprefix -D,$(RTL_DEFINES)) $(2)
endef

# $(1) build folder, $(2) sources and harness. SAIF needs
# --trace-underscore, or the netlist's numbered nets are left out. The
# simulator counts trace depth one level short of Verilator, so depth 3
# is needed to reach the cells' pins, which the power analysis reads.
define build_power_netlist
$(POWER_SIM) --cc --exe --build -O3 --trace-saif --trace-underscore --trace-depth 3 \
  --top-module cse_tb -Mdir $(1) $(2)
endef
