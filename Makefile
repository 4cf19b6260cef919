.DELETE_ON_ERROR:
.SECONDEXPANSION:

BUILD := build
THREADS := 6
REVISION := a
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

# LIBRARIES
# Slow corner. LVT comes first and the other flavors of flops and clock gates are barred, so registers and
# clock cells stay LVT. The SRAM views come last, since the first file sets the units.
VT_ORDER := LVT SLVT RVT
# $(call liberty,CORNER)
liberty = $(foreach vt,$(VT_ORDER),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x28.lib
LIBERTY := $(call liberty,SS)

# The stages from the clock tree on time the slow and the fast corner together, and each hand-off view is
# written with one corner alone. The SRAMs have one typical view, which serves every corner.
LIBERTY_SS := $(LIBERTY)
LIBERTY_TT := $(call liberty,TT)
LIBERTY_FF := $(call liberty,FF)

# DFFHQx4 and DFFLQx4 have no scan twin, and the asynchronous flop cannot be scanned.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
SYNTH_DONT_USE := SDF*
export BUILD PLATFORM LIBERTY LIBERTY_SS LIBERTY_TT LIBERTY_FF DONT_USE THREADS

# LEVELS
# Revisions A1 and B1 are ECOs of revisions A and B, built after them from a patched copy of the sources.
PAUSE_REVISIONS := rev_a1 rev_b1
PAUSE := $(BUILD)/pause
PARTITIONS := wqe_bank wqe_fetch
LEVELS := $(PARTITIONS) wqe_cache
RTL_FILES := $(sort $(wildcard rtl/*.sv))

wqe_bank_TOP := wqe_bank
wqe_bank_RTL := rtl/wqe_pkg.sv rtl/wqe_bank.sv
wqe_bank_PINS := flow/wqe_bank/pins.tcl

wqe_fetch_TOP := wqe_fetch
wqe_fetch_RTL := rtl/wqe_pkg.sv rtl/wqe_fetch.sv
wqe_fetch_PINS := flow/wqe_fetch/pins.tcl

wqe_cache_TOP := wqe_cache
wqe_cache_RTL := rtl/wqe_pkg.sv rtl/wqe_cache.sv
wqe_cache_BLACKBOX := $(PARTITIONS)
wqe_cache_PINS := flow/wqe_cache/pins_rev_$(REVISION).tcl
# The top reads each partition's hand-off views, its LEF and the SS and FF timing views, at every stage.
wqe_cache_PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(addprefix $(BUILD)/$(level)/final/$(level),.lef _ss.lib _ff.lib))
wqe_cache_BLOCK_GDS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).gds)

$(foreach level,$(LEVELS),$(eval $(level)_SDC := constraints/$(level)_func.sdc))

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates. Each stamp holds the sums of
# the inputs and is rewritten only when they differ, and the stage's output depends on the stamp alone.
# $(call stamp,FILES,SETTINGS)
define stamp
$(shell mkdir -p $(@D))$(file >$@.settings,$(2))@sha1sum $(1) $@.settings > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

STAGES := floorplan pins pdn scan_swap place_global scan_stitch repair place_detail route_global
floorplan_DATABASE := 2_floorplan
pins_DATABASE := 3_pins
pdn_DATABASE := 4_pdn
scan_swap_DATABASE := 5_scan_swap
place_global_DATABASE := 6_place_global
scan_stitch_DATABASE := 7_scan_stitch
repair_DATABASE := 8_repair
place_detail_DATABASE := 9_place_detail
route_global_DATABASE := 10_route_global
floorplan_INPUT := 1_synth.v
pins_INPUT := 2_floorplan.odb
pdn_INPUT := 3_pins.odb
scan_swap_INPUT := 4_pdn.odb
place_global_INPUT := 5_scan_swap.odb
scan_stitch_INPUT := 6_place_global.odb
repair_INPUT := 7_scan_stitch.odb
place_detail_INPUT := 8_repair.odb
route_global_INPUT := 9_place_detail.odb

# Every level builds its clock tree before global routing and goes on to detailed routing.
PARTITION_STAGES := $(filter-out route_global,$(STAGES)) cts route_global route_detail
cts_DATABASE := 10_cts
cts_INPUT := 9_place_detail.odb
route_detail_DATABASE := 12_route_detail
route_detail_INPUT := 11_route_global.odb
$(foreach level,$(LEVELS),$(eval $(level)_STAGES := $(PARTITION_STAGES)) \
  $(eval $(level)_route_global_INPUT := 10_cts.odb) $(eval $(level)_route_global_DATABASE := 11_route_global))

# The top and the bank end with a scripted ECO on their routed database for the last violations, with
# the ECO's procedures.
wqe_cache_STAGES += route_eco
wqe_bank_STAGES += route_eco
route_eco_DATABASE := 13_route_eco
route_eco_INPUT := 12_route_detail.odb
route_eco_SCRIPTS := flow/wqe_cache/eco.tcl

# $(call stage_input,LEVEL,STAGE) and $(call stage_database,LEVEL,STAGE)
stage_input = $(or $($(1)_$(2)_INPUT),$($(2)_INPUT))
stage_database = $(or $($(1)_$(2)_DATABASE),$($(2)_DATABASE))
FLOW_SCRIPTS := flow/settings.tcl flow/scripts/load.tcl flow/scripts/parasitics.tcl flow/scripts/checks.tcl flow/scripts/partition_grid.tcl flow/scripts/pin_order.tcl tools/tools.mk

# $(call level_rules,LEVEL)
define level_rules
$(BUILD)/$(1)/synth.sha1: FORCE
	$$(call stamp,$(RTL_FILES) $($(1)_SDC) tools/synth.tcl tools/tools.mk,$(LIBERTY) $(DONT_USE) $($(1)_BLACKBOX))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.sha1
	$$(call synthesize,$(1))

$(foreach stage,$($(1)_STAGES),
$(BUILD)/$(1)/$(stage).sha1: $(BUILD)/$(1)/$(call stage_input,$(1),$(stage)) $($(1)_SDC) flow/$(1)/settings.tcl \
  $(wildcard flow/$(1)/$(stage).tcl) $(if $(filter floorplan,$(stage)),$(wildcard flow/$(1)/outline.tcl)) \
  $(if $(filter pins,$(stage)),$($(1)_PINS)) $($(stage)_SCRIPTS) $($(1)_PARTITION_VIEWS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/scripts/$(stage).tcl $(FLOW_SCRIPTS),$(LIBERTY) $(DONT_USE) $($(1)_PINS))

$(BUILD)/$(1)/$(call stage_database,$(1),$(stage)).odb: $(BUILD)/$(1)/$(stage).sha1
	$$(call run_stage,$(1),$(stage),$(call stage_input,$(1),$(stage)),$(call stage_database,$(1),$(stage)))
)

$(BUILD)/$(1)/9_place_detail.def $(BUILD)/$(1)/9_place_detail.v: $(BUILD)/$(1)/9_place_detail.odb ;

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/9_place_detail.odb
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) PLATFORM=$(PLATFORM) DEF=$(BUILD)/$(1)/$$*.def IMAGE=$$@ \
	  openroad -no_init -no_splash -exit flow/scripts/image.tcl > $(BUILD)/$(1)/image.log 2>&1

$(BUILD)/$(1)/congestion.png: $(BUILD)/$(1)/$(call stage_database,$(1),route_global).odb scripts/congestion_image.py
	python3 scripts/congestion_image.py $(BUILD)/$(1)/reports/route_global.gcells $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) route-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/4_pdn.odb
place-$(1): $(BUILD)/$(1)/9_place_detail.odb $(BUILD)/$(1)/6_place_global.png $(BUILD)/$(1)/9_place_detail.png
route-$(1): $(BUILD)/$(1)/$(call stage_database,$(1),$(lastword $($(1)_STAGES))).odb $(BUILD)/$(1)/congestion.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# FINAL LAYOUT AND HAND-OFF VIEWS
# The final stage fills the rows and writes the database, DEF and netlist; the GDS merges the DEF with the
# kit's cell layouts. Each timing view is written in a session with its corner alone.
VIEW_CORNERS := ss tt ff
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt

# $(call final_rules,LEVEL)
define final_rules
$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v: $(BUILD)/$(1)/final/$(1).odb ;
$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/$(call stage_database,$(1),$(lastword $($(1)_STAGES))).odb \
  flow/scripts/final.tcl $(FLOW_SCRIPTS) $($(1)_SDC) flow/$(1)/settings.tcl $($(1)_PARTITION_VIEWS)
	$$(call run_stage,$(1),final,$(call stage_database,$(1),$(lastword $($(1)_STAGES))).odb,final/$(1))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def scripts/merge_gds.py $($(1)_BLOCK_GDS)
	python3 scripts/merge_gds.py --def $$< --top $(1) --tech $(KLAYOUT_TECH) --out $$@ \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(foreach master,$($(1)_MACROS),$(PLATFORM)/lef/$(master).lef) $(filter %.lef,$($(1)_PARTITION_VIEWS)) \
	  --gds $(CELL_GDS) --lef-only '$(subst $(space),|,$($(1)_MACROS))' \
	  $(if $($(1)_BLOCK_GDS),--block-gds $($(1)_BLOCK_GDS)) > $(BUILD)/$(1)/final/gds.log 2>&1 || \
	  { tail -5 $(BUILD)/$(1)/final/gds.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/final/gds.log

$(BUILD)/$(1)/final/$(1).lef: $(BUILD)/$(1)/final/$(1)_ss.lib ;
$(foreach corner,$(VIEW_CORNERS),
$(BUILD)/$(1)/final/$(1)_$(corner).lib: $(BUILD)/$(1)/final/$(1).odb flow/scripts/views.tcl $($(1)_SDC) $(FLOW_SCRIPTS)
	$$(call write_view,$(1),$(corner))
)

.PHONY: final-$(1) views-$(1)
final-$(1): $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).gds
views-$(1): $(BUILD)/$(1)/final/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/final/$(1)_$(corner).lib)
endef

wqe_bank_MACROS := fakeram_256x128 fakeram7_64x28
wqe_fetch_MACROS := fakeram_256x128
# The top holds no SRAM of its own; the partitions' GDS bring the SRAMs' LEF views.
wqe_cache_MACROS :=
$(foreach level,$(LEVELS),$(eval $(call final_rules,$(level))))

# RUN PICTURES
# Small placement pictures for the run records, drawn wide and scaled to 800 pixels on the long side.
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/$(level)_place.png) runs/wqe_cache_floorplan.png

# The floorplan of the top for the README: partitions, port strips, channels, the top's regions above and
# below the fetch partition, and the ECO region with its spare cells. The labels are drawn at the final size.
FLOORPLAN_HEIGHT := 800

runs/wqe_cache_floorplan.png: $(BUILD)/wqe_cache/9_place_detail.def flow/scripts/floorplan_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(BUILD)/wqe_cache/floorplan_wide.png OVERLAY=$(BUILD)/wqe_cache/floorplan.mvg \
	  IMAGE_WIDTH=2400 FINAL_HEIGHT=$(FLOORPLAN_HEIGHT) openroad -no_init -no_splash -exit flow/scripts/floorplan_image.tcl \
	  > $(BUILD)/wqe_cache/floorplan_image.log 2>&1
	convert $(BUILD)/wqe_cache/floorplan_wide.png -resize x$(FLOORPLAN_HEIGHT) \
	  -draw "$$(cat $(BUILD)/wqe_cache/floorplan.mvg)" -colors 64 $@

# The top of each pause revision with the cells that its ECO added (red), moved or resized (yellow) and its
# new registers (cyan rings) marked, for eco/README.rst.
.PHONY: pause-pictures
pause-pictures: $(foreach revision,$(PAUSE_REVISIONS),runs/wqe_cache_$(revision)_eco.png)

runs/wqe_cache_rev_%_eco.png: $(BUILD)/wqe_cache_rev_%/final/wqe_cache.def $(BUILD)/wqe_cache_rev_%/reports/eco_final.eco \
  flow/scripts/eco_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< CHANGES=$(word 2,$^) IMAGE=$(BUILD)/wqe_cache_rev_$*/eco_wide.png \
	  OVERLAY=$(BUILD)/wqe_cache_rev_$*/eco.mvg IMAGE_WIDTH=2400 FINAL_HEIGHT=$(FLOORPLAN_HEIGHT) \
	  openroad -no_init -no_splash -exit flow/scripts/eco_image.tcl > $(BUILD)/wqe_cache_rev_$*/eco_image.log 2>&1 || \
	  { tail -5 $(BUILD)/wqe_cache_rev_$*/eco_image.log; exit 1; }
	@grep '^eco_image:' $(BUILD)/wqe_cache_rev_$*/eco_image.log
	convert $(BUILD)/wqe_cache_rev_$*/eco_wide.png -resize x$(FLOORPLAN_HEIGHT) \
	  -draw "$$(cat $(BUILD)/wqe_cache_rev_$*/eco.mvg)" -colors 64 $@

runs/%_routed.png: $(BUILD)/%/final/$$*.def flow/scripts/image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* PLATFORM=$(PLATFORM) DEF=$< IMAGE=$(BUILD)/$*/routed_wide.png \
	  IMAGE_WIDTH=3200 openroad -no_init -no_splash -exit flow/scripts/image.tcl > $(BUILD)/$*/image.log 2>&1
	convert $(BUILD)/$*/routed_wide.png -resize 800x800 -colors 64 $@

runs/%_place.png: $(BUILD)/%/9_place_detail.odb flow/scripts/image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* PLATFORM=$(PLATFORM) DEF=$(BUILD)/$*/9_place_detail.def IMAGE=$(BUILD)/$*/place_wide.png \
	  IMAGE_WIDTH=3200 openroad -no_init -no_splash -exit flow/scripts/image.tcl > $(BUILD)/$*/image.log 2>&1
	convert $(BUILD)/$*/place_wide.png -resize 800x800 -colors 64 $@

# EQUIVALENCE
.PHONY: equivalence-wqe_bank
equivalence-wqe_bank: $(BUILD)/wqe_bank/9_place_detail.v
	$(call equivalence,wqe_bank,$<)

# FLOORPLAN CHECK
# Every placed level is held to its floorplan and scan settings, and the bad case in tests/cases must fail.
CHECK_LEVELS := wqe_bank
FLOORPLAN_CASE := tests/cases/check_floorplan/bad_bank.def
FLOORPLAN_CASE_FAILURES := utilization "turned to R90" "keep-out of macro" "not on right" "not on top bottom" \
  "above M5" "no scan ports"

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/9_place_detail.def) check-floorplan-fails
	@for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level DEF=$(BUILD)/$$level/9_place_detail.def openroad -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl > $(BUILD)/$$level/check_floorplan.log 2>&1; status=$$?; \
	  grep '^check_floorplan:' $(BUILD)/$$level/check_floorplan.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

check-floorplan-fails:
	@mkdir -p $(BUILD)/wqe_bank
	@LEVEL=wqe_bank DEF=$(FLOORPLAN_CASE) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/wqe_bank/check_floorplan_case.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_floorplan passed $(FLOORPLAN_CASE) (exit $$status)"; exit 1; fi; \
	for failure in $(FLOORPLAN_CASE_FAILURES); do \
	  grep -q "^check_floorplan: .*$$failure" $(BUILD)/wqe_bank/check_floorplan_case.log || \
	    { echo "check_floorplan missed '$$failure' in $(FLOORPLAN_CASE)"; exit 1; }; \
	done; \
	echo "check_floorplan fails on $(FLOORPLAN_CASE) as it should"

# SCAN AND FOUR-STATE SIMULATION
# Every chain of a level is traced from scan_in[k] to scan_out[k] in its final netlist, the top's with the
# partitions' final netlists, and shifted in the simulator on the kit's cell models. The top takes its
# placed netlist until it has a final one. Netlists are only read here, never rebuilt.
SIM := $(BUILD)/sims
CELL_MODELS := $(SIM)/cells.v
KIT_CELL_MODELS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM)/verilog/stdcell/empty.v
SRAM_MODELS := model/fakeram_256x128.v model/fakeram7_64x28.v
SCAN_NETLISTS_wqe_bank := $(BUILD)/wqe_bank/final/wqe_bank.v
SCAN_NETLISTS_wqe_fetch := $(BUILD)/wqe_fetch/final/wqe_fetch.v
SCAN_NETLISTS_wqe_cache := $(firstword $(wildcard $(BUILD)/wqe_cache/final/wqe_cache.v) $(BUILD)/wqe_cache/9_place_detail.v) \
  $(SCAN_NETLISTS_wqe_bank) $(SCAN_NETLISTS_wqe_fetch)

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --out $@ $(KIT_CELL_MODELS)

# $(call need_files,FILES)
need_files = for file in $(1); do [ -f $$file ] || { echo "missing $$file"; exit 1; }; done

# $(call trace_chains,LEVEL,NETLISTS,ARGUMENTS)
trace_chains = python3 scripts/scan_chains.py --top $(1) $(addprefix --netlist ,$(2)) \
  $(addprefix --models ,$(CELL_MODELS) $(SRAM_MODELS)) $(3)

# $(call chain_files,FOLDER)
chain_files = --out $(1)/chains.txt --table $(1)/scan_chains.svh --instance $(1)/scan_dut.svh

.PHONY: scan-shift scan-shift-fails $(foreach level,$(LEVELS),scan-shift-$(level))
scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level)) scan-shift-fails

