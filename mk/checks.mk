# Own physical checks of the final layouts, and each of them failing on a broken layout.
# Included by the Makefile. Every path below can be set on the make command line.

PHYS_OUT ?= build/checks_phys
CHECK_LOGS ?= $(PHYS_OUT)/logs
CHECK_DEC_ODB ?= $(or $(DEC),build/flow_dec)/final.odb
CHECK_DEC_SCAN_ODB ?= $(or $(DEC),build/flow_dec)/4_scan.odb
CHECK_TOP_ODB ?= $(or $(TOP),build/flow_top)/final.odb
CHECK_VIEWS ?= $(or $(VIEWS),build/flow_dec/views)
CHECK_SIGNOFF ?= build/signoff
CHECK_PYTHON = THREADS=4 openroad -python -exit

# Parasitics and netlists: sign-off's where it has written them, else our own extraction
phys_signoff_file = $(firstword $(wildcard $(CHECK_SIGNOFF)/$(1)/$(2)) $(3))
CHECK_DEC_SPEF_slow ?= $(call phys_signoff_file,bhs_dec,parasitics/SS.spef,$(PHYS_OUT)/extracted/bhs_dec/extracted.spef)
CHECK_DEC_SPEF_fast ?= $(call phys_signoff_file,bhs_dec,parasitics/FF.spef,$(PHYS_OUT)/extracted/bhs_dec/extracted.spef)
CHECK_TOP_SPEF_slow ?= $(call phys_signoff_file,bhs_top,parasitics/SS.spef,$(PHYS_OUT)/extracted/bhs_top/extracted.spef)
CHECK_TOP_SPEF_fast ?= $(call phys_signoff_file,bhs_top,parasitics/FF.spef,$(PHYS_OUT)/extracted/bhs_top/extracted.spef)
CHECK_DEC_NETLIST ?= $(call phys_signoff_file,bhs_dec,layout/final.v,$(PHYS_OUT)/extracted/bhs_dec/final.v)
CHECK_TOP_NETLIST ?= $(call phys_signoff_file,bhs_top,layout/final.v,$(PHYS_OUT)/extracted/bhs_top/final.v)

# A check with its log in CHECK_LOGS: the verdict and details are shown, and a run without
# a verdict line fails
define phys_check
	@mkdir -p $(CHECK_LOGS)
	@$(2) > $(CHECK_LOGS)/$(1).log 2>&1; status=$$?; \
	if grep -q '^CHECK ' $(CHECK_LOGS)/$(1).log; then sed -n '/^CHECK /,$$p' $(CHECK_LOGS)/$(1).log; \
	else echo "CHECK $(1) FAIL no verdict, see $(CHECK_LOGS)/$(1).log"; tail -5 $(CHECK_LOGS)/$(1).log; status=1; fi; \
	exit $$status
endef

OWN_CHECKS := check-utilization check-channels check-slvt-dec check-slvt-top check-chains-dec check-chains-top \
	check-trunk-dec check-trunk-top check-transition-dec-slow check-transition-dec-fast \
	check-transition-top-slow check-transition-top-fast check-flat-timing check-top-ir

.PHONY: own-checks own-checks-negative $(OWN_CHECKS)
own-checks:
	@mkdir -p $(CHECK_LOGS) && rm -f $(CHECK_LOGS)/results.txt
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "$$check passed" >> $(CHECK_LOGS)/results.txt; \
	  else echo "$$check failed" >> $(CHECK_LOGS)/results.txt; status=1; fi; \
	done; \
	cat $(CHECK_LOGS)/results.txt; \
	echo "own-checks: $$(grep -c ' passed$$' $(CHECK_LOGS)/results.txt) passed, $$(grep -c ' failed$$' $(CHECK_LOGS)/results.txt) failed"; \
	exit $$status

# Top grid drop with each partition's current spread along its supply pins (about 20
# minutes and 9 GB on the third top)
CHECK_TOP_POWER ?= $(CHECK_SIGNOFF)/bhs_top/power/instances.tsv
check-top-ir:
	$(call phys_check,top_ir,python3 checks/top_ir.py $(CHECK_TOP_ODB) --power $(CHECK_TOP_POWER) \
	  --partition-report $(CHECK_SIGNOFF)/bhs_dec/report.json --lef $(CHECK_VIEWS)/bhs_dec.lef --out $(PHYS_OUT)/top_ir)

check-utilization:
	$(call phys_check,utilization,$(CHECK_PYTHON) checks/utilization.py -- $(CHECK_DEC_SCAN_ODB) $(CHECK_DEC_ODB))

check-channels:
	$(call phys_check,channels,$(CHECK_PYTHON) checks/channels.py -- $(CHECK_TOP_ODB))

