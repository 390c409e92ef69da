MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_RUNS := replay_link replay_pipeline replay_pipeline_fifo1
MODEL_LOGS := $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

.PHONY: model
model: $(MODEL_LOGS)

$(MODEL_BUILD):
	mkdir -p $@

# SOURCES
$(MODEL_BUILD)/replay_link.m: model/replay_link.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/replay_pipeline.m: model/replay_pipeline.m | $(MODEL_BUILD)
	cp $< $@

# Same pipeline with a one-flit FIFO, smaller than the window, so that the
# replay engine's FIFO stall is exercised.
$(MODEL_BUILD)/replay_pipeline_fifo1.m: model/replay_pipeline.m | $(MODEL_BUILD)
	sed 's/^  FIFO_HALVES: 4; /  FIFO_HALVES: 2; /' $< > $@
	grep -q '^  FIFO_HALVES: 2; ' $@

# VERIFIERS
$(MODEL_RUNS:%=$(MODEL_BUILD)/%.c): %.c: %.m
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_RUNS:%=$(MODEL_BUILD)/%): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# RUNS
$(MODEL_LOGS): %.log: %
	timeout $(MODEL_TIMEOUT) ./$< > $@.part 2>&1; \
	  status=$$?; tail -4 $@.part; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	    echo "$<: model check failed (exit $$status), see $@.part"; exit 1; fi
	mv $@.part $@
