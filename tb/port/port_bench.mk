PORT_TB_BUILD := build/port_tb
PORT_RECORD_JOBS ?= 4
PORT_BENCH_THREADS ?= 3
PORT_BENCH_RUNS := workload offsets seed fresh nodelim resets ahb time reports hold directed_reports directed_seeds

.PHONY: port-vectors port-record port-directed port-bench

# the top's runs again in the simulator, all or those named in PORT_RUNS (make port-record PORT_RUNS="fresh resets")
port-record:
	$(PYTHON) tb/port/record_port.py --simulator '$(SIM_NETLIST_RUN)' --work $(PORT_TB_BUILD)/record \
	  --jobs $(PORT_RECORD_JOBS) $(PORT_RUNS)

port-directed:
	$(PYTHON) tb/port/gen_directed.py

port-vectors: port-record port-directed

# every run in Verilator, as the sign-off builds it, outside the sign-off
port-bench:
	@mkdir -p $(PORT_TB_BUILD)
	verilator --binary --timing -j $(PORT_BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal --top-module bmrx_port_tb \
	  -Mdir $(PORT_TB_BUILD)/obj rtl/bmrx_pkg.sv rtl/common/*.sv rtl/models/*.sv rtl/port/*.sv rtl/bmrx_port.sv \
	  tb/models/*.sv tb/port/bmrx_port_tb.sv > $(PORT_TB_BUILD)/build.log
	@failed=0; for run in $(PORT_BENCH_RUNS); do \
	  result=$$($(PORT_TB_BUILD)/obj/Vbmrx_port_tb +test=$$run +period_ns=0.709 | grep -E '^BENCH (PASS|FAIL)' | tail -n 1); \
	  printf '%-18s %s\n' $$run "$${result:-no result}"; test "$$result" = "BENCH PASS" || failed=1; \
	done; exit $$failed

# crossing runs, with tb/port/xing/bmrx_sync.sv in place of the RTL's synchronizer: each directed run at 13 phases of
# clk_core with the seed transfer's acknowledge and allow at 50 and 350 ps, then PORT_XING_DRAWS draws of every delay,
# each at the next phase
PORT_XING_RUNS := directed_xing directed_reports directed_seeds
PORT_XING_DRAWS ?= 65
PORT_XING_SOURCES = rtl/bmrx_pkg.sv $(filter-out rtl/common/bmrx_sync.sv,$(wildcard rtl/common/*.sv)) \
  tb/port/xing/bmrx_sync.sv rtl/models/*.sv rtl/port/*.sv rtl/bmrx_port.sv tb/models/*.sv tb/port/bmrx_port_tb.sv

.PHONY: port-xing

port-xing:
	@mkdir -p $(PORT_TB_BUILD)
	verilator --binary --timing -j $(PORT_BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal --top-module bmrx_port_tb \
	  -Mdir $(PORT_TB_BUILD)/xing $(PORT_XING_SOURCES) > $(PORT_TB_BUILD)/xing_build.log
	@failed=0; for run in $(PORT_XING_RUNS); do \
	  fixed=0; drawn=0; \
	  for phase in $$(seq 0 12); do \
	    $(PORT_TB_BUILD)/xing/Vbmrx_port_tb +test=$$run +period_ns=0.709 +core_shift_ps=$$(( phase * 709 / 13 )) \
	      +xing_ps_u_seed_xfer.u_ack_sync=50 +xing_ps_u_seed_xfer.u_allow_sync=350 > $(PORT_TB_BUILD)/xing_$$run.log; \
	    grep -q '^BENCH PASS' $(PORT_TB_BUILD)/xing_$$run.log || { fixed=$$(( fixed + 1 )); \
	      test $$fixed = 1 && grep -m 1 '^ERROR' $(PORT_TB_BUILD)/xing_$$run.log; }; \
	  done; \
	  for draw in $$(seq 1 $(PORT_XING_DRAWS)); do \
	    $(PORT_TB_BUILD)/xing/Vbmrx_port_tb +test=$$run +period_ns=0.709 +core_shift_ps=$$(( draw % 13 * 709 / 13 )) \
	      +xing_seed=$$draw > $(PORT_TB_BUILD)/xing_$$run.log; \
	    grep -q '^BENCH PASS' $(PORT_TB_BUILD)/xing_$$run.log || drawn=$$(( drawn + 1 )); \
	  done; \
	  printf '%-18s 50 and 350 ps: %s of 13 phases failed, drawn delays: %s of %s failed\n' \
	    $$run $$fixed $$drawn $(PORT_XING_DRAWS); \
	  test $$(( fixed + drawn )) = 0 || failed=1; \
	done; exit $$failed
