# Lengthwise-BHS implementation flow

THREADS ?= 8

# Sources count by content. Each has a checksum under build/stamps that is rewritten only
# when the file changes, so a fresh checkout of the same files reruns no stage once the
# checksums exist. A new checksum takes its source's date, so the stages behind it rerun
# only if the source is newer than they are. 'make stamps' makes them all without building.
STAMPS := build/stamps
src = $(patsubst %,$(STAMPS)/%.md5,$(1))
.DEFAULT_GOAL := grade

.PHONY: stamps
stamps: $(call src,$(sort $(wildcard flow/*.tcl flow/*.py flow/abc.script flow/top/*.tcl flow/top/*.py \
  constraints/*.sdc rtl/*/*.sv rtl/*/*.v rtl/*/files.txt)))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@if [ ! -f $@ ]; then md5sum $< > $@; touch -r $< $@; elif ! md5sum $< | cmp -s - $@; then md5sum $< > $@; fi

.PHONY: FORCE
FORCE:
export THREADS
export YOSYS_MAX_THREADS := $(THREADS)

GRADE := build/grade/grade.tcl
DEC ?= build/flow_dec
DEC_FILE_LIST ?= rtl/dec/files.txt
DEC_RTL := $(shell cat $(DEC_FILE_LIST) 2>/dev/null)
DEC_SDC_func := constraints/bhs_dec_func.sdc constraints/bhs_dec_interface.sdc constraints/bhs_grade.sdc
DEC_SDC_shift := constraints/bhs_dec_shift.sdc constraints/bhs_dec_interface.sdc constraints/bhs_grade.sdc
COMMON := $(call src,flow/common.tcl) $(GRADE)
ABC_SCRIPT ?= flow/abc.script
export ABC_SCRIPT

# Mark no file intermediate, as make looks through an intermediate checksum to the FORCE
# behind it and reruns every stage that reads it ('.SECONDARY:' marks them all)
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:

# A step runs with its log under LOG, and its wall time and peak resident memory (GNU time)
# are added to times.txt beside it
define run
	@mkdir -p $(dir $(3))
	@echo "$(1)"
	@start=$$(date +%s); \
	/usr/bin/time -f %M -o $(3).mem env $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }; \
	echo "$(notdir $(basename $(3))) $$(( $$(date +%s) - start )) s $$(( $$(tail -1 $(3).mem) / 1024 )) MB" >> $(dir $(3))times.txt
endef
OPENROAD = DESIGN=bhs_dec OUT=$(DEC) openroad -no_init -exit

.PHONY: grade dec-synth dec-floorplan dec-gpl dec-place dec-cts dec-groute dec-route dec-final
grade: $(GRADE)
dec-synth: $(DEC)/1_synth.v
dec-floorplan: $(DEC)/3_pdn.odb
dec-gpl: $(DEC)/5_place.func.checked $(DEC)/5_place.shift.checked
dec-place: dec-gpl $(DEC)/6_repair.func.checked $(DEC)/6_repair.shift.checked \
	$(DEC)/reports/6_repair_slow.txt $(DEC)/reports/6_repair_fast.txt $(DEC)/6_repair.png

dec-cts: $(DEC)/7_hold.odb $(DEC)/reports/7_hold_slow.txt $(DEC)/reports/7_hold_fast.txt
dec-groute: $(DEC)/8_groute.odb $(DEC)/reports/8_groute_slow.txt $(DEC)/reports/8_groute_fast.txt $(DEC)/8_groute_congestion.png
dec-route: $(DEC)/9_route.odb
dec-final: $(DEC)/final.gds $(DEC)/reports/final_slow.txt $(DEC)/reports/final_fast.txt $(DEC)/final.png

# The partition's stages run at the thread counts of its signed-off eighth build: 10 from
# synthesis through detailed route, 8 for the ECO stage and after (runs/dec_build_eighth.rst,
# runs/dec_build_eighth_eco.rst). The placer, router and resizer give the same database
# again only at the same count, so these stay fixed whatever THREADS is for the top.
DEC_THREADS ?= 10
DEC_ECO_THREADS ?= 8
$(DEC)/1_synth.v $(DEC)/2_floorplan.odb $(DEC)/3_pdn.odb $(DEC)/4_scan.odb $(DEC)/5_place.odb \
  $(DEC)/6_repair.odb $(DEC)/7_cts.odb $(DEC)/7_hold.odb $(DEC)/8_groute.odb $(DEC)/9_route.odb: \
  private THREADS = $(DEC_THREADS)
