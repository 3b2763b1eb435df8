# Ordering models

BUILD ?= ../build/h_model
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_order = --deadlock-detection stuck
RUMUR_pipeline = --deadlock-detection stuttering

MODELS = order pipeline

.PHONY: model
model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

# Generate, compile and run one verifier, then keep its log
$(BUILD)/%.pass: %.m Makefile
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(BUILD)
	@echo "model: generating $*"
	rumur --threads $(THREADS) $(RUMUR_$*) --output $(BUILD)/$*.c $<
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "model: checking $* (limit $(TIME_LIMIT) s)"
	@rm -f $@
	@timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E "^\s+[0-9]+ states, [0-9]+ rules fired" $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model: $* FAILED (exit $$status), see $(BUILD)/$*.log"; \
	  exit 1; \
	fi
	@echo "model: $* passed"
	@touch $@