# $(call scan_shift,NAME,TOP,NETLISTS)
define scan_shift
@$(call need_files,$(3))
@rm -rf $(SIM)/scan_$(1) && mkdir -p $(SIM)/scan_$(1)
@echo "$(1): scan shift of $(3)"
@$(call trace_chains,$(2),$(3),$(call chain_files,$(SIM)/scan_$(1))) > /dev/null || \
  { cat $(SIM)/scan_$(1)/chains.txt; exit 1; }
@$(call simulate,scan_shift_tb,$(SIM)/scan_$(1),$(CELL_MODELS) $(SRAM_MODELS) $(3) tb/scan_shift_tb.sv); \
status=$$?; grep '^ERROR\|^scan_shift: chain [0-9]* length\|^scan_shift: all' $(SIM)/scan_$(1)/sim.log; \
[ $$status -eq 0 ] && grep -q '^scan_shift: all [0-9]* chains passed' $(SIM)/scan_$(1)/sim.log
endef

$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%: $(CELL_MODELS)
	$(call scan_shift,$*,$*,$(SCAN_NETLISTS_$*))

# A copy of the bank's netlist in which one chain skips a flop must fail the trace at that chain, and,
# shifted against the intact netlist's chain table, fail at that chain alone.
SCAN_BROKEN := $(SIM)/scan_broken
SCAN_BROKEN_CHAIN := 1

# $(call scan_broken,FOLDER,TOP,NETLISTS,CHAIN), the first netlist broken and the others read as they are
define scan_broken
@$(call need_files,$(3))
@rm -rf $(1) && mkdir -p $(1)
@$(call trace_chains,$(2),$(3),$(call chain_files,$(1))) > /dev/null
@$(call trace_chains,$(2),$(3),--break-chain $(4) --broken $(1)/$(notdir $(firstword $(3))))
@$(call trace_chains,$(2),$(1)/$(notdir $(firstword $(3))) $(wordlist 2,$(words $(3)),$(3)),) > $(1)/trace.txt; \
status=$$?; \
if [ $$status -ne 1 ]; then echo "scan_chains passed the broken netlist (exit $$status)"; exit 1; fi; \
grep '^error: ' $(1)/trace.txt; \
grep -q '^error: $(2): chain $(4): net .* reaches flop .*, flop ' $(1)/trace.txt || \
  { echo "scan_chains missed the fork in chain $(4)"; exit 1; }
@if $(call simulate,scan_shift_tb,$(1),$(CELL_MODELS) $(SRAM_MODELS) $(1)/$(notdir $(firstword $(3))) \
  $(wordlist 2,$(words $(3)),$(3)) tb/scan_shift_tb.sv); \
then echo "the shift passed the broken netlist"; exit 1; fi; \
grep '^scan_shift: chain [0-9]* length' $(1)/sim.log; \
chains=$$(grep -c '^scan_shift: chain [0-9]* length' $(1)/sim.log); \
passed=$$(grep -c '^scan_shift: chain [0-9]* length .* pass$$' $(1)/sim.log); \
grep -q '^scan_shift: chain $(4) length .* FAIL$$' $(1)/sim.log && \
  [ $$chains -gt 1 ] && [ $$passed -eq $$((chains - 1)) ] || \
  { echo "the shift did not fail at chain $(4) alone"; exit 1; }
@echo "scan shift fails on the broken chain $(4) of $(2) as it should"
endef

scan-shift-fails: $(CELL_MODELS)
	$(call scan_broken,$(SCAN_BROKEN),wqe_bank,$(SCAN_NETLISTS_wqe_bank),$(SCAN_BROKEN_CHAIN))

# Four states from X on the top's RTL and on the synthesized netlists. No control output may be X or Z
# after reset, and the stand-in in tests/cases, whose cons_ready flop has no reset, must fail on it alone.
FOUR_STATE_RTL := $(SRAM_MODELS) rtl/wqe_pkg.sv $(filter-out rtl/wqe_pkg.sv,$(RTL_FILES))
FOUR_STATE_GATES := $(SRAM_MODELS) $(foreach level,wqe_cache $(PARTITIONS),$(BUILD)/$(level)/1_synth.v)
FOUR_STATE_CASE := tests/cases/four_state/unreset_cons_ready.v

# $(call four_state,NAME,FILES)
define four_state
@$(call need_files,$(2))
@rm -rf $(SIM)/four_state_$(1) && mkdir -p $(SIM)/four_state_$(1)
@echo "four-state run on the $(1)"
@$(call simulate,four_state_tb,$(SIM)/four_state_$(1),$(CELL_MODELS) $(2) tb/four_state_tb.sv); \
status=$$?; grep '^ERROR\|^four_state: .*\(X or Z\|checked\|after reset\)' $(SIM)/four_state_$(1)/sim.log; \
[ $$status -eq 0 ] && grep -q '^four_state: no control output unknown after reset' $(SIM)/four_state_$(1)/sim.log
endef

.PHONY: four-state four-state-rtl four-state-gates four-state-fails
four-state: four-state-fails
	@failed=0; \
	for step in four-state-rtl four-state-gates; do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "$$step FAILED"; }; \
	done; \
	[ $$failed -eq 0 ]

four-state-rtl: $(CELL_MODELS)
	$(call four_state,rtl,$(FOUR_STATE_RTL))

four-state-gates: $(CELL_MODELS)
	$(call four_state,gates,$(FOUR_STATE_GATES))

four-state-fails: $(CELL_MODELS)
	@rm -rf $(SIM)/four_state_case && mkdir -p $(SIM)/four_state_case
	@if $(call simulate,four_state_tb,$(SIM)/four_state_case,$(CELL_MODELS) $(FOUR_STATE_CASE) tb/four_state_tb.sv); \
	then echo "the four-state run passed $(FOUR_STATE_CASE)"; exit 1; fi; \
	grep '^four_state: .*X or Z' $(SIM)/four_state_case/sim.log; \
	grep -q '^four_state: cons_ready X or Z' $(SIM)/four_state_case/sim.log && \
	  grep -q 'unknown control outputs after reset: 1$$' $(SIM)/four_state_case/sim.log || \
	  { echo "the four-state run did not fail on cons_ready alone in $(FOUR_STATE_CASE)"; exit 1; }
	@echo "four-state run fails on $(FOUR_STATE_CASE) as it should"

# BENCH IN FOUR STATES
# Every bench run of design.json, on the RTL from X in four states, with the first clock's period added
# as sign-off adds it. The logs take the names that a sign-off run gives them, so check_targets.py reads
# the bench figures from this folder as well. With +inject the bench flips one bit of a fetched line,
# and that run must fail on the model's data check.
BENCH_FOUR_STATE := $(SIM)/bench_four_state
BENCH_FOUR_STATE_CASE := $(SIM)/bench_four_state_case
design_field = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')
BENCH_FILES := $(call design_field,*design["files"]$(comma) *design["bench"]["files"])
BENCH_PERIOD := $(call design_field,design["clocks"][0]["period_ns"])

# $(call bench_run,FOLDER,PLUSARGS)
bench_run = mkdir -p $(1) && $(call simulate,wqe_tb,$(1),+incdir+tb $(CELL_MODELS) $(BENCH_FILES) $(2) \
  +period_ns=$(BENCH_PERIOD)) < /dev/null

.PHONY: bench-four-state bench-four-state-fails
bench-four-state: $(CELL_MODELS) bench-four-state-fails
	@rm -rf $(BENCH_FOUR_STATE) && mkdir -p $(BENCH_FOUR_STATE)/bench
	@python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")' \
	  > $(BENCH_FOUR_STATE)/runs.txt
	@runs=0; failed=0; \
	while read -r arguments; do \
	  name=$$(echo $$arguments | tr -d + | tr ' ' ,); \
	  $(call bench_run,$(BENCH_FOUR_STATE)/$$name,$$arguments); status=$$?; \
	  log=$(BENCH_FOUR_STATE)/bench/run.$$name.log; cp $(BENCH_FOUR_STATE)/$$name/sim.log $$log; \
	  runs=$$((runs + 1)); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$$name: pass, $$(grep '^FIGURE cycles' $$log | cut -d' ' -f3) cycles"; \
	  else \
	    failed=$$((failed + 1)); echo "$$name: FAIL (exit $$status)"; grep -m 3 '^ERROR' $$log; \
	  fi; \
	done < $(BENCH_FOUR_STATE)/runs.txt; \
	echo "bench in four states: $$failed of $$runs runs failed"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

bench-four-state-fails: $(CELL_MODELS)
	@rm -rf $(BENCH_FOUR_STATE_CASE)
	@if $(call bench_run,$(BENCH_FOUR_STATE_CASE),+test=one_line +inject); \
	then echo "the bench passed a run with a flipped bit"; exit 1; fi; \
	grep -m 2 'flipped\|^ERROR' $(BENCH_FOUR_STATE_CASE)/sim.log; \
	grep -q '^ERROR: .*: queue [0-9]*: hit carries ' $(BENCH_FOUR_STATE_CASE)/sim.log || \
	  { echo "the bench did not fail on the flipped bit"; exit 1; }
	@echo "the bench fails on a flipped bit as it should"

# EARLY SIGN-OFF
# Each level's constraints and taps, on its placed DEF where the flow placed it, else on its netlist.
EARLY_INPUT_wqe_bank := $(BUILD)/wqe_bank/9_place_detail.def
EARLY_INPUT_wqe_fetch := $(BUILD)/wqe_fetch/1_synth.v
EARLY_INPUT_wqe_cache := $(BUILD)/wqe_cache/1_synth.v