check-slvt-dec:
	$(call phys_check,slvt_dec,$(CHECK_PYTHON) checks/slvt_share.py -- $(CHECK_DEC_ODB))

check-slvt-top:
	$(call phys_check,slvt_top,$(CHECK_PYTHON) checks/slvt_share.py -- $(CHECK_TOP_ODB))

check-chains-dec:
	$(call phys_check,chains_dec,$(CHECK_PYTHON) checks/scan_chains.py -- $(CHECK_DEC_ODB))

check-chains-top:
	$(call phys_check,chains_top,$(CHECK_PYTHON) checks/scan_chains.py -- $(CHECK_TOP_ODB))

check-trunk-dec:
	$(call phys_check,trunk_dec,$(CHECK_PYTHON) checks/clock_trunk.py -- $(CHECK_DEC_ODB))

check-trunk-top:
	$(call phys_check,trunk_top,$(CHECK_PYTHON) checks/clock_trunk.py -- $(CHECK_TOP_ODB))

# Clock pins at each corner; the top reads the partition's view of that corner
phys_transition_dec = python3 checks/clock_transition.py $(CHECK_DEC_ODB) $(CHECK_DEC_SPEF_$(1)) --role $(1) --level bhs_dec \
	--log $(CHECK_LOGS)/transition_dec_$(1).openroad.log
phys_transition_top = python3 checks/clock_transition.py $(CHECK_TOP_ODB) $(CHECK_TOP_SPEF_$(1)) --role $(1) --level bhs_top \
	--liberty $(CHECK_VIEWS)/bhs_dec_$(1).lib --log $(CHECK_LOGS)/transition_top_$(1).openroad.log

check-transition-dec-slow: phys-extract-dec
	$(call phys_check,transition_dec_slow,$(call phys_transition_dec,slow))

check-transition-dec-fast: phys-extract-dec
	$(call phys_check,transition_dec_fast,$(call phys_transition_dec,fast))

check-transition-top-slow: phys-extract-top
	$(call phys_check,transition_top_slow,$(call phys_transition_top,slow))

check-transition-top-fast: phys-extract-top
	$(call phys_check,transition_top_fast,$(call phys_transition_top,fast))

check-flat-timing: phys-extract-dec phys-extract-top
	$(call phys_check,flat_timing,python3 checks/flat_timing.py --top-netlist $(CHECK_TOP_NETLIST) \
	  --partition-netlist $(CHECK_DEC_NETLIST) --top-spef slow=$(CHECK_TOP_SPEF_slow) fast=$(CHECK_TOP_SPEF_fast) \
	  --partition-spef slow=$(CHECK_DEC_SPEF_slow) fast=$(CHECK_DEC_SPEF_fast) --log-dir $(CHECK_LOGS))

# Our own extraction where sign-off has left no parasitics or netlist. The databases are no
# prerequisites, so that a check never starts the flow that makes them: a missing database
# is left for the check to report.
define phys_extract
	@out=$(PHYS_OUT)/extracted/$(2); \
	if [ -f $(1) ] && { [ ! -f $$out/extracted.spef ] || [ $(1) -nt $$out/extracted.spef ]; }; then \
	  mkdir -p $$out && echo "extracting $(1)"; \
	  DATABASE=$(1) OUT=$$out openroad -no_init -exit checks/extract.tcl > $$out/extract.log 2>&1 \
	    || { tail -5 $$out/extract.log; rm -f $$out/extracted.spef; exit 1; }; \
	fi
endef
phys_extracted = $(findstring $(PHYS_OUT)/extracted/$(1)/,$(CHECK_$(2)_SPEF_slow) $(CHECK_$(2)_SPEF_fast) $(CHECK_$(2)_NETLIST))

.PHONY: phys-extract-dec phys-extract-top
phys-extract-dec:
	$(if $(call phys_extracted,bhs_dec,DEC),$(call phys_extract,$(CHECK_DEC_ODB),bhs_dec),@true)

phys-extract-top:
	$(if $(call phys_extracted,bhs_top,TOP),$(call phys_extract,$(CHECK_TOP_ODB),bhs_top),@true)

# Small routed stand-ins of both levels (tests/cases/phys_mini), and broken copies of them
PHYS_MINI := $(PHYS_OUT)/mini
PHYS_MINI_RUN = THREADS=4 OUT=$(PHYS_MINI)/$* VIEWS=$(PHYS_MINI)/views openroad -no_init -exit

$(PHYS_MINI)/dec/1_synth.v: flow/synth.tcl tests/cases/phys_mini/bhs_dec.sv
	@mkdir -p $(PHYS_MINI)/dec
	THREADS=4 DESIGN=bhs_dec FILE_LIST=tests/cases/phys_mini/dec_files.txt NETLIST=$@ REPORTS=$(PHYS_MINI)/dec/reports \
	  yosys -c flow/synth.tcl > $(PHYS_MINI)/dec/synth.log 2>&1

