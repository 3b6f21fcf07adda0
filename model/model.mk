# Protocol models of the replay and eviction rules

MODEL_DIR := build/model
MODEL_NAMES := isq_messages isq_pipeline
MODEL_THREADS := 2
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

# Run every model, and fail on any error, cover point not hit or time-out.
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  echo "Checking $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.verifier > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E '^	(cover|[0-9]+ states)|No error found|error\(s\) found' $(MODEL_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "FAIL $$name (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	  echo "PASS $$name"; \
	done

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