.PHONY: $(foreach level,$(LEVELS),early-$(level))
$(foreach level,$(LEVELS),early-$(level)): early-%: $$(EARLY_INPUT_$$*)
	rm -rf $(BUILD)/signoff/$*.early
	$(SIGNOFF) run signoff/$*.toml --early $< --out $(BUILD)/signoff/$*.early

# CONTINUOUS INTEGRATION
# Every step runs, so one run shows every failure; the last line counts them. Coverage joins the bench
# from RTL freeze on. The bank goes on to its final netlist for the scan shift.
CI_STEPS := bench bench-rev_a1 place-wqe_bank equivalence-wqe_bank $(foreach level,$(LEVELS),early-$(level)) check-floorplan \
  four-state check-targets-fails check-targets-rev_b-fails final-wqe_bank scan-shift-wqe_bank scan-shift-fails

.PHONY: ci bench
# The mutants repeat the bench's runs, so they share its build and take the flow's cores.
bench:
	rm -rf $(BUILD)/signoff/ci_bench
	$(SIGNOFF) run signoff/wqe_cache.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_bench

# The bench of revisions A1 and B1, on the patched copy of the RTL, bench and model.
.PHONY: bench-rev_a1
bench-rev_a1: $(PAUSE)/design.json
	rm -rf $(BUILD)/signoff/ci_bench_rev_a1
	$(SIGNOFF) run signoff/wqe_cache_rev_a1.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_bench_rev_a1

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# FLAT TIMING
# Each level hands off the parasitics of its final database. The top is timed flat with every partition's
# netlist and parasitics, in both modes at the slow and the fast corner. FLAT_TOP=estimate takes the top's
# globally routed database, with wires estimated from its routes, for development only: the check then
# never passes.
# The commands sit apart from tools/tools.mk, since every stage's stamp holds that file's sum.
include tools/flat_timing.mk

FLAT := $(BUILD)/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
FLAT_TOP := final
FLAT_INSTANCES := u_bank0=wqe_bank u_bank1=wqe_bank u_bank2=wqe_bank u_bank3=wqe_bank u_fetch=wqe_fetch
FLAT_CASE_LEFT_OUT := u_bank2

top_netlist_final := $(BUILD)/wqe_cache/final/wqe_cache.v
top_spef_final := $(BUILD)/wqe_cache/final/wqe_cache.spef
top_netlist_estimate := $(FLAT)/wqe_cache_estimate.v
top_spef_estimate := $(FLAT)/wqe_cache_estimate.spef
FLAT_NETLISTS := $(top_netlist_$(FLAT_TOP)) $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).v)
FLAT_SPEF := $(top_spef_$(FLAT_TOP)) \
  $(foreach pair,$(FLAT_INSTANCES),$(word 1,$(subst =, ,$(pair)))=$(BUILD)/$(word 2,$(subst =, ,$(pair)))/final/$(word 2,$(subst =, ,$(pair))).spef)
FLAT_INPUTS := $(FLAT_NETLISTS) $(foreach item,$(FLAT_SPEF),$(lastword $(subst =, ,$(item)))) scripts/flat_timing.tcl \
  $(foreach mode,$(FLAT_MODES),constraints/wqe_cache_$(mode).sdc)

# The final parasitics come from the open extractor, with the kit's rules and cut resistances, which is how
# sign-off extracts them. The router's own extraction read 7.6% more capacitance on the fetch partition's
# final layout, so flat timing read paths inside it up to 18 ps slower than the partition's sign-off.
$(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).spef) $(foreach revision,rev_b rev_a1 rev_b1,$(BUILD)/wqe_cache_$(revision)/final/wqe_cache.spef): $(BUILD)/%.spef: $(BUILD)/%.odb flow/scripts/spef_open.tcl \
  flow/settings.tcl flow/$$(notdir $$*)/settings.tcl
	@echo "$(notdir $*): parasitics $@"
	@LEVEL=$(notdir $*) DEF=$(BUILD)/$*.def SPEF=$@ \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/scripts/spef_open.tcl > $@.log 2>&1 || \
	  { tail -20 $@.log; rm -f $@; exit 1; }

$(top_netlist_estimate): $(top_spef_estimate)
$(top_spef_estimate): $(BUILD)/wqe_cache/11_route_global.odb flow/scripts/spef.tcl
	@mkdir -p $(@D)
	$(call write_spef,wqe_cache,11_route_global.odb,$@)

# $(call flat_run,MODE,CORNER,SPEF,LOG)
define flat_run
TOP=wqe_cache MODE=$(1) CORNER=$(2) SDC=constraints/wqe_cache_$(1).sdc NETLISTS="$(FLAT_NETLISTS)" SPEF="$(3)" \
  ESTIMATE=$(if $(filter estimate,$(FLAT_TOP)),1,0) REPORTS=$(basename $(4)) $(call flat_timing,$(4))
endef

.PHONY: $(foreach level,$(LEVELS),spef-$(level)) flat-timing flat-timing-fails
$(foreach level,$(LEVELS),spef-$(level)): spef-%: $(BUILD)/$$*/final/$$*.spef

flat-timing: $(FLAT_INPUTS) flat-timing-fails
	@runs=0; failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_run,$${mode},$${corner},$(FLAT_SPEF),$(FLAT)/$${mode}_$${corner}.log); status=$$?; \
	    grep -E '^(flat|error|note):' $(FLAT)/$${mode}_$${corner}.log; \
	    runs=$$((runs + 1)); [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "flat timing: $$failed of $$runs runs failed"; \
	[ $$failed -eq 0 ]

# One partition copy's parasitics are left out, so the check must stop on its unannotated nets.
flat-timing-fails: $(FLAT_INPUTS)
	@mkdir -p $(FLAT)
	@$(call flat_run,func,ss,$(filter-out $(FLAT_CASE_LEFT_OUT)=%,$(FLAT_SPEF)),$(FLAT)/case_left_out.log); status=$$?; \
	grep -E '^(flat|error):' $(FLAT)/case_left_out.log; \
	if [ $$status -ne 1 ]; then echo "flat timing did not fail without $(FLAT_CASE_LEFT_OUT)'s parasitics (exit $$status)"; exit 1; fi; \
	grep -q '^flat: unannotated_nets\.$(FLAT_CASE_LEFT_OUT) func ss [1-9]' $(FLAT)/case_left_out.log && \
	grep -q '^error: nets without parasitics, by level: .*$(FLAT_CASE_LEFT_OUT) [1-9]' $(FLAT)/case_left_out.log && \
	grep -q '^flat: result func ss FAIL$$' $(FLAT)/case_left_out.log || \
	  { echo "flat timing failed without naming $(FLAT_CASE_LEFT_OUT)'s unannotated nets"; exit 1; }; \
	echo "flat timing fails without $(FLAT_CASE_LEFT_OUT)'s parasitics as it should"

# HAND-OFF
# Each revision of the top goes to the chip top in a folder of its own: the routed database, DEF, GDS and
# netlist, the LEF abstract, Liberty and parasitics at SS, TT and FF, the mean clock arrivals that the port
# budgets count from, the constraints of each mode and the scan chain map. The kit has one RC set, so the
# SPEF of every corner is the one final extraction. Revision B is built once its final database exists.
# The commands sit apart from tools/tools.mk, since every stage's stamp holds that file's sum.
include tools/handoff.mk

HANDOFF := $(BUILD)/handoff
HANDOFF_REVISIONS := rev_a rev_b rev_a1 rev_b1
HANDOFF_LAYOUT := odb def v gds
handoff_final_rev_a := $(BUILD)/wqe_cache/final
handoff_final_rev_b := $(BUILD)/wqe_cache_rev_b/final
handoff_final_rev_a1 := $(BUILD)/wqe_cache_rev_a1/final
handoff_final_rev_b1 := $(BUILD)/wqe_cache_rev_b1/final
handoff_func_rev_a := constraints/wqe_cache_func.sdc
handoff_func_rev_b := constraints/wqe_cache_rev_b_func.sdc
handoff_func_rev_a1 := constraints/wqe_cache_func.sdc
handoff_func_rev_b1 := constraints/wqe_cache_rev_b_func.sdc
$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff_shift_$(revision) := constraints/wqe_cache_shift.sdc))
# Revisions A1 and B1 keep their base's pins, so their abstracts are compared with the base's.
handoff_base_rev_a1 := rev_a
handoff_base_rev_b1 := rev_b
HANDOFF_MODES := func shift
HANDOFF_CHECK := $(BUILD)/handoff_check

# $(call handoff_netlists,REVISION)
handoff_netlists = $(handoff_final_$(1))/wqe_cache.v $(SCAN_NETLISTS_wqe_bank) $(SCAN_NETLISTS_wqe_fetch)

# The constraints are written as the router's timer holds them, so that they read without the sign-off
# procedures that the project's SDC sources. Any source line, path under /opt or call of those procedures
# left in fails, and so does a file that cannot be read.
HANDOFF_SDC_FORBIDDEN := (^|[][;{[:space:]])source[[:space:]]|(mean_clock_arrival|at_mean_arrival|clock_arrival::)|/opt/

# $(call handoff_sdc_clean,FILE)
handoff_sdc_clean = grep -nE '$(HANDOFF_SDC_FORBIDDEN)' $(1); \
  [ $$? -eq 1 ] || { echo "handoff: $(1) needs the sign-off procedures or cannot be read"; exit 1; }

# $(call handoff_files,REVISION)
handoff_files = $(addprefix $(HANDOFF)/$(1)/wqe_cache,$(addprefix .,$(HANDOFF_LAYOUT) lef) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).clocks _$(corner).spef) _func.sdc _shift.sdc \
  _scan_chains.txt)

# $(call handoff_rules,REVISION)
define handoff_rules
$(addprefix $(HANDOFF)/$(1)/wqe_cache.,$(HANDOFF_LAYOUT)): $(HANDOFF)/$(1)/%: $(handoff_final_$(1))/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/wqe_cache_$(mode).sdc: $(handoff_final_$(1))/wqe_cache.odb $(handoff_final_$(1))/wqe_cache.spef \
  $(wildcard constraints/wqe_cache*.sdc) flow/scripts/handoff_sdc.tcl tools/handoff.mk $(FLOW_SCRIPTS)
	@mkdir -p $$(@D)
	@echo "wqe_cache: $(1) $(mode) constraints resolved at SS in $$@"
	@rm -f $$@ $$@.tmp
	@WRITE_SDC=$$@.tmp $$(call handoff_sdc,$(HANDOFF)/$(1)/sdc_$(mode).log,$(handoff_final_$(1))/wqe_cache.odb,$(handoff_final_$(1))/wqe_cache.spef,$(handoff_$(mode)_$(1)))
	@$$(call handoff_sdc_clean,$$@.tmp)
	@mv $$@.tmp $$@

.PHONY: handoff-sdc-check-$(1)-$(mode)
handoff-sdc-check-$(1)-$(mode): $(HANDOFF)/$(1)/wqe_cache_$(mode).sdc
	@$$(call handoff_sdc_check,$(HANDOFF_CHECK)/$(1)_$(mode),$(1),$(handoff_$(mode)_$(1)),$$<)
)

$(HANDOFF)/$(1)/wqe_cache_scan_chains.txt: $(call handoff_netlists,$(1)) scripts/scan_chains.py $(CELL_MODELS)
	@mkdir -p $$(@D)
	@$$(call need_files,$(call handoff_netlists,$(1)))
	@echo "wqe_cache: $(1) scan chain map in $$@"
	@$$(call trace_chains,wqe_cache,$(call handoff_netlists,$(1)),--map $$@.tmp) > $(HANDOFF)/$(1)/scan_chains.log || \
	  { cat $(HANDOFF)/$(1)/scan_chains.log; exit 1; }
	@mv $$@.tmp $$@

$(HANDOFF)/$(1)/wqe_cache.lef: $(HANDOFF)/$(1)/wqe_cache_ss.lib ;
$(foreach corner,$(VIEW_CORNERS),
$(HANDOFF)/$(1)/wqe_cache_$(corner).spef: $(handoff_final_$(1))/wqe_cache.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/wqe_cache_$(corner).clocks: $(HANDOFF)/$(1)/wqe_cache_$(corner).lib ;
$(HANDOFF)/$(1)/wqe_cache_$(corner).lib: $(handoff_final_$(1))/wqe_cache.odb $(handoff_final_$(1))/wqe_cache.spef \
  $(handoff_func_$(1)) flow/scripts/handoff_views.tcl tools/handoff.mk $(FLOW_SCRIPTS)
	@mkdir -p $$(@D)
	$$(call handoff_view,$(HANDOFF)/$(1),$(corner),$(handoff_final_$(1))/wqe_cache.odb,$(handoff_final_$(1))/wqe_cache.spef,$(handoff_func_$(1)))
)

$(if $(handoff_base_$(1)),
$(HANDOFF)/$(1)/lef_compare.txt: $(HANDOFF)/$(1)/wqe_cache.lef $(HANDOFF)/$(handoff_base_$(1))/wqe_cache.lef
	@if cmp -s $$^; then echo "$(1): LEF abstract equal to $(handoff_base_$(1))'s" > $$@; \
	else echo "$(1): LEF abstract differs from $(handoff_base_$(1))'s in $$$$(diff $$^ | grep -c '^[<>]') lines" > $$@; \
	  diff $$^ | grep '^[<>]' | head -20 >> $$@; fi
	@head -1 $$@
)

