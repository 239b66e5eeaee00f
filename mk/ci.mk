# CI: sign-off function checks of release 1.0.3 and of the restart ECO, the
# model's tests, the bench runs beyond sign-off's twelve, the four-state
# reset check on both RTLs with its mutant, and the flow through global
# placement.
# `make -j3 ci` runs the three side by side: the flow on cores 0 to 7, the
# sign-off run's mutants on seven more.

SIGNOFF_CONFIG := signoff/zionsville.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 7

.PHONY: ci ci-signoff ci-restart
ci: FLOW_LEAN := 1
ci: FLOW_CPUS := 0-7
ci: ci-signoff ci-restart model-test bench-extra ci-reset-x ci-flow

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/ci/signoff -j $(CI_CORES)

ci-restart:
	signoff run $(RESTART_CONFIG) --only design,bench,coverage,mutants --out $(BUILD)/ci/signoff_restart -j $(CI_CORES)
	$(MAKE) --no-print-directory restart-bench-extra
