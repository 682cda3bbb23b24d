# CONTINUOUS INTEGRATION
# The steps run in lanes that start together. Each lane runs its steps in order,
# each step on whatever the ones before it gave, with the lane's own number of
# cores as CI_JOBS and THREADS, so that the times repeat. Every step prints its
# result, lane, start and time as it ends, its log stays in build/ci/, and the
# last line counts the steps that passed and failed.
CI_DIR      := $(BUILD)/ci
CI_MAKE     := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CI_SIGNOFF  := $(BUILD)/signoff-ci
# All steps together must end within CI_BUDGET seconds, and each within its own limit
# (60 minutes for a sign-off step, 90 for a level's flow, 30 for the rest). A step still
# running at its limit is stopped with all its processes and counted as failed, and once
# the budget is spent the steps left fail unstarted: a slow or stuck step then shows in
# the log, with each step's time, instead of running into the CI runner's own time-out.
CI_BUDGET        ?= 9600
CI_SIGNOFF_LIMIT ?= 3600
CI_FLOW_LIMIT    ?= 5400
CI_STEP_LIMIT    ?= 1800

# Cores of a step run by hand
CI_JOBS     ?= 8

# LANES
# The 15 cores are split between two lanes. The top's bench, mutants and coverage,
# the longest step and one that reads no build files, has 7 of them alone. The
# other lane has 8 and runs the rest in order, so that each level's checks, and the
# top's flow, follow the flow whose files they read. It keeps the 8 threads with
# which the signed-off layout was built, because THREADS enters the layout stamps
# and another count may give another layout. A new step goes at the end of the
# lane that ends first, unless it reads build files of a step in the other lane.
CI_LANES        := bench layout
CI_LANE_bench   := eco-src signoff-top signoff-top-eco
CI_CORES_bench  := 7
CI_LANE_layout  := flow-slice early-slice floorplan-slice routed-slice equivalence-slice \
                   flow-top early-top floorplan-top routed-top equivalence-top flow-eco equivalence-eco \
                   signoff-slice signoff-slice-eco pytest
CI_CORES_layout := 8

CI_STEPS     = $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
ci_cores     = $(or $(CI_CORES_$(1)),$(error the CI lane $(1) has no CI_CORES_$(1)))

.PHONY: ci

# A lane and its steps run in the background, each step in a process group of its
# own under timeout. The traps pass a stop of make on to the lanes and their
# running steps, which would otherwise go on without it.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@origin=$$(date +%s); deadline=$$((origin + $(CI_BUDGET))); \
	row() { printf '%-8s %7s %6s  %s\n' "$$@"; }; \
	run_lane() { \
	  lane=$$1; cores=$$2; shift 2; step_pid=; \
	  trap 'kill -TERM $$step_pid 2>/dev/null; exit 143' TERM HUP; \
	  for step; do \
	    start=$$(date +%s); left=$$((deadline - start)); \
	    case $$step in signoff-*) limit=$(CI_SIGNOFF_LIMIT);; flow-*) limit=$(CI_FLOW_LIMIT);; *) limit=$(CI_STEP_LIMIT);; esac; \
	    [ $$limit -lt $$left ] && left=$$limit; \
	    if [ $$left -le 0 ]; then \
	      echo "FAIL $$step" >> $(CI_DIR)/results; \
	      row $$lane +$$((start - origin)) - "FAIL  $$step, not started: the budget of $(CI_BUDGET) s is spent"; \
	      continue; \
	    fi; \
	    timeout --kill-after=30 $$left $(CI_MAKE) ci-$$step CI_JOBS=$$cores THREADS=$$cores \
	      < /dev/null > $(CI_DIR)/$$step.log 2>&1 & \
	    step_pid=$$!; wait $$step_pid; status=$$?; step_pid=; \
	    took=$$(($$(date +%s) - start)); \
	    if [ $$status -eq 0 ]; then \
	      echo "pass $$step" >> $(CI_DIR)/results; \
	      row $$lane +$$((start - origin)) $$took "pass  $$step"; \
	    else \
	      echo "FAIL $$step" >> $(CI_DIR)/results; \
	      if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then result="FAIL  $$step, stopped at its time limit of $$left s"; \
	      else result="FAIL  $$step, see $(CI_DIR)/$$step.log"; fi; \
	      printf '%s\n%s\n' "$$(row $$lane +$$((start - origin)) $$took "$$result")" \
	        "$$(tail -n 5 $(CI_DIR)/$$step.log | sed 's/^/                               /')"; \
	    fi; \
	  done; \
	  row $$lane +$$(($$(date +%s) - origin)) "" "end of the lane"; \
	}; \
	lanes=; \
	trap 'kill -TERM $$lanes 2>/dev/null; wait; exit 143' INT TERM HUP; \
	echo "lanes: $(foreach lane,$(CI_LANES),$(lane) on $(call ci_cores,$(lane)) cores,) budget $(CI_BUDGET) s"; \
	row lane start time result; \
	$(foreach lane,$(CI_LANES),run_lane $(lane) $(call ci_cores,$(lane)) $(CI_LANE_$(lane)) & lanes="$$lanes $$!";) \
	wait; \
	passed=$$(grep -c '^pass ' $(CI_DIR)/results 2>/dev/null); \
	failed=$$(($(words $(CI_STEPS)) - $${passed:-0})); \
	echo "$${passed:-0} passed, $$failed failed"; \
	test $$failed -eq 0

# A step with no rule of its own fails here. The steps stay out of .PHONY, because
# make passes a phony target that has no rule.
ci-%:
	@echo "no CI step $*"; exit 1

# SOURCES, BENCH, MUTANTS AND COVERAGE
ci-signoff-slice:
	signoff run signoff/bier_slice.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_SIGNOFF)/bier_slice

ci-signoff-top:
	signoff run signoff/bier_frr.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_SIGNOFF)/bier_frr

# The ECO revision's sources are patched once, at the start of the bench lane,
# so that no two lanes write build/eco/src at once; the ECO flow of the other
# lane finds them made.
ci-eco-src:
	$(CI_MAKE) eco-src

ci-signoff-slice-eco:
	signoff run signoff/bier_slice_eco.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_SIGNOFF)/bier_slice_eco

ci-signoff-top-eco:
	signoff run signoff/bier_frr_eco.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_SIGNOFF)/bier_frr_eco

# FLOW AT FULL SIZE, THROUGH DETAILED ROUTING AND GDS
ci-flow-slice:
	$(CI_MAKE) slice

ci-flow-top:
	$(CI_MAKE) top

# The ECO revision patched into both routed levels, and its netlists proved
# equal to the patched RTL.
ci-flow-eco:
	$(CI_MAKE) eco

ci-equivalence-eco:
	$(CI_MAKE) eco-equivalence-slice eco-equivalence-top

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