.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_files,$(1)) $(if $(handoff_base_$(1)),$(HANDOFF)/$(1)/lef_compare.txt)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision))))

.PHONY: handoff
handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

# RESOLVED CONSTRAINTS CHECK
# Each written SDC must time the block as the project's SDC does: the 20 worst setup and hold endpoints of
# every path group at SS, each in a session of its own, with the same endpoints and slack within 0.1 ps.
# $(call handoff_sdc_check,FOLDER,REVISION,ORIGINAL_SDC,WRITTEN_SDC)
handoff_sdc_check = mkdir -p $(1) && \
  { SLACK_REPORT=$(1)/original.txt \
    $(call handoff_sdc,$(1)/original.log,$(handoff_final_$(2))/wqe_cache.odb,$(handoff_final_$(2))/wqe_cache.spef,$(3)); } && \
  { SLACK_REPORT=$(1)/written.txt SLACK_REFERENCE=$(1)/original.txt \
    $(call handoff_sdc,$(1)/written.log,$(handoff_final_$(2))/wqe_cache.odb,$(handoff_final_$(2))/wqe_cache.spef,$(4)); } && \
  grep '^handoff: ' $(1)/written.log

.PHONY: handoff-sdc-check handoff-fails
handoff-sdc-check: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES),handoff-sdc-check-$(revision)-$(mode)))

# The case in tests/cases sources the sign-off procedures and must fail the hand-off's own check. Two copies of
# revision A's written functional SDC must fail the timing comparison: with the rdreq_ready setup budget
# 100 ps larger, its endpoints join the worst of clk, and with 0.5 ps more setup uncertainty on clk, the
# same endpoints lose 0.5 ps.
HANDOFF_SOURCE_CASE := tests/cases/handoff/wqe_cache_func_source.sdc
HANDOFF_BAD := $(HANDOFF_CHECK)/rev_a_func_bad
HANDOFF_BAD_BUDGET := s/^(set_input_delay )400(\.0+ -clock \[get_clocks \{clk\}\] -max .*\[get_ports \{rdreq_ready\}\])$$/\1500\2/
HANDOFF_BAD_UNCERTAINTY := s/^(set_clock_uncertainty -setup )30\.0+ clk$$/\130.5 clk/

# $(call handoff_bad,NAME,SED,EXPECTED), the expected line of the comparison as a pattern
define handoff_bad
@rm -rf $(HANDOFF_BAD)_$(1) && mkdir -p $(HANDOFF_BAD)_$(1)
@sed -E '$(2)' $< > $(HANDOFF_BAD)_$(1)/wqe_cache_func.sdc
@cmp -s $< $(HANDOFF_BAD)_$(1)/wqe_cache_func.sdc && { echo "the $(1) copy of $< is unchanged"; exit 1; }; \
  diff $< $(HANDOFF_BAD)_$(1)/wqe_cache_func.sdc | grep '^>' | cut -c1-120
@if ( $(call handoff_sdc_check,$(HANDOFF_BAD)_$(1),rev_a,$(handoff_func_rev_a),$(HANDOFF_BAD)_$(1)/wqe_cache_func.sdc) ) \
  > $(HANDOFF_BAD)_$(1)/check.txt; then echo "the timing comparison passed the $(1) copy"; exit 1; fi
@head -3 $(HANDOFF_BAD)_$(1)/check.txt; tail -1 $(HANDOFF_BAD)_$(1)/check.txt
@grep -q '$(3)' $(HANDOFF_BAD)_$(1)/check.txt || { echo "the timing comparison of the $(1) copy missed '$(3)'"; exit 1; }
endef

handoff-fails: $(HANDOFF)/rev_a/wqe_cache_func.sdc
	@if ( $(call handoff_sdc_clean,$(HANDOFF_SOURCE_CASE)) ); then echo "the procedure check passed $(HANDOFF_SOURCE_CASE)"; exit 1; fi
	$(call handoff_bad,budget,$(HANDOFF_BAD_BUDGET),^handoff: setup clk u_west.* ps here, not among)
	$(call handoff_bad,uncertainty,$(HANDOFF_BAD_UNCERTAINTY),^handoff: setup clk .* ps in the reference, .* ps here$$)
	@echo "the hand-off checks fail on the three bad inputs as they should"

# PIN TABLES
# The pin order of each revision's final DEF, by edge, as doc/pins_REVISION.rst. Revision B's table is
# written once its final DEF exists.
pin_title_rev_a := Pins of revision A
pin_title_rev_b := Pins of revision B

# $(call pin_table_rule,REVISION)
define pin_table_rule
doc/pins_$(1).rst: $(handoff_final_$(1))/wqe_cache.def flow/wqe_cache/pins_$(1).tcl scripts/pin_table.py
	python3 scripts/pin_table.py --def $$< --pins flow/wqe_cache/pins_$(1).tcl --title "$(pin_title_$(1))" --out $$@
endef

# Revisions A1 and B1 have the pins of A and B.
PIN_TABLE_REVISIONS := rev_a rev_b
$(foreach revision,$(PIN_TABLE_REVISIONS),$(eval $(call pin_table_rule,$(revision))))

.PHONY: pin-tables
pin-tables: $(foreach revision,$(PIN_TABLE_REVISIONS),$(if $(wildcard $(handoff_final_$(revision))/wqe_cache.def),doc/pins_$(revision).rst))
	@$(foreach revision,$(PIN_TABLE_REVISIONS),$(if $(wildcard $(handoff_final_$(revision))/wqe_cache.def),,echo "pin tables: no final DEF of $(revision) yet";))

# CHIP-TOP TIMING
# A chip top that holds the block as one cell of its hand-off Liberty is timed on the specification's
# interface budgets at SS and FF. Each interface's worst setup and hold slack is set against flat timing of
# the block on the same budgets, and the difference is written. A missing view and a port without a budget
# must each fail.
CHIP_TOP := $(BUILD)/chip_top
CHIP_TOP_CASES := tests/cases/chip_top
CHIP_TOP_REVISION := rev_a
CHIP_TOP_CORNERS := ss ff
CHIP_TOP_SDC := $(CHIP_TOP_CASES)/chip_top_func.sdc
CHIP_TOP_VIEWS := $(foreach corner,$(CHIP_TOP_CORNERS),$(addprefix $(HANDOFF)/$(CHIP_TOP_REVISION)/wqe_cache_$(corner),.lib .clocks))

# $(call chip_top_run,CORNER,LIBERTY,SDC,NAME)
define chip_top_run
TOP=chip_top MODEL=liberty CORNER=$(1) BLOCK_LIBERTY=$(2) CLOCKS=$(HANDOFF)/$(CHIP_TOP_REVISION)/wqe_cache_$(1).clocks \
  NETLIST=$(CHIP_TOP_CASES)/chip_top.v SDC=$(3) TABLE=$(CHIP_TOP)/$(4).txt $(call chip_top_timing,$(CHIP_TOP)/$(4).log)
endef

# $(call flat_interface_run,CORNER)
define flat_interface_run
TOP=wqe_cache MODEL=flat CORNER=$(1) SDC=constraints/wqe_cache_func.sdc NETLISTS="$(FLAT_NETLISTS)" SPEF="$(FLAT_SPEF)" \
  TABLE=$(CHIP_TOP)/flat_$(1).txt $(call chip_top_timing,$(CHIP_TOP)/flat_$(1).log)
endef

.PHONY: chip-top-timing chip-top-timing-fails
chip-top-timing: $(CHIP_TOP_VIEWS) $(FLAT_INPUTS) scripts/chip_top_timing.tcl scripts/chip_top_compare.py chip-top-timing-fails
	@failed=0; \
	for corner in $(CHIP_TOP_CORNERS); do \
	  $(call chip_top_run,$${corner},$(HANDOFF)/$(CHIP_TOP_REVISION)/wqe_cache_$${corner}.lib,$(CHIP_TOP_SDC),liberty_$${corner}); \
	  status=$$?; grep -E '^(chip_top|error):' $(CHIP_TOP)/liberty_$${corner}.log; [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	  $(call flat_interface_run,$${corner}); \
	  status=$$?; grep -E '^(chip_top|error):' $(CHIP_TOP)/flat_$${corner}.log; [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	  python3 scripts/chip_top_compare.py --corner $${corner} --liberty $(CHIP_TOP)/liberty_$${corner}.txt \
	    --flat $(CHIP_TOP)/flat_$${corner}.txt --out $(CHIP_TOP)/difference_$${corner}.txt || failed=$$((failed + 1)); \
	done; \
	echo "chip-top timing: $$failed of $(words $(CHIP_TOP_CORNERS)) corners' runs failed"; \
	[ $$failed -eq 0 ]

# The first case reads a view that does not exist, the second leaves one port of the consume request
# without its budget.
CHIP_TOP_CASE_LIBERTY := $(CHIP_TOP)/no_view/wqe_cache_ss.lib
CHIP_TOP_CASE_SDC := $(CHIP_TOP_CASES)/no_budget.sdc
CHIP_TOP_CASE_PORT := cons_valid

chip-top-timing-fails: $(CHIP_TOP_VIEWS) scripts/chip_top_timing.tcl
	@mkdir -p $(CHIP_TOP)
	@$(call chip_top_run,ss,$(CHIP_TOP_CASE_LIBERTY),$(CHIP_TOP_SDC),case_no_view); status=$$?; \
	grep -E '^(chip_top|error):' $(CHIP_TOP)/case_no_view.log; \
	if [ $$status -ne 1 ]; then echo "chip-top timing passed without a view (exit $$status)"; exit 1; fi; \
	grep -q '^error: cannot read $(CHIP_TOP_CASE_LIBERTY)$$' $(CHIP_TOP)/case_no_view.log || \
	  { echo "chip-top timing failed without naming the missing view"; exit 1; }
	@$(call chip_top_run,ss,$(HANDOFF)/$(CHIP_TOP_REVISION)/wqe_cache_ss.lib,$(CHIP_TOP_CASE_SDC),case_no_budget); status=$$?; \
	grep -E '^(chip_top|error):' $(CHIP_TOP)/case_no_budget.log; \
	if [ $$status -ne 1 ]; then echo "chip-top timing passed a port without a budget (exit $$status)"; exit 1; fi; \
	grep -q '^error: 2 ports or pins without a budget: $(CHIP_TOP_CASE_PORT), u_wqe_cache/$(CHIP_TOP_CASE_PORT)$$' $(CHIP_TOP)/case_no_budget.log || \
	  { echo "chip-top timing failed without naming $(CHIP_TOP_CASE_PORT)"; exit 1; }
	@echo "chip-top timing fails without a view and on a port without a budget as it should"

# TARGET CHECKS
# Targets that sign-off does not measure, a line each: "target: NAME VALUE LIMIT pass|fail". Every level is
# read from its final DEF. TARGET_STAGE=placement reads a level that has no final DEF from its detailed
# placement instead, for development only, and each "input:" line names the stage and file read.
TARGET_STAGE := final
TARGET_BENCH := $(BUILD)/signoff/wqe_cache
TARGET_SKEW_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).log))
TARGETS := $(BUILD)/check_targets
TARGET_CHECK := python3 scripts/check_targets.py
TARGET_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,$(sort $(foreach level,$(LEVELS),$($(level)_MACROS))),$(PLATFORM)/lef/$(master).lef)
$(if $(filter-out final placement,$(TARGET_STAGE)),$(error TARGET_STAGE is final or placement))

# $(call target_file,LEVEL,SUFFIX,PLACED)
target_file = $(or $(if $(filter placement,$(TARGET_STAGE)),$(wildcard $(BUILD)/$(1)/final/$(1)$(2)),$(BUILD)/$(1)/final/$(1)$(2)),$(3))
target_def = $(call target_file,$(1),.def,$(BUILD)/$(1)/9_place_detail.def)
target_lef = $(call target_file,$(1),.lef,$(BUILD)/$(1)/$(1).lef)

TARGET_RUNS := utilization channels aspect slvt bench skew
target_utilization = --lef $(TARGET_LEFS) $(foreach level,$(PARTITIONS),--level $(level)=$(call target_def,$(level)))
target_channels = --top $(call target_def,wqe_cache) --partition-lef $(foreach level,$(PARTITIONS),$(call target_lef,$(level)))
target_aspect = --top $(call target_def,wqe_cache)
target_slvt = --lef $(TARGET_LEFS) --top wqe_cache=$(call target_def,wqe_cache) \
  $(foreach level,$(PARTITIONS),--level $(level)=$(call target_def,$(level)))
target_bench = --run $(TARGET_BENCH)
target_skew = --log $(TARGET_SKEW_LOGS)

# Each bad input must fail, and on exactly the targets listed with it.
TARGET_CASES := tests/cases/check_targets
TARGET_CASE_RUNS := utilization channels aspect slvt bench bench_logs skew skew_missing
target_case_utilization = utilization --lef $(TARGET_LEFS) --level wqe_bank=$(TARGET_CASES)/crowded_bank.def
target_case_utilization_fails := utilization_pct.wqe_bank
target_case_channels = channels --top $(TARGET_CASES)/wide_channel.def --partition-lef $(TARGET_CASES)/partitions.lef
target_case_channels_fails := channel_um.u_bank0-u_fetch channel_um.u_bank2-u_fetch edge_um.u_bank0.west \
  edge_um.u_bank2.west
