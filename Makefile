SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

export TMPDIR := /tmp
export NUM_CORES ?= 6

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
LEVELS := rcm_port rcm_top

help:
	@echo "make ci            checks run on every landing"
	@echo "make bench-port    partition testbench, every run"
	@echo "make bench-top     top testbench, every run"
	@echo "make model         protocol models (outside CI)"
	@echo "make port-place    partition flow through detailed placement"
	@echo "make top-place     top flow through detailed placement"
	@echo "make signoff       every level to GDS, sign-off and the own checks (hours)"
	@echo "make handoff-rcm_port, handoff-rcm_top   hand-off views in build/handoff"

-include tb/tb.mk
-include model/model.mk
-include flow/rcm_port/port.mk
-include flow/rcm_top/top.mk
-include scripts/scan.mk

# function checks of both levels
function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff-ci/$*.function

early-rcm_port: port-gpl
	$(SIGNOFF) run signoff/rcm_port.toml -j $(SIGNOFF_JOBS) --early $(PORT_GPL_ODB)

early-rcm_top: top-synth
	$(SIGNOFF) run signoff/rcm_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_SYNTH_NETLIST)

# four-state reset check of the synthesized partition, and a start without reset that must fail it
check-four-state: port-synth
	scripts/four_state.sh $(PORT_RESULTS)/1_synth.v build/four_state/rcm_port

check-four-state-fails: port-synth
	if scripts/four_state.sh $(PORT_RESULTS)/1_synth.v build/four_state/rcm_port_no_reset \
	  tests/cases/four_state_no_reset.plusargs > /dev/null; then \
	  echo "four-state check passed a partition that was never reset"; exit 1; \
	fi

# flat timing across the hierarchy in OpenSTA (OpenROAD's read_verilog wants a
# technology), from the final netlists and parasitics of
# both levels' sign-off runs; FLAT_FROM=flow takes the flows' final netlists,
# the top's SPEF and the partition's hand-off SPEF instead (one set of RC rules
# serves both corners)
FLAT_DIR := build/flat_timing
FLAT_TOP ?= build/signoff/rcm_top
FLAT_PORT ?= build/signoff/rcm_port
FLAT_THREADS ?= 4
ifeq ($(FLAT_FROM),flow)
FLAT_FILES = FLAT_TOP_NETLIST=$(TOP_BUILD)/results/6_final.v FLAT_PORT_NETLIST=$(PORT_RESULTS)/6_final.v \
  FLAT_TOP_SPEF=$(TOP_BUILD)/results/6_final.spef FLAT_PORT_SPEF=$(HANDOFF)/rcm_port/rcm_port.spef
else
FLAT_FILES = FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_PORT_NETLIST=$(FLAT_PORT)/layout/final.v \
  FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$$corner.spef FLAT_PORT_SPEF=$(FLAT_PORT)/parasitics/$$corner.spef
endif

