# ==========================================================================
# model.mk -- Murphi protocol models and their mutants
# ==========================================================================

MODEL_SRC     := model
MODEL_OUT     := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# Checked runs: name, model, constants changed from the file's values
MODEL_RUNS := link_retry tokens channel tag_pipe

model_source_link_retry := link_retry
model_set_link_retry    :=
model_source_tokens     := link_retry
model_set_tokens        := GRANT=2 TAGS=2 FAULTS=0
model_source_channel    := link_retry
model_set_channel       := CHANNEL=2 FAULTS=0
model_source_tag_pipe   := tag_pipe
model_set_tag_pipe      :=

# Mutants: each must end with an error
MODEL_MUTANTS := link_m1 link_m2 link_m4 link_m5 link_m6 link_m7 link_m8 \
                 tag_m1 tag_m2 tag_m3 tag_m4

model_source_link_m1 := link_retry
model_set_link_m1    := MUTATION=1 GRANT=2 TAGS=2 FAULTS=0
model_source_link_m2 := link_retry
model_set_link_m2    := MUTATION=2
model_source_link_m4 := link_retry
model_set_link_m4    := MUTATION=4
model_source_link_m5 := link_retry
model_set_link_m5    := MUTATION=5
model_source_link_m6 := link_retry
model_set_link_m6    := MUTATION=6
model_source_link_m7 := link_retry
model_set_link_m7    := MUTATION=7
model_source_link_m8 := link_retry
model_set_link_m8    := MUTATION=8
model_source_tag_m1  := tag_pipe
model_set_tag_m1     := MUTATION=1
model_source_tag_m2  := tag_pipe
model_set_tag_m2     := MUTATION=2
model_source_tag_m3  := tag_pipe
model_set_tag_m3     := MUTATION=3
model_source_tag_m4  := tag_pipe
model_set_tag_m4     := MUTATION=4

.PHONY: model model-mutants model-force
.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.bin

model-force:

model: $(foreach run,$(MODEL_RUNS),$(MODEL_OUT)/$(run).pass)

model-mutants: $(foreach run,$(MODEL_MUTANTS),$(MODEL_OUT)/$(run).killed)

# Source with the run's constants set
$(MODEL_OUT)/%.m: $(MODEL_SRC)/link_retry.m $(MODEL_SRC)/tag_pipe.m $(MODEL_SRC)/model.mk
	@mkdir -p $(MODEL_OUT)
	@src=$(MODEL_SRC)/$(model_source_$*).m; \
	 test -f $$src || { echo "model: no source for $*"; exit 1; }; \
	 cp $$src $@.tmp; \
	 for pair in $(model_set_$*); do \
	   name=$${pair%%=*}; value=$${pair#*=}; \
	   grep -q "^  $$name *: " $@.tmp || { echo "model: $* has no constant $$name"; exit 1; }; \
	   sed -i "s/^\(  $$name *: *\)[0-9]*;/\1$$value;/" $@.tmp; \
	 done; \
	 mv $@.tmp $@

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_OUT)/$*.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $(MODEL_OUT)/$*.c -lpthread

# A run passes only when the verifier ends on its own and reports no error.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin model-force
	@rm -f $@
	@start=$$(date +%s); \
	 timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	 seconds=$$(( $$(date +%s) - start )); \
	 states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$*.log | tail -1); \
	 if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	   echo "model $*: pass, $$states, $$seconds s"; touch $@; \
	 elif [ $$status -eq 124 ]; then \
	   echo "model $*: FAIL, no result in $(MODEL_TIMEOUT) s"; exit 1; \
	 else \
	   echo "model $*: FAIL, see $(MODEL_OUT)/$*.log"; \
	   grep -m1 -A2 'error trace for\|violated' $(MODEL_OUT)/$*.log; exit 1; \
	 fi

# A mutant is killed only when the verifier reports an error before the
# time-out. A pass, a time-out or a crash leaves it alive.
$(MODEL_OUT)/%.killed: $(MODEL_OUT)/%.bin model-force
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	 if [ $$status -eq 1 ] && grep -q 'error(s) found' $(MODEL_OUT)/$*.log; then \
	   reason=$$(grep -m1 -A2 'error trace for' $(MODEL_OUT)/$*.log | tail -1; grep -m1 'violated' $(MODEL_OUT)/$*.log); \
	   echo "mutant $*: killed,$$reason"; touch $@; \
	 else \
	   echo "mutant $*: ALIVE (exit $$status), see $(MODEL_OUT)/$*.log"; exit 1; \
	 fi
