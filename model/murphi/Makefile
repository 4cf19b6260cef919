BUILD ?= ../../build/model
THREADS := 4
TIME_LIMIT := 300
RUMUR := rumur --threads $(THREADS)
CC := cc
CFLAGS := -O2 -mcx16

# Each run is a model variant: a sed script applied to the model, then checked.
# A run named *_bad must report an error, every other run must finish without one.
PIPELINE_RUNS := pipeline_two pipeline_one pipeline_fix pipeline_one_bad
MESSAGE_RUNS := message_two message_keep message_bad message_own_bad message_unwanted_bad message_fresh_bad

pipeline_two_edit :=
pipeline_one_edit := -e 's/^  NQ: 2;/  NQ: 1;/' -e 's/^  ROUND_ROBIN: true;/  ROUND_ROBIN: false;/'
pipeline_fix_edit := $(pipeline_one_edit) -e 's/^  K: 9;/  K: 7;/' \
  -e 's/^  EARLY_CANCEL: false;/  EARLY_CANCEL: true;/' -e 's/^  LOST_HIT_CHECK: false;/  LOST_HIT_CHECK: true;/'
pipeline_one_bad_edit := $(pipeline_one_edit) -e 's/^  K: 9;/  K: 8;/'
message_two_edit :=
message_keep_edit := -e 's/^  SOFTWARE_DISABLE: true;/  SOFTWARE_DISABLE: false;/'
message_bad_edit := -e 's/^  DRAIN_RESERVATION: true;/  DRAIN_RESERVATION: false;/'
message_own_bad_edit := -e 's/^  VICTIM_OWN_LINES: false;/  VICTIM_OWN_LINES: true;/'
message_unwanted_bad_edit := -e 's/^  MARK_NEEDS_WANTED: true;/  MARK_NEEDS_WANTED: false;/'
message_fresh_bad_edit := $(message_keep_edit) -e 's/^  FRESH_CLEAR: true;/  FRESH_CLEAR: false;/'

message_flags := --deadlock-detection stuck

.PHONY: all message pipeline clean check-tools
.SECONDARY:

all: pipeline message

pipeline: $(addprefix $(BUILD)/,$(addsuffix .result,$(PIPELINE_RUNS)))

message: $(addprefix $(BUILD)/,$(addsuffix .result,$(MESSAGE_RUNS)))

check-tools:
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }

$(BUILD)/pipeline%.m: pipeline.m | $(BUILD)
	sed $(pipeline$*_edit) -e '' $< > $@

$(BUILD)/message%.m: message.m | $(BUILD)
	sed $(message$*_edit) -e '' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m | check-tools
	$(RUMUR) $(if $(filter message%,$*),$(message_flags)) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.result: $(BUILD)/%.bin
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; code=$$?; \
	end=$$(date +%s); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log | tail -1); \
	if [ $$code -eq 124 ]; then echo "$*: TIME-OUT after $(TIME_LIMIT) s"; exit 1; fi; \
	if grep -q 'No error found' $(BUILD)/$*.log; then verdict=pass; \
	elif grep -q 'error(s) found' $(BUILD)/$*.log; then verdict=error; \
	else echo "$*: no verdict in $(BUILD)/$*.log"; exit 1; fi; \
	case $* in *_bad) want=error ;; *) want=pass ;; esac; \
	echo "$*: $$verdict ($$states, $$((end - start)) s)"; \
	if [ $$verdict != $$want ]; then echo "$*: expected $$want, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "$$verdict $$states $$((end - start)) s" > $@

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/pipeline*.* $(BUILD)/message*.*
