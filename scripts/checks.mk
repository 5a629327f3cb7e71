# ----------------------------------------------------------------------
# checks.mk    Own checks of cse_top beside sign-off
# ----------------------------------------------------------------------

include tools/checks.mk

CHECKS_DIR     := $(BUILD)/checks
CHECK_THREADS  ?= 4
KIT_LIB_DIR     = $(PLATFORM_DIR)/lib/NLDM
CELL_MODELS    := $(CHECKS_DIR)/models/cells.v
SRAM_MODELS    := $(sort $(wildcard sram/*.sv))
BENCH_FILES    := tb/cse_tb_pkg.sv tb/cse_port_check.sv tb/cse_tb.sv

# Row count that the RTL runs must show, eight where the product sets none
PRODUCT_ROWS   := $(or $(ROWS),8)

ifneq ($(filter-out 1 2 3 4,$(CHECK_THREADS)),)
$(error CHECK_THREADS must be 1 to 4)
endif

# ----------------------------------------------------------------------
# Netlists and databases
# ----------------------------------------------------------------------

# The routed netlist once the layout has one, else the placed design
PLACED_STAGE   ?= 7_detail_place
PLACED_NETLIST := $(CHECKS_DIR)/netlist/$(PLACED_STAGE).v
LATEST_NETLIST := $(if $(wildcard $(FLOW_DIR)/final.v),$(FLOW_DIR)/final.v,$(PLACED_NETLIST))
LATEST_DEF     := $(if $(wildcard $(FLOW_DIR)/final.def),$(FLOW_DIR)/final.def,$(FLOW_DIR)/$(PLACED_STAGE).def)
LATEST_SPEF    := $(firstword $(wildcard $(FLOW_DIR)/final.spef $(FLOW_DIR)/*.spef))
START_DEF      ?= $(FLOW_DIR)/3_scan_swap.def
SCAN_REPORT    ?= $(FLOW_DIR)/final.scan_chains.rpt

XCHECK_NETLIST ?= $(LATEST_NETLIST)
SCAN_NETLIST   ?= $(LATEST_NETLIST)
POWER_NETLIST  ?= $(LATEST_NETLIST)
POWER_DEF      ?= $(LATEST_DEF)
POWER_SPEF     ?= $(LATEST_SPEF)
SLVT_DEF       ?= $(LATEST_DEF)
SLVT_SPEF      ?= $(LATEST_SPEF)

$(CELL_MODELS): scripts/liberty_models.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/liberty_models.py --out $@ \
	  $(foreach vt,L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach vt,LVT SLVT,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

# The layout is read as it stands: a check never starts a layout stage
$(PLACED_NETLIST): $(FLOW_DIR)/$(PLACED_STAGE).def scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	CHECK_DEF=$(FLOW_DIR)/$(PLACED_STAGE).def CHECK_NETLIST=$@ \
	  $(LAYOUT_BATCH) scripts/write_netlist.tcl > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }

# ----------------------------------------------------------------------
# Four-state check after reset
# ----------------------------------------------------------------------

XCHECK_ROOT    ?= .
XCHECK_DIR     ?= $(CHECKS_DIR)/xcheck
XCHECK_BENCH   := tests/xcheck/cse_xcheck_pins.sv tests/xcheck/cse_xcheck_tb.sv
XCHECK_ROWS    := tests/xcheck/cse_xcheck_rows.sv

.PHONY: check-xcheck check-xcheck-rtl check-xcheck-netlist check-xcheck-selftest
check-xcheck: check-xcheck-rtl check-xcheck-netlist

check-xcheck-rtl: $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(abspath $(addprefix $(XCHECK_ROOT)/,$(RTL_ORDERED) $(SRAM_MODELS) $(XCHECK_BENCH) $(XCHECK_ROWS))) \
	  "-v $(abspath $(CELL_MODELS))" +rows=$(PRODUCT_ROWS) > $(XCHECK_DIR)/rtl.f
	$(call run_fourstate_sim,$(XCHECK_DIR)/rtl.f,cse_xcheck_tb,$(XCHECK_DIR)/rtl.log)
	@grep -h "^XCHECK" $(XCHECK_DIR)/rtl.log | sed 's/^XCHECK \([A-Z]*\)/XCHECK \1 rtl:/' || echo "XCHECK FAIL rtl: no verdict, see $(XCHECK_DIR)/rtl.log"
	@grep -q "^XCHECK PASS" $(XCHECK_DIR)/rtl.log && ! grep -q "^XCHECK FAIL" $(XCHECK_DIR)/rtl.log

check-xcheck-netlist: $(CELL_MODELS) $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(abspath $(SRAM_MODELS) $(XCHECK_NETLIST) $(XCHECK_BENCH)) \
	  "-v $(abspath $(CELL_MODELS))" > $(XCHECK_DIR)/netlist.f
	$(call run_fourstate_sim,$(XCHECK_DIR)/netlist.f,cse_xcheck_tb,$(XCHECK_DIR)/netlist.log)
	@grep -h "^XCHECK" $(XCHECK_DIR)/netlist.log | sed 's|^XCHECK \([A-Z]*\)|XCHECK \1 $(notdir $(XCHECK_NETLIST)):|' \
	  || echo "XCHECK FAIL $(notdir $(XCHECK_NETLIST)): no verdict, see $(XCHECK_DIR)/netlist.log"
	@grep -q "^XCHECK PASS" $(XCHECK_DIR)/netlist.log

# A copy of the RTL with pkt_out_tvalid's reset taken out must fail
XCHECK_FAULT   := $(CHECKS_DIR)/selftest/xcheck
check-xcheck-selftest:
	@rm -rf $(XCHECK_FAULT) && mkdir -p $(XCHECK_FAULT)
	@cp -r rtl sram tests $(XCHECK_FAULT)/
	patch -s -d $(XCHECK_FAULT) -p1 < tests/faults/xcheck_tvalid_no_reset.patch
	@if $(MAKE) --no-print-directory check-xcheck-rtl XCHECK_ROOT=$(XCHECK_FAULT) XCHECK_DIR=$(XCHECK_FAULT)/run; then \
	  echo "SELFTEST FAIL check-xcheck passed on a register without reset"; exit 1; fi
	@grep -q "^XCHECK FAIL" $(XCHECK_FAULT)/run/rtl.log
	@echo "SELFTEST PASS check-xcheck fails on pkt_out_tvalid without reset"

# ----------------------------------------------------------------------
# Packet bridge around a reset
# ----------------------------------------------------------------------

BRIDGE_ROOT    ?= .
BRIDGE_DIR     ?= $(CHECKS_DIR)/bridge/run
BRIDGE_MODULES := cse_pkg cse_pkt_bridge cse_reset_ctrl cse_reset_seq cse_reset_sync cse_sync \
                  cse_pkt_fab_rx cse_pkt_fab_tx cse_async_fifo cse_cmd_queue
BRIDGE_BENCH   := tests/bridge/cse_bridge_tb.sv
BRIDGE_TESTS   := abort clear_core clear_fab clear_both
BRIDGE_DELAY   := 50ps

# The bridge alone, built with a delay on every assign as a stand-in for
# gate delays. A zero-delay run cannot show which of two flops sees an
# asynchronous reset edge first.
.PHONY: check-bridge check-bridge-selftest
check-bridge: $(CELL_MODELS)
	@rm -rf $(BRIDGE_DIR) && mkdir -p $(BRIDGE_DIR)
	$(PYTHON) tests/bridge/delay_assigns.py --delay $(BRIDGE_DELAY) --cells $(CELL_MODELS) --out $(BRIDGE_DIR)/rtl \
	  $(foreach module,$(BRIDGE_MODULES),$(BRIDGE_ROOT)/rtl/$(module).sv)
	@printf '%s\n' $(abspath $(addprefix $(BRIDGE_DIR)/rtl/,$(addsuffix .sv,$(BRIDGE_MODULES)) cells.v) $(BRIDGE_BENCH)) \
	  > $(BRIDGE_DIR)/bench.f
	@for test in $(BRIDGE_TESTS); do \
	  { cat $(BRIDGE_DIR)/bench.f; echo "+test=$$test"; } > $(BRIDGE_DIR)/$$test.f; \
	  $(call run_fourstate_sim,$(BRIDGE_DIR)/$$test.f,cse_bridge_tb,$(BRIDGE_DIR)/$$test.log); \
	done
	@failed=0; for test in $(BRIDGE_TESTS); do \
	  log=$(BRIDGE_DIR)/$$test.log; \
	  grep -h -E "^(  pin|BRIDGE )" $$log || echo "BRIDGE FAIL $$test: no verdict, see $$log"; \
	  grep -q "^BRIDGE PASS $$test:" $$log && ! grep -q "^BRIDGE FAIL" $$log || failed=1; \
	done; exit $$failed

# Copies of the RTL with a planted fault put back must fail the tests
# named. $(1) patch, $(2) tests, $(3) fault
BRIDGE_FAULT   := $(CHECKS_DIR)/bridge/selftest

define bridge_selftest
@rm -rf $(BRIDGE_FAULT)/$(1) && mkdir -p $(BRIDGE_FAULT)/$(1)
@cp -r rtl $(BRIDGE_FAULT)/$(1)/
patch -s -d $(BRIDGE_FAULT)/$(1) -p1 < tests/faults/bridge_$(1).patch
@if $(MAKE) --no-print-directory check-bridge BRIDGE_ROOT=$(BRIDGE_FAULT)/$(1) BRIDGE_DIR=$(BRIDGE_FAULT)/$(1)/run; then \
  echo "SELFTEST FAIL check-bridge passed with $(3)"; exit 1; fi
@for test in $(2); do grep -q "^BRIDGE FAIL $$test:" $(BRIDGE_FAULT)/$(1)/run/$$test.log \
  || { echo "SELFTEST FAIL check-bridge with $(3) passed $$test"; exit 1; }; done
@echo "SELFTEST PASS check-bridge fails $(2) with $(3)"
endef

check-bridge-selftest:
	$(call bridge_selftest,edge_cut,abort,the fabric reset's cut taken from its edge)
	$(call bridge_selftest,clear_with_close,clear_core clear_fab,the FIFO ends cleared with the close of their ports)

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

SCAN_DIR       ?= $(CHECKS_DIR)/scan
SCAN_BENCH     := tests/scan/cse_scan_tb.sv

.PHONY: check-scan check-scan-selftest
check-scan: $(CELL_MODELS) $(SCAN_NETLIST) $(SRAM_MODELS) $(SCAN_BENCH) $(SCAN_REPORT)
	@mkdir -p $(SCAN_DIR)
	@printf '%s\n' $(abspath $(SRAM_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH)) \
	  "-v $(abspath $(CELL_MODELS))" > $(SCAN_DIR)/scan.f
	$(PYTHON) scripts/check_scan.py --report $(SCAN_REPORT) --log $(SCAN_DIR)/scan.log \
	  --simulation "$(call fourstate_sim,$(SCAN_DIR)/scan.f,cse_scan_tb)"

# A copy of the netlist with one scan input cut from its chain must fail
SCAN_FAULT     := $(CHECKS_DIR)/selftest/scan
check-scan-selftest: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_FAULT)
	$(PYTHON) tests/faults/scan_broken_link.py $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_FAULT)/broken.v
	@if $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SCAN_FAULT)/broken.v SCAN_DIR=$(SCAN_FAULT); then \
	  echo "SELFTEST FAIL check-scan passed on a broken chain"; exit 1; fi
	@grep -q "^SCAN FAIL" $(SCAN_FAULT)/scan.log
	@echo "SELFTEST PASS check-scan fails on a broken chain link"

# ----------------------------------------------------------------------
# Idle to full-load power ratio
# ----------------------------------------------------------------------

POWER_DIR      ?= $(CHECKS_DIR)/power
POWER_HARNESS  := scripts/power_activity.cpp
POWER_ARGS      = --netlist $(POWER_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --sdc constraints/func.sdc \
                  --analysis "$(LAYOUT_BATCH)"

# Both bench runs take a speed grade's core period; with none the bench
# keeps its own 1.0 ns
BENCH_PERIOD_NS := $(if $(GRADE),$(shell awk 'BEGIN { printf "%g", $(CORE_PERIOD_PS) / 1000 }'))

.PHONY: check-power-ratio check-power-ratio-rtl check-power-ratio-analysis check-power-ratio-selftest power-reports
check-power-ratio: $(POWER_DIR)/rtl/Vcse_tb $(POWER_DIR)/netlist/Vcse_tb
	$(PYTHON) scripts/check_power_ratio.py --rtl-simulation $(POWER_DIR)/rtl/Vcse_tb --rows $(PRODUCT_ROWS) \
	  --netlist-simulation $(POWER_DIR)/netlist/Vcse_tb --def $(POWER_DIR)/netlist/layout.def $(POWER_ARGS) \
	  --out $(POWER_DIR)$(if $(BENCH_PERIOD_NS), --period-ns $(BENCH_PERIOD_NS))

# The RTL run and its row count alone, which needs no layout
check-power-ratio-rtl: $(POWER_DIR)/rtl/Vcse_tb
	$(PYTHON) scripts/check_power_ratio.py --rtl-only --rtl-simulation $< --rows $(PRODUCT_ROWS) \
	  --out $(POWER_DIR)/rtl-only$(if $(BENCH_PERIOD_NS), --period-ns $(BENCH_PERIOD_NS))

# The defines count as an input of the RTL bench
$(STAMPS)/rtl-defines.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(RTL_DEFINES)" | cmp -s - $@ || echo "$(RTL_DEFINES)" > $@

# The RTL run gives the intervals before the netlist run opens its activity files
$(POWER_DIR)/rtl/Vcse_tb: $(CELL_MODELS) $(RTL_ORDERED) $(SRAM_MODELS) $(BENCH_FILES) $(STAMPS)/rtl-defines.txt
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(call build_power_rtl,$(dir $@),$(filter-out $(STAMPS)/%,$^)) > $(dir $@)build.log 2>&1 \
	  || { tail -n 20 $(dir $@)build.log; exit 1; }

# The DEF is copied with the netlist, so that a layout run in between cannot
# give the activity to another layout's nets. Content stamps rebuild the
# bench also for an older layout named in their place.
$(POWER_DIR)/netlist/Vcse_tb: $(CELL_MODELS) $(call stamp,$(POWER_NETLIST) $(POWER_DEF)) $(SRAM_MODELS) $(BENCH_FILES) \
                              $(POWER_HARNESS) scripts/sim_netlist.py
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(PYTHON) scripts/sim_netlist.py $(POWER_NETLIST) $(dir $@)netlist.v
	cp $(POWER_DEF) $(dir $@)layout.def
	$(call build_power_netlist,$(dir $@),$(CELL_MODELS) $(dir $@)netlist.v $(SRAM_MODELS) $(BENCH_FILES) $(POWER_HARNESS)) \
	  > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; exit 1; }

# The activity files of the last run judged again, with no simulation
check-power-ratio-analysis:
	$(PYTHON) scripts/check_power_ratio.py --analysis-only --out $(POWER_DIR) \
	  --def $(CHECKS_DIR)/power/netlist/layout.def $(POWER_ARGS)

# The idle interval judged with the load interval's activity must fail,
# and so must parasitics that leave the timer without wires
POWER_FAULT    := $(CHECKS_DIR)/selftest/power
check-power-ratio-selftest: $(POWER_DIR)/load.saif
	@rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)
	$(PYTHON) tests/faults/power_busy_idle.py $(POWER_DIR) $(POWER_FAULT)
	@if $(MAKE) --no-print-directory check-power-ratio-analysis POWER_DIR=$(POWER_FAULT) > $(POWER_FAULT)/check.log 2>&1; then \
	  cat $(POWER_FAULT)/check.log; echo "SELFTEST FAIL check-power-ratio passed with a busy idle interval"; exit 1; fi
	@grep -h "^POWER-RATIO" $(POWER_FAULT)/check.log
	@grep -q "^POWER-RATIO FAIL idle" $(POWER_FAULT)/check.log
	@echo "SELFTEST PASS check-power-ratio fails with the load interval's activity in the idle interval"
	$(PYTHON) tests/faults/power_no_parasitics.py $(POWER_DIR) $(POWER_FAULT)/wires
	@if $(MAKE) --no-print-directory check-power-ratio-analysis POWER_DIR=$(POWER_FAULT)/wires \
	    POWER_SPEF=$(POWER_FAULT)/wires/parasitics.spef > $(POWER_FAULT)/wires/check.log 2>&1; then \
	  cat $(POWER_FAULT)/wires/check.log; echo "SELFTEST FAIL check-power-ratio passed without wire parasitics"; exit 1; fi
	@grep -h "^POWER-RATIO" $(POWER_FAULT)/wires/check.log
	@grep -q "^POWER-RATIO FAIL .* net drivers have no parasitics" $(POWER_FAULT)/wires/check.log
	@echo "SELFTEST PASS check-power-ratio fails when the timer sees no wires"

# The activity comes from the check itself, whatever its verdict, and is
# made again only behind a new build of either bench
$(POWER_DIR)/load.saif $(POWER_DIR)/idle.saif &: $(POWER_DIR)/rtl/Vcse_tb $(POWER_DIR)/netlist/Vcse_tb
	$(MAKE) --no-print-directory check-power-ratio || test -f $(POWER_DIR)/load.saif -a -f $(POWER_DIR)/idle.saif

# ----------------------------------------------------------------------
# Power reports of both intervals
# ----------------------------------------------------------------------

# Written from the check's activity files whatever the ratio, which
# check-power-ratio judges
POWER_REPORT_DIR ?= $(BUILD)/power
POWER_REPORTS    := $(POWER_REPORT_DIR)/idle.rpt $(POWER_REPORT_DIR)/load.rpt

power-reports: $(POWER_REPORTS)

$(POWER_REPORTS) &: $(POWER_DIR)/load.saif $(POWER_DIR)/idle.saif scripts/check_power_ratio.py scripts/report_power.tcl
	$(PYTHON) scripts/check_power_ratio.py --reports $(POWER_REPORT_DIR) --out $(POWER_DIR) \
	  --def $(POWER_DIR)/netlist/layout.def $(POWER_ARGS)

# ----------------------------------------------------------------------
# SLVT share, cell count, utilization and clock tree
# ----------------------------------------------------------------------

SLVT_DIR       ?= $(CHECKS_DIR)/slvt

.PHONY: check-slvt check-slvt-selftest
check-slvt:
	@mkdir -p $(SLVT_DIR)
	@START_DEF=$(START_DEF) $(LAYOUT_BATCH) scripts/check_slvt.tcl > $(SLVT_DIR)/start.log 2>&1 \
	  && grep -h "^start utilization" $(SLVT_DIR)/start.log || echo "start utilization  not measured, see $(SLVT_DIR)/start.log"
	@CHECK_DEF=$(SLVT_DEF) CHECK_SDC=constraints/func.sdc $(if $(SLVT_SPEF),CHECK_SPEF=$(SLVT_SPEF)) \
	  $(LAYOUT_BATCH) scripts/check_slvt.tcl > $(SLVT_DIR)/slvt.log 2>&1 || true
	@$(call layout_output,$(SLVT_DIR)/slvt.log)
	@grep -q "^SLVT PASS" $(SLVT_DIR)/slvt.log

# A copy of the database with a third of its cells turned to SLVT must fail
SLVT_FAULT     := $(CHECKS_DIR)/selftest/slvt
check-slvt-selftest:
	@mkdir -p $(SLVT_FAULT)
	$(PYTHON) tests/faults/slvt_overuse.py $(SLVT_DEF) $(SLVT_FAULT)/slvt.def
	@if $(MAKE) --no-print-directory check-slvt SLVT_DEF=$(SLVT_FAULT)/slvt.def SLVT_DIR=$(SLVT_FAULT); then \
	  echo "SELFTEST FAIL check-slvt passed with too many SLVT cells"; exit 1; fi
	@grep -q "^SLVT share .*FAIL" $(SLVT_FAULT)/slvt.log
	@echo "SELFTEST PASS check-slvt fails on an SLVT share above its limit"

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

SPARE_DEF      ?= $(LATEST_DEF)
SPARE_DIR      ?= $(CHECKS_DIR)/spares
SPARE_LEFS     := $(LIB_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The list of spares taken by a metal-only change describes final.def alone,
# so any other DEF is read without it
SPARE_USED     ?= $(if $(filter $(FLOW_DIR)/final.def,$(SPARE_DEF)),$(wildcard $(FLOW_DIR)/final.spares_used.txt))

.PHONY: spare-report check-spares-selftest
spare-report:
	@mkdir -p $(SPARE_DIR)
	$(PYTHON) scripts/spare_report.py --def $(SPARE_DEF) --lef $(SPARE_LEFS) --settings flow/settings.tcl \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) --report $(SPARE_DIR)/spares.rpt --csv $(SPARE_DIR)/spares.csv

# Hand-written DEFs, each clean or with one planted fault. A CASE.used file
# beside a DEF lists the spares that its change has wired
check-spares-selftest:
	$(PYTHON) scripts/spare_report.py --selftest tests/cases/spares --lef $(SPARE_LEFS)

# ----------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------

.PHONY: checks checks-selftest
checks: check-xcheck check-scan check-power-ratio check-slvt spare-report
checks-selftest: check-xcheck-selftest check-bridge-selftest check-scan-selftest check-power-ratio-selftest \
                 check-slvt-selftest check-spares-selftest