flat-timing: $(PORT_VARS)
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.log
	for mode in func shift; do \
	  for corner in slow fast; do \
	    SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_FILES) \
	      STAGE_VARS=$(PORT_VARS) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit \
	      scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$${corner}.log 2>&1; \
	    grep -q '^FLAT ' $(FLAT_DIR)/$${mode}_$${corner}.log || { tail -n 20 $(FLAT_DIR)/$${mode}_$${corner}.log; exit 1; }; \
	  done; \
	done
	grep -h '^FLAT ' $(FLAT_DIR)/*.log | tee $(FLAT_DIR)/summary.txt
	! grep -q '^FLAT FAIL' $(FLAT_DIR)/summary.txt

# hand-off views of each level from its final database: GDS, LEF, Liberty of
# each corner, netlist, SPEF and an SDC of each mode
HANDOFF := build/handoff
HANDOFF_RUN = STAGE_VARS=$(PORT_VARS) openroad -exit -no_init -threads 4
HANDOFF_MODES := func shift

# the variable that takes the driving cells out of a level's SDC for its views
HANDOFF_VIEW_rcm_port := PORT_VIEW=1
HANDOFF_VIEW_rcm_top := TOP_VIEW=1

handoff-rcm_port: $(PORT_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)/rcm_port
	for corner in slow typical fast; do \
	  $(HANDOFF_VIEW_rcm_port) HANDOFF_NAME=rcm_port HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/rcm_port \
	    HANDOFF_ODB=$(PORT_RESULTS)/6_final.odb HANDOFF_SDC=constraints/rcm_port.sdc HANDOFF_LIBS= \
	    $(HANDOFF_RUN) -log $(HANDOFF)/rcm_port/$$corner.log flow/common/handoff.tcl > /dev/null || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  SIGNOFF_MODE=$$mode HANDOFF_NAME=rcm_port HANDOFF_DIR=$(HANDOFF)/rcm_port \
	    HANDOFF_ODB=$(PORT_RESULTS)/6_final.odb HANDOFF_SDC=constraints/rcm_port.sdc HANDOFF_LIBS= \
	    $(HANDOFF_RUN) -log $(HANDOFF)/rcm_port/sdc_$$mode.log flow/common/handoff_sdc.tcl > /dev/null || exit 1; \
	done
	cp $(PORT_RESULTS)/6_final.gds $(HANDOFF)/rcm_port/rcm_port.gds

handoff-rcm_top: $(TOP_BUILD)/results/6_final.gds
	mkdir -p $(HANDOFF)/rcm_top
	for corner in slow typical fast; do \
	  $(HANDOFF_VIEW_rcm_top) HANDOFF_NAME=rcm_top HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/rcm_top \
	    HANDOFF_ODB=$(TOP_BUILD)/results/6_final.odb HANDOFF_SDC=constraints/rcm_top.sdc \
	    HANDOFF_LIBS=$(TOP_PORT_VIEWS)/rcm_port_$$corner.lib \
	    $(HANDOFF_RUN) -log $(HANDOFF)/rcm_top/$$corner.log flow/common/handoff.tcl > /dev/null || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  SIGNOFF_MODE=$$mode HANDOFF_NAME=rcm_top HANDOFF_DIR=$(HANDOFF)/rcm_top \
	    HANDOFF_ODB=$(TOP_BUILD)/results/6_final.odb HANDOFF_SDC=constraints/rcm_top.sdc \
	    HANDOFF_LIBS=$(TOP_PORT_VIEWS)/rcm_port_typical.lib \
	    $(HANDOFF_RUN) -log $(HANDOFF)/rcm_top/sdc_$$mode.log flow/common/handoff_sdc.tcl > /dev/null || exit 1; \
	done
	cp $(TOP_BUILD)/results/6_final.gds $(HANDOFF)/rcm_top/rcm_top.gds

# hand-off constraints of both levels, checked on the synthesized netlists, and
# a top SDC whose driving cells are not left out for the views, which must fail
HANDOFF_CHECK := build/check_handoff
HANDOFF_CHECK_RUN = STAGE_VARS=$(PORT_VARS) scripts/check_handoff_sdc.sh

check-handoff: port-synth top-synth $(TOP_STANDIN)/rcm_port_slow.lib
	$(HANDOFF_CHECK_RUN) rcm_port $(PORT_RESULTS)/1_synth.v constraints/rcm_port.sdc \
	  $(HANDOFF_VIEW_rcm_port) $(HANDOFF_CHECK)/rcm_port
	$(HANDOFF_CHECK_RUN) rcm_top $(TOP_NETLIST) constraints/rcm_top.sdc \
	  $(HANDOFF_VIEW_rcm_top) $(HANDOFF_CHECK)/rcm_top $(TOP_STANDIN)/rcm_port_slow.lib

check-handoff-fails: top-synth $(TOP_STANDIN)/rcm_port_slow.lib
	mkdir -p $(HANDOFF_CHECK)/rcm_top_driver
	sed -f tests/cases/handoff_view_driver.sed constraints/rcm_top.sdc > $(HANDOFF_CHECK)/rcm_top_driver/rcm_top.sdc
	if $(HANDOFF_CHECK_RUN) rcm_top $(TOP_NETLIST) $(HANDOFF_CHECK)/rcm_top_driver/rcm_top.sdc \
	  $(HANDOFF_VIEW_rcm_top) $(HANDOFF_CHECK)/rcm_top_driver $(TOP_STANDIN)/rcm_port_slow.lib; then \
	  echo "hand-off check passed a top SDC that keeps its drivers in the views"; exit 1; \
	fi

# Every level from a clean checkout to GDS, both sign-off runs and the
# project's own checks. A failing step does not stop the others, and the
# target fails at the end if any did.
signoff:
	rm -f build/signoff_failed
	$(MAKE) port-final || touch build/signoff_failed
	$(MAKE) port-abstract PORT_VIEW_SOURCE=6_final.odb || touch build/signoff_failed
	$(MAKE) top-route || touch build/signoff_failed
	$(SIGNOFF) run signoff/rcm_port.toml -j $(SIGNOFF_JOBS) || touch build/signoff_failed
	$(SIGNOFF) run signoff/rcm_top.toml -j $(SIGNOFF_JOBS) || touch build/signoff_failed
	$(MAKE) flat-timing || touch build/signoff_failed
	$(MAKE) check-floorplan check-four-state check-scan-port check-scan-top check-handoff || touch build/signoff_failed
	$(MAKE) handoff-rcm_port handoff-rcm_top || touch build/signoff_failed
	test ! -e build/signoff_failed

ci: $(addprefix function-,$(LEVELS)) early-rcm_port early-rcm_top check-floorplan check-floorplan-fails \
  check-four-state check-four-state-fails check-scan-port check-scan-port-fails check-handoff check-handoff-fails

.PHONY: help ci check-four-state check-four-state-fails flat-timing handoff-rcm_port handoff-rcm_top signoff \
  check-handoff check-handoff-fails
