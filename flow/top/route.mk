# Top level: clock tree, routing, fill and GDS on the routed partition's views (included by the Makefile)

TOP_STAGE = DESIGN=bhs_top OUT=$(TOP) FLOW_DIR=$(TOP) VIEWS=$(VIEWS) openroad -no_init -exit
TOP_VIEWS := $(VIEWS)/bhs_dec_slow.lib $(VIEWS)/bhs_dec_fast.lib

.PHONY: top-cts top-route top-final
top-cts: $(TOP)/7_hold.odb $(TOP)/reports/7_hold_slow.txt $(TOP)/reports/7_hold_fast.txt
top-route: $(TOP)/9_route.odb $(TOP)/8_groute_congestion.png
top-final: $(TOP)/final.gds $(TOP)/reports/final_slow.txt $(TOP)/reports/final_fast.txt $(TOP)/final.png

$(TOP)/7_cts.odb: $(call src,flow/cts.tcl) $(call src,flow/clock_ports.tcl) $(call src,flow/top/divider_clock.tcl) \
  $(TOP)/4_place.odb $(call src,$(TOP_SDC_func)) $(TOP_VIEWS) $(COMMON)
	$(call run,bhs_top clock tree and setup repair,$(TOP_STAGE) flow/cts.tcl,$(TOP)/logs/7_cts.log)
	$(call run,bhs_top clock of the divider,$(TOP_STAGE) flow/top/divider_clock.tcl,$(TOP)/logs/7_cts_divider.log)

$(TOP)/7_hold.odb: $(call src,flow/hold.tcl) $(call src,flow/hold_cross.tcl) $(call src,flow/hold_shift.tcl) $(call src,flow/clock_ports.tcl) \
  $(TOP)/7_cts.odb $(call src,$(TOP_SDC_func)) $(call src,constraints/bhs_top_shift.sdc) $(TOP_VIEWS) $(COMMON)
	$(call run,bhs_top hold repair,$(TOP_STAGE) flow/hold.tcl,$(TOP)/logs/7_hold.log)
	$(call run,bhs_top hold repair of the domain crossings,$(TOP_STAGE) flow/hold_cross.tcl,$(TOP)/logs/7_hold_cross.log)
	$(call run,bhs_top hold repair in shift mode,$(TOP_STAGE) flow/hold_shift.tcl,$(TOP)/logs/7_hold_shift.log)

$(TOP)/8_groute.odb: $(call src,flow/groute.tcl) $(call src,flow/clock_ports.tcl) $(call src,flow/top/groute_hold.tcl) \
  $(TOP)/7_hold.odb $(call src,$(TOP_SDC_func)) $(call src,constraints/bhs_top_shift.sdc) $(TOP_VIEWS) $(COMMON)
	$(call run,bhs_top global route,$(TOP_STAGE) flow/groute.tcl,$(TOP)/logs/8_groute.log)
	$(call run,bhs_top hold repair in shift mode after global route,PASS=shift $(TOP_STAGE) flow/top/groute_hold.tcl,$(TOP)/logs/8_groute_hold_shift.log)
	$(call run,bhs_top hold repair of the domain crossings after global route,PASS=cross $(TOP_STAGE) flow/top/groute_hold.tcl,$(TOP)/logs/8_groute_hold_cross.log)
	$(call run,bhs_top electrical repair after global route,PASS=electrical $(TOP_STAGE) flow/top/groute_hold.tcl,$(TOP)/logs/8_groute_electrical.log)
	$(call run,bhs_top hold repair at FF after the electrical repair,PASS=cross $(TOP_STAGE) flow/top/groute_hold.tcl,$(TOP)/logs/8_groute_hold_final.log)

$(TOP)/8_groute_congestion.png: $(call src,flow/congestion_image.tcl) $(TOP)/8_groute.odb $(COMMON)
	$(call run,bhs_top congestion map,QT_QPA_PLATFORM=offscreen DESIGN=bhs_top VIEWS=$(VIEWS) ODB=$(TOP)/8_groute.odb PNG=$@ \
	  openroad -gui -no_splash -exit flow/congestion_image.tcl,$(TOP)/logs/8_groute_congestion.log)

$(TOP)/9_route.odb: $(call src,flow/route.tcl) $(TOP)/8_groute.odb $(COMMON)
	$(call run,bhs_top detailed route,$(TOP_STAGE) flow/route.tcl,$(TOP)/logs/9_route.log)

