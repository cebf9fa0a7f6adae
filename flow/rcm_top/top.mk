TOP_FLOW := $(CURDIR)/flow/rcm_top
TOP_BUILD ?= $(CURDIR)/build/rcm_top
TOP_SDC := $(CURDIR)/constraints/rcm_top.sdc
TOP_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/top/*.sv))
TOP_RTL_ALL = $(CURDIR)/rtl/rcm_pkg.sv $(wildcard $(CURDIR)/rtl/common/*.sv) $(TOP_RTL)

TOP_PORT_ABSTRACT ?= $(CURDIR)/build/rcm_port/abstract
TOP_PORT_LEF ?= $(TOP_PORT_ABSTRACT)/rcm_port.lef
TOP_PORT_LIB_SLOW ?= $(TOP_PORT_ABSTRACT)/rcm_port_slow.lib
TOP_PORT_LIB_FAST ?= $(TOP_PORT_ABSTRACT)/rcm_port_fast.lib

TOP_ORFS = $(TOP_BUILD)/orfs
TOP_NETLIST = $(TOP_ORFS)/results/asap7/rcm_top/base/1_2_yosys.v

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

.PHONY: top-synth top-place top-b0-timing

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL_ALL) $(TOP_FLOW)/config.mk $(TOP_PORT_LEF) $(TOP_PORT_LIB_SLOW)
	@mkdir -p $(TOP_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_ORFS) \
	  TOP_RTL="$(TOP_RTL)" PORT_LEF=$(TOP_PORT_LEF) PORT_LIB_SLOW=$(TOP_PORT_LIB_SLOW) \
	  PORT_LIB_FAST=$(TOP_PORT_LIB_FAST) DONT_USE_CELLS="$(TOP_DONT_USE)" synth \
	  > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/synth.log; false; }

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_NETLIST) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/open.tcl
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

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/2_6_scan.odb $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/stitch.tcl
	$(call top_stage,global_place)

$(TOP_BUILD)/3_2_repair.odb: $(TOP_BUILD)/3_1_global_place.odb $(TOP_FLOW)/repair.tcl $(TOP_SDC)
	$(call top_stage,repair)

$(TOP_BUILD)/3_3_detail_place.odb: $(TOP_BUILD)/3_2_repair.odb $(TOP_FLOW)/detail_place.tcl
	$(call top_stage,detail_place)

top-place: $(TOP_BUILD)/3_3_detail_place.odb

# R12: slice 2 and 3 lane registers against their B0 pin places at 55%
top-b0-timing: $(TOP_BUILD)/3_3_detail_place.odb $(TOP_FLOW)/b0_timing.tcl
	$(call top_stage,b0_timing,RCM_REVISION=B0)
