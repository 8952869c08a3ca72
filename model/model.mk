# Protocol models, run by hand outside CI

MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_RUNS := rsb_messages rsb_scoreboard rsb_scoreboard_long

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)
	@for run in $(MODEL_RUNS); do \
	  echo "model $$run"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$run.verifier > $(MODEL_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  grep -A 3 'State Space Explored' $(MODEL_BUILD)/$$run.log | tail -n 1; \
	  if [ $$status -eq 124 ]; then echo "model $$run ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$run.log; then \
	    grep -A 3 'error trace for' $(MODEL_BUILD)/$$run.log; \
	    echo "model $$run failed, see $(MODEL_BUILD)/$$run.log"; exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/rsb_messages.m: $(MODEL_SOURCE)/rsb_messages.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/rsb_scoreboard.m: $(MODEL_SOURCE)/rsb_scoreboard.m
	mkdir -p $(@D)
	cp $< $@

# Second size of the pipeline model: two tags, packets of up to two segments
$(MODEL_BUILD)/rsb_scoreboard_long.m: $(MODEL_SOURCE)/rsb_scoreboard.m
	mkdir -p $(@D)
	sed -e 's/^  TAGS: 3;/  TAGS: 2;/' -e 's/^  MAX_SEGMENTS: 1;/  MAX_SEGMENTS: 2;/' $< > $@
	grep -q '^  TAGS: 2;' $@
	grep -q '^  MAX_SEGMENTS: 2;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -pthread -o $@ $<
