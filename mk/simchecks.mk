# Simulation checks of both levels (included by the Makefile)

# The latest stage of each level that exists, the placed one by default. The inputs are
# no prerequisites, so these targets never start the flow; the checks copy them.
SIM := build/checks_sim
SIM_STAGES := final 9_route 8_groute 7_hold 7_cts
SIM_TOP_DIR := $(or $(TOP),build/flow_top)
SIM_DEC_INPUT ?= $(firstword $(wildcard $(SIM_STAGES:%=$(DEC)/%.odb)) $(DEC)/6_repair.odb)
SIM_TOP_INPUT ?= $(firstword $(wildcard $(SIM_STAGES:%=$(SIM_TOP_DIR)/%.odb)) $(SIM_TOP_DIR)/4_place.odb)
SIM_MODELS = $(SIM)/cells.v $(sort $(wildcard rtl/macros/*.v))
SIM_STEPS := sim-shift-dec sim-shift-top sim-xprop-dec sim-xprop-top

.PHONY: sim-checks sim-checks-negative $(SIM_STEPS)

# Every step runs, and the target fails when one of them did
sim-checks:
	@$(MAKE) --no-print-directory -k $(SIM_STEPS)

$(SIM)/cells.v: checks/sim_cells.tcl | $(GRADE)
	@mkdir -p $(SIM)
	CELLS=$@ yosys -c checks/sim_cells.tcl > $(SIM)/cells.log 2>&1 || { tail -20 $(SIM)/cells.log; exit 1; }

# Scan shift on the partition, and on the top with the partition's netlist in each of the
# four instances
sim-shift-dec: $(SIM)/cells.v
	@rm -rf $(SIM)/shift_dec
	python3 checks/scan_shift.py --name bhs_dec --top bhs_dec --netlist $(SIM_DEC_INPUT) \
	  $(SIM_MODELS:%=--models %) --out $(SIM)/shift_dec

sim-shift-top: $(SIM)/cells.v
	@rm -rf $(SIM)/shift_top
	python3 checks/scan_shift.py --name bhs_top --top bhs_top --netlist $(SIM_TOP_INPUT) \
	  --netlist $(SIM_DEC_INPUT) $(SIM_MODELS:%=--models %) --out $(SIM)/shift_top

# Four-state reset check on the RTL of each level
sim-xprop-dec: $(SIM)/cells.v
	@rm -rf $(SIM)/xprop_dec
	python3 checks/reset_xprop.py --level bhs_dec --files rtl/dec/files.txt --cells $(SIM)/cells.v \
	  --out $(SIM)/xprop_dec

sim-xprop-top: $(SIM)/cells.v
	@rm -rf $(SIM)/xprop_top
	python3 checks/reset_xprop.py --level bhs_top --files design.json --cells $(SIM)/cells.v \
	  --out $(SIM)/xprop_top

# Each check fails on a broken input: chain 7 of the partition cut in the middle, the
# partition controller's state register without its reset, the top's control reset
# released with its pin while the divider is still held, and the top's core reset released
# without waiting for the control domain (ctl_reset_done stuck at 1, a mutant that the
# two-state bench cannot see, since the divider runs through the joint reset there)
SIM_BAD := $(SIM)/negative
sim-checks-negative: $(SIM)/cells.v
	@rm -rf $(SIM_BAD) && mkdir -p $(SIM_BAD)
	python3 checks/bad_sim_inputs.py chain $(SIM_DEC_INPUT) $(SIM_BAD)/chain --chain 7 $(SIM_MODELS:%=--models %)
	! python3 checks/scan_shift.py --name bhs_dec_broken --top bhs_dec --netlist $(SIM_BAD)/chain/$(basename $(notdir $(SIM_DEC_INPUT))).v \
	  $(SIM_MODELS:%=--models %) --out $(SIM_BAD)/shift > $(SIM_BAD)/shift.log 2>&1
	grep -E "^CHECK scan_shift_bhs_dec_broken FAIL .*failed: (.*, )?7(,|$$)" $(SIM_BAD)/shift.log
	python3 checks/bad_sim_inputs.py reset rtl/dec/files.txt $(SIM_BAD)/reset
	! python3 checks/reset_xprop.py --level bhs_dec --name bhs_dec_no_reset --files $(SIM_BAD)/reset/files.txt \
	  --cells $(SIM)/cells.v --out $(SIM_BAD)/xprop > $(SIM_BAD)/xprop.log 2>&1
	grep -E "^CHECK reset_xprop_bhs_dec_no_reset FAIL .*cfg_ready" $(SIM_BAD)/xprop.log
	python3 checks/bad_sim_inputs.py release design.json $(SIM_BAD)/release
	! python3 checks/reset_xprop.py --level bhs_top --name bhs_top_early_release --files $(SIM_BAD)/release/files.txt \
	  --cells $(SIM)/cells.v --out $(SIM_BAD)/xprop_top > $(SIM_BAD)/xprop_top.log 2>&1
	grep -E "^CHECK reset_xprop_bhs_top_early_release FAIL .*s_axil_awready at cycle [0-9]+ \(released together\)" $(SIM_BAD)/xprop_top.log
	python3 checks/bad_sim_inputs.py done design.json $(SIM_BAD)/done
	! python3 checks/reset_xprop.py --level bhs_top --name bhs_top_done_stuck --files $(SIM_BAD)/done/files.txt \
	  --cells $(SIM)/cells.v --out $(SIM_BAD)/xprop_done > $(SIM_BAD)/xprop_done.log 2>&1
	grep -E "^CHECK reset_xprop_bhs_top_done_stuck FAIL .*s_axis_soft_tready at cycle [0-9]+ \(released together\)" $(SIM_BAD)/xprop_done.log
