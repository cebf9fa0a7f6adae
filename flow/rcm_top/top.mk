TOP_FLOW := $(CURDIR)/flow/rcm_top
PYTHON_EXE ?= python3
TOP_BUILD ?= $(CURDIR)/build/rcm_top
TOP_SDC := $(CURDIR)/constraints/rcm_top.sdc
TOP_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/top/*.sv))
TOP_RTL_ALL = $(CURDIR)/rtl/rcm_pkg.sv $(wildcard $(CURDIR)/rtl/common/*.sv) $(TOP_RTL)

# Until the placed partition has views, the top uses interface views generated
# from the partition ports. The stand-in is 43,000 um2, the expected core, in
# the shape that gives the die its 4:1 outline.
TOP_PORT_VIEWS ?= $(CURDIR)/build/rcm_port/abstract
TOP_STANDIN = $(TOP_BUILD)/standin
TOP_STANDIN_WIDTH = 162.864
TOP_STANDIN_HEIGHT = 264.06
ifeq ($(wildcard $(TOP_PORT_VIEWS)/rcm_port.lef),)
TOP_PORT_VIEWS := $(TOP_STANDIN)
endif
TOP_PORT_LEF = $(TOP_PORT_VIEWS)/rcm_port.lef

# The top's stages read run-time copies of the partition's Liberty, in which a
# view with an ideal clock inside has its clk pin load replaced by the
# partition's clock root buffer (port_views.py). Sign-off reads the views as
# written.
TOP_VIEWS = $(TOP_BUILD)/views
TOP_PORT_LIB_SLOW = $(TOP_VIEWS)/rcm_port_slow.lib
TOP_PORT_LIB_FAST = $(TOP_VIEWS)/rcm_port_fast.lib
TOP_KIT_BUFFERS_slow = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
TOP_KIT_BUFFERS_fast = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz

$(TOP_VIEWS)/rcm_port_%.lib: $(TOP_PORT_VIEWS)/rcm_port_%.lib $(CURDIR)/flow/rcm_top/port_views.py
	@mkdir -p $(TOP_VIEWS)
	python3 $(CURDIR)/flow/rcm_top/port_views.py $< $(TOP_KIT_BUFFERS_$*) $@

TOP_ORFS = $(TOP_BUILD)/orfs
TOP_ORFS_NETLIST = $(TOP_ORFS)/results/asap7/rcm_top/base/1_2_yosys.v
TOP_NETLIST = $(TOP_BUILD)/results/1_synth.v
TOP_SYNTH_NETLIST = $(TOP_NETLIST)

# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_THREADS ?= 6

TOP_ENV = TOP_FLOW=$(TOP_FLOW) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
  TOP_NETLIST=$(TOP_NETLIST) PORT_LEF=$(TOP_PORT_LEF) \
  PORT_LIB_SLOW=$(TOP_PORT_LIB_SLOW) PORT_LIB_FAST=$(TOP_PORT_LIB_FAST) NUM_CORES=$(TOP_THREADS)

# OpenROAD reads its command file as it runs, so a stage script edited during a
# run is read from the wrong offset once the current command ends (a routed
# database was lost that way). A wrapper sources the script, which Tcl reads
# whole before running it.
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	echo 'source $(TOP_FLOW)/$(1).tcl' > $(TOP_BUILD)/logs/$(1).run.tcl
	$(TOP_ENV) $(2) openroad -exit -no_init -threads $(TOP_THREADS) $(TOP_BUILD)/logs/$(1).run.tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$(1).log; rm -f $@; false; }
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-b0-timing top-picture top-route-picture

top-synth: $(TOP_NETLIST) $(TOP_BUILD)/reports/synth.rpt

$(TOP_NETLIST): $(TOP_RTL_ALL) rtl/port/rcm_port.sv rtl/port/rcm_port_pkg.sv $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_canonicalize.tcl
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/results $(TOP_BUILD)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_ORFS) \
	  TOP_RTL="$(TOP_RTL)" DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_ORFS_NETLIST) \
	  > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/synth.log; false; }
	cp $(TOP_ORFS_NETLIST) $@

$(TOP_STANDIN)/rcm_port.lef: $(TOP_NETLIST) $(TOP_FLOW)/standin.py
	@mkdir -p $(TOP_STANDIN)
	python3 $(TOP_FLOW)/standin.py $(TOP_ORFS)/results/asap7/rcm_top/base/1_1_yosys_canonicalize.rtlil \
	  $(TOP_STANDIN) $(TOP_STANDIN_WIDTH) $(TOP_STANDIN_HEIGHT)

$(TOP_STANDIN)/rcm_port_slow.lib $(TOP_STANDIN)/rcm_port_fast.lib: $(TOP_STANDIN)/rcm_port.lef ;

$(TOP_BUILD)/reports/synth.rpt: $(TOP_NETLIST) $(TOP_PORT_LEF) $(TOP_PORT_LIB_SLOW) $(TOP_PORT_LIB_FAST) $(TOP_FLOW)/synth_report.tcl
	$(call top_stage,synth_report)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_NETLIST) $(TOP_PORT_LEF) $(TOP_PORT_LIB_SLOW) $(TOP_PORT_LIB_FAST) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/open.tcl
	$(call top_stage,floorplan)

$(TOP_BUILD)/2_2_macros.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/macros.tcl
	$(call top_stage,macros)

$(TOP_BUILD)/2_3_pins.odb: $(TOP_BUILD)/2_2_macros.odb $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pin_places.tcl
	$(call top_stage,pins)

$(TOP_BUILD)/2_4_pdn.odb: $(TOP_BUILD)/2_3_pins.odb $(TOP_FLOW)/pdn.tcl
	$(call top_stage,pdn)

$(TOP_BUILD)/2_5_taps.odb: $(TOP_BUILD)/2_4_pdn.odb $(TOP_FLOW)/taps.tcl
	$(call top_stage,taps)

$(TOP_BUILD)/2_6_scan.odb: $(TOP_BUILD)/2_5_taps.odb $(TOP_FLOW)/scan.tcl
	$(call top_stage,scan)

top-floorplan: $(TOP_BUILD)/2_6_scan.odb

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/2_6_scan.odb $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/stitch.tcl
	$(call top_stage,global_place)

$(TOP_BUILD)/3_2_repair.odb: $(TOP_BUILD)/3_1_global_place.odb $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/open.tcl $(TOP_SDC)
	$(call top_stage,repair)

$(TOP_BUILD)/3_3_detail_place.odb: $(TOP_BUILD)/3_2_repair.odb $(TOP_FLOW)/detail_place.tcl $(TOP_FLOW)/regions.tcl
	$(call top_stage,detail_place)

$(TOP_BUILD)/reports/place_%.rpt: $(TOP_BUILD)/3_3_detail_place.odb $(TOP_FLOW)/place_report.tcl $(TOP_FLOW)/report.tcl $(TOP_SDC)
	$(TOP_ENV) SIGNOFF_MODE=$* openroad -exit -no_init -threads $(TOP_THREADS) $(TOP_FLOW)/place_report.tcl \
	  > $(TOP_BUILD)/logs/place_report_$*.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/place_report_$*.log; rm -f $@; false; }

top-place: $(TOP_BUILD)/reports/place_flow.rpt $(TOP_BUILD)/reports/place_func.rpt

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/3_3_detail_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/gate_feeds.tcl $(TOP_FLOW)/ring_feeds.tcl $(TOP_FLOW)/feed_procs.tcl $(TOP_FLOW)/stitch.tcl $(TOP_FLOW)/report.tcl $(TOP_SDC) $(TOP_PORT_LIB_SLOW) $(TOP_PORT_LIB_FAST)
	$(call top_stage,cts)

top-cts: $(TOP_BUILD)/4_1_cts.odb

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_1_cts.odb $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/feed_procs.tcl
	$(call top_stage,grt)
	$(PYTHON_EXE) $(TOP_FLOW)/congestion.py $(TOP_BUILD)/reports/congestion.rpt \
	  > $(TOP_BUILD)/reports/congestion_map.txt

top-grt: $(TOP_BUILD)/5_1_grt.odb

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb $(TOP_FLOW)/route.tcl
	$(call top_stage,route)

# post-route ECO: routed parasitics from a session of their own, then slew,
# setup and hold repair and an incremental route of the changed nets, with
# TOP_ECO=1 (TOP_ECO_DESIGN=0 and TOP_ECO_SETUP=0 leave out the first two)
$(TOP_BUILD)/5_2_route.spef: $(TOP_BUILD)/5_2_route.odb $(TOP_FLOW)/route_spef.tcl
	$(call top_stage,route_spef)

$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef $(TOP_FLOW)/eco.tcl
	$(call top_stage,eco)

TOP_ECO ?= 0
TOP_FILL_INPUT = $(if $(filter 1,$(TOP_ECO)),5_2_eco,5_2_route)

$(TOP_BUILD)/5_3_fill.odb: $(TOP_BUILD)/$(TOP_FILL_INPUT).odb $(TOP_FLOW)/fill.tcl
	$(call top_stage,fill,TOP_FILL_INPUT=$(TOP_FILL_INPUT))

$(TOP_BUILD)/results/6_final.odb: $(TOP_BUILD)/5_3_fill.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/report.tcl
	$(call top_stage,final)

# The partition's GDS is merged where it exists. A stream without it must be
# asked for with TOP_EMPTY_PARTITION=1, and reports/gds.txt and the stream log
# then say that every rcm_port cell is empty. The partition's register files
# have no layout, so their cells stay empty in the merged stream, as in the
# partition's own.
TOP_PORT_GDS ?= $(CURDIR)/build/rcm_port/results/6_final.gds
TOP_KIT = $(FLOW_HOME)/platforms/asap7
TOP_CELL_GDS = $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_R_220121a.gds
TOP_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PORT_LEF)

$(TOP_BUILD)/results/6_final.gds: $(TOP_BUILD)/results/6_final.odb $(wildcard $(TOP_PORT_GDS))
	@if [ -f $(TOP_PORT_GDS) ]; then \
	  echo "rcm_port merged from $(TOP_PORT_GDS)" > $(TOP_BUILD)/reports/gds.txt; \
	elif [ "$(TOP_EMPTY_PARTITION)" = 1 ]; then \
	  echo "rcm_port streamed empty: no partition GDS at $(TOP_PORT_GDS) (TOP_EMPTY_PARTITION=1)" | tee $(TOP_BUILD)/reports/gds.txt; \
	else \
	  echo "no partition GDS at $(TOP_PORT_GDS); TOP_EMPTY_PARTITION=1 streams the top with the partition empty"; false; \
	fi
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/results/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)/results
	GDS_ALLOW_EMPTY='$(if $(wildcard $(TOP_PORT_GDS)),fakeregfile_.*,$(if $(filter 1,$(TOP_EMPTY_PARTITION)),^rcm_port$$))' \
	  klayout -zz -rd design_name=rcm_top -rd in_def=$(TOP_BUILD)/results/6_final.def \
	  -rd in_files="$(TOP_CELL_GDS) $(wildcard $(TOP_PORT_GDS))" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(TOP_BUILD)/results/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/gds.log; rm -f $@; false; }

top-route: $(TOP_BUILD)/results/6_final.gds

# R12: slice 2 and 3 lane registers against their B0 pin places at 55%
top-b0-timing: $(TOP_BUILD)/3_3_detail_place.odb $(TOP_FLOW)/b0_timing.tcl
	$(call top_stage,b0_timing,RCM_REVISION=B0)

top-picture: $(TOP_BUILD)/3_3_detail_place.odb $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture.py
	PICTURE_ODB=$< PICTURE_BOXES=$(TOP_BUILD)/picture_boxes.txt openroad -exit -no_init $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1
	$(PYTHON_EXE) $(TOP_FLOW)/picture.py $(TOP_BUILD)/picture_boxes.txt runs/rcm_top_placement.png

top-route-picture: $(TOP_BUILD)/results/6_final.odb $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture.py
	PICTURE_ODB=$< PICTURE_BOXES=$(TOP_BUILD)/route_boxes.txt openroad -exit -no_init $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/route_picture.log 2>&1
	$(PYTHON_EXE) $(TOP_FLOW)/picture.py $(TOP_BUILD)/route_boxes.txt runs/rcm_top_route.png
