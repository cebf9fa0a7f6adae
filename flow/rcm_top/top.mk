TOP_FLOW := $(CURDIR)/flow/rcm_top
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
TOP_PORT_LIB_SLOW = $(TOP_PORT_VIEWS)/rcm_port_slow.lib
TOP_PORT_LIB_FAST = $(TOP_PORT_VIEWS)/rcm_port_fast.lib

TOP_ORFS = $(TOP_BUILD)/orfs
TOP_ORFS_NETLIST = $(TOP_ORFS)/results/asap7/rcm_top/base/1_2_yosys.v
TOP_NETLIST = $(TOP_BUILD)/results/1_synth.v
TOP_SYNTH_NETLIST = $(TOP_NETLIST)

# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ENV = TOP_FLOW=$(TOP_FLOW) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
  TOP_NETLIST=$(TOP_NETLIST) PORT_LEF=$(TOP_PORT_LEF) \
  PORT_LIB_SLOW=$(TOP_PORT_LIB_SLOW) PORT_LIB_FAST=$(TOP_PORT_LIB_FAST) NUM_CORES=4

define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(2) openroad -exit -no_init -threads 4 $(TOP_FLOW)/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/$(1).log; rm -f $@; false; }
endef

.PHONY: top-synth top-floorplan top-place top-b0-timing top-picture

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

$(TOP_BUILD)/reports/synth.rpt: $(TOP_NETLIST) $(TOP_PORT_LEF) $(TOP_FLOW)/synth_report.tcl
	$(call top_stage,synth_report)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_NETLIST) $(TOP_PORT_LEF) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/open.tcl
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
	$(TOP_ENV) SIGNOFF_MODE=$* openroad -exit -no_init -threads 4 $(TOP_FLOW)/place_report.tcl \
	  > $(TOP_BUILD)/logs/place_report_$*.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/place_report_$*.log; rm -f $@; false; }

top-place: $(TOP_BUILD)/reports/place_flow.rpt $(TOP_BUILD)/reports/place_func.rpt

# R12: slice 2 and 3 lane registers against their B0 pin places at 55%
top-b0-timing: $(TOP_BUILD)/3_3_detail_place.odb $(TOP_FLOW)/b0_timing.tcl
	$(call top_stage,b0_timing,RCM_REVISION=B0)

top-picture: $(TOP_BUILD)/3_3_detail_place.odb $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture.py
	PICTURE_ODB=$< PICTURE_BOXES=$(TOP_BUILD)/picture_boxes.txt openroad -exit -no_init $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1
	$(PYTHON_EXE) $(TOP_FLOW)/picture.py $(TOP_BUILD)/picture_boxes.txt runs/rcm_top_placement.png
