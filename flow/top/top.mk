# Top level: partition views, synthesis, floorplan, power grid and placement (included by the Makefile)

TOP ?= build/flow_top
VIEWS ?= $(DEC)/views
DEC_PLACED ?= $(DEC)/final.odb
TOP_FILE_LIST ?= rtl/top/files.txt
TOP_RTL := $(shell cat $(TOP_FILE_LIST) 2>/dev/null)
TOP_SDC_func := constraints/bhs_top_func.sdc constraints/bhs_top_interface.sdc constraints/bhs_grade.sdc
TOP_OPENROAD = DESIGN=bhs_top FLOW_DIR=$(TOP) VIEWS=$(VIEWS) openroad -no_init -exit

.PHONY: dec-views top-synth top-floorplan top-place
dec-views: $(VIEWS)/bhs_dec.lef $(VIEWS)/bhs_dec_slow.lib $(VIEWS)/bhs_dec_fast.lib $(VIEWS)/bhs_dec_typical.lib
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb $(TOP)/4_place.png

# One session a corner, so that each view keeps its own corner's clock-to-output
$(VIEWS)/bhs_dec_slow.lib $(VIEWS)/bhs_dec.lef &: $(call src,flow/top/dec_views.tcl) $(DEC_PLACED) $(call src,$(DEC_SDC_func)) $(COMMON)
	$(call run,bhs_dec views at the slow corner,CORNER=slow DEC_ODB=$(DEC_PLACED) VIEWS=$(VIEWS) \
	  openroad -no_init -exit flow/top/dec_views.tcl,$(TOP)/logs/dec_views_slow.log)

$(VIEWS)/bhs_dec_%.lib: $(call src,flow/top/dec_views.tcl) $(DEC_PLACED) $(call src,$(DEC_SDC_func)) $(COMMON)
	$(call run,bhs_dec views at the $* corner,CORNER=$* DEC_ODB=$(DEC_PLACED) VIEWS=$(VIEWS) \
	  openroad -no_init -exit flow/top/dec_views.tcl,$(TOP)/logs/dec_views_$*.log)

$(TOP)/1_synth.v: $(call src,flow/synth.tcl) $(call src,flow/abc.script) $(call src,$(TOP_FILE_LIST)) $(call src,$(TOP_RTL)) $(VIEWS)/bhs_dec_slow.lib $(GRADE)
	$(call run,bhs_top synthesis,DESIGN=bhs_top FILE_LIST=$(TOP_FILE_LIST) NETLIST=$@ REPORTS=$(TOP)/reports \
	  BLACKBOXES=bhs_dec BLACKBOX_LIBS=$(VIEWS)/bhs_dec_slow.lib YOSYS_MAX_THREADS=4 \
	  yosys -c flow/synth.tcl,$(TOP)/logs/1_synth.log)

$(TOP)/2_floorplan.odb: $(call src,flow/top/floorplan.tcl) $(TOP)/1_synth.v $(VIEWS)/bhs_dec.lef $(VIEWS)/bhs_dec_slow.lib $(COMMON)
	$(call run,bhs_top floorplan,DEC_LEF=$(VIEWS)/bhs_dec.lef $(TOP_OPENROAD) flow/top/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

$(TOP)/3_pdn.odb: $(call src,flow/top/pdn.tcl) $(TOP)/2_floorplan.odb $(COMMON)
	$(call run,bhs_top power grid,$(TOP_OPENROAD) flow/top/pdn.tcl,$(TOP)/logs/3_pdn.log)

$(TOP)/3_scan.odb: $(call src,flow/top/scan.tcl) $(TOP)/3_pdn.odb $(COMMON)
	$(call run,bhs_top scan flops,$(TOP_OPENROAD) flow/top/scan.tcl,$(TOP)/logs/3_scan.log)

$(TOP)/4_place.odb: $(call src,flow/top/place.tcl) $(call src,flow/top/scan_stitch.tcl) $(call src,flow/top/feeds.tcl) \
  $(call src,flow/top/clock_trunk.tcl) \
  $(call src,flow/clock_ports.tcl) $(TOP)/3_scan.odb $(call src,$(TOP_SDC_func)) $(VIEWS)/bhs_dec_slow.lib $(COMMON)
	$(call run,bhs_top placement with scan chains and repair,$(TOP_OPENROAD) flow/top/place.tcl,$(TOP)/logs/4_place.log)

$(TOP)/4_place.png: $(call src,flow/top/layout_image.py) $(TOP)/4_place.odb
	$(call run,bhs_top layout picture,klayout -zz -r flow/top/layout_image.py -rd def_file=$(TOP)/4_place.def \
	  -rd lefs=$(abspath $(VIEWS)/bhs_dec.lef) -rd png=$@,$(TOP)/logs/4_place_picture.log)

# Trial global route of the placed top, for the central channel's congestion
.PHONY: top-groute
top-groute: $(TOP)/reports/4_place_congestion.txt

$(TOP)/reports/4_place_congestion.txt: $(call src,flow/top/groute.tcl) $(TOP)/4_place.odb $(COMMON)
	$(call run,bhs_top trial global route,$(TOP_OPENROAD) flow/top/groute.tcl,$(TOP)/logs/4_place_groute.log)
	@grep "congested global-route cells" $(TOP)/logs/4_place_groute.log > $@