target_case_aspect = aspect --top $(TARGET_CASES)/flat_outline.def
target_case_aspect_fails := aspect.outline
target_case_slvt = slvt --lef $(TARGET_LEFS) --top wqe_cache=$(TARGET_CASES)/slvt_top.def \
  --level wqe_bank=$(TARGET_CASES)/slvt_bank.def --level wqe_fetch=$(TARGET_CASES)/slvt_fetch.def
target_case_slvt_fails := slvt_pct.wqe_bank slvt_pct.hierarchy
target_case_bench = bench --run $(TARGET_CASES)/low_bench
target_case_bench_fails := bench.fetch_bytes_per_cycle bench.hit_lines_per_cycle bench.consume_latency_max \
  bench.consume_latency_fixed
target_case_bench_logs = bench --run $(TARGET_CASES)/bench_logs
target_case_bench_logs_fails := bench.fetch_bytes_per_cycle
target_case_skew = skew --log $(TARGET_CASES)/skew_high.txt
target_case_skew_fails := clock_skew_ps.func.ss
target_case_skew_missing = skew --log $(TARGET_CASES)/skew_missing.txt
target_case_skew_missing_fails := clock_skew_ps

.PHONY: check-targets check-targets-fails
check-targets: check-targets-fails
	@failed=0; \
	$(foreach check,$(TARGET_RUNS),$(TARGET_CHECK) $(check) $(target_$(check)) > $(TARGETS)/$(check).log 2>&1 || \
	  failed=$$((failed + 1)); cat $(TARGETS)/$(check).log;) \
	echo "check_targets: $$failed of $(words $(TARGET_RUNS)) checks failed ($(TARGET_STAGE))"; \
	[ $$failed -eq 0 ]

# $(call target_cases,CASES)
define target_cases
@mkdir -p $(TARGETS)
@$(foreach case,$(1),$(TARGET_CHECK) $(target_case_$(case)) > $(TARGETS)/case_$(case).log 2>&1; \
  status=$$?; failures=$$(sed -n 's/^target: \([^ ]*\) .* fail$$/\1/p' $(TARGETS)/case_$(case).log | LC_ALL=C sort -u | xargs); \
  if [ $$status -ne 1 ] || [ "$$failures" != "$(sort $(target_case_$(case)_fails))" ]; then \
    echo "check_targets case $(case): exit $$status, failed on '$$failures', not on '$(sort $(target_case_$(case)_fails))'"; \
    exit 1; \
  fi;) \
echo "check_targets fails on every case of $(1) as it should"
endef

check-targets-fails:
	$(call target_cases,$(TARGET_CASE_RUNS))

# SIGN-OFF
# The whole sign-off from a clean checkout. Every level is built to GDS, the partitions first and side by
# side with their hand-off views, which the top reads. The two partitions' sign-off runs then go side by
# side in the background while the top and revision B are built, so their reports stand when the top's
# levels check reads them. Revision B is built after revision A's final, as an ECO of it, and revisions
# A1 and B1 after it, as ECOs of A and B, each proved equal to its RTL. The sign-off runs of the four tops
# go two at a time, and the project's own checks of every revision run beside them, flat timing first and
# the hand-off with its checks last. The target checks follow, since they read the top's bench figures,
# the flat clock skew and the interface margins. Each run applies the release bars, which compare its
# figures with runs/signoff.csv; after a change that moves them, the record is written first by a run of
# its own (make signoff-LEVEL SIGNOFF_FLAGS=--record). A failed build stops the target; after that every
# step runs, so one pass shows every failure, and the last line counts them. The logs of the steps that
# run in the background are printed once they end.
SIGNOFF_PARTITION_BUILDS := $(foreach level,$(PARTITIONS),final-$(level) views-$(level))
SIGNOFF_CHECKS := flat-timing scan-shift four-state bench-four-state check-floorplan flat-timing-rev_b \
  scan-shift-rev_b four-state-rev_b interface-margins-rev_a interface-margins-rev_b \
  $(foreach revision,$(PAUSE_REVISIONS),flat-timing-$(revision) scan-shift-$(revision) four-state-$(revision) \
  interface-margins-$(revision)) handoff handoff-sdc-check handoff-fails chip-top-timing
SIGNOFF_TARGET_CHECKS := check-targets check-targets-rev_b $(foreach revision,$(PAUSE_REVISIONS),check-targets-$(revision))
SIGNOFF_JOBS := 4
SIGNOFF_FLAGS := --release
SIGNOFF_STEPS := $(BUILD)/signoff-steps

SIGNOFF_TOPS := wqe_cache wqe_cache_rev_b $(foreach revision,$(PAUSE_REVISIONS),wqe_cache_$(revision))

