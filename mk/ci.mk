# Continuous integration: sign-off's function checks at both levels, the partition flow
# through global placement with its own checks, early sign-off of both levels and the
# floorplan targets. Included by the Makefile; `make ci` is the test command.

CI := build/ci
SIGNOFF_JOBS ?= 4
CI_RESULTS := $(CI)/results.txt

.PHONY: ci ci-model ci-function ci-flow ci-early ci-targets ci-negative ci-bench-negative
ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	@status=0; \
	( $(MAKE) --no-print-directory ci-function > $(CI)/function.log 2>&1; echo $$? > $(CI)/function.status ) & \
	for step in ci-model ci-flow ci-early ci-targets ci-negative ci-bench-negative; do \
	  if $(MAKE) --no-print-directory $$step; then echo "$$step passed" >> $(CI_RESULTS); \
	  else echo "$$step failed" >> $(CI_RESULTS); status=1; fi; \
	done; \
	wait; \
	cat $(CI)/function.log; \
	if [ "$$(cat $(CI)/function.status)" = 0 ]; then echo "ci-function passed" >> $(CI_RESULTS); \
	else echo "ci-function failed" >> $(CI_RESULTS); status=1; fi; \
	cat $(CI_RESULTS); \
	echo "ci: $$(grep -c ' passed$$' $(CI_RESULTS)) passed, $$(grep -c ' failed$$' $(CI_RESULTS)) failed"; \
	exit $$status

# Reference model
ci-model:
	python3 -m pytest -q tests/model

# Lock, design, bench, coverage and mutants at both levels, as sign-off judges them
ci-function:
	signoff run signoff/bhs_dec.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/dec_function
	signoff run signoff/bhs_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/top_function

# Partition flow through global placement; its stages stop on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply
ci-flow: dec-gpl

# Early sign-off: the placed partition, and the top's netlist synthesized with the
# partition as a black box, whose paths the early run leaves out until its views exist.
# Yosys writes the black box's RTL parameters on its instances, which OpenSTA cannot
# read, so they are dropped from a copy.
ci-early: dec-gpl
	signoff run signoff/bhs_dec.toml --early $(DEC)/5_place.odb -j $(SIGNOFF_JOBS) --out $(CI)/dec_early
	python3 -c "import json; print('\\n'.join(json.load(open('design.json'))['files']))" > $(CI)/top_files.txt
	DESIGN=bhs_top FILE_LIST=$(CI)/top_files.txt NETLIST=$(CI)/top/1_synth.v REPORTS=$(CI)/top/reports \
	  BLACKBOXES=bhs_dec yosys -c flow/synth.tcl > $(CI)/top_synth.log 2>&1
	perl -0pe 's/bhs_dec #\(\n.*?\n  \) (u_dec)/bhs_dec $$1/gs' $(CI)/top/1_synth.v > $(CI)/top/1_synth_plain.v
	signoff run signoff/bhs_top.toml --early $(CI)/top/1_synth_plain.v -j $(SIGNOFF_JOBS) --out $(CI)/top_early

# Floorplan and scan targets of the placed partition, on a legalized copy
ci-targets: dec-gpl
	IN=$(DEC)/5_place.odb OUT=$(CI)/5_place_legal.odb openroad -no_init -exit checks/legal_copy.tcl > $(CI)/legal_copy.log 2>&1
	openroad -python -exit checks/floorplan_targets.py -- bhs_dec $(CI)/5_place_legal.odb

# Each own check fails once on a bad input
ci-negative: ci-targets
	GOOD=$(CI)/5_place_legal.odb BAD=$(CI)/bad_floorplan.odb openroad -no_init -exit checks/bad_floorplan.tcl > $(CI)/bad_floorplan.log 2>&1
	! openroad -python -exit checks/floorplan_targets.py -- bhs_dec $(CI)/bad_floorplan.odb > $(CI)/bad_targets.log 2>&1
	grep -q "FAIL  macro orientation" $(CI)/bad_targets.log
	grep -q "FAIL  scan pins" $(CI)/bad_targets.log
	DESIGN=bhs_dec OUT=$(DEC) BAD=$(CI)/bad_flow openroad -no_init -exit checks/bad_flow_inputs.tcl > $(CI)/bad_flow.log 2>&1
	grep -c "^caught" $(CI)/bad_flow.log | grep -qx 4

# The bench's schedule assertions each fail on a broken copy of the RTL. The power-up run
# does not fail on a control reset released before the divider runs (control_release),
# since two-state simulation hides it; the four-state reset check shows that case in
# make sim-checks-negative.
ci-bench-negative:
	python3 checks/bench_negative.py wrap_bubble layer_bubble --out $(CI)/bench_negative
