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
# The top reads each partition as an abstract (LEF and slow-corner timing view) of its placed database.
wqe_cache_PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef $(BUILD)/$(level)/$(level).lib)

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

# Partitions build their clock tree before global routing and go on to detailed routing. The top routes
# globally from its placement until its tree is planned.
PARTITION_STAGES := $(filter-out route_global,$(STAGES)) cts route_global route_detail
cts_DATABASE := 10_cts
cts_INPUT := 9_place_detail.odb
route_detail_DATABASE := 12_route_detail
route_detail_INPUT := 11_route_global.odb
$(foreach level,$(PARTITIONS),$(eval $(level)_STAGES := $(PARTITION_STAGES)) \
  $(eval $(level)_route_global_INPUT := 10_cts.odb) $(eval $(level)_route_global_DATABASE := 11_route_global))
wqe_cache_STAGES := $(STAGES)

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
  $(if $(filter pins,$(stage)),$($(1)_PINS)) $($(1)_PARTITION_VIEWS) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/scripts/$(stage).tcl $(FLOW_SCRIPTS),$(LIBERTY) $(DONT_USE) $($(1)_PINS))

$(BUILD)/$(1)/$(call stage_database,$(1),$(stage)).odb: $(BUILD)/$(1)/$(stage).sha1
	$$(call run_stage,$(1),$(stage),$(call stage_input,$(1),$(stage)),$(call stage_database,$(1),$(stage)))
)

$(BUILD)/$(1)/9_place_detail.def $(BUILD)/$(1)/9_place_detail.v: $(BUILD)/$(1)/9_place_detail.odb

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

# TOP LEVEL
$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lib): $(BUILD)/%.lib: $(BUILD)/%.lef
$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef): $(BUILD)/%.lef: $$(dir $(BUILD)/%)9_place_detail.odb flow/scripts/abstract.tcl
	$(call write_abstract,$(notdir $*))

# FINAL LAYOUT AND HAND-OFF VIEWS
# The final stage fills the rows and writes the database, DEF and netlist; the GDS merges the DEF with the
# kit's cell layouts. Each timing view is written in a session with its corner alone.
VIEW_CORNERS := ss tt ff
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt

# $(call final_rules,LEVEL)
define final_rules
$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v: $(BUILD)/$(1)/final/$(1).odb
$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/12_route_detail.odb flow/scripts/final.tcl $(FLOW_SCRIPTS) \
  $($(1)_SDC) flow/$(1)/settings.tcl
	$$(call run_stage,$(1),final,12_route_detail.odb,final/$(1))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $$< --top $(1) --tech $(KLAYOUT_TECH) --out $$@ \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(foreach master,$($(1)_MACROS),$(PLATFORM)/lef/$(master).lef) \
	  --gds $(CELL_GDS) --lef-only '$(subst $(space),|,$($(1)_MACROS))' > $(BUILD)/$(1)/final/gds.log 2>&1 || \
	  { tail -5 $(BUILD)/$(1)/final/gds.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/final/gds.log

$(BUILD)/$(1)/final/$(1).lef: $(BUILD)/$(1)/final/$(1)_ss.lib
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
$(foreach level,$(PARTITIONS),$(eval $(call final_rules,$(level))))

# RUN PICTURES
# Small placement pictures for the run records, drawn wide and scaled to 800 pixels on the long side.
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/$(level)_place.png)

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
# Every step runs, so one run shows every failure; the last line counts them.
CI_STEPS := bench place-wqe_bank equivalence-wqe_bank $(foreach level,$(LEVELS),early-$(level)) check-floorplan

.PHONY: ci bench
# The mutants repeat the bench's runs, so they share its build and take the flow's cores.
bench:
	rm -rf $(BUILD)/signoff/ci_bench
	$(SIGNOFF) run signoff/wqe_cache.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_bench

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# MODELS
.PHONY: model
model:
	$(MAKE) -C model/murphi BUILD=$(abspath build/model)
