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
SYNTH_TOP=cse_top SYNTH_OUT=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_DEFINES="$(RTL_DEFINES)" THREADS=$(THREADS) \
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

# The ECO stage repairs routed timing through the layout tool's own command
export ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl

# $(1) stage script, $(2) log; the stage reads flow/settings.tcl itself
define run_layout
THREADS=$(THREADS) $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1
endef

# A constraint that matches nothing is only a warning in the layout tool
define check_layout_log
! grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)" $(1)
endef

# Gcell edges over the derated capacity are only a note of the router
# (GRT-9010), yet detailed routing must start with none, in the first
# route and in the reroute after the repair. $(1) log
define check_global_route_log
! grep -E "\[INFO GRT-9010\]" $(1)
endef

# ----------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------

# $(1) cone, $(2) mapped netlist, $(3) cell types, $(4) log
define run_eco_mapping
ECO_CONE=$(1) ECO_MAPPED=$(2) ECO_SPARE_TYPES="$(3)" $(SYNTH_TOOL) tools/eco_map.tcl > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }
endef

# A CNF file and a proof file; exit 10 is satisfiable, 20 proved
ECO_SOLVER := $(EQUIV_TOOL) sat

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# Cells of the placed netlist at SS; the RTL instantiates LVT cells too
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_256x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_REF_LIBS = $(filter-out %_SLVT_SS_nldm_211120.lib.gz %_SLVT_SS_nldm_220122.lib.gz %_SLVT_SS_nldm_220123.lib,$(EQUIV_LIBS))

# The checker refuses inputs in its working folder and paths through a
# link, so the inputs go one folder below and it runs in the real path.
# The scan outputs, which the RTL ties low, leave the reference and a
# copy of the netlist; scan_en is held low in the job.
# $(1) work folder, $(2) netlist, $(3) further netlist edits
define prepare_equivalence
rm -rf $(1) && mkdir -p $(1)/in/lib
$(SYNTH_TOOL) ref --top cse_top $(foreach lib,$(EQUIV_REF_LIBS),--lib $(lib)) --remove-port scan_out $(addprefix -D ,$(RTL_DEFINES)) \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(EQUIV_RTL) > $(1)/ref.log 2>&1
$(PYTHON) scripts/edit_netlist.py --in $(2) --out $(1)/in/net.v --remove-port scan_out $(3)
for lib in $(EQUIV_LIBS); do \
  case $$lib in *.gz) gunzip -c $$lib > $(1)/in/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(1)/in/lib/ ;; esac; done
cp -r $(SYNTH_DIR)/stages $(1)/in/stages
sed -e "s|@LIBERTY@|$$(cd $(1) && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)|" -e "s|@THREADS@|$(THREADS)|" \
  tools/eqcheck.yaml > $(1)/job.yaml
endef

# Only exit 0 is a proof; 1 is a difference, 2 and above no answer
define run_equivalence
(cd "$$(realpath $(1))" && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1)
endef

define show_equivalence
grep -h "Verdict" $(1)/equivalence.log
endef

# The difference found must be the one put in
define equivalence_found
grep -q "Found difference for PO: $(2)" $(1)/equivalence.log
endef
