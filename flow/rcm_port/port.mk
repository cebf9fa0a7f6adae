PORT_DIR := build/rcm_port
PORT_RESULTS := $(PORT_DIR)/results
PORT_REPORTS := $(PORT_DIR)/reports
PORT_LOGS := $(PORT_DIR)/logs
PORT_WORK := $(abspath $(PORT_DIR))/orfs
PORT_ORFS_RESULTS := $(PORT_WORK)/results/asap7/rcm_port/base
PORT_VARS := $(PORT_WORK)/objects/asap7/rcm_port/base/vars.tcl
PORT_RTL := rtl/rcm_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/port/*.sv)
PORT_SOURCES := $(if $(PORT_VERILOG),$(PORT_VERILOG),$(PORT_RTL))
PORT_GPL_ODB := $(PORT_RESULTS)/3_1_gpl.odb
PORT_PLACED_ODB := $(PORT_RESULTS)/3_3_detail.odb

# The platform sets DONT_USE_CELLS after the design's config, so the list is
# given on make's command line. DFFHQx4 has no scan twin.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

PORT_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/rcm_port/config.mk WORK_HOME=$(PORT_WORK) \
  DONT_USE_CELLS='$(PORT_DONT_USE)' \
  $(if $(PORT_VERILOG),VERILOG_FILES='$(abspath $(PORT_VERILOG))')

PORT_THREADS ?= 6
PORT_OPENROAD := STAGE_VARS=$(PORT_VARS) STAGE_RESULTS=$(PORT_RESULTS) \
  STAGE_REPORTS=$(PORT_REPORTS) openroad -exit -no_init -threads $(PORT_THREADS)

# OpenROAD reads its command file as it runs, so a script edited during a run
# would be read on from the old offset. Each run sources its script from a file
# of its own instead: $(call port_run,LOG,SCRIPT,ENVIRONMENT,OPTIONS).
port_run = mkdir -p $(PORT_LOGS) && echo 'source $(abspath $(2))' > $(PORT_LOGS)/$(1).run.tcl && \
  $(3) $(PORT_OPENROAD) $(4) -log $(PORT_LOGS)/$(1).log $(PORT_LOGS)/$(1).run.tcl

.PHONY: port-synth port-floorplan port-gpl port-place port-abstract port-picture \
  check-floorplan check-floorplan-fails

# The flow's vars target leaves an existing file as it is, so a changed
# setting would not reach the stages without the removal.
$(PORT_VARS): flow/rcm_port/config.mk flow/rcm_port/port.mk
	rm -f $@
	$(PORT_ORFS) vars

# synthesis
$(PORT_RESULTS)/1_synth.odb: $(PORT_SOURCES) $(PORT_VARS) constraints/rcm_port.sdc
	$(PORT_ORFS) synth
	mkdir -p $(PORT_RESULTS) $(PORT_REPORTS) $(PORT_LOGS)
	cp $(PORT_ORFS_RESULTS)/1_2_yosys.v $(PORT_RESULTS)/1_synth.v
	cp $(PORT_ORFS_RESULTS)/1_synth.odb $@
	$(call port_run,1_synth_cells,flow/rcm_port/synth_report.tcl)

port-synth: $(PORT_RESULTS)/1_synth.odb

# physical stages, each from the database of the one before
define port_stage
$(PORT_RESULTS)/$(1).odb: $(PORT_RESULTS)/$(2).odb flow/rcm_port/$(3).tcl constraints/rcm_port.sdc \
  $(wildcard flow/common/*.tcl) flow/rcm_port/config.mk
	mkdir -p $(PORT_REPORTS) $(PORT_LOGS)
	$(call port_run,$(1),flow/rcm_port/$(3).tcl)
endef

$(eval $(call port_stage,2_1_scan,1_synth,scan))
$(eval $(call port_stage,2_2_floorplan,2_1_scan,floorplan))
$(eval $(call port_stage,2_3_pdn,2_2_floorplan,pdn))
$(eval $(call port_stage,3_1_gpl,2_3_pdn,global_place))
$(eval $(call port_stage,3_2_repair,3_1_gpl,repair))
$(eval $(call port_stage,3_3_detail,3_2_repair,detail_place))

port-floorplan: $(PORT_RESULTS)/2_3_pdn.odb

# clock tree and global route
$(eval $(call port_stage,4_1_cts,3_3_detail,cts))

# Global route runs under the offscreen GUI, which draws the congestion map
# from the router's grid before the session ends.
$(PORT_RESULTS)/5_1_grt.odb: $(PORT_RESULTS)/4_1_cts.odb flow/rcm_port/global_route.tcl \
  constraints/rcm_port.sdc $(wildcard flow/common/*.tcl) flow/rcm_port/config.mk
	mkdir -p $(PORT_REPORTS) $(PORT_LOGS)
	$(call port_run,5_1_grt,flow/rcm_port/global_route.tcl,QT_QPA_PLATFORM=offscreen,-gui)

# detailed route, then antennas and fill, then the final database
$(eval $(call port_stage,5_2_route,5_1_grt,detail_route))

# post-route ECO: routed parasitics from a session of their own, slew and hold
# repair with the changed nets' wires removed, then the route of those nets
# (PORT_ECO = 1 puts it between the route and fill)
PORT_ECO ?= 0
export PORT_ECO_ROUTE_ROUNDS ?= 8
$(PORT_RESULTS)/5_2_route.spef: $(PORT_RESULTS)/5_2_route.odb flow/rcm_port/route_spef.tcl
	$(call port_run,5_2_route_spef,flow/rcm_port/route_spef.tcl)

$(PORT_RESULTS)/5_2_eco_place.odb: $(PORT_RESULTS)/5_2_route.spef
$(eval $(call port_stage,5_2_eco_place,5_2_route,eco_place))
$(eval $(call port_stage,5_2_eco,5_2_eco_place,eco_route))

export PORT_FILL_INPUT := $(if $(filter 1,$(PORT_ECO)),5_2_eco,5_2_route)
$(eval $(call port_stage,5_3_fill,$(PORT_FILL_INPUT),fill))
$(eval $(call port_stage,6_final,5_3_fill,final))

# The stream-out runs in the flow's own results folder, because the layer
# file that it writes finds the LEFs relative to the DEF.
$(PORT_RESULTS)/6_final.gds: $(PORT_RESULTS)/6_final.odb
	mkdir -p $(PORT_ORFS_RESULTS)
	cp $(PORT_RESULTS)/6_final.def $(PORT_ORFS_RESULTS)/6_final.def
	rm -f $(PORT_ORFS_RESULTS)/6_final.gds $(PORT_ORFS_RESULTS)/6_1_merged.gds
	$(PORT_ORFS) do-gds > $(PORT_LOGS)/6_gds.log 2>&1 || { tail -n 30 $(PORT_LOGS)/6_gds.log; false; }
	cp $(PORT_ORFS_RESULTS)/6_final.gds $@

.PHONY: port-cts port-grt port-route port-final
port-cts: $(PORT_RESULTS)/4_1_cts.odb
port-grt: $(PORT_RESULTS)/5_1_grt.odb
port-route: $(PORT_RESULTS)/5_3_fill.odb
port-final: $(PORT_RESULTS)/6_final.gds

# The gate fails on an unconstrained endpoint, a name in the SDC that matches
# nothing in any mode, an illegal or overlapping macro, or an open supply pin.
port-gpl: $(PORT_GPL_ODB)
	for mode in flow func shift; do \
	  $(call port_run,gate_$$mode,flow/common/gate.tcl,SIGNOFF_MODE=$$mode GATE_ODB=3_1_gpl.odb) || exit 1; \
	  if grep -E 'WARNING STA-03[3-6][0-9]\].* not found' $(PORT_LOGS)/gate_$$mode.log; then \
	    echo "gate: the SDC names objects that do not exist in mode $$mode"; exit 1; \
	  fi; \
	done

port-place: $(PORT_PLACED_ODB)

# floorplan and scan targets, and a broken case that must fail them
check-floorplan: port-gpl
	$(call port_run,check_floorplan,scripts/check_floorplan.tcl,CHECK_FLOORPLAN=2_3_pdn.odb CHECK_PLACED=3_1_gpl.odb)

check-floorplan-fails: port-gpl
	if $(call port_run,check_floorplan_fails,scripts/check_floorplan.tcl,CHECK_FLOORPLAN=2_3_pdn.odb \
	  CHECK_PLACED=3_1_gpl.odb CHECK_CASE=tests/cases/floorplan_flipped_macro.def); then \
	  echo "check_floorplan passed a macro turned away from the logic"; exit 1; \
	fi
	grep -q 'FAIL macro_pins_face_logic' $(PORT_LOGS)/check_floorplan_fails.log

# abstract for the top, one session a corner
PORT_VIEWS := $(PORT_DIR)/abstract
PORT_VIEW_FILES := $(PORT_VIEWS)/rcm_port.lef $(foreach corner,slow typical fast,$(PORT_VIEWS)/rcm_port_$(corner).lib)

# PORT_VIEW_SOURCE = 6_final.odb writes the views of the routed partition.
PORT_VIEW_SOURCE ?= 3_3_detail.odb

$(PORT_VIEWS)/rcm_port_%.lib: $(PORT_RESULTS)/$(PORT_VIEW_SOURCE) flow/rcm_port/abstract.tcl constraints/rcm_port.sdc
	mkdir -p $(PORT_VIEWS)
	$(call port_run,abstract_$*,flow/rcm_port/abstract.tcl,PORT_VIEW=1 VIEW_ODB=$(PORT_VIEW_SOURCE) \
	  VIEW_CORNER=$* VIEW_DIR=$(PORT_VIEWS))

$(PORT_VIEWS)/rcm_port.lef: $(PORT_VIEWS)/rcm_port_typical.lib

port-abstract: $(PORT_VIEW_FILES)

port-picture: $(PORT_PLACED_ODB)
	$(call port_run,picture,flow/common/picture.tcl,PICTURE_ODB=3_3_detail.odb \
	  PICTURE_FILE=$(PORT_REPORTS)/3_3_detail.png)