.PHONY: signoff signoff-partitions signoff-tops signoff-checks $(foreach top,$(PARTITIONS) $(SIGNOFF_TOPS),signoff-$(top))
$(foreach top,$(PARTITIONS) $(SIGNOFF_TOPS),signoff-$(top)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff-$*.log 2>&1; \
	  status=$$?; tail -3 $(BUILD)/signoff-$*.log; exit $$status

signoff-partitions: $(foreach level,$(PARTITIONS),signoff-$(level))
signoff-tops: $(foreach top,$(SIGNOFF_TOPS),signoff-$(top))

# Each step's outcome goes to a file of its own, as "pass STEP" or "fail STEP".
signoff-checks:
	@for step in $(SIGNOFF_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory -k $$step; then echo "pass $$step" >> $(SIGNOFF_STEPS)/checks; \
	  else echo "fail $$step" >> $(SIGNOFF_STEPS)/checks; echo "=== $$step FAILED"; fi; \
	done

# $(call signoff_background,STEP,JOBS)
signoff_background = { $(MAKE) --no-print-directory -j $(2) -k $(1) > $(SIGNOFF_STEPS)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_STEPS)/$(1).status; }

# $(call signoff_collect,STEP)
signoff_collect = echo "=== $(1)"; cat $(SIGNOFF_STEPS)/$(1).log; \
  if [ "$$(cat $(SIGNOFF_STEPS)/$(1).status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); echo "=== $(1) FAILED"; fi

signoff:
	@rm -rf $(SIGNOFF_STEPS); mkdir -p $(SIGNOFF_STEPS); touch $(SIGNOFF_STEPS)/checks
	@echo "=== partitions"
	@$(MAKE) --no-print-directory -j 2 $(SIGNOFF_PARTITION_BUILDS) || { echo "=== partitions FAILED"; exit 1; }
	@$(call signoff_background,signoff-partitions,2) & partitions=$$!; \
	echo "=== final-wqe_cache, with signoff-partitions in the background"; \
	if ! $(MAKE) --no-print-directory final-wqe_cache; then \
	  echo "=== final-wqe_cache FAILED"; wait $$partitions; exit 1; \
	fi; \
	echo "=== final-wqe_cache_rev_b"; \
	if ! $(MAKE) --no-print-directory final-wqe_cache_rev_b equivalence-wqe_cache_rev_b; then \
	  echo "=== final-wqe_cache_rev_b FAILED"; wait $$partitions; exit 1; \
	fi; \
	for revision in $(PAUSE_REVISIONS); do \
	  echo "=== final-wqe_cache_$$revision"; \
	  if ! $(MAKE) --no-print-directory final-wqe_cache_$$revision equivalence-wqe_cache_$$revision; then \
	    echo "=== final-wqe_cache_$$revision FAILED"; wait $$partitions; exit 1; \
	  fi; \
	done; \
	echo "=== waiting for signoff-partitions"; \
	wait $$partitions; \
	passed=0; failed=0; \
	$(call signoff_collect,signoff-partitions); \
	echo "=== signoff-tops and signoff-checks, side by side"; \
	$(call signoff_background,signoff-tops,2) & tops=$$!; \
	$(call signoff_background,signoff-checks,1) & checks=$$!; \
	wait $$tops $$checks; \
	$(call signoff_collect,signoff-tops); \
	echo "=== signoff-checks"; cat $(SIGNOFF_STEPS)/signoff-checks.log; \
	passed=$$((passed + $$(grep -c '^pass ' $(SIGNOFF_STEPS)/checks))); \
	failed=$$((failed + $$(grep -c '^fail ' $(SIGNOFF_STEPS)/checks))); \
	[ "$$(wc -l < $(SIGNOFF_STEPS)/checks)" -eq $(words $(SIGNOFF_CHECKS)) ] || \
	  { failed=$$((failed + 1)); echo "=== signoff-checks did not run every step"; }; \
	for step in $(SIGNOFF_TARGET_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory -k $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "sign-off: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# REVISION B ECO
# Revision B starts from a copy of revision A's final top. The host read pins move, the paths of the new
# port budgets are repaired with the clock network held, the touched nets are routed again and the rows
# filled. Every stage counts its cells against revision A and fails past the limit or on a clock change,
# and the route and the last check fail on missed timing. Revision A's final database and DEF and its
# synthesis are prerequisites, so a clean build makes revision A first; the partitions' views and GDS are
# only read. Give make -o with revision A's files to keep a copy of them as it is.
include tools/eco.mk

ECO := $(BUILD)/wqe_cache_rev_b
ECO_SDC := constraints/wqe_cache_rev_b_func.sdc
ECO_FLOW := flow/wqe_cache/eco_rev_b
ECO_SCRIPTS := $(ECO_FLOW)/settings.tcl flow/wqe_cache/eco.tcl $(FLOW_SCRIPTS) flow/wqe_cache/settings.tcl \
  $(ECO_SDC) $(wqe_cache_SDC) tools/eco.mk

$(ECO)/start/wqe_cache.def: $(ECO)/start/wqe_cache.odb ;
$(ECO)/start/wqe_cache.odb: $(BUILD)/wqe_cache/final/wqe_cache.odb $(BUILD)/wqe_cache/final/wqe_cache.def
	@mkdir -p $(@D)
	cp $(BUILD)/wqe_cache/final/wqe_cache.def $(@D)/wqe_cache.def
	cp $< $@

$(ECO)/1_pins.odb: $(ECO)/start/wqe_cache.odb $(ECO_FLOW)/pins.tcl flow/wqe_cache/pins_rev_b.tcl $(ECO_SCRIPTS)
	$(call run_eco_stage,pins,start/wqe_cache.odb,1_pins,$(ECO_FLOW)/pins.tcl)

$(ECO)/2_repair.odb: $(ECO)/1_pins.odb $(ECO_FLOW)/repair.tcl $(ECO_SCRIPTS)
	$(call run_eco_stage,repair,1_pins.odb,2_repair,$(ECO_FLOW)/repair.tcl)

$(ECO)/12_route_detail.odb: $(ECO)/2_repair.odb $(ECO_FLOW)/route.tcl $(ECO_SCRIPTS)
	$(call run_eco_stage,route,2_repair.odb,12_route_detail,$(ECO_FLOW)/route.tcl)

# The final stage is revision A's, on the ECO's folder; a last count follows on the final database.
$(ECO)/final/wqe_cache.def $(ECO)/final/wqe_cache.v: $(ECO)/final/wqe_cache.odb ;
$(ECO)/final/wqe_cache.odb: $(ECO)/12_route_detail.odb flow/scripts/final.tcl $(ECO_SCRIPTS)
	$(call run_eco_stage,final,12_route_detail.odb,final/wqe_cache,flow/scripts/final.tcl)

$(ECO)/reports/eco_final.eco: $(ECO)/final/wqe_cache.odb $(ECO_FLOW)/check.tcl flow/wqe_cache/pins_rev_b.tcl $(ECO_SCRIPTS)
	$(call run_eco_stage,check,final/wqe_cache.odb,final/wqe_cache,$(ECO_FLOW)/check.tcl)
	@cat $@ | head -5

$(ECO)/final/wqe_cache.gds: $(ECO)/final/wqe_cache.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --top wqe_cache --tech $(KLAYOUT_TECH) --out $@ \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(filter %.lef,$(wqe_cache_PARTITION_VIEWS)) --gds $(CELL_GDS) --lef-only '' \
	  --block-gds $(wqe_cache_BLOCK_GDS) > $(ECO)/final/gds.log 2>&1 || { tail -5 $(ECO)/final/gds.log; exit 1; }
	@tail -3 $(ECO)/final/gds.log

.PHONY: final-wqe_cache_rev_b equivalence-wqe_cache_rev_b
final-wqe_cache_rev_b: $(ECO)/final/wqe_cache.def $(ECO)/final/wqe_cache.v $(ECO)/final/wqe_cache.gds \
  $(ECO)/reports/eco_final.eco

# The RTL of revision B is that of revision A, so the synthesis hints of revision A serve.
equivalence-wqe_cache_rev_b: $(ECO)/final/wqe_cache.v $(BUILD)/wqe_cache/1_synth.v
	$(call top_equivalence,wqe_cache_rev_b/equivalence,wqe_cache,$(wqe_cache_RTL),$(PARTITIONS),$(BUILD)/wqe_cache/stages,$<)

# REVISION B CHECKS
# Revision B's final top is held to revision A's own checks, with the partitions as they are: flat timing
# on its functional constraints, the scan shift, the four-state run on its gates and its targets, each with
# a bad input of its own. Revision B's final files are only read here.

# FLAT TIMING OF REVISION B
# The functional mode takes revision B's port budgets, the shift mode the common shift constraints.
FLAT_REV_B := $(BUILD)/flat_timing_rev_b
FLAT_REV_B_NETLISTS := $(ECO)/final/wqe_cache.v $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).v)
FLAT_PARTITION_SPEF := $(foreach item,$(FLAT_SPEF),$(if $(findstring =,$(item)),$(item)))
FLAT_REV_B_SPEF := $(ECO)/final/wqe_cache.spef $(FLAT_PARTITION_SPEF)
FLAT_REV_B_SDC := func=$(ECO_SDC) shift=constraints/wqe_cache_shift.sdc
FLAT_REV_B_INPUTS := $(FLAT_REV_B_NETLISTS) $(foreach item,$(FLAT_REV_B_SPEF),$(lastword $(subst =, ,$(item)))) \
  scripts/flat_timing.tcl $(ECO_SDC) $(wqe_cache_SDC) constraints/wqe_cache_shift.sdc

# INTERFACE MARGINS
# Flat timing of each revision by interface, at SS and FF on the functional constraints of that revision,
# for doc/margins.rst. Revision B's part runs once its final database exists.
MARGINS := $(BUILD)/margins
MARGINS_MISSING_REFERENCE := tests/cases/margins/references_missing_register.txt
margins_inputs_rev_a := $(FLAT_INPUTS)
margins_inputs_rev_b := $(FLAT_REV_B_INPUTS)

# $(call margins_run,REVISION,CORNER,SDC,NETLISTS,SPEF)
define margins_run
TOP=wqe_cache MODEL=flat CORNER=$(2) SDC=$(3) NETLISTS="$(4)" SPEF="$(5)" TABLE=$(MARGINS)/$(1)_$(2).txt \
  $(call chip_top_timing,$(MARGINS)/$(1)_$(2).log) || failed=$$((failed + 1)); grep -E '^(chip_top|error):' $(MARGINS)/$(1)_$(2).log;
endef

.PHONY: interface-margins-rev_a interface-margins-rev_b
interface-margins-rev_a: $(margins_inputs_rev_a) scripts/chip_top_timing.tcl
	@mkdir -p $(MARGINS); failed=0; \
	$(foreach corner,ss ff,$(call margins_run,rev_a,$(corner),$(wqe_cache_SDC),$(FLAT_NETLISTS),$(FLAT_SPEF))) \
	[ $$failed -eq 0 ]

interface-margins-rev_b: $(margins_inputs_rev_b) scripts/chip_top_timing.tcl
	@mkdir -p $(MARGINS); failed=0; \
	$(foreach corner,ss ff,$(call margins_run,rev_b,$(corner),$(ECO_SDC),$(FLAT_REV_B_NETLISTS),$(FLAT_REV_B_SPEF))) \
	[ $$failed -eq 0 ]

# $(call flat_run_rev_b,MODE,CORNER,SDC,SPEF,LOG)
define flat_run_rev_b
TOP=wqe_cache MODE=$(1) CORNER=$(2) SDC=$(3) NETLISTS="$(FLAT_REV_B_NETLISTS)" SPEF="$(4)" ESTIMATE=0 \
  REPORTS=$(basename $(5)) $(call flat_timing,$(5))
endef

.PHONY: flat-timing-rev_b flat-timing-rev_b-fails
flat-timing-rev_b: $(FLAT_REV_B_INPUTS) flat-timing-rev_b-fails
	@runs=0; failed=0; \
	for pair in $(FLAT_REV_B_SDC); do \
	  mode=$${pair%%=*}; sdc=$${pair#*=}; \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_run_rev_b,$${mode},$${corner},$${sdc},$(FLAT_REV_B_SPEF),$(FLAT_REV_B)/$${mode}_$${corner}.log); \
	    status=$$?; grep -E '^(flat|error|note):' $(FLAT_REV_B)/$${mode}_$${corner}.log; \
	    runs=$$((runs + 1)); [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "flat timing of revision B: $$failed of $$runs runs failed"; \
	[ $$failed -eq 0 ]

# Revision A's parasitics of the top, read with revision B's netlist, leave the nets that the ECO added
# without parasitics and name nets that it removed, so the check must stop on the top.
FLAT_REV_B_CASE_SPEF := $(top_spef_final) $(FLAT_PARTITION_SPEF)

flat-timing-rev_b-fails: $(FLAT_REV_B_INPUTS) $(top_spef_final)
	@mkdir -p $(FLAT_REV_B)
	@$(call flat_run_rev_b,func,ss,$(ECO_SDC),$(FLAT_REV_B_CASE_SPEF),$(FLAT_REV_B)/case_stale_top.log); status=$$?; \
	grep -E '^(flat|error):' $(FLAT_REV_B)/case_stale_top.log; \
	if [ $$status -ne 1 ]; then echo "flat timing of revision B passed on revision A's top parasitics (exit $$status)"; exit 1; fi; \
	grep -q '^flat: unannotated_nets\.wqe_cache func ss [1-9]' $(FLAT_REV_B)/case_stale_top.log && \
	grep -q '^error: nets without parasitics, by level: wqe_cache [1-9]' $(FLAT_REV_B)/case_stale_top.log && \
	grep -q '^flat: result func ss FAIL$$' $(FLAT_REV_B)/case_stale_top.log || \
	  { echo "flat timing of revision B failed without naming the top's unannotated nets"; exit 1; }; \
	echo "flat timing of revision B fails on revision A's top parasitics as it should"

# SCAN SHIFT OF REVISION B
# Every chain of revision B's final netlist with the partitions' final netlists. The broken copy skips a
# flop of the first chain of the top's own flops.
SCAN_NETLISTS_rev_b := $(ECO)/final/wqe_cache.v $(SCAN_NETLISTS_wqe_bank) $(SCAN_NETLISTS_wqe_fetch)
SCAN_BROKEN_REV_B := $(SIM)/scan_broken_rev_b
SCAN_BROKEN_REV_B_CHAIN := 19

.PHONY: scan-shift-rev_b scan-shift-rev_b-fails
scan-shift-rev_b: $(CELL_MODELS) scan-shift-rev_b-fails
	$(call scan_shift,rev_b,wqe_cache,$(SCAN_NETLISTS_rev_b))

scan-shift-rev_b-fails: $(CELL_MODELS)
	$(call scan_broken,$(SCAN_BROKEN_REV_B),wqe_cache,$(SCAN_NETLISTS_rev_b),$(SCAN_BROKEN_REV_B_CHAIN))

# FOUR STATES ON REVISION B
# Revision B's final netlist with the partitions' final netlists, from X. In the bad copy the port buffer of
# rdreq_valid, which the ECO moved, has its input open. The run must fail on rdreq_valid and on rdreq_tag
# alone, since the bench judges the tag whenever the valid is not low.
FOUR_STATE_REV_B := $(SRAM_MODELS) $(SCAN_NETLISTS_rev_b)
FOUR_STATE_REV_B_CASE := $(SIM)/four_state_rev_b_case
FOUR_STATE_REV_B_PORT := rdreq_valid
FOUR_STATE_REV_B_FAILURES := rdreq_tag rdreq_valid

.PHONY: four-state-rev_b four-state-rev_b-fails
four-state-rev_b: $(CELL_MODELS) four-state-rev_b-fails
	$(call four_state,gates_rev_b,$(FOUR_STATE_REV_B))

four-state-rev_b-fails: $(CELL_MODELS) scripts/open_port_driver.py
	@$(call need_files,$(FOUR_STATE_REV_B))
	@rm -rf $(FOUR_STATE_REV_B_CASE) && mkdir -p $(FOUR_STATE_REV_B_CASE)
	@python3 scripts/open_port_driver.py --netlist $(ECO)/final/wqe_cache.v --port $(FOUR_STATE_REV_B_PORT) \
	  --out $(FOUR_STATE_REV_B_CASE)/wqe_cache.v
	@if $(call simulate,four_state_tb,$(FOUR_STATE_REV_B_CASE),$(CELL_MODELS) \
	  $(filter-out $(ECO)/final/wqe_cache.v,$(FOUR_STATE_REV_B)) $(FOUR_STATE_REV_B_CASE)/wqe_cache.v tb/four_state_tb.sv); \
	then echo "the four-state run passed an open input on $(FOUR_STATE_REV_B_PORT)"; exit 1; fi; \
	grep '^four_state: .*X or Z' $(FOUR_STATE_REV_B_CASE)/sim.log; \
	failures=$$(sed -n 's/^four_state: \([a-z_]*\) X or Z .*/\1/p' $(FOUR_STATE_REV_B_CASE)/sim.log | LC_ALL=C sort | xargs); \
	[ "$$failures" = "$(FOUR_STATE_REV_B_FAILURES)" ] && \
	  grep -q 'unknown control outputs after reset: $(words $(FOUR_STATE_REV_B_FAILURES))$$' $(FOUR_STATE_REV_B_CASE)/sim.log || \
	  { echo "the four-state run failed on '$$failures', not on '$(FOUR_STATE_REV_B_FAILURES)'"; exit 1; }
	@echo "four-state run of revision B fails on an open input on $(FOUR_STATE_REV_B_PORT) as it should"

# TARGETS OF REVISION B
# Revision B's pins and cells against revision A's final DEF, and the targets that its top can move:
# channels, aspect, SLVT share and the skew of its flat timing.
TARGETS_REV_B := $(TARGETS)/rev_b
TARGET_REV_A_DEF := $(BUILD)/wqe_cache/final/wqe_cache.def
TARGET_REV_B_DEF := $(ECO)/final/wqe_cache.def
TARGET_PARTITION_LEFS = $(foreach level,$(PARTITIONS),$(call target_lef,$(level)))
MOVED_PINS := rdreq_*
TARGET_REV_B_RUNS := pins instances channels aspect slvt skew
target_rev_b_pins = --reference $(TARGET_REV_A_DEF) --top $(TARGET_REV_B_DEF) --pins flow/wqe_cache/pins_rev_b.tcl \
  --moved '$(MOVED_PINS)'
target_rev_b_instances = --lef $(TARGET_LEFS) $(TARGET_PARTITION_LEFS) --reference $(TARGET_REV_A_DEF) --top $(TARGET_REV_B_DEF)
target_rev_b_channels = --top $(TARGET_REV_B_DEF) --partition-lef $(TARGET_PARTITION_LEFS)
target_rev_b_aspect = --top $(TARGET_REV_B_DEF)
target_rev_b_slvt = --lef $(TARGET_LEFS) --top wqe_cache=$(TARGET_REV_B_DEF) \
  $(foreach level,$(PARTITIONS),--level $(level)=$(call target_def,$(level)))
target_rev_b_skew = --log $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_REV_B)/$(mode)_$(corner).log))

# The pin case moves one host read pin north of the quarter and one to the east edge, swaps two and shifts
# another pin by a track. The cell case is written by its script into the build folder.
TARGET_REV_B_CASES := $(TARGETS_REV_B)/cases
TARGET_REV_B_CASE_RUNS := rev_b_pins rev_b_instances
target_case_rev_b_pins = pins --reference $(TARGET_CASES)/pins_rev_a.def --top $(TARGET_CASES)/pins_moved.def \
  --pins flow/wqe_cache/pins_rev_b.tcl --moved '$(MOVED_PINS)'
target_case_rev_b_pins_fails := pins.moved_off_west_edge pins.moved_top_um pins.moved_out_of_order pins.others_changed
target_case_rev_b_instances = instances --lef $(TARGET_LEFS) $(TARGET_CASES)/partitions.lef \
  --reference $(TARGET_REV_B_CASES)/rev_a.def --top $(TARGET_REV_B_CASES)/rev_b.def
target_case_rev_b_instances_fails := eco.added_and_moved eco.clock_cells_changed eco.clock_nets_changed \
  eco.partitions_changed eco.in_partition

.PHONY: check-targets-rev_b check-targets-rev_b-fails
check-targets-rev_b: check-targets-rev_b-fails
	@mkdir -p $(TARGETS_REV_B)
	@failed=0; \
	$(foreach check,$(TARGET_REV_B_RUNS),$(TARGET_CHECK) $(check) $(target_rev_b_$(check)) > $(TARGETS_REV_B)/$(check).log 2>&1 || \
	  failed=$$((failed + 1)); cat $(TARGETS_REV_B)/$(check).log;) \
	echo "check_targets of revision B: $$failed of $(words $(TARGET_REV_B_RUNS)) checks failed"; \
	[ $$failed -eq 0 ]

check-targets-rev_b-fails: $(TARGET_CASES)/eco_cells.py
	@python3 $(TARGET_CASES)/eco_cells.py --out $(TARGET_REV_B_CASES)
	$(call target_cases,$(TARGET_REV_B_CASE_RUNS))

# MODELS
.PHONY: model
model:
	$(MAKE) -C model/murphi BUILD=$(abspath build/model)

