# CONTINUOUS INTEGRATION
# Each step runs on, whatever the one before it gave, and its log stays in
# build/ci/. The last line counts the steps that passed and failed.
CI_DIR      := $(BUILD)/ci
CI_MAKE     := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CI_SIGNOFF  := $(BUILD)/signoff-ci
# All steps together must end within CI_BUDGET seconds, and each within its own limit
# (60 minutes for a sign-off step, 90 for a level's flow, 30 for the rest). A step still
# running at its limit is stopped with all its processes and counted as failed, and once
# the budget is spent the steps left fail unstarted: a slow or stuck step then shows in
# the log, with each step's time, instead of running into the CI runner's own time-out.
CI_BUDGET   ?= 9600

# The sign-off steps use a fixed number of cores, so that their time repeats.
CI_JOBS     ?= 8

CI_STEPS    := signoff-slice signoff-top flow-slice early-slice floorplan-slice routed-slice \
               equivalence-slice flow-top early-top floorplan-top routed-top equivalence-top pytest

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@passed=0; failed=0; deadline=$$(( $$(date +%s) + $(CI_BUDGET) )); \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); left=$$(( deadline - start )); \
	  case $$step in signoff-*) cap=3600;; flow-*) cap=5400;; *) cap=1800;; esac; \
	  [ $$cap -lt $$left ] && left=$$cap; \
	  if [ $$left -le 0 ]; then \
	    failed=$$((failed + 1)); echo "FAIL  $$step, not started: the budget of $(CI_BUDGET) s is spent"; continue; \
	  fi; \
	  if timeout --kill-after=30 $$left $(CI_MAKE) ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass  $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    rc=$$?; failed=$$((failed + 1)); \
	    if [ $$rc -eq 124 ] || [ $$rc -eq 137 ]; then echo "FAIL  $$step, stopped by its time limit after $$(( $$(date +%s) - start )) s"; \
	    else echo "FAIL  $$step ($$(( $$(date +%s) - start )) s), see $(CI_DIR)/$$step.log"; fi; \
	    tail -n 5 $(CI_DIR)/$$step.log | sed 's/^/      /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SOURCES, BENCH, MUTANTS AND COVERAGE
ci-signoff-slice:
	signoff run signoff/bier_slice.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_SIGNOFF)/bier_slice

ci-signoff-top:
	signoff run signoff/bier_frr.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_SIGNOFF)/bier_frr

# FLOW AT FULL SIZE, THROUGH DETAILED ROUTING AND GDS
ci-flow-slice:
	$(CI_MAKE) slice

ci-flow-top:
	$(CI_MAKE) top

# CONSTRAINTS ON THE LATEST LAYOUT
# The placed DEF when the flow got that far, else the synthesized netlist.
early_input = $(firstword $(wildcard $(BUILD)/$(1)/4_place.def) $(wildcard $(BUILD)/$(1)/1_synth.v) missing-$(1)-layout)

ci-early-slice:
	signoff run signoff/bier_slice.toml --early $(call early_input,bier_slice) -j $(CI_JOBS) --out $(CI_SIGNOFF)/bier_slice.early

ci-early-top:
	signoff run signoff/bier_frr.toml --early $(call early_input,bier_frr) -j $(CI_JOBS) --out $(CI_SIGNOFF)/bier_frr.early

# FLOORPLAN AND SCAN TARGETS
ci-floorplan-slice:
	python3 scripts/check_floorplan.py slice $(BUILD)/bier_slice/4_place.def \
	    --netlist $(BUILD)/bier_slice/1_synth.v --max-layer $(slice_MAX_LAYER)

ci-floorplan-top:
	python3 scripts/check_floorplan.py top $(BUILD)/bier_frr/4_place.def \
	    --lef $(SLICE_VIEWS)/bier_slice.lef --max-layer $(top_MAX_LAYER)

# ROUTED SLACK AND ROUTER VIOLATIONS AGAINST THE PENDING LIST
ci-routed-slice:
	python3 scripts/check_flow.py slice --build $(BUILD)

ci-routed-top:
	python3 scripts/check_flow.py top --build $(BUILD)

# EQUIVALENCE OF THE NEWEST NETLIST
equivalence_netlists = $(wildcard $(addprefix $(BUILD)/$(1)/,6_final.v 4_place.v 1_synth.v))
equivalence_input = $(if $(call equivalence_netlists,$(1)),$(shell ls -t $(call equivalence_netlists,$(1)) | head -n 1),missing-$(1)-netlist)

ci-equivalence-slice:
	tools/equivalence.sh slice $(call equivalence_input,bier_slice) $(CI_DIR)/equivalence/slice

ci-equivalence-top:
	tools/equivalence.sh top $(call equivalence_input,bier_frr) $(CI_DIR)/equivalence/top

# OWN TESTS
ci-pytest:
	python3 -m pytest -q tests