# ECO on the routed database: threshold-voltage swaps (10_eco.odb), then the clock tree's
# repair with a route of the nets it touches (10_clock.odb), then setup swaps in the
# functional mode on that database, which give the stage's 10_eco.odb
.PHONY: top-eco
top-eco: $(TOP)/10_eco.odb
$(TOP)/10_eco.odb: $(call src,flow/eco.tcl) $(call src,flow/eco_hold.tcl) $(call src,flow/eco_apply.tcl) $(call src,checks/extract.tcl) \
  $(call src,flow/top/clock_eco.tcl) $(call src,flow/top/trunk_layers.py) $(call src,flow/top/eco_setup.tcl) \
  $(TOP)/9_route.odb $(call src,$(TOP_SDC_func)) $(call src,constraints/bhs_top_shift.sdc) $(TOP_VIEWS) $(COMMON)
	$(call run,bhs_top ECO on the routed database,$(TOP_STAGE) flow/eco.tcl,$(TOP)/logs/10_eco.log)
	$(call run,bhs_top clock-tree ECO and its route,$(TOP_STAGE) flow/top/clock_eco.tcl,$(TOP)/logs/10_clock.log)
	$(call run,bhs_top setup swaps in the functional mode,$(TOP_STAGE) flow/top/eco_setup.tcl,$(TOP)/logs/10_eco_setup.log)

# ECO on the routed database, new cells: delay cells for the last hold misses and repeaters
# for the last slew misses, placed with every other cell held, then their route, with the
# long trunk nets that lie off the clock layers routed again on those layers alone
.PHONY: top-buffer
top-buffer: $(TOP)/10_buffer.odb
$(TOP)/10_buffer.odb: $(call src,flow/eco_buffer.tcl) $(call src,flow/eco_reroute.tcl) $(call src,flow/eco_hold.tcl) \
  $(call src,checks/extract.tcl) $(call src,flow/top/trunk_layers.py) $(TOP)/10_eco.odb \
  $(call src,$(TOP_SDC_func)) $(call src,constraints/bhs_top_shift.sdc) $(TOP_VIEWS) $(COMMON)
	$(call run,bhs_top buffer ECO,$(TOP_STAGE) flow/eco_buffer.tcl,$(TOP)/logs/10_buffer.log)
	$(call run,bhs_top buffer ECO route,$(TOP_STAGE) flow/eco_reroute.tcl,$(TOP)/logs/10_reroute.log)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(call src,flow/finish.tcl) $(TOP)/10_buffer.odb $(COMMON)
	$(call run,bhs_top fill and final database,$(TOP_STAGE) flow/finish.tcl,$(TOP)/logs/10_finish.log)

$(TOP)/final.gds: $(call src,flow/stream.py) $(TOP)/final.def $(DEC)/final.gds
	$(call run,bhs_top GDS,klayout -zz -r flow/stream.py -rd def_file=$(TOP)/final.def -rd out=$@ -rd top=bhs_top \
	  -rd kit=$(KIT) -rd lefs="$(DEC_LEFS) $(abspath $(VIEWS)/bhs_dec.lef)" -rd gds="$(CELL_GDS) $(DEC)/final.gds" \
	  -rd empty="fake.*",$(TOP)/logs/11_gds.log)

$(TOP)/reports/%_slow.txt: $(call src,flow/report.tcl) $(TOP)/%.odb $(call src,$(TOP_SDC_func)) $(TOP_VIEWS) $(COMMON)
	$(call run,bhs_top $* setup at the slow corner,STAGE=$* ROLE=slow $(TOP_STAGE) flow/report.tcl,$(TOP)/logs/$*_report_slow.log)

$(TOP)/reports/%_fast.txt: $(call src,flow/report.tcl) $(TOP)/%.odb $(call src,$(TOP_SDC_func)) $(TOP_VIEWS) $(COMMON)
	$(call run,bhs_top $* hold at the fast corner,STAGE=$* ROLE=fast $(TOP_STAGE) flow/report.tcl,$(TOP)/logs/$*_report_fast.log)

$(TOP)/final.png: $(call src,flow/top/layout_image.py) $(TOP)/final.def
	$(call run,bhs_top final layout picture,klayout -zz -r flow/top/layout_image.py -rd def_file=$(TOP)/final.def \
	  -rd lefs=$(abspath $(VIEWS)/bhs_dec.lef) -rd png=$@,$(TOP)/logs/final_picture.log)
