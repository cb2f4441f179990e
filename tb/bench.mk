# Top-level testbench targets

BENCH_BUILD ?= build/verif
BENCH_RUNS  ?= workload capacity trigger bist tap config range reset stale stale_edge sticky requests

.PHONY: bench bench-icarus cases taps6

bench:
	bash tb/run_bench.sh verilator $(BENCH_BUILD)/verilator tests/cases rtl $(BENCH_RUNS)

bench-icarus:
	bash tb/run_bench.sh icarus $(BENCH_BUILD)/icarus tests/cases rtl $(BENCH_RUNS)

cases:
	python3 model/check_model.py
	python3 model/gen_cases.py --out tests/cases

taps6:
	BENCH_BUILD=$(BENCH_BUILD) bash tests/test_taps6.sh
