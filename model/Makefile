BUILD ?= ../build/models
THREADS ?= 4
LIMIT ?= 300
VARIANT ?= 0

MODELS := vps_messages vps_scoreboard

# model:variant:message that its counterexample must report
BROKEN := vps_messages:1:deadlock \
          vps_messages:2:unexpected_coefficient_beat \
          vps_messages:3:CTU_opened_over_an_unreconstructed_record \
          vps_messages:4:deadlock \
          vps_scoreboard:1:position_set_by_two_records \
          vps_scoreboard:2:record_issued_while_a_sample_it_reads \
          vps_scoreboard:3:position_set_by_two_records

.PHONY: all broken $(MODELS)

all: $(MODELS)

# A model passes only when its verifier ends with no error inside LIMIT.
$(MODELS):
	mkdir -p $(BUILD)
	sed 's/^  VARIANT: 0;/  VARIANT: $(VARIANT);/' $@.m > $(BUILD)/$@_$(VARIANT).m
	grep -q '^  VARIANT: $(VARIANT);' $(BUILD)/$@_$(VARIANT).m
	rumur --quiet --threads $(THREADS) --output $(BUILD)/$@_$(VARIANT).c $(BUILD)/$@_$(VARIANT).m
	cc -O2 -mcx16 -o $(BUILD)/$@_$(VARIANT) $(BUILD)/$@_$(VARIANT).c -lpthread
	timeout $(LIMIT) $(BUILD)/$@_$(VARIANT) > $(BUILD)/$@_$(VARIANT).log 2>&1 \
	  || { grep -v 'thread\|liveness constraints' $(BUILD)/$@_$(VARIANT).log | tail -60; \
	       echo "$@ variant $(VARIANT): FAIL"; exit 1; }
	grep -q 'No error found' $(BUILD)/$@_$(VARIANT).log
	@echo "$@ variant $(VARIANT): PASS, $$(grep 'states,' $(BUILD)/$@_$(VARIANT).log | sed 's/^[[:space:]]*//')"

# Each broken variant must stop with its own counterexample, not a time-out
# or a crash.
broken:
	mkdir -p $(BUILD)
	@for entry in $(BROKEN); do \
	  model=$${entry%%:*}; rest=$${entry#*:}; variant=$${rest%%:*}; \
	  message=$$(echo $${rest#*:} | tr _ ' '); \
	  base=$(BUILD)/$${model}_$$variant; \
	  sed "s/^  VARIANT: 0;/  VARIANT: $$variant;/" $$model.m > $$base.m || exit 1; \
	  rumur --quiet --threads $(THREADS) --output $$base.c $$base.m || exit 1; \
	  cc -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$base > $$base.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$message" $$base.log; then \
	    echo "$$model variant $$variant: counterexample, $$message"; \
	  else \
	    echo "$$model variant $$variant: FAIL (exit $$status, no '$$message')"; exit 1; \
	  fi; \
	done
