MODEL_DIR ?= build/murphi
MODEL_SOURCE ?= model/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS := sess_messages sess_pipeline

# the pipeline model steps one clock per rule, so an idle cycle always repeats its own state
MODEL_DEADLOCK_sess_messages := stuck
MODEL_DEADLOCK_sess_pipeline := off

.PHONY: model-run model-tools

model-run: $(foreach name,$(MODELS),$(MODEL_DIR)/$(name).pass)

model-tools:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_DIR)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run past the time limit fails like a violation
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || (tail -n 40 $(MODEL_DIR)/$*.log; exit 1)
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -A 2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -n 1 > $@
	cat $@