$(DEC)/1_synth.v: private YOSYS_MAX_THREADS = $(DEC_THREADS)
$(DEC)/10_eco.odb $(DEC)/10_buffer.odb $(DEC)/final.odb $(DEC)/final.def $(DEC)/final.v: private THREADS = $(DEC_ECO_THREADS)

$(GRADE): $(call src,flow/grade_setup.tcl)
	$(call run,grade set-up,tclsh flow/grade_setup.tcl $@,build/grade/grade.log)

$(DEC)/1_synth.v: $(call src,flow/synth.tcl) $(call src,$(ABC_SCRIPT)) $(call src,$(DEC_FILE_LIST)) $(call src,$(DEC_RTL)) $(GRADE)
	$(call run,bhs_dec synthesis,DESIGN=bhs_dec FILE_LIST=$(DEC_FILE_LIST) NETLIST=$@ REPORTS=$(DEC)/reports \
	  yosys -c flow/synth.tcl,$(DEC)/logs/1_synth.log)

$(DEC)/2_floorplan.odb: $(call src,flow/floorplan.tcl) $(DEC)/1_synth.v $(call src,$(DEC_SDC_func)) $(COMMON)
	$(call run,bhs_dec floorplan,$(OPENROAD) flow/floorplan.tcl,$(DEC)/logs/2_floorplan.log)

$(DEC)/3_pdn.odb: $(call src,flow/pdn.tcl) $(DEC)/2_floorplan.odb $(COMMON)
	$(call run,bhs_dec power grid,$(OPENROAD) flow/pdn.tcl,$(DEC)/logs/3_pdn.log)

$(DEC)/4_scan.odb: $(call src,flow/scan.tcl) $(DEC)/3_pdn.odb $(COMMON)
	$(call run,bhs_dec scan flops,$(OPENROAD) flow/scan.tcl,$(DEC)/logs/4_scan.log)

$(DEC)/5_place.odb: $(call src,flow/place.tcl) $(call src,flow/scan_stitch.tcl) $(DEC)/4_scan.odb $(call src,$(DEC_SDC_func)) $(COMMON)
	$(call run,bhs_dec global placement and scan chains,$(OPENROAD) flow/place.tcl,$(DEC)/logs/5_place.log)

$(DEC)/6_repair.odb: $(call src,flow/repair.tcl) $(DEC)/5_place.odb $(call src,$(DEC_SDC_func)) $(COMMON)
	$(call run,bhs_dec repair and detailed placement,$(OPENROAD) flow/repair.tcl,$(DEC)/logs/6_repair.log)

$(DEC)/7_cts.odb: $(call src,flow/cts.tcl) $(call src,flow/clock_ports.tcl) $(DEC)/6_repair.odb $(call src,$(DEC_SDC_func)) $(COMMON)
	$(call run,bhs_dec clock tree and setup repair,$(OPENROAD) flow/cts.tcl,$(DEC)/logs/7_cts.log)

$(DEC)/7_hold.odb: $(call src,flow/hold.tcl) $(DEC)/7_cts.odb $(call src,$(DEC_SDC_func)) $(COMMON)
	$(call run,bhs_dec hold repair,$(OPENROAD) flow/hold.tcl,$(DEC)/logs/7_hold.log)

$(DEC)/8_groute.odb: $(call src,flow/groute.tcl) $(call src,flow/clock_ports.tcl) $(DEC)/7_hold.odb $(call src,$(DEC_SDC_func)) $(COMMON)
	$(call run,bhs_dec global route,$(OPENROAD) flow/groute.tcl,$(DEC)/logs/8_groute.log)

$(DEC)/8_groute_congestion.png: $(call src,flow/congestion_image.tcl) $(DEC)/8_groute.odb $(COMMON)
	$(call run,bhs_dec congestion map,QT_QPA_PLATFORM=offscreen DESIGN=bhs_dec ODB=$(DEC)/8_groute.odb PNG=$@ \
	  openroad -gui -no_splash -exit flow/congestion_image.tcl,$(DEC)/logs/8_groute_congestion.log)

$(DEC)/9_route.odb: $(call src,flow/route.tcl) $(DEC)/8_groute.odb $(COMMON)
	$(call run,bhs_dec detailed route,$(OPENROAD) flow/route.tcl,$(DEC)/logs/9_route.log)

