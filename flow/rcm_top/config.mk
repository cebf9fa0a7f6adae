export RCM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = rcm_top
export DESIGN_NICKNAME = rcm_top
export PLATFORM = asap7
export WORK_HOME ?= $(RCM_ROOT)/build/rcm_top/orfs

# placed partition abstract
export PORT_ABSTRACT ?= $(RCM_ROOT)/build/rcm_port/abstract
export PORT_LEF ?= $(PORT_ABSTRACT)/rcm_port.lef
export PORT_LIB_SLOW ?= $(PORT_ABSTRACT)/rcm_port_slow.lib
export PORT_LIB_FAST ?= $(PORT_ABSTRACT)/rcm_port_fast.lib

# sources
export TOP_RTL ?= $(sort $(wildcard $(RCM_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(RCM_ROOT)/rtl/rcm_pkg.sv \
                       $(sort $(wildcard $(RCM_ROOT)/rtl/common/*.sv)) \
                       $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(RCM_ROOT)/constraints/rcm_top.sdc

# synthesis
# The partitions are read from their Liberty as black boxes, and the kit's
# register files sit inside them, so the top has no memory of its own.
export CORNER = WC
export ADDITIONAL_LEFS = $(PORT_LEF)
export ADDITIONAL_LIBS = $(PORT_LIB_SLOW)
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