# HOST READ PAUSE
# Revisions A1 and B1 take revision A's RTL, bench and model with eco/pause.patch applied, in a copy under
# the build folder. The copy's design.json names the copied files, so that sign-off reads the patched
# design, and revision A's own files stay as they are.
PAUSE_SOURCE := $(PAUSE)/source
PAUSE_PATCH := eco/pause.patch
PAUSE_COPIED := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.svh model/*.sv model/*.v)) design.json

$(PAUSE)/design.json: $(PAUSE_PATCH) $(PAUSE_COPIED)
	@rm -rf $(PAUSE_SOURCE) && mkdir -p $(PAUSE_SOURCE)
	@cp --parents $(PAUSE_COPIED) $(PAUSE_SOURCE)
	patch -s -p1 -d $(PAUSE_SOURCE) < $(PAUSE_PATCH)
	sed -E -e 's#"(rtl|tb|model)/#"$(PAUSE_SOURCE)/\1/#' -e 's#"tb"#"$(PAUSE_SOURCE)/tb"#' $(PAUSE_SOURCE)/design.json > $@

.PHONY: pause-source
pause-source: $(PAUSE)/design.json

# The patched top is synthesized as revision A's top is, with revision A's functional constraints. Its
# netlist is the reference of both ECOs and of their sign-off.
include tools/pause.mk
PAUSE_SYNTH := $(PAUSE)/wqe_cache

# A change of the bench alone leaves the synthesis and the ECOs as they are.
$(PAUSE)/rtl.sha1: $(PAUSE)/design.json FORCE
	$(call stamp,$(addprefix $(PAUSE_SOURCE)/,$(RTL_FILES)) $(wqe_cache_SDC) tools/synth.tcl tools/pause.mk,$(LIBERTY) $(DONT_USE))

$(PAUSE_SYNTH)/1_synth.v: $(PAUSE)/rtl.sha1
	$(call synthesize_patched,$(PAUSE_SYNTH),$(wqe_cache_SDC))

# REVISIONS A1 AND B1 ECO
# Each starts from a copy of its base revision's final top: revision A's for A1, revision B's for B1. The
# patch is the comparison of the base's final netlist with the patched synthesis. The patch stage adds its
# cells beside the logic they join, moves the changed registers' data pins onto them, renames two spare
# flops after the new registers and removes the logic that then drives nothing; the repair stage buffers
# and sizes the new paths with every base cell held; the route stage routes the touched nets again and
# repairs once more on extracted wires. The floor stage then times the routed top flat with the
# partitions, as the check does, and steps gates on paths under its target to faster threshold voltages or
# larger drives, in up to PAUSE_FLOOR_ROUNDS rounds, each on the last one's routed result. The final stage
# and a last count against the base follow. Each stage fails past 300 cells added or moved or on any
# change to the clock network.
PAUSE_FLOW := flow/wqe_cache/eco_pause
PAUSE_FLOOR_ROUNDS := 1 2 3
pause_base_rev_a1 := $(BUILD)/wqe_cache/final
pause_base_rev_b1 := $(ECO)/final
pause_sdc_rev_a1 := $(wqe_cache_SDC)
pause_sdc_rev_b1 := $(ECO_SDC)
pause_label_rev_a1 := revision A
pause_label_rev_b1 := revision B
PAUSE_SCRIPTS := $(PAUSE_FLOW)/settings.tcl flow/wqe_cache/eco.tcl $(FLOW_SCRIPTS) flow/wqe_cache/settings.tcl \
  $(wqe_cache_SDC) $(ECO_SDC) tools/pause.mk
PAUSE_PARTITION_LEFS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).lef)
# The held-read flag of the host read port lies on the path from the rdreq_ready pin, which revision A
# leaves 35 ps of setup. A spare flop in the ECO region is 100 um from the port registers and missed by
# 50 ps after routing, so this register joins the clock leaf and scan chain of rdreq_valid beside it. The
# pause register joins those of the register block's read data, since a spare flop would take 400 um of
# wire from the decode and 400 um back to the read data, and that wiring moved clock wires in the center
# column enough to shift a completion buffer register's clock by 8.7 ps.
PAUSE_LEAF_REGISTERS := u_west\.rdreq_held.* u_regs\.pause_rd.*=u_regs\.done_rdata.0.*

# $(call pause_rules,REVISION)
define pause_rules
$(BUILD)/wqe_cache_$(1)/start/wqe_cache.def: $(BUILD)/wqe_cache_$(1)/start/wqe_cache.odb ;
$(BUILD)/wqe_cache_$(1)/start/wqe_cache.odb: $(pause_base_$(1))/wqe_cache.odb $(pause_base_$(1))/wqe_cache.def
	@mkdir -p $$(@D)
	cp $(pause_base_$(1))/wqe_cache.def $$(@D)/wqe_cache.def
	cp $$< $$@

$(BUILD)/wqe_cache_$(1)/patch/patch.txt: $(pause_base_$(1))/wqe_cache.v $(pause_base_$(1))/wqe_cache.def \
  $(PAUSE_SYNTH)/1_synth.v scripts/eco_cones.py $(PAUSE_PARTITION_LEFS)
	@mkdir -p $$(@D)
	@echo "wqe_cache_$(1): patch from the patched synthesis"
	@python3 scripts/eco_cones.py --base $(pause_base_$(1))/wqe_cache.v --base-def $(pause_base_$(1))/wqe_cache.def \
	  --new $(PAUSE_SYNTH)/1_synth.v --liberty $(LIBERTY) --partition-lef $(PAUSE_PARTITION_LEFS) \
	  --held $(wqe_cache_SWITCHING) --ignore 'scan_out*' '*/scan_in*' --leaf $(foreach item,$(PAUSE_LEAF_REGISTERS),'$(item)') --prefix eco_pause \
	  --out $$@.tmp --report $$(@D)/report.txt > $$(@D)/patch.log 2>&1 || { cat $$(@D)/patch.log; exit 1; }
	@cat $$(@D)/report.txt
	@mv $$@.tmp $$@

$(BUILD)/wqe_cache_$(1)/1_patch.odb: $(BUILD)/wqe_cache_$(1)/start/wqe_cache.odb $(BUILD)/wqe_cache_$(1)/patch/patch.txt \
  $(PAUSE_FLOW)/patch.tcl $(PAUSE_SCRIPTS)
	$$(call run_pause_stage,$(1),patch,start/wqe_cache.odb,1_patch,$(PAUSE_FLOW)/patch.tcl)

$(BUILD)/wqe_cache_$(1)/2_repair.odb: $(BUILD)/wqe_cache_$(1)/1_patch.odb $(PAUSE_FLOW)/repair.tcl $(PAUSE_SCRIPTS)
	$$(call run_pause_stage,$(1),repair,1_patch.odb,2_repair,$(PAUSE_FLOW)/repair.tcl)

$(BUILD)/wqe_cache_$(1)/12_route_detail.odb: $(BUILD)/wqe_cache_$(1)/2_repair.odb $(PAUSE_FLOW)/route.tcl $(PAUSE_SCRIPTS)
	$$(call run_pause_stage,$(1),route,2_repair.odb,12_route_detail,$(PAUSE_FLOW)/route.tcl)

$(BUILD)/wqe_cache_$(1)/13_floor.odb: $(BUILD)/wqe_cache_$(1)/12_route_detail.odb $(PAUSE_FLOW)/floor_write.tcl \
  $(PAUSE_FLOW)/floor.tcl $(PAUSE_FLOW)/floor_apply.tcl flow/scripts/spef_open.tcl $(PAUSE_SCRIPTS) \
  $(pause_base_$(1))/wqe_cache.v $(pause_base_$(1))/wqe_cache.spef \
  $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).v) \
  $(foreach item,$(FLAT_PARTITION_SPEF),$(lastword $(subst =, ,$(item))))
	$$(call run_pause_floor,$(1),$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).v),$(FLAT_PARTITION_SPEF))

$(BUILD)/wqe_cache_$(1)/final/wqe_cache.def $(BUILD)/wqe_cache_$(1)/final/wqe_cache.v: $(BUILD)/wqe_cache_$(1)/final/wqe_cache.odb ;
$(BUILD)/wqe_cache_$(1)/final/wqe_cache.odb: $(BUILD)/wqe_cache_$(1)/13_floor.odb flow/scripts/final.tcl $(PAUSE_SCRIPTS)
	$$(call run_pause_stage,$(1),final,13_floor.odb,final/wqe_cache,flow/scripts/final.tcl)

$(BUILD)/wqe_cache_$(1)/reports/eco_final.eco: $(BUILD)/wqe_cache_$(1)/final/wqe_cache.odb $(PAUSE_FLOW)/check.tcl $(PAUSE_SCRIPTS)
	$$(call run_pause_stage,$(1),check,final/wqe_cache.odb,final/wqe_cache,$(PAUSE_FLOW)/check.tcl)
	@head -5 $$@

$(BUILD)/wqe_cache_$(1)/final/wqe_cache.gds: $(BUILD)/wqe_cache_$(1)/final/wqe_cache.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $$< --top wqe_cache --tech $(KLAYOUT_TECH) --out $$@ \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(filter %.lef,$(wqe_cache_PARTITION_VIEWS)) --gds $(CELL_GDS) --lef-only '' \
	  --block-gds $(wqe_cache_BLOCK_GDS) > $(BUILD)/wqe_cache_$(1)/final/gds.log 2>&1 || \
	  { tail -5 $(BUILD)/wqe_cache_$(1)/final/gds.log; exit 1; }
	@tail -3 $(BUILD)/wqe_cache_$(1)/final/gds.log

.PHONY: final-wqe_cache_$(1) equivalence-wqe_cache_$(1)
final-wqe_cache_$(1): $(BUILD)/wqe_cache_$(1)/final/wqe_cache.def $(BUILD)/wqe_cache_$(1)/final/wqe_cache.v \
  $(BUILD)/wqe_cache_$(1)/final/wqe_cache.gds $(BUILD)/wqe_cache_$(1)/reports/eco_final.eco

# The ECO netlist against the patched RTL, with the patched synthesis's hints.
equivalence-wqe_cache_$(1): $(BUILD)/wqe_cache_$(1)/final/wqe_cache.v $(PAUSE_SYNTH)/1_synth.v
	$$(call top_equivalence,wqe_cache_$(1)/equivalence,wqe_cache,$(addprefix $(PAUSE_SOURCE)/,$(wqe_cache_RTL)),$(PARTITIONS),$(PAUSE_SYNTH)/stages,$$<,$(PAUSE_SOURCE)/rtl)
endef

wqe_cache_SWITCHING := scan_en test_mode
$(foreach revision,$(PAUSE_REVISIONS),$(eval $(call pause_rules,$(revision))))

# CHECKS OF REVISIONS A1 AND B1
# Each is held to its base revision's own checks: flat timing in both modes at SS and FF, the scan shift
# through every chain, the four-state run on its gates with the patched bench's expected ID, the targets
# of its base (revision B1's pin places among them) with the cell count against its base, a setup margin
# of 10 ps at SS, and each interface's margin against its base's. The partitions are read as they are.
pause_spef_rev_a1 := $(top_spef_final)
pause_spef_rev_b1 := $(ECO)/final/wqe_cache.spef
pause_func_rev_a1 := $(wqe_cache_SDC)
pause_func_rev_b1 := $(ECO_SDC)
pause_base_name_rev_a1 := rev_a
pause_base_name_rev_b1 := rev_b
pause_targets_rev_a1 := instances channels aspect slvt skew setup margins
pause_targets_rev_b1 := pins instances channels aspect slvt skew setup margins

# $(call pause_netlists,REVISION) and $(call pause_spef,REVISION)
pause_netlists = $(BUILD)/wqe_cache_$(1)/final/wqe_cache.v $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).v)
pause_spef = $(BUILD)/wqe_cache_$(1)/final/wqe_cache.spef $(FLAT_PARTITION_SPEF)
pause_joined = $(shell sed -n "s/^join \(.*\)$$/'\1'/p" $(BUILD)/wqe_cache_$(1)/patch/patch.txt 2>/dev/null)
pause_renamed = $(shell sed -n "s/^rename \([^ ]*\) \(.*\)$$/'\1=\2'/p" $(BUILD)/wqe_cache_$(1)/patch/patch.txt 2>/dev/null)

# $(call pause_flat_run,REVISION,MODE,CORNER,SDC,SPEF,LOG)
define pause_flat_run
TOP=wqe_cache MODE=$(2) CORNER=$(3) SDC=$(4) NETLISTS="$(call pause_netlists,$(1))" SPEF="$(5)" ESTIMATE=0 \
  REPORTS=$(basename $(6)) $(call flat_timing,$(6))
endef

# $(call pause_check_rules,REVISION)
define pause_check_rules
FLAT_$(1) := $(BUILD)/flat_timing_$(1)
TARGETS_$(1) := $(TARGETS)/$(1)
$(1)_inputs := $(call pause_netlists,$(1)) $(foreach item,$(call pause_spef,$(1)),$(lastword $(subst =, ,$(item)))) \
  scripts/flat_timing.tcl $(pause_func_$(1)) $(wqe_cache_SDC) constraints/wqe_cache_shift.sdc

.PHONY: flat-timing-$(1) flat-timing-$(1)-fails scan-shift-$(1) scan-shift-$(1)-fails four-state-$(1) \
  four-state-$(1)-fails interface-margins-$(1) check-targets-$(1) check-targets-$(1)-fails checks-$(1)
