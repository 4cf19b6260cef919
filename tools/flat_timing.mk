# ESTIMATED PARASITICS
# $(call write_spef,LEVEL,DATABASE,SPEF)
define write_spef
@echo "$(1): parasitics $(3)"
@LEVEL=$(1) RESULTS=$(BUILD)/$(1) INPUT=$(2) SPEF=$(3) \
  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(3).log flow/scripts/spef.tcl > /dev/null
endef

# FLAT TIMING
# $(call flat_timing,LOG), preceded by the script's variables
flat_timing = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(1) scripts/flat_timing.tcl > /dev/null