# ECO on the routed database: setup repair by threshold-voltage swaps alone
.PHONY: dec-eco
dec-eco: $(DEC)/10_eco.odb
$(DEC)/10_eco.odb: $(call src,flow/eco.tcl) $(call src,flow/eco_hold.tcl) $(call src,flow/eco_apply.tcl) $(call src,checks/extract.tcl) $(DEC)/9_route.odb $(call src,$(DEC_SDC_func)) $(call src,$(DEC_SDC_shift)) $(COMMON)
	$(call run,bhs_dec ECO on the routed database,$(OPENROAD) flow/eco.tcl,$(DEC)/logs/10_eco.log)

# ECO on the routed database, new cells: delay cells for the last hold misses and repeaters
# for the last slew misses, placed with every other cell held, then their route
.PHONY: dec-buffer
dec-buffer: $(DEC)/10_buffer.odb
$(DEC)/10_buffer.odb: $(call src,flow/eco_buffer.tcl) $(call src,flow/eco_reroute.tcl) $(call src,flow/eco_hold.tcl) \
  $(call src,checks/extract.tcl) $(DEC)/10_eco.odb $(call src,$(DEC_SDC_func)) $(call src,$(DEC_SDC_shift)) $(COMMON)
	$(call run,bhs_dec buffer ECO,$(OPENROAD) flow/eco_buffer.tcl,$(DEC)/logs/10_buffer.log)
	$(call run,bhs_dec buffer ECO route,$(OPENROAD) flow/eco_reroute.tcl,$(DEC)/logs/10_reroute.log)

$(DEC)/final.odb $(DEC)/final.def $(DEC)/final.v &: $(call src,flow/finish.tcl) $(DEC)/10_buffer.odb $(COMMON)
	$(call run,bhs_dec fill and final database,$(OPENROAD) flow/finish.tcl,$(DEC)/logs/10_finish.log)

DEC_LEFS = $(shell sed -n 's/^set grade(lef,tech) //p' $(GRADE) 2>/dev/null) \
  $(shell sed -n 's/^set grade(\(lef,[A-Z]*\|macro_lef,[a-z0-9_]*\)) //p' $(GRADE) 2>/dev/null)
CELL_GDS = $(shell sed -n 's/^set grade(gds,[A-Z]*) //p' $(GRADE) 2>/dev/null)
KIT = $(shell sed -n 's/^set grade(kit) //p' $(GRADE) 2>/dev/null)

$(DEC)/final.gds: $(call src,flow/stream.py) $(DEC)/final.def
	$(call run,bhs_dec GDS,klayout -zz -r flow/stream.py -rd def_file=$(DEC)/final.def -rd out=$@ -rd top=bhs_dec \
	  -rd kit=$(KIT) -rd lefs="$(DEC_LEFS)" -rd gds="$(CELL_GDS)" -rd empty="fake.*",$(DEC)/logs/11_gds.log)

$(DEC)/%.func.checked: $(call src,flow/check.tcl) $(DEC)/%.odb $(call src,$(DEC_SDC_func)) $(COMMON)
	$(call run,bhs_dec $* checks in func mode,STAGE=$* MODE=func $(OPENROAD) flow/check.tcl,$(DEC)/logs/$*_check_func.log)

$(DEC)/%.shift.checked: $(call src,flow/check.tcl) $(DEC)/%.odb $(call src,$(DEC_SDC_shift)) $(COMMON)
	$(call run,bhs_dec $* checks in shift mode,STAGE=$* MODE=shift $(OPENROAD) flow/check.tcl,$(DEC)/logs/$*_check_shift.log)

$(DEC)/reports/%_slow.txt: $(call src,flow/report.tcl) $(DEC)/%.odb $(call src,$(DEC_SDC_func)) $(COMMON)
	$(call run,bhs_dec $* setup at the slow corner,STAGE=$* ROLE=slow $(OPENROAD) flow/report.tcl,$(DEC)/logs/$*_report_slow.log)

$(DEC)/reports/%_fast.txt: $(call src,flow/report.tcl) $(DEC)/%.odb $(call src,$(DEC_SDC_func)) $(COMMON)
	$(call run,bhs_dec $* hold at the fast corner,STAGE=$* ROLE=fast $(OPENROAD) flow/report.tcl,$(DEC)/logs/$*_report_fast.log)

$(DEC)/%.png: $(call src,flow/layout_image.py) $(DEC)/reports/%_slow.txt
	$(call run,bhs_dec $* layout picture,klayout -zz -r flow/layout_image.py -rd def=$(DEC)/$*.def -rd png=$@,$(DEC)/logs/$*_picture.log)

-include flow/top/top.mk
-include flow/top/route.mk
-include mk/checks.mk
-include mk/simchecks.mk
-include mk/signoff.mk
-include mk/ci.mk
-include mk/handoff.mk
