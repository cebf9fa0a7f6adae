PORT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rcm_port
export DESIGN_NICKNAME = rcm_port
export NUM_CORES = 6

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PORT_ROOT)/rtl/rcm_pkg.sv \
  $(sort $(wildcard $(PORT_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(PORT_ROOT)/rtl/port/*.sv))
export SDC_FILE = $(PORT_ROOT)/constraints/rcm_port.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# the line and header stores are the kit's register files, typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan, fixed from the first synthesis at 52% (derived in the plan)
export PORT_CORE_WIDTH = 105.948
export PORT_CORE_HEIGHT = 159.84
export PORT_TARGET_UTILIZATION = 52
export PORT_CORE_MARGIN = 0.54
export PORT_INNER_GAP = 3.0
export PORT_MIN_ROW = 14.0
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export PORT_SCAN_CHAINS = 16
export PORT_SCAN_MAX_CHAIN = 1000

# placement and repair
export PLACE_DENSITY = 0.62
export SETUP_SLACK_MARGIN = 0
