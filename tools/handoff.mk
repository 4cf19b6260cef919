# HAND-OFF VIEWS
# $(call handoff_view,FOLDER,CORNER,DATABASE,SPEF,SDC)
define handoff_view
@echo "wqe_cache: $(2) hand-off view in $(1)"
@LEVEL=wqe_cache RESULTS=$(BUILD)/wqe_cache DATABASE=$(3) SPEF=$(4) SDC=$(5) TIMING_VIEWS=1 VIEW_CORNER=$(2) \
  HANDOFF=$(1) NAME=wqe_cache laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(1)/view_$(2).log \
  flow/scripts/handoff_views.tcl > /dev/null || { grep -E '^(Error|handoff)' $(1)/view_$(2).log; exit 1; }
endef

# CHIP-TOP TIMING
# $(call chip_top_timing,LOG), preceded by the script's variables
chip_top_timing = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(1) scripts/chip_top_timing.tcl > /dev/null

# RESOLVED CONSTRAINTS
# $(call handoff_sdc,LOG,DATABASE,SPEF,SDC), preceded by the script's variables
define handoff_sdc
LEVEL=wqe_cache RESULTS=$(BUILD)/wqe_cache DATABASE=$(2) SPEF=$(3) SDC=$(4) laypnr -exit -no_init -no_splash \
  -threads $(THREADS) -log $(1) flow/scripts/handoff_sdc.tcl > /dev/null || { grep -E '^(Error|handoff)' $(1); exit 1; }
endef
