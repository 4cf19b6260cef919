# SYNTHESIS
# $(call synthesize,LEVEL)
define synthesize
@echo "$(1): synthesis"
@gatesyn tools/synth.tcl top $($(1)_TOP) out $(BUILD)/$(1) sdc $($(1)_SDC) rtl "$($(1)_RTL)" \
  blackbox "$($(1)_BLACKBOX)" liberty "$$LIBERTY" dont_use "$$DONT_USE $(SYNTH_DONT_USE)" threads $(THREADS) \
  > $(BUILD)/$(1)/synth.log 2>&1
endef

# PLACE AND ROUTE
# $(call run_stage,LEVEL,STAGE,INPUT,DATABASE)
define run_stage
@echo "$(1): $(2)"
@LEVEL=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth.v SDC=$($(1)_SDC) PIN_ORDER=$($(1)_PINS) \
  INPUT=$(3) DATABASE=$(4) CLOCK_TREE=$(if $(filter cts,$($(1)_STAGES)),1,0) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(2).log flow/scripts/$(2).tcl > /dev/null
endef

# $(call write_view,LEVEL,CORNER)
define write_view
@echo "$(1): $(2) view"
@LEVEL=$(1) RESULTS=$(BUILD)/$(1) SDC=$($(1)_SDC) TIMING_VIEWS=1 VIEW_CORNER=$(2) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/final/view_$(2).log flow/scripts/views.tcl > /dev/null
endef

# $(call write_abstract,LEVEL)
define write_abstract
@echo "$(1): abstract"
@LEVEL=$(1) RESULTS=$(BUILD)/$(1) SDC=$($(1)_SDC) TIMING_VIEWS=1 \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/abstract.log flow/scripts/abstract.tcl > /dev/null
endef

# EQUIVALENCE
# The reference and a copy of the netlist lose the scan outputs, and scan_en is held low, so the check
# covers functional mode. eqcheck refuses paths through links and inputs in its own folder, so it runs in
# the real build folder with its inputs one level below.
EQCHECK_WALL := 1800

# $(call equivalence_job,LEVEL)
define equivalence_job
input_paths:
  - ['reference/reference.v', 'reference/reference.v.boxes']
  - ['netlist/$($(1)_TOP).v', 'reference/reference.v.boxes']
verilog_design1_top: '$($(1)_TOP)'
verilog_design2_top: '$($(1)_TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIBERTY)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['stages']
budget_wall_s: $(EQCHECK_WALL)
threads: $(THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# $(call equivalence,LEVEL,NETLIST)
define equivalence
rm -rf $(BUILD)/$(1)/eqcheck && mkdir -p $(BUILD)/$(1)/eqcheck/reference $(BUILD)/$(1)/eqcheck/netlist
@gatesyn ref --top $($(1)_TOP) $(foreach lib,$(LIBERTY),--lib $(lib)) --remove-port scan_out \
  -o $(BUILD)/$(1)/eqcheck/reference/reference.v -y rtl $($(1)_RTL) > $(BUILD)/$(1)/eqcheck/reference.log 2>&1
python3 tools/remove_port.py $(2) $(BUILD)/$(1)/eqcheck/netlist/$($(1)_TOP).v scan_out
cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/eqcheck/stages
$(file >$(BUILD)/$(1)/eqcheck.yaml,$(call equivalence_job,$(1)))cp $(BUILD)/$(1)/eqcheck.yaml $(BUILD)/$(1)/eqcheck/job.yaml
cd $(realpath $(BUILD))/$(1)/eqcheck && eqcheck --config job.yaml > result.txt 2>&1; status=$$?; \
  tail -5 result.txt; exit $$status
endef

# SIMULATION
# Runs start from X in four states. The kit's cell models run without their specify blocks, whose zero
# delays add nothing but timing checks. A run that hangs fails after SIM_WALL seconds.
SIM_WALL := 1800

# $(call simulate,TOP,FOLDER,FILES)
simulate = printf '%s\n' +incdir+$(2) $(3) > $(2)/files.f && timeout $(SIM_WALL) poppy sim -f $(2)/files.f \
  --top $(1) -nospecify --threads $(THREADS) --build-threads $(THREADS) > $(2)/sim.log 2>&1

# SIGN-OFF
SIGNOFF := signoff
