# REVISION B ECO
# $(call run_eco_stage,STAGE,INPUT,DATABASE,SCRIPT)
define run_eco_stage
@echo "wqe_cache_rev_b: $(1)"
@LEVEL=wqe_cache RESULTS=$(ECO) SDC=$(ECO_SDC) INPUT=$(2) DATABASE=$(3) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(ECO)/$(1).log $(4) > /dev/null
endef

# EQUIVALENCE OF THE TOP
# The partitions are black boxes on both sides, compared at their pins, and both clocks are listed, so
# the control rule is off. As for the bank, scan_out leaves both sides and scan_en is held low.
# $(call top_equivalence_job,TOP)
define top_equivalence_job
input_paths:
  - ['reference/reference.v', 'reference/reference.v.boxes']
  - ['netlist/$(1).v', 'reference/reference.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIBERTY)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
budget_wall_s: $(EQCHECK_WALL)
threads: $(THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# $(call top_equivalence,FOLDER,TOP,RTL,BLACKBOXES,STAGES,NETLIST[,RTL_FOLDER]), FOLDER below the build folder
define top_equivalence
rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)/reference $(BUILD)/$(1)/netlist
@gatesyn ref --top $(2) $(foreach lib,$(LIBERTY),--lib $(lib)) $(addprefix --blackbox ,$(4)) --remove-port scan_out \
  -o $(BUILD)/$(1)/reference/reference.v -y $(or $(7),rtl) $(3) > $(BUILD)/$(1)/reference.log 2>&1
python3 tools/remove_port.py $(6) $(BUILD)/$(1)/netlist/$(2).v scan_out
cp -r $(5) $(BUILD)/$(1)/stages
$(file >$(BUILD)/$(1).yaml,$(call top_equivalence_job,$(2)))cp $(BUILD)/$(1).yaml $(BUILD)/$(1)/job.yaml
cd $(realpath $(BUILD))/$(1) && eqcheck --config job.yaml > result.txt 2>&1; status=$$?; \
  tail -5 result.txt; exit $$status
endef
