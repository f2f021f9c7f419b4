# Continuous integration: sign-off's function checks at both levels, the partition flow
# through global placement with its own checks, early sign-off of both levels and the
# floorplan targets. Included by the Makefile; `make ci` is the test command.

CI := build/ci
SIGNOFF_JOBS ?= 4
CI_RESULTS := $(CI)/results.txt

# Lanes and cores
# The flow lane keeps THREADS and full priority, and the other lanes run niced on the
# cores that it leaves idle (placement keeps about two busy). Sign-off books four cores for
# every bench compile, though the top's long testbench file keeps only one busy for many
# minutes, so the top gets 12. Its bench, coverage and mutant programs then compile side by
# side, and its mutant runs fill the machine once the flow is done.
CI_TOP_JOBS ?= 12
CI_DEC_JOBS ?= 4
CI_EARLY_JOBS ?= 6
CI_NICE := nice -n 10
CI_STEPS := ci-model ci-function-dec ci-function-top ci-flow ci-early-dec ci-early-top \
  ci-targets ci-negative ci-bench-negative

# A step writes its output to its own log, and its verdict and wall time to the results
ci_step = begin=$$(date +%s); \
  if $(2) $(MAKE) --no-print-directory $(1) > $(CI)/logs/$(1).log 2>&1; then verdict=passed; else verdict=failed; fi; \
  echo "$(1) $$verdict ($$(( $$(date +%s) - begin )) s)" | tee -a $(CI_RESULTS)

.PHONY: ci ci-model ci-function ci-function-dec ci-function-top ci-flow ci-early ci-early-dec ci-early-top \
  ci-targets ci-negative ci-bench-negative
ci:
	@rm -rf $(CI) && mkdir -p $(CI)/logs
	@( $(call ci_step,ci-function-top,$(CI_NICE)) ) & \
	( $(call ci_step,ci-function-dec,$(CI_NICE)) ) & \
	( $(call ci_step,ci-model,$(CI_NICE)); $(call ci_step,ci-early-top,$(CI_NICE)); \
	  $(call ci_step,ci-bench-negative,$(CI_NICE)) ) & \
	$(call ci_step,ci-flow); \
	if [ $$verdict = passed ]; then \
	  ( $(call ci_step,ci-early-dec) ) & \
	  $(call ci_step,ci-targets); $(call ci_step,ci-negative); \
	else \
	  for step in ci-early-dec ci-targets ci-negative; do echo "$$step failed (not run after ci-flow)" | tee -a $(CI_RESULTS); done; \
	fi; \
	wait
	@for step in $(CI_STEPS); do echo; echo "== $$step"; cat $(CI)/logs/$$step.log 2>/dev/null; done
	@echo; for step in $(CI_STEPS); do grep "^$$step " $(CI_RESULTS) || echo "$$step failed (no verdict)"; done
	@passed=$$(grep -c ' passed ' $(CI_RESULTS)); failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "ci: $$passed passed, $$failed failed"; [ $$failed = 0 ]

# Reference model
ci-model:
	python3 -m pytest -q tests/model

# Lock, design, bench, coverage and mutants at both levels, as sign-off judges them
ci-function: ci-function-dec ci-function-top
ci-function-dec:
	signoff run signoff/bhs_dec.toml --only lock,design,bench,coverage,mutants -j $(CI_DEC_JOBS) --out $(CI)/dec_function
ci-function-top:
	signoff run signoff/bhs_top.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_JOBS) --out $(CI)/top_function

# Partition flow through global placement; its stages stop on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply. Its two
# checks run side by side.
ci-flow:
	$(MAKE) --no-print-directory -j 2 dec-gpl

# Early sign-off: the placed partition, and the top's netlist synthesized with the
# partition as a black box, whose paths the early run leaves out until its views exist.
# Yosys writes the black box's RTL parameters on its instances, which OpenSTA cannot
# read, so they are dropped from a copy.
ci-early: ci-early-dec ci-early-top
ci-early-dec: dec-gpl
	signoff run signoff/bhs_dec.toml --early $(DEC)/5_place.odb -j $(CI_EARLY_JOBS) --out $(CI)/dec_early

ci-early-top:
	@mkdir -p $(CI)/top
	python3 -c "import json; print('\\n'.join(json.load(open('design.json'))['files']))" > $(CI)/top_files.txt
	DESIGN=bhs_top FILE_LIST=$(CI)/top_files.txt NETLIST=$(CI)/top/1_synth.v REPORTS=$(CI)/top/reports \
	  BLACKBOXES=bhs_dec yosys -c flow/synth.tcl > $(CI)/top_synth.log 2>&1
	perl -0pe 's/bhs_dec #\(\n.*?\n  \) (u_dec)/bhs_dec $$1/gs' $(CI)/top/1_synth.v > $(CI)/top/1_synth_plain.v
	signoff run signoff/bhs_top.toml --early $(CI)/top/1_synth_plain.v -j $(SIGNOFF_JOBS) --out $(CI)/top_early

# Floorplan and scan targets of the placed partition, on a legalized copy
$(CI)/5_place_legal.odb: $(DEC)/5_place.odb
	@mkdir -p $(CI)
	IN=$< OUT=$@ openroad -no_init -exit checks/legal_copy.tcl > $(CI)/legal_copy.log 2>&1

ci-targets: dec-gpl $(CI)/5_place_legal.odb
	openroad -python -exit checks/floorplan_targets.py -- bhs_dec $(CI)/5_place_legal.odb

# Each own check fails once on a bad input
ci-negative: dec-gpl $(CI)/5_place_legal.odb
	GOOD=$(CI)/5_place_legal.odb BAD=$(CI)/bad_floorplan.odb openroad -no_init -exit checks/bad_floorplan.tcl > $(CI)/bad_floorplan.log 2>&1
	! openroad -python -exit checks/floorplan_targets.py -- bhs_dec $(CI)/bad_floorplan.odb > $(CI)/bad_targets.log 2>&1
	grep -q "FAIL  macro orientation" $(CI)/bad_targets.log
	grep -q "FAIL  scan pins" $(CI)/bad_targets.log
	DESIGN=bhs_dec OUT=$(DEC) BAD=$(CI)/bad_flow openroad -no_init -exit checks/bad_flow_inputs.tcl > $(CI)/bad_flow.log 2>&1
	grep -c "^caught" $(CI)/bad_flow.log | grep -qx 4

# The bench's schedule assertions each fail on a broken copy of the RTL, and so does the
# power-up run on a divider stopped through the joint reset or never restarted, and the
# rankhold run on a fitter that takes a waiting result's wordline from the next record
# offered (fit_wordline). The power-up run
# does not fail on a control reset released before the divider runs (control_release),
# since two-state simulation hides it; the four-state reset check shows that case in
# make sim-checks-negative.
ci-bench-negative:
	python3 checks/bench_negative.py wrap_bubble layer_bubble divider_stopped divider_free fit_wordline --out $(CI)/bench_negative
