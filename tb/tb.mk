TB_BUILD := build/tb
TB_JOBS := 3
TB_PERIOD_NS := 0.943
TB_VERILATOR := verilator --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style

TB_MODELS := models/fakeregfile_64x64.sv models/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv
TB_REFERENCE := model/ref/rcm_ref_pkg.sv tb/rcm_tb_pkg.sv

# design files from the design description once it exists
tb_design_files = $(if $(wildcard designs/$(1).json),$(shell jq -r '.files[]' designs/$(1).json),$(2))

TB_PORT_RTL := $(call tb_design_files,rcm_port,rtl/rcm_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/port/*.sv))
TB_TOP_RTL := $(call tb_design_files,rcm_top,rtl/rcm_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/port/*.sv) $(wildcard rtl/top/*.sv))

# runs, with ':' between the plusargs of one run
TB_PORT_RUNS := test=workload test=latency test=bank_full test=snoop_order test=overrun test=chunks \
  test=core_reset test=registers test=reenable test=backpressure test=third_entry test=random:seed=7
TB_TOP_RUNS := test=workload test=random test=stalls:seed=3 test=class_block test=overrun test=resets \
  test=reset_min:seed=5 test=registers test=reenable test=ring test=snoop_wait test=snoop_turn

TB_PORT_BIN := $(TB_BUILD)/rcm_port/rcm_port_tb
TB_TOP_BIN := $(TB_BUILD)/rcm_top/rcm_top_tb

$(TB_PORT_BIN): $(TB_PORT_RTL) $(TB_MODELS) $(TB_REFERENCE) tb/rcm_port_tb.sv
	mkdir -p $(TB_BUILD)/rcm_port
	$(TB_VERILATOR) --top-module rcm_port_tb -Mdir $(TB_BUILD)/rcm_port -o rcm_port_tb \
	  $(TB_PORT_RTL) $(filter-out $(TB_PORT_RTL),$(TB_MODELS)) $(TB_REFERENCE) tb/rcm_port_tb.sv \
	  > $(TB_BUILD)/rcm_port/build.log 2>&1 || { tail -40 $(TB_BUILD)/rcm_port/build.log; exit 1; }

$(TB_TOP_BIN): $(TB_TOP_RTL) $(TB_MODELS) $(TB_REFERENCE) tb/rcm_top_tb.sv
	mkdir -p $(TB_BUILD)/rcm_top
	$(TB_VERILATOR) --top-module rcm_top_tb -Mdir $(TB_BUILD)/rcm_top -o rcm_top_tb \
	  $(TB_TOP_RTL) $(filter-out $(TB_TOP_RTL),$(TB_MODELS)) $(TB_REFERENCE) tb/rcm_top_tb.sv \
	  > $(TB_BUILD)/rcm_top/build.log 2>&1 || { tail -40 $(TB_BUILD)/rcm_top/build.log; exit 1; }

# every run, each needing BENCH PASS as its last line
define tb_run_all
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(2); do \
	  args="+$${run//:/ +} +period_ns=$(TB_PERIOD_NS)"; \
	  log=$(TB_BUILD)/$(1)/$${run//[:=]/_}.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(3) $$args > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-22s %-5s %6.2f s  %s\n' "$$run" $$verdict $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %6.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed
endef

.PHONY: bench-port bench-top
bench-port: $(TB_PORT_BIN)
	$(call tb_run_all,rcm_port,$(TB_PORT_RUNS),$(TB_PORT_BIN))

bench-top: $(TB_TOP_BIN)
	$(call tb_run_all,rcm_top,$(TB_TOP_RUNS),$(TB_TOP_BIN))
