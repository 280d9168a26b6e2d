# ============================================================================
# latency.mk
# Issue to key row latency check at RTL
# ============================================================================

.PHONY: latency latency-fault

latency_build  = build/latency
latency_binary = $(latency_build)/obj/attn_tb
latency_files  = rtl/attn_pkg.sv \
                 $(wildcard rtl/common/*.sv rtl/scorer/*.sv rtl/slice/*.sv rtl/top/*.sv) \
                 $(wildcard tb/macros/*.sv) \
                 model/attn_model_pkg.sv \
                 tb/attn_tb.sv \
                 tb/attn_latency_probe.sv

# Top testbench with the probe bound into the partitions
# The C++ is compiled at -O0, because the bench's largest file takes over two
# minutes at the default optimization and a run lasts under a second. This
# build also checks query beat 4 at the scorer's port, which the sign-off
# bench cannot reach, since it runs on flat netlists too.
$(latency_binary): $(latency_files)
	mkdir -p $(latency_build)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+SCORER_QUERY_CHECK \
	  --top-module attn_tb --Mdir $(latency_build)/obj -o attn_tb -j 4 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(latency_files) > $(latency_build)/build.log 2>&1 || { tail -40 $(latency_build)/build.log; exit 1; }

# Workload and one random run against the specification's limit
latency: $(latency_binary)
	$(latency_binary) +test=workload 2>&1 | tee $(latency_build)/workload.log | grep -E "^(LATENCY|BENCH)"
	grep -q "^LATENCY PASS" $(latency_build)/workload.log
	grep -q "^BENCH PASS" $(latency_build)/workload.log
	grep -E "^INFO [1-9][0-9]* query beats 4 checked at the scorer's port" $(latency_build)/workload.log
	$(latency_binary) +test=random +seed=1 2>&1 | tee $(latency_build)/random.log | grep -E "^(LATENCY|BENCH)"
	grep -q "^LATENCY PASS" $(latency_build)/random.log
	grep -q "^BENCH PASS" $(latency_build)/random.log
	grep -E "^INFO [1-9][0-9]* query beats 4 checked at the scorer's port" $(latency_build)/random.log

# The same check at a limit below the planned latency must fail
# The probe's verdict comes from a final block, and a Verilator binary exits
# with 0 after its final blocks whatever they report, so the log is read.
latency-fault: $(latency_binary)
	$(latency_binary) +test=workload +issue_latency_limit=3 > $(latency_build)/fault.log 2>&1
	grep -q "^LATENCY FAIL" $(latency_build)/fault.log
	! grep -q "^LATENCY PASS" $(latency_build)/fault.log
	@echo "latency check fails at a limit of 3 cycles, as it must"
