# MURPHI MODELS OF THE RETRANSMIT AND REPLAY RULES (rumur, outside CI)
# model-seeded sets SEEDED_BUG in each model in turn and passes only if every bug is caught.

FORMAL_BUILD := $(BUILD)/formal
FORMAL_MODELS := replay_messages replay_pipeline restart_messages
FORMAL_SEEDED := replay_messages:1 replay_messages:2 replay_messages:3 replay_messages:4 \
                 replay_messages:5 replay_messages:6 \
                 replay_pipeline:1 replay_pipeline:2 replay_pipeline:3 replay_pipeline:4 \
                 restart_messages:1 restart_messages:2 restart_messages:3 restart_messages:4 \
                 restart_messages:5 restart_messages:6
RUMUR_OPTIONS := --deadlock-detection stuck --threads 4
FORMAL_CFLAGS := -O2 -mcx16
FORMAL_LIMIT := 300

# verify NAME BUG: generate, compile and run one verifier, output in $(FORMAL_BUILD)/NAME_BUG.log
FORMAL_VERIFY := verify() { \
    base=$(FORMAL_BUILD)/$$1_$$2; \
    sed "s/^  SEEDED_BUG  : 0;/  SEEDED_BUG  : $$2;/" formal/$$1.m > $$base.m && \
    rumur $(RUMUR_OPTIONS) --quiet --output $$base.c $$base.m && \
    cc $(FORMAL_CFLAGS) -o $$base $$base.c -lpthread && \
    { timeout $(FORMAL_LIMIT) $$base > $$base.log; true; }; \
}

.PHONY: model model-seeded

model:
	@mkdir -p $(FORMAL_BUILD); $(FORMAL_VERIFY); status=0; \
	for name in $(FORMAL_MODELS); do \
	    start=$$(date +%s); verify $$name 0 || exit 1; \
	    log=$(FORMAL_BUILD)/$${name}_0.log; \
	    grep -E '^[[:space:]]*[0-9]+ states,|cover ' $$log | sed "s/^[[:space:]]*/$$name: /"; \
	    if grep -q 'No error found' $$log; then result=PASS; else result=FAIL; status=1; \
	        grep -A2 'error trace for' $$log | tail -1 | sed "s/^[[:space:]]*/$$name: /"; fi; \
	    echo "$$name: $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

model-seeded:
	@mkdir -p $(FORMAL_BUILD); $(FORMAL_VERIFY); status=0; \
	for case in $(FORMAL_SEEDED); do \
	    name=$${case%%:*}; bug=$${case#*:}; verify $$name $$bug || exit 1; \
	    log=$(FORMAL_BUILD)/$${name}_$$bug.log; \
	    if grep -q 'error trace for' $$log; then \
	        echo "$$name bug $$bug caught: $$(grep -A2 'error trace for' $$log | tail -1 | sed 's/^[[:space:]]*//')"; \
	    else echo "$$name bug $$bug NOT CAUGHT"; status=1; fi; \
	done; \
	exit $$status
