SCAN_DIR := build/scan
SCAN_THREADS ?= 2
SCAN_SHIFT := python3 scripts/scan_shift.py --threads $(SCAN_THREADS)
SCAN_PORT_CHAINS := $(PORT_REPORTS)/scan_chains.txt
# The top's tree stage stitches its chains again by clock leaf, unless
# TOP_SCAN_RESTITCH=0 keeps those of placement.
ifeq ($(TOP_SCAN_RESTITCH),0)
SCAN_TOP_ODB := $(TOP_BUILD)/3_1_global_place.odb
SCAN_TOP_CHAINS := $(TOP_BUILD)/logs/global_place.log
else
SCAN_TOP_ODB := $(TOP_BUILD)/4_1_cts.odb
SCAN_TOP_CHAINS := $(TOP_BUILD)/logs/cts.log
endif

.PHONY: check-scan-port check-scan-port-fails check-scan-top

# every partition chain shifted in the netlist of the stitched placement
check-scan-port: $(PORT_GPL_ODB)
	mkdir -p $(SCAN_DIR)
	$(SCAN_SHIFT) $(PORT_GPL_ODB) $(SCAN_PORT_CHAINS) $(SCAN_DIR)/rcm_port \
	  2>&1 | tee $(SCAN_DIR)/rcm_port.log

# a cut scan input, which the trace must catch, and a flop without scan
# enable, which only the simulation can catch
check-scan-port-fails: $(PORT_GPL_ODB)
	mkdir -p $(SCAN_DIR)
	if $(SCAN_SHIFT) $(PORT_GPL_ODB) $(SCAN_PORT_CHAINS) $(SCAN_DIR)/rcm_port_open \
	  --case tests/cases/scan_input_open.sed > $(SCAN_DIR)/rcm_port_open.log 2>&1; then \
	  echo "scan check passed a chain with a cut scan input"; exit 1; \
	fi
	grep '^SCAN FAIL: chain .* reaches nothing' $(SCAN_DIR)/rcm_port_open.log
	if $(SCAN_SHIFT) $(PORT_GPL_ODB) $(SCAN_PORT_CHAINS) $(SCAN_DIR)/rcm_port_fails \
	  --case tests/cases/scan_enable_tied_low.sed > $(SCAN_DIR)/rcm_port_fails.log 2>&1; then \
	  echo "scan check passed a flop whose scan enable is tied low"; exit 1; \
	fi
	grep '^SCAN FAIL chain' $(SCAN_DIR)/rcm_port_fails.log

# the top chains 128 to 191, with the partitions left empty
check-scan-top: $(SCAN_TOP_ODB)
	mkdir -p $(SCAN_DIR)
	$(SCAN_SHIFT) $(SCAN_TOP_ODB) $(SCAN_TOP_CHAINS) $(SCAN_DIR)/rcm_top \
	  --testbench tb/rcm_top_scan_tb.v --stub rcm_port 2>&1 | tee $(SCAN_DIR)/rcm_top.log
