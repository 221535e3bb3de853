PORT_TB_BUILD := build/port_tb
PORT_RECORD_JOBS ?= 4
PORT_BENCH_THREADS ?= 3
PORT_BENCH_RUNS := workload offsets seed fresh nodelim resets ahb time reports hold directed_reports directed_seeds

.PHONY: port-vectors port-record port-directed port-bench

# the top's runs again in the simulator, all or those named in PORT_RUNS (make port-record PORT_RUNS="fresh resets")
port-record:
	$(PYTHON) tb/port/record_port.py --simulator '$(SIM_NETLIST_RUN)' --work $(PORT_TB_BUILD)/record \
	  --jobs $(PORT_RECORD_JOBS) $(PORT_RUNS)

# PORT_SEED_READY_EDGES replaces the interface's bound on a seed that waits on a report (3 core edges)
port-directed:
	$(PYTHON) tb/port/gen_directed.py $(if $(PORT_SEED_READY_EDGES),--seed-ready-edges $(PORT_SEED_READY_EDGES))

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