$(PHYS_MINI)/top/1_synth.v: flow/synth.tcl tests/cases/phys_mini/bhs_top.sv $(PHYS_MINI)/dec/final.odb
	@mkdir -p $(PHYS_MINI)/top
	THREADS=4 DESIGN=bhs_top FILE_LIST=tests/cases/phys_mini/top_files.txt NETLIST=$@ REPORTS=$(PHYS_MINI)/top/reports \
	  BLACKBOXES=bhs_dec BLACKBOX_LIBS=$(PHYS_MINI)/views/bhs_dec_slow.lib yosys -c flow/synth.tcl > $(PHYS_MINI)/top/synth.log 2>&1

$(PHYS_MINI)/%/3_pdn.odb: $(PHYS_MINI)/%/1_synth.v checks/mini_design.tcl
	LEVEL=$* STAGE=floorplan $(PHYS_MINI_RUN) checks/mini_design.tcl > $(PHYS_MINI)/$*/2_floorplan.log 2>&1

$(PHYS_MINI)/%/4_scan.odb: $(PHYS_MINI)/%/3_pdn.odb flow/scan.tcl
	DESIGN=bhs_$* $(PHYS_MINI_RUN) flow/scan.tcl > $(PHYS_MINI)/$*/4_scan.log 2>&1

$(PHYS_MINI)/%/final.odb: $(PHYS_MINI)/%/4_scan.odb checks/mini_design.tcl tests/cases/phys_mini/bhs_%.sdc
	LEVEL=$* STAGE=finish $(PHYS_MINI_RUN) checks/mini_design.tcl > $(PHYS_MINI)/$*/finish.log 2>&1

$(PHYS_MINI)/bad/dec_%.odb: $(PHYS_MINI)/dec/final.odb checks/bad_layout.py
	@mkdir -p $(PHYS_MINI)/bad
	$(CHECK_PYTHON) checks/bad_layout.py -- $* $< $@ > $(PHYS_MINI)/bad/dec_$*.log 2>&1

$(PHYS_MINI)/bad/top_%.odb: $(PHYS_MINI)/top/final.odb checks/bad_layout.py
	@mkdir -p $(PHYS_MINI)/bad
	$(CHECK_PYTHON) checks/bad_layout.py -- $* $< $@ > $(PHYS_MINI)/bad/top_$*.log 2>&1

$(PHYS_MINI)/bad/%.spef: $(PHYS_MINI)/%/final.odb checks/bad_parasitics.py
	@mkdir -p $(PHYS_MINI)/bad
	python3 checks/bad_parasitics.py $(PHYS_MINI)/$*/parasitics/slow.spef $@ > $(PHYS_MINI)/bad/$*_spef.log

