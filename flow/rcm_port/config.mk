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
# The area script gave 5% fewer cells but 120 ps more worst slack and 16 times
# the negative slack before placement.
export ABC_AREA = 0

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

# floorplan
# Cell area of the SRC_CTX=4 synthesis (15,832 um2) with every flop as a scan
# flop (15,587 x 0.073 um2) and 0.5% for spares.
export PORT_CELL_AREA = 17053
# The 16 macros with their 1 um halo and the 3 um gaps between the columns.
export PORT_BLOCKED_AREA = 5146
# Starting utilization of the specification.
export PORT_TARGET_UTILIZATION = 52
# (17,053 + 5,146) / 0.52 = 42,690 um2, split so that eight partitions, seven
# 12 um channels and the top's 84 um strip and 7 um sides make a 4:1 die
# (width = height / 2 + 30.26 um), on whole rows and sites.
export PORT_CORE_HEIGHT = 263.52
export PORT_CORE_WIDTH = 162.0
# Two rows between core and die keep the rail vias clear of the edge pins.
export PORT_CORE_MARGIN = 0.54
# Room for the outer column's pins to escape on M5 and M6 over the inner one.
export PORT_INNER_GAP = 3.0
# Room between the west edge and the west macros for the register, reset and
# scan pins to reach the middle: 102 pins beside the north groups on M3 and M5.
export PORT_WEST_CHANNEL = 4.0
# Shorter rows beside a macro would need taps of their own for a few cells.
export PORT_MIN_ROW = 14.0
# Partition layers of the specification, clocks kept off the thin layers.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
# 16,257 flops in 16 chains is 1,017 a chain, within about 1,000 (plan, Scan).
export PORT_SCAN_CHAINS = 16
export PORT_SCAN_MAX_CHAIN = 1024

# placement and repair
# Cells fill about 53% of the free area after repair. The lower target leaves
# the routability pass room to spread the crowded queue logic.
export PLACE_DENSITY = 0.58
export SETUP_SLACK_MARGIN = 0

# routing
# The global router gets 30 rip-up rounds. With none, its first pass left an
# overflow of 6,892 on M3 and M5 (commit 6891004), from which four rounds of
# detailed routing took 2 h 51 min and 47.5 GB and left 12,175 violations.
# The same tree routed to no overflow in four rip-up rounds (run record
# "rcm_port global route with rip-up rounds").
# From that clean global route, four rounds of detailed routing took 3 h 12 min
# on ten threads (peak 44.6 GB) and left 1,611 violations, most of them
# cleared by the fourth round. Rounds after the fourth reroute only the
# windows that hold violations. The router is held to twelve rounds, so that
# a route that does not converge ends with its violations reported rather
# than running for hours. Antenna repair, which would route again, stays off:
# the kit's technology LEF has no antenna rules.
export PORT_GRT_ROUNDS = 30
export PORT_ROUTE_ROUNDS = 12
export PORT_ANTENNA_REPAIR = 0
