# Model checks of the list protocol, run by hand (make model)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_NAMES := write_order append_loop

.PHONY: model

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E '^[[:space:]]+(No error found|[0-9]+ error|[0-9]+ states,)' $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "model $$name failed (exit $$status), see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# Rumur's verifier uses 128-bit compare-and-swap, hence -mcx16
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread
