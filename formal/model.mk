# MODEL CHECKING
FORMAL_BUILD = $(BUILD)/formal
FORMAL_MODELS = request_order conflict_table refresh_events refresh_guard
FORMAL_THREADS = 2
FORMAL_CFLAGS = -std=c11 -O2 -mcx16
RUMUR ?= rumur

.PHONY: model model-guard model-mutants
.PRECIOUS: $(FORMAL_BUILD)/%.m $(FORMAL_BUILD)/%.c $(FORMAL_BUILD)/%.check

model: $(foreach name,$(FORMAL_MODELS),$(FORMAL_BUILD)/$(name).log)

# The refresh events alone at three subarrays and the shortest refresh, where a completion ahead
# of an issue would make a ready refresh wait longer than S - 1 cycles. Two subarrays cannot show it.
REFRESH_EVENTS = -e 's/^  SUBARRAYS: 2;/  SUBARRAYS: 3;/' -e 's/^  TRFC: 2;/  TRFC: 1;/' \
                 -e 's/^  REQUESTS: true;/  REQUESTS: false;/'

$(FORMAL_BUILD)/refresh_events.m: formal/conflict_table.m
	@mkdir -p $(FORMAL_BUILD)
	sed $(REFRESH_EVENTS) $< > $@.part
	test $$(grep -c -e '^  SUBARRAYS: 3;' -e '^  TRFC: 1;' -e '^  REQUESTS: false;' $@.part) = 3
	mv $@.part $@

# The refresh events with the starvation guard on any set of subarrays, at three subarrays and
# the shortest refresh. A completion can then wait behind a guard refresh of each other
# subarray, 2(S - 1) + S - 1 events, so the least deadline that leaves accesses a cycle between
# two refreshes is TRFC + 3S. Row groups and row timers are cut to one, since without requests
# nothing reads them.
REFRESH_GUARD = -e 's/^  SUBARRAYS: 2;/  SUBARRAYS: 3;/' -e 's/^  TRFC: 2;/  TRFC: 1;/' \
                -e 's/^  GROUPS: 2;/  GROUPS: 1;/' -e 's/^  TRC: 2;/  TRC: 1;/' \
                -e 's/^  REQUESTS: true;/  REQUESTS: false;/' -e 's/^  GUARDS: false;/  GUARDS: true;/' \
                -e 's/^  DEADLINE: TRFC + 2 \* SUBARRAYS;/  DEADLINE: TRFC + 3 * SUBARRAYS;/'

$(FORMAL_BUILD)/refresh_guard.m: formal/conflict_table.m
	@mkdir -p $(FORMAL_BUILD)
	sed $(REFRESH_GUARD) $< > $@.part
	test $$(grep -c -e '^  SUBARRAYS: 3;' -e '^  TRFC: 1;' -e '^  GROUPS: 1;' -e '^  TRC: 1;' \
	  -e '^  REQUESTS: false;' -e '^  GUARDS: true;' -e '^  DEADLINE: TRFC + 3 \* SUBARRAYS;' $@.part) = 7
	mv $@.part $@

model-guard: $(FORMAL_BUILD)/refresh_guard.log

$(FORMAL_BUILD)/%.c: formal/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)
	$(RUMUR) --threads $(FORMAL_THREADS) --output $@ $<

$(FORMAL_BUILD)/%.c: $(FORMAL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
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
model-mutants: $(FORMAL_BUILD)/refresh_events.m $(FORMAL_BUILD)/refresh_guard.m
	$(PYTHON) formal/mutants.py --build $(FORMAL_BUILD)/mutants --derived $(FORMAL_BUILD)
