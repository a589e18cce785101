RUMUR ?= rumur
CC ?= cc
THREADS ?= 1
BUILD ?= ../build/model
TIME_LIMIT ?= 300

MODELS = messages pipeline
FAULTS = messages:strobe_acknowledge messages:notch_reset messages:fills_before_sweep \
         pipeline:drain_marker pipeline:reservation_return pipeline:withhold_pick

# a state set of 512 MB from the start saves the pipeline model a tenth of
# its time in rehashing
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off --pack-state off --colour off \
              --set-capacity 536870912

.PHONY: all planted clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a verifier that finds an error, or runs past the time limit, fails the run
$(BUILD)/%.log: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $@.part 2>&1; status=$$?; \
	grep -v 'explored in\|constraints proved in' $@.part | tail -n 8; \
	test $$status -eq 0 && mv $@.part $@

# each fault is planted by clearing its constant; the run passes only when
# the verifier finds an error
planted:
	@mkdir -p $(BUILD)
	@for run in $(FAULTS); do \
	  model=$${run%%:*}; fault=$${run#*:}; name=$(BUILD)/$$model-$$fault; \
	  sed "s/^  $$fault: true;/  $$fault: false;/" $$model.m > $$name.m; \
	  cmp -s $$model.m $$name.m && { echo "$$fault: constant not found in $$model.m"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$name.c $$name.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $$name.verifier $$name.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $$name.verifier > $$name.log 2>&1; status=$$?; \
	  echo "$$model without $$fault: exit $$status"; \
	  grep -m 3 'failed\|violated\|error(s) found' $$name.log; \
	  test $$status -eq 1 || { echo "planted fault $$fault not found"; exit 1; }; \
	done

clean:
	rm -rf $(BUILD)
