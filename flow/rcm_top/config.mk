export RCM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = rcm_top
export DESIGN_NICKNAME = rcm_top
export PLATFORM = asap7
export WORK_HOME ?= $(RCM_ROOT)/build/rcm_top/orfs

# sources
# The partition RTL is read only so that slang knows the ports of rcm_port,
# which is kept as a black box.
export TOP_RTL ?= $(sort $(wildcard $(RCM_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(RCM_ROOT)/rtl/rcm_pkg.sv \
                       $(RCM_ROOT)/rtl/port/rcm_port_pkg.sv \
                       $(sort $(wildcard $(RCM_ROOT)/rtl/common/*.sv)) \
                       $(sort $(filter-out %/rcm_port_pkg.sv,$(wildcard $(RCM_ROOT)/rtl/port/*.sv))) \
                       $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(RCM_ROOT)/constraints/rcm_top.sdc

# synthesis
# The partitions are black boxes from their RTL ports, so the top synthesizes
# without any view of the placed partition. The register files only need to be
# known to slang, since they sit inside the partitions.
export CORNER = WC
export SYNTH_BLACKBOXES = rcm_port
export SYNTH_CANONICALIZE_TCL = $(RCM_ROOT)/flow/rcm_top/synth_canonicalize.tcl
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ABC_CLOCK_PERIOD_IN_PS = 943
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SKIP_REPORT_METRICS = 1

# project stages
export TOP_FLOW = $(RCM_ROOT)/flow/rcm_top
export TOP_BUILD = $(RCM_ROOT)/build/rcm_top
export NUM_CORES = 4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