# Each check passes on the stand-in and fails on its broken copy, naming the fault
PHYS_MINI_CASES := tests/cases/phys_mini
PHYS_NEGATIVE_LOGS := $(CHECK_LOGS)/negative
phys_expect_pass = $(1) > $(PHYS_NEGATIVE_LOGS)/$(2).log 2>&1 || { echo "$(2): the good stand-in failed"; cat $(PHYS_NEGATIVE_LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(grep '^CHECK ' $(PHYS_NEGATIVE_LOGS)/$(2).log)"
phys_expect_fail = if $(1) > $(PHYS_NEGATIVE_LOGS)/$(2).log 2>&1; then echo "$(2): a broken input passed"; cat $(PHYS_NEGATIVE_LOGS)/$(2).log; exit 1; fi; \
	grep -q "$(3)" $(PHYS_NEGATIVE_LOGS)/$(2).log || { echo "$(2): failed without naming the fault ($(3))"; cat $(PHYS_NEGATIVE_LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(grep '^CHECK ' $(PHYS_NEGATIVE_LOGS)/$(2).log)"

PHYS_MINI_TIMING = --top-netlist $(PHYS_MINI)/top/final.v --partition-netlist $(PHYS_MINI)/dec/final.v --sdc $(PHYS_MINI_CASES)/bhs_top.sdc \
	--top-spef slow=$(PHYS_MINI)/top/parasitics/slow.spef fast=$(PHYS_MINI)/top/parasitics/fast.spef

own-checks-negative: $(PHYS_MINI)/dec/final.odb $(PHYS_MINI)/top/final.odb \
	$(foreach case,utilization slvt chain_length trunk,$(PHYS_MINI)/bad/dec_$(case).odb) \
	$(foreach case,channels chain_domain chain_route trunk,$(PHYS_MINI)/bad/top_$(case).odb) \
	$(PHYS_MINI)/bad/dec.spef
	@mkdir -p $(PHYS_NEGATIVE_LOGS)
	@$(call phys_expect_pass,$(CHECK_PYTHON) checks/utilization.py -- $(PHYS_MINI)/dec/final.odb,utilization_good)
	@$(call phys_expect_fail,$(CHECK_PYTHON) checks/utilization.py -- $(PHYS_MINI)/bad/dec_utilization.odb,utilization_bad,CHECK utilization FAIL)
	@$(call phys_expect_fail,$(CHECK_PYTHON) checks/utilization.py -- $(PHYS_MINI)/bad/absent.odb,utilization_absent,FAIL no database)
	@$(call phys_expect_pass,$(CHECK_PYTHON) checks/channels.py -- $(PHYS_MINI)/top/final.odb,channels_good)
	@$(call phys_expect_fail,$(CHECK_PYTHON) checks/channels.py -- $(PHYS_MINI)/bad/top_channels.odb,channels_bad,u_dec0 to u_dec1: 12\.050 um across x (off))
	@$(call phys_expect_pass,$(CHECK_PYTHON) checks/slvt_share.py -- $(PHYS_MINI)/dec/final.odb,slvt_good)
	@$(call phys_expect_fail,$(CHECK_PYTHON) checks/slvt_share.py -- $(PHYS_MINI)/bad/dec_slvt.odb,slvt_bad,CHECK slvt_share FAIL)
	@$(call phys_expect_pass,$(CHECK_PYTHON) checks/scan_chains.py -- $(PHYS_MINI)/dec/final.odb --chains 2,chains_dec_good)
	@$(call phys_expect_pass,$(CHECK_PYTHON) checks/scan_chains.py -- $(PHYS_MINI)/top/final.odb --chains 10 --partition-chains 2,chains_top_good)
	@$(call phys_expect_fail,$(CHECK_PYTHON) checks/scan_chains.py -- $(PHYS_MINI)/bad/dec_chain_length.odb --chains 2,chains_length_bad,chain 0 holds 321 flops)
	@$(call phys_expect_fail,$(CHECK_PYTHON) checks/scan_chains.py -- $(PHYS_MINI)/bad/top_chain_domain.odb --chains 10 --partition-chains 2,chains_domain_bad,mixes clock domains)
	@$(call phys_expect_fail,$(CHECK_PYTHON) checks/scan_chains.py -- $(PHYS_MINI)/bad/top_chain_route.odb --chains 10 --partition-chains 2,chains_route_bad,scan_in\[0\] reaches \[.u_dec1/scan_in\[0\].\])
	@$(call phys_expect_pass,$(CHECK_PYTHON) checks/clock_trunk.py -- $(PHYS_MINI)/dec/final.odb,trunk_dec_good)
	@$(call phys_expect_pass,$(CHECK_PYTHON) checks/clock_trunk.py -- $(PHYS_MINI)/top/final.odb,trunk_top_good)
	@$(call phys_expect_fail,$(CHECK_PYTHON) checks/clock_trunk.py -- $(PHYS_MINI)/bad/dec_trunk.odb,trunk_dec_bad,CHECK clock_trunk FAIL)
	@$(call phys_expect_fail,$(CHECK_PYTHON) checks/clock_trunk.py -- $(PHYS_MINI)/bad/top_trunk.odb,trunk_top_bad,CHECK clock_trunk FAIL)
	@$(call phys_expect_pass,python3 checks/clock_transition.py $(PHYS_MINI)/dec/final.odb $(PHYS_MINI)/dec/parasitics/slow.spef --role slow --sdc $(PHYS_MINI_CASES)/bhs_dec.sdc,transition_good)
	@$(call phys_expect_fail,python3 checks/clock_transition.py $(PHYS_MINI)/dec/final.odb $(PHYS_MINI)/bad/dec.spef --role slow --sdc $(PHYS_MINI_CASES)/bhs_dec.sdc,transition_bad,pins over 50 ps)
	@$(call phys_expect_fail,python3 checks/clock_transition.py $(PHYS_MINI)/dec/final.odb $(PHYS_MINI)/bad/absent.spef --role fast --sdc $(PHYS_MINI_CASES)/bhs_dec.sdc,transition_absent,FAIL missing)
	@$(call phys_expect_pass,python3 checks/flat_timing.py $(PHYS_MINI_TIMING) --partition-spef slow=$(PHYS_MINI)/dec/parasitics/slow.spef fast=$(PHYS_MINI)/dec/parasitics/fast.spef,timing_good)
	@$(call phys_expect_fail,python3 checks/flat_timing.py $(PHYS_MINI_TIMING) --partition-spef slow=$(PHYS_MINI)/bad/dec.spef fast=$(PHYS_MINI)/dec/parasitics/fast.spef,timing_bad,setup WNS -)
	@echo "own-checks-negative: every check failed on its broken input and passed on the stand-in"