flat-timing-$(1): $$($(1)_inputs) flat-timing-$(1)-fails
	@runs=0; failed=0; \
	for pair in func=$(pause_func_$(1)) shift=constraints/wqe_cache_shift.sdc; do \
	  mode=$$$${pair%%=*}; sdc=$$$${pair#*=}; \
	  for corner in $(FLAT_CORNERS); do \
	    $(call pause_flat_run,$(1),$$$${mode},$$$${corner},$$$${sdc},$(call pause_spef,$(1)),$$(FLAT_$(1))/$$$${mode}_$$$${corner}.log); \
	    status=$$$$?; grep -E '^(flat|error|note):' $$(FLAT_$(1))/$$$${mode}_$$$${corner}.log; \
	    runs=$$$$((runs + 1)); [ $$$$status -eq 0 ] || failed=$$$$((failed + 1)); \
	  done; \
	done; \
	echo "flat timing of $(1): $$$$failed of $$$$runs runs failed"; \
	[ $$$$failed -eq 0 ]

# The base's parasitics of the top, read with this revision's netlist, leave the new nets without
# parasitics, so the check must stop on the top.
flat-timing-$(1)-fails: $$($(1)_inputs)
	@mkdir -p $$(FLAT_$(1))
	@$(call pause_flat_run,$(1),func,ss,$(pause_func_$(1)),$(pause_spef_$(1)) $(FLAT_PARTITION_SPEF),$$(FLAT_$(1))/case_stale_top.log); status=$$$$?; \
	grep -E '^(flat|error):' $$(FLAT_$(1))/case_stale_top.log; \
	if [ $$$$status -ne 1 ]; then echo "flat timing of $(1) passed on the base's top parasitics (exit $$$$status)"; exit 1; fi; \
	grep -q '^flat: unannotated_nets\.wqe_cache func ss [1-9]' $$(FLAT_$(1))/case_stale_top.log && \
	grep -q '^flat: result func ss FAIL$$$$' $$(FLAT_$(1))/case_stale_top.log || \
	  { echo "flat timing of $(1) failed without naming the top's unannotated nets"; exit 1; }; \
	echo "flat timing of $(1) fails on the base's top parasitics as it should"

# The broken copy skips a flop of the chain that holds the renamed spare flops.
scan-shift-$(1): $(CELL_MODELS) scan-shift-$(1)-fails
	$$(call scan_shift,$(1),wqe_cache,$(call pause_netlists,$(1)))

scan-shift-$(1)-fails: $(CELL_MODELS)
	$$(call scan_broken,$(SIM)/scan_broken_$(1),wqe_cache,$(call pause_netlists,$(1)),$(PAUSE_SCAN_BROKEN_CHAIN))

four-state-$(1): $(CELL_MODELS) $(PAUSE)/design.json four-state-$(1)-fails
	$$(call pause_four_state,gates_$(1),$(SIM)/four_state_gates_$(1),$(SRAM_MODELS) $(call pause_netlists,$(1)))

# In the bad copy the port buffer of rdreq_valid has its input open, as for revision B.
four-state-$(1)-fails: $(CELL_MODELS) $(PAUSE)/design.json scripts/open_port_driver.py
	@rm -rf $(SIM)/four_state_$(1)_case && mkdir -p $(SIM)/four_state_$(1)_case
	@python3 scripts/open_port_driver.py --netlist $(BUILD)/wqe_cache_$(1)/final/wqe_cache.v --port $(FOUR_STATE_REV_B_PORT) \
	  --out $(SIM)/four_state_$(1)_case/wqe_cache.v
	@if $(call simulate,four_state_tb,$(SIM)/four_state_$(1)_case,$(CELL_MODELS) $(SRAM_MODELS) \
	  $(SIM)/four_state_$(1)_case/wqe_cache.v $(wordlist 2,9,$(call pause_netlists,$(1))) $(PAUSE_SOURCE)/tb/four_state_tb.sv); \
	then echo "the four-state run of $(1) passed an open input on $(FOUR_STATE_REV_B_PORT)"; exit 1; fi; \
	failures=$$$$(sed -n 's/^four_state: \([a-z_]*\) X or Z .*/\1/p' $(SIM)/four_state_$(1)_case/sim.log | LC_ALL=C sort | xargs); \
	[ "$$$$failures" = "$(FOUR_STATE_REV_B_FAILURES)" ] || \
	  { echo "the four-state run of $(1) failed on '$$$$failures', not on '$(FOUR_STATE_REV_B_FAILURES)'"; exit 1; }
	@echo "four-state run of $(1) fails on an open input on $(FOUR_STATE_REV_B_PORT) as it should"

# The margins that the 5 ps bound judges count from the base revision's reference registers, which
# its own margins run wrote; the margins with this revision's own reference registers are written beside
# them as REVISION_own_CORNER.txt. A run given a reference register that the layout lacks must fail.
interface-margins-$(1): $$($(1)_inputs) scripts/chip_top_timing.tcl $(MARGINS_MISSING_REFERENCE)
	@mkdir -p $(MARGINS); failed=0; \
	$$(foreach corner,ss ff,$$(call need_files,$(MARGINS)/$(pause_base_name_$(1))_$$(corner)/references); \
	  REFERENCES=$(MARGINS)/$(pause_base_name_$(1))_$$(corner)/references \
	  $$(call margins_run,$(1),$$(corner),$(pause_func_$(1)),$(call pause_netlists,$(1)),$(call pause_spef,$(1))) \
	  $$(call margins_run,$(1)_own,$$(corner),$(pause_func_$(1)),$(call pause_netlists,$(1)),$(call pause_spef,$(1)))) \
	case_failed=$$$$failed; REFERENCES=$(MARGINS_MISSING_REFERENCE) \
	  $$(call margins_run,$(1)_case_missing,ss,$(pause_func_$(1)),$(call pause_netlists,$(1)),$(call pause_spef,$(1))) \
	if [ $$$$failed -eq $$$$((case_failed + 1)) ] && grep -q '^error: .*no_such_register' $(MARGINS)/$(1)_case_missing_ss.log; then \
	  failed=$$$$((failed - 1)); echo "interface margins of $(1) fail on a reference register that the layout lacks as they should"; \
	else failed=$$$$((failed + 1)); echo "interface margins of $(1) did not fail on a reference register that the layout lacks"; fi; \
	[ $$$$failed -eq 0 ]

target_$(1)_pins = $(target_rev_b_pins:$(TARGET_REV_B_DEF)=$(BUILD)/wqe_cache_$(1)/final/wqe_cache.def)
target_$(1)_instances = --lef $(TARGET_LEFS) $$(TARGET_PARTITION_LEFS) --reference $(pause_base_$(1))/wqe_cache.def \
  --top $(BUILD)/wqe_cache_$(1)/final/wqe_cache.def --limit 300 --renamed $$(call pause_renamed,$(1)) \
  --joined $$(call pause_joined,$(1))
target_$(1)_channels = --top $(BUILD)/wqe_cache_$(1)/final/wqe_cache.def --partition-lef $$(TARGET_PARTITION_LEFS)
target_$(1)_aspect = --top $(BUILD)/wqe_cache_$(1)/final/wqe_cache.def
target_$(1)_slvt = --lef $(TARGET_LEFS) --top wqe_cache=$(BUILD)/wqe_cache_$(1)/final/wqe_cache.def \
  $(foreach level,$(PARTITIONS),--level $(level)=$(call target_def,$(level)))
target_$(1)_skew = --log $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$$(FLAT_$(1))/$(mode)_$(corner).log))
target_$(1)_setup = --log $(foreach mode,$(FLAT_MODES),$$(FLAT_$(1))/$(mode)_ss.log)
target_$(1)_margins = --base $(foreach corner,ss ff,$(MARGINS)/$(pause_base_name_$(1))_$(corner).txt) \
  --table $(foreach corner,ss ff,$(MARGINS)/$(1)_$(corner).txt)

check-targets-$(1): check-targets-pause-fails
	@mkdir -p $$(TARGETS_$(1))
	@failed=0; \
	$$(foreach check,$(pause_targets_$(1)),$(TARGET_CHECK) $$(check) $$(target_$(1)_$$(check)) > $$(TARGETS_$(1))/$$(check).log 2>&1 || \
	  failed=$$$$((failed + 1)); cat $$(TARGETS_$(1))/$$(check).log;) \
	echo "check_targets of $(1): $$$$failed of $(words $(pause_targets_$(1))) checks failed"; \
	[ $$$$failed -eq 0 ]

checks-$(1): flat-timing-$(1) scan-shift-$(1) four-state-$(1) interface-margins-$(1)
	$(MAKE) --no-print-directory check-targets-$(1)
endef

# The chain with the spare flops, which the pause registers take.
PAUSE_SCAN_BROKEN_CHAIN := 22

# $(call pause_four_state,NAME,FOLDER,FILES)
define pause_four_state
@$(call need_files,$(3))
@rm -rf $(2) && mkdir -p $(2)
@echo "four-state run on the $(1)"
@$(call simulate,four_state_tb,$(2),$(CELL_MODELS) $(3) $(PAUSE_SOURCE)/tb/four_state_tb.sv); \
status=$$?; grep '^ERROR\|^four_state: .*\(X or Z\|checked\|after reset\)' $(2)/sim.log; \
[ $$status -eq 0 ] && grep -q '^four_state: no control output unknown after reset' $(2)/sim.log
endef

$(foreach revision,$(PAUSE_REVISIONS),$(eval $(call pause_check_rules,$(revision))))

# The setup case is a flat log with 8 ps at SS, the margin case tables that lose 6 ps of setup on the
# host read outputs at SS and 5.1 ps of hold on the completion inputs at FF. The instance case counts
# revision A1 against its base with a limit of 10 and without its new registers' leaves allowed.
target_case_setup = setup --log $(TARGET_CASES)/setup_low.txt
target_case_setup_fails := setup_ps.func.ss
target_case_margins = margins --base $(TARGET_CASES)/margins_base_ss.txt $(TARGET_CASES)/margins_base_ff.txt \
  --table $(TARGET_CASES)/margins_lost_ss.txt $(TARGET_CASES)/margins_lost_ff.txt
target_case_margins_fails := margin_loss_ps.ff.completion.in.hold margin_loss_ps.ss.host_read.out.setup
target_case_pause_instances = instances --lef $(TARGET_LEFS) $(TARGET_PARTITION_LEFS) --reference $(pause_base_rev_a1)/wqe_cache.def \
  --top $(BUILD)/wqe_cache_rev_a1/final/wqe_cache.def --limit 10
target_case_pause_instances_fails := eco.added_and_moved eco.clock_nets_changed

.PHONY: check-targets-pause-fails
check-targets-pause-fails:
	$(call target_cases,setup margins pause_instances)

# PATHS OF THE PAUSE
# The paths that the pause changes or adds on revisions A1 and B1, and the same endpoints on revisions A and
# B, timed flat at SS (setup) and FF (hold) on each revision's functional constraints, for eco/README.rst.
PAUSE_PATHS := $(BUILD)/pause_paths/paths.txt

.PHONY: pause-paths
pause-paths: $(FLAT_INPUTS) $(FLAT_REV_B_INPUTS) $(rev_a1_inputs) $(rev_b1_inputs) scripts/pause_paths.tcl
	@mkdir -p $(dir $(PAUSE_PATHS))
	@rm -f $(PAUSE_PATHS)
	$(call pause_paths,rev_a,ss,$(wqe_cache_SDC),$(FLAT_NETLISTS),$(FLAT_SPEF),$(PAUSE_PATHS))
	$(call pause_paths,rev_a,ff,$(wqe_cache_SDC),$(FLAT_NETLISTS),$(FLAT_SPEF),$(PAUSE_PATHS))
	$(call pause_paths,rev_a1,ss,$(wqe_cache_SDC),$(call pause_netlists,rev_a1),$(call pause_spef,rev_a1),$(PAUSE_PATHS))
	$(call pause_paths,rev_a1,ff,$(wqe_cache_SDC),$(call pause_netlists,rev_a1),$(call pause_spef,rev_a1),$(PAUSE_PATHS))
	$(call pause_paths,rev_b,ss,$(ECO_SDC),$(FLAT_REV_B_NETLISTS),$(FLAT_REV_B_SPEF),$(PAUSE_PATHS))
	$(call pause_paths,rev_b,ff,$(ECO_SDC),$(FLAT_REV_B_NETLISTS),$(FLAT_REV_B_SPEF),$(PAUSE_PATHS))
	$(call pause_paths,rev_b1,ss,$(ECO_SDC),$(call pause_netlists,rev_b1),$(call pause_spef,rev_b1),$(PAUSE_PATHS))
	$(call pause_paths,rev_b1,ff,$(ECO_SDC),$(call pause_netlists,rev_b1),$(call pause_spef,rev_b1),$(PAUSE_PATHS))
	@cat $(PAUSE_PATHS)

# METAL-ONLY LEGS
# The legs that a metal-only change would need, from the spare cells of the ECO region to the logic the
# pause joins, on revision A's and revision B's final layouts: wire, capacitance, slew and delay at SS of
# each spare driving each leg, tried in memory and undone. The figures stand in doc/design_review.rst.
LEGS := $(BUILD)/metal_only_legs

.PHONY: metal-only-legs
metal-only-legs: $(BUILD)/wqe_cache/final/wqe_cache.odb $(ECO)/final/wqe_cache.odb scripts/metal_only_legs.tcl
	$(call metal_only_legs,$(BUILD)/wqe_cache,$(BUILD)/wqe_cache/final/wqe_cache.odb,$(wqe_cache_SDC),$(LEGS)/rev_a.txt)
	$(call metal_only_legs,$(ECO),$(ECO)/final/wqe_cache.odb,$(ECO_SDC),$(LEGS)/rev_b.txt)
	@grep -h '^legs:' $(LEGS)/rev_a.txt $(LEGS)/rev_b.txt
