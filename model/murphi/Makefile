# Murphi models of the queue protocol

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= $(abspath ../../build/model)

DEADLOCK = stuck
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection $(DEADLOCK)
CFLAGS = -O2 -mcx16 -pthread

RUNS = queue_protocol queue_protocol_reset queue_pipeline
REPLAYS = queue_protocol_short_beats queue_protocol_header_ack queue_protocol_early_clear \
  queue_protocol_no_rewind queue_pipeline_one_round queue_pipeline_unreserved_egress

# error that each replay must still report
EXPECT_queue_protocol_short_beats = deadlock
EXPECT_queue_protocol_header_ack = does not own
EXPECT_queue_protocol_early_clear = unexpected response
EXPECT_queue_protocol_no_rewind = not whole
EXPECT_queue_pipeline_unreserved_egress = egress FIFO overflows
EXPECT_queue_pipeline_one_round = waits too long

.PHONY: model counterexamples clean
.SECONDARY:

model: $(RUNS:%=$(BUILD)/%.pass)
	@echo "model: $(words $(RUNS)) runs passed, logs in $(BUILD)"

counterexamples: $(REPLAYS:%=$(BUILD)/%.fail)
	@echo "model: $(words $(REPLAYS)) counterexamples replayed, logs in $(BUILD)"

$(BUILD):
	mkdir -p $@

# Derive each variant by switching one constant.
$(BUILD)/queue_protocol.m: queue_protocol.m | $(BUILD)
	cp $< $@

# The reset run is cut to 6 host words and 3 records to stay within five minutes.
$(BUILD)/queue_protocol_reset.m: queue_protocol.m | $(BUILD)
	sed 's/^  HOST_RESET : false;/  HOST_RESET : true;/; s/^  HOST_WORDS : 8;/  HOST_WORDS : 6;/; s/^  RECORDS : 4;/  RECORDS : 3;/' $< > $@

$(BUILD)/queue_protocol_short_beats.m: queue_protocol.m | $(BUILD)
	sed 's/^  SHORT_BEATS : false;/  SHORT_BEATS : true;/' $< > $@

$(BUILD)/queue_protocol_header_ack.m: queue_protocol.m | $(BUILD)
	sed 's/^  HEADER_ACK_ONLY : false;/  HEADER_ACK_ONLY : true;/' $< > $@

$(BUILD)/queue_protocol_early_clear.m: queue_protocol.m | $(BUILD)
	sed 's/^  HOST_RESET : false;/  HOST_RESET : true;/; s/^  EARLY_CLEAR : false;/  EARLY_CLEAR : true;/' $< > $@

$(BUILD)/queue_protocol_no_rewind.m: queue_protocol.m | $(BUILD)
	sed 's/^  HOST_RESET : false;/  HOST_RESET : true;/; s/^  NO_REWIND : false;/  NO_REWIND : true;/' $< > $@

$(BUILD)/queue_pipeline.m: queue_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/queue_pipeline_unreserved_egress.m: queue_pipeline.m | $(BUILD)
	sed 's/^  UNRESERVED_EGRESS : false;/  UNRESERVED_EGRESS : true;/' $< > $@

$(BUILD)/queue_pipeline_one_round.m: queue_pipeline.m | $(BUILD)
	sed 's/^  MATCH_ROUNDS : 2;/  MATCH_ROUNDS : 1;/' $< > $@

# The pipeline model idles in place while it waits for its inputs.
$(BUILD)/queue_pipeline%.c: DEADLOCK = stuttering

# Generate and compile the verifier.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# Run it and keep its report.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "model: checking $*"
	@start=$$(date +%s); $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  echo "model: $* took $$(( $$(date +%s) - start )) s, $$(grep -a 'states, ' $(BUILD)/$*.log | tr -s ' \t' ' ')"; \
	  if [ $$status -ne 0 ] || ! grep -aq 'No error found' $(BUILD)/$*.log; then \
	    echo "model: $* FAILED, see $(BUILD)/$*.log"; exit 1; fi
	@touch $@

# A replay passes when the verifier still finds the counterexample.
$(BUILD)/%.fail: $(BUILD)/%.verifier
	@echo "model: replaying $*"
	@$< > $(BUILD)/$*.log 2>&1; \
	  if ! grep -a -A2 'error trace for' $(BUILD)/$*.log | grep -q '$(EXPECT_$*)'; then \
	    echo "model: $* no longer fails with '$(EXPECT_$*)', see $(BUILD)/$*.log"; exit 1; fi; \
	  echo "model: $* fails as recorded: $$(grep -a -A2 'error trace for' $(BUILD)/$*.log | tail -1 | tr -s ' \t' ' ')"
	@touch $@

clean:
	rm -rf $(BUILD)
