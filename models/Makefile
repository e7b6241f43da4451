BUILD ?= ../build/model
RUMUR_FLAGS = --threads 4 --pack-state off --set-capacity 1073741824 --deadlock-detection stuck
CFLAGS = -O2 -mcx16
TIME_LIMIT = 300

MODELS = protocol count_table
FAULTS = protocol_no_hold protocol_load_overtakes protocol_store_overtakes protocol_one_vc \
         count_table_two_deep count_table_7997_two_deep

.PHONY: all clean
.DELETE_ON_ERROR:
.NOTPARALLEL:
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass) $(FAULTS:%=$(BUILD)/%.caught)
	@for name in $(MODELS) $(FAULTS); do \
	  printf '%-32s %s\n' $$name "$$(grep -h 'states,' $(BUILD)/$$name.log | tr -d '\t')"; \
	done

# MODEL SOURCES

$(BUILD)/protocol.m $(BUILD)/count_table.m: $(BUILD)/%.m: %.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/protocol_no_hold.m: protocol.m
	mkdir -p $(BUILD)
	sed 's/GLOBAL_FENCE_HOLD: true;/GLOBAL_FENCE_HOLD: false;/' $< > $@

$(BUILD)/protocol_load_overtakes.m: protocol.m
	mkdir -p $(BUILD)
	sed 's/LOAD_WAITS_FOR_BLOCK: true;/LOAD_WAITS_FOR_BLOCK: false;/' $< > $@

$(BUILD)/protocol_store_overtakes.m: protocol.m
	mkdir -p $(BUILD)
	sed 's/STORE_WAITS_FOR_FLUSH: true;/STORE_WAITS_FOR_FLUSH: false;/' $< > $@

$(BUILD)/protocol_one_vc.m: protocol.m
	mkdir -p $(BUILD)
	sed 's/RESPONSE_VC: 1;/RESPONSE_VC: 0;/' $< > $@

$(BUILD)/count_table_two_deep.m: count_table.m
	mkdir -p $(BUILD)
	sed 's/FORWARD_DEPTH: 3;/FORWARD_DEPTH: 2;/' $< > $@

$(BUILD)/count_table_7997_two_deep.m: count_table.m
	mkdir -p $(BUILD)
	sed 's/FORWARD_DEPTH: 3;/FORWARD_DEPTH: 2;/; s/CHECK_READ_WRITE: true;/CHECK_READ_WRITE: false;/; s/ONLY_7_9_9_7: false;/ONLY_7_9_9_7: true;/' $< > $@

# VERIFIERS

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUNS

# A model passes only when the verifier ends within the time limit and
# reports no error.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log
	grep -q 'No error found' $(BUILD)/$*.log
	touch $@

# A fault is caught only when the verifier stops on the expected check.
$(BUILD)/protocol_no_hold.caught: EXPECT = fence ends after every earlier request was performed
$(BUILD)/protocol_load_overtakes.caught: EXPECT = load returns the latest earlier store
$(BUILD)/protocol_store_overtakes.caught: EXPECT = block writes to a word land in program order
$(BUILD)/protocol_one_vc.caught: EXPECT = deadlock
$(BUILD)/count_table_two_deep.caught: EXPECT = a read never meets a write to the same row
$(BUILD)/count_table_7997_two_deep.caught: EXPECT = every increment is counted

$(BUILD)/%.caught: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log; test $$? -eq 1
	grep -A2 'error trace for the error' $(BUILD)/$*.log | grep -q '$(EXPECT)'
	touch $@

clean:
	rm -rf $(BUILD)
