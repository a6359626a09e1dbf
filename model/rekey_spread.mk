# workload rekey of the testbench over case sets of other seeds, kept out of CI
# (make -j 4 rekey-spread). REKEY_ROOT holds the model, bench and RTL of the release under test.
REKEY ?= build/rekey
REKEY_ROOT ?= .
REKEY_DESIGN ?= designs/sess_part.json
REKEY_SEEDS ?= $(shell seq 1 24)
REKEY_THREADS ?= 4
REKEY_SECONDS ?= 300
REKEY_BENCH := $(REKEY)/bench

.PHONY: rekey-spread-run

$(REKEY)/bench.list: $(REKEY_DESIGN) $(REKEY_ROOT)/model/rekey_spread.py FORCE
	mkdir -p $(@D)
	$(PYTHON_EXE) $(REKEY_ROOT)/model/rekey_spread.py files $(REKEY_DESIGN) $(sort $(wildcard $(REKEY_ROOT)/tb/models/*.sv)) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(REKEY_BENCH)/built: THREADS := $(REKEY_THREADS)
$(REKEY_BENCH)/built: $(REKEY)/bench.list $(wildcard $(addprefix $(REKEY_ROOT)/,rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv))
	cd $(REKEY_ROOT) && $(BENCH_SIM) $(abspath $(@D)) $$(sed 's|^|$(CURDIR)/|' $(abspath $<))
	touch $@

# a set whose model rekey never reaches the flip is still written, so the bench shows what it does
$(REKEY)/sets/%/gen.log: $(addprefix $(REKEY_ROOT)/model/,gen_cases.py sess_model.py sess_hash.py)
	mkdir -p $(@D)/tests/cases
	$(PYTHON_EXE) $(REKEY_ROOT)/model/gen_cases.py --seed $* --out $(@D)/tests/cases --allow-stuck > $@.new
	mv $@.new $@

# a failed run only leaves its exit status in the log, and the summary fails it
$(REKEY)/sets/%/workload.log: $(REKEY)/sets/%/gen.log $(REKEY_BENCH)/built
	status=0; $(call bench_run,$(@D),$(REKEY_BENCH),+test=workload,$@.new,$(REKEY_SECONDS)) || status=$$?; \
	  echo "exit status $$status" >> $@.new; mv $@.new $@

# The bench and the case sets are named here as well, so that make rebuilds them when they are
# missing rather than taking them as intermediate files.
rekey-spread-run: $(REKEY_BENCH)/built $(foreach seed,$(REKEY_SEEDS),$(REKEY)/sets/$(seed)/gen.log $(REKEY)/sets/$(seed)/workload.log)
	$(PYTHON_EXE) $(REKEY_ROOT)/model/rekey_spread.py summary $(REKEY)/sets $(REKEY_SEEDS)
