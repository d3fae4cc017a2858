# MODEL CHECKING
FORMAL_BUILD = $(BUILD)/formal
FORMAL_MODELS = request_order conflict_table
FORMAL_THREADS = 2
FORMAL_CFLAGS = -std=c11 -O2 -mcx16
RUMUR ?= rumur

.PHONY: model model-mutants
.PRECIOUS: $(FORMAL_BUILD)/%.c $(FORMAL_BUILD)/%.check

model: $(foreach name,$(FORMAL_MODELS),$(FORMAL_BUILD)/$(name).log)

$(FORMAL_BUILD)/%.c: formal/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)
	$(RUMUR) --threads $(FORMAL_THREADS) --output $@ $<

$(FORMAL_BUILD)/%.check: $(FORMAL_BUILD)/%.c
	$(CC) $(FORMAL_CFLAGS) -o $@ $< -lpthread

# A checker that runs past five minutes fails, so that a model which has grown is cut down.
# The log is kept only when the checker finds no error and no deadlock.
$(FORMAL_BUILD)/%.log: $(FORMAL_BUILD)/%.check
	timeout 300 $< > $@.part 2>&1 || { grep -v Undefined $@.part | tail -n 60; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	@tail -n 3 $@

# Each broken copy of a model must fail on the property it breaks.
model-mutants:
	$(PYTHON) formal/mutants.py --build $(FORMAL_BUILD)/mutants
