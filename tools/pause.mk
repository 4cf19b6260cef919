# SYNTHESIS OF THE PATCHED TOP
# The script reads its modules from rtl/ of the folder it runs in, so it runs in the patched copy with
# every other path absolute. The stages folder holds the hints that the equivalence runs read.
# $(call synthesize_patched,OUT,SDC)
define synthesize_patched
@echo "wqe_cache: synthesis of the patched copy"
@mkdir -p $(1)
@cd $(PAUSE_SOURCE) && gatesyn $(CURDIR)/tools/synth.tcl top wqe_cache out $(abspath $(1)) sdc $(abspath $(2)) \
  rtl "rtl/wqe_pkg.sv rtl/wqe_cache.sv" blackbox "$(PARTITIONS)" liberty "$$LIBERTY" \
  dont_use "$$DONT_USE $(SYNTH_DONT_USE)" threads $(THREADS) > $(abspath $(1))/synth.log 2>&1 || \
  { tail -20 $(abspath $(1))/synth.log; exit 1; }
endef

# REVISIONS A1 AND B1 ECO
# $(call run_pause_stage,REVISION,STAGE,INPUT,DATABASE,SCRIPT)
define run_pause_stage
@echo "wqe_cache_$(1): $(2)"
@LEVEL=wqe_cache RESULTS=$(BUILD)/wqe_cache_$(1) SDC=$(pause_sdc_$(1)) BASE_LABEL="$(pause_label_$(1))" \
  PATCH=$(BUILD)/wqe_cache_$(1)/patch/patch.txt INPUT=$(3) DATABASE=$(4) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/wqe_cache_$(1)/$(2).log $(5) > /dev/null
endef

# SETUP FLOOR
# Each round writes the routed top's netlist and DEF, extracts it as flat timing does, chooses the steps on
# flat timing and applies them. A round after the first that chooses nothing ends the stage.
# $(call run_pause_floor,REVISION,PARTITION_NETLISTS,PARTITION_SPEF)
define run_pause_floor
@results=$(BUILD)/wqe_cache_$(1); input=12_route_detail.odb; \
RESULTS=$$results SDC=$(pause_sdc_$(1)) BASE_LABEL="$(pause_label_$(1))" PATCH=$$results/patch/patch.txt \
  PORT_BASE_OUT=$$results/reports/floor.port_base \
  NETLISTS="$(pause_base_$(1))/wqe_cache.v $(2)" SPEF="$(pause_base_$(1))/wqe_cache.spef $(3)" \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $$results/floor_base.log \
  $(PAUSE_FLOW)/floor.tcl > /dev/null || { tail -5 $$results/floor_base.log; exit 1; }; \
for round in $(PAUSE_FLOOR_ROUNDS); do \
  echo "wqe_cache_$(1): floor round $$round"; \
  LEVEL=wqe_cache RESULTS=$$results INPUT=$$input \
    laypnr -exit -no_init -no_splash -threads $(THREADS) -log $$results/floor_write_$$round.log \
    $(PAUSE_FLOW)/floor_write.tcl > /dev/null || { tail -5 $$results/floor_write_$$round.log; exit 1; }; \
  LEVEL=wqe_cache DEF=$$results/floor/wqe_cache.def SPEF=$$results/floor/wqe_cache.spef \
    openroad -no_splash -no_init -threads $(THREADS) -exit flow/scripts/spef_open.tcl \
    > $$results/floor/spef_$$round.log 2>&1 || { tail -20 $$results/floor/spef_$$round.log; exit 1; }; \
  RESULTS=$$results SDC=$(pause_sdc_$(1)) BASE_LABEL="$(pause_label_$(1))" PATCH=$$results/patch/patch.txt \
    PORT_BASE=$$results/reports/floor.port_base \
    NETLISTS="$$results/floor/wqe_cache.v $(2)" SPEF="$$results/floor/wqe_cache.spef $(3)" \
    laypnr -exit -no_init -no_splash -threads $(THREADS) -log $$results/floor_steps_$$round.log \
    $(PAUSE_FLOW)/floor.tcl > /dev/null || { tail -5 $$results/floor_steps_$$round.log; exit 1; }; \
  grep '^floor:' $$results/floor_steps_$$round.log; \
  cp $$results/reports/floor.steps $$results/reports/floor_$$round.steps; \
  if [ $$round != 1 ] && [ ! -s $$results/reports/floor.changes ]; then break; fi; \
  LEVEL=wqe_cache RESULTS=$$results SDC=$(pause_sdc_$(1)) BASE_LABEL="$(pause_label_$(1))" \
    PATCH=$$results/patch/patch.txt INPUT=$$input DATABASE=13_floor \
    laypnr -exit -no_init -no_splash -threads $(THREADS) -log $$results/floor_$$round.log \
    $(PAUSE_FLOW)/floor_apply.tcl > /dev/null || { tail -5 $$results/floor_$$round.log; exit 1; }; \
  grep '^floor:' $$results/floor_$$round.log; \
  input=13_floor.odb; \
done

endef

# PATHS OF THE PAUSE
# $(call pause_paths,REVISION,CORNER,SDC,NETLISTS,SPEF,OUT)
define pause_paths
@REVISION=$(1) CORNER=$(2) SDC=$(3) NETLISTS="$(4)" SPEF="$(5)" OUT=$(6) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(6).$(1)_$(2).log scripts/pause_paths.tcl > /dev/null || \
  { tail -5 $(6).$(1)_$(2).log; exit 1; }
endef

# METAL-ONLY LEGS
# $(call metal_only_legs,RESULTS,DATABASE,SDC,REPORT)
define metal_only_legs
@mkdir -p $(dir $(4))
@LEVEL=wqe_cache RESULTS=$(1) DATABASE=$(2) SDC=$(3) REPORT=$(4) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(4).log scripts/metal_only_legs.tcl > /dev/null || \
  { tail -5 $(4).log; exit 1; }
endef
