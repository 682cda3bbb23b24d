# The CI run empties $(BUILD)/ci, so the folder must be named each time.
ifneq ($(origin BUILD),command line)
$(error give BUILD=FOLDER outside the project's build folder)
endif

include flow/ci.mk

# Stand-in lanes unless others are given, so that no real step runs from here
CI_LANES      := one
CI_LANE_one   := first
CI_CORES_one  := 1

# STAND-IN STEPS
.PHONY: ci-first ci-second ci-third ci-broken ci-stuck

ci-first ci-second ci-third:
	@echo "$@ on $(CI_JOBS) cores, $(THREADS) threads"
	@sleep 1

ci-broken:
	@echo "$@: expected 4 copies, got 3"
	@exit 3

ci-stuck:
	@echo "$@ waits for ever"
	@sleep 600 & echo $$! > $(CI_DIR)/stuck.pid; wait
