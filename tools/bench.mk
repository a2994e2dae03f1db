# Bench sweeps: noise hits and context counts

BENCH_SIMULATOR ?= poppy
BENCH_THREADS ?= 4
BENCH_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: bench-noise bench-contexts

# The sustained workload with noise hits, at each count of NOISE_HITS
bench-noise:
	BENCH_SIMULATOR=$(BENCH_SIMULATOR) BENCH_THREADS=$(BENCH_THREADS) BENCH_SEEDS="$(BENCH_SEEDS)" \
		BENCH_DIR=$(or $(BUILD),build)/h2/bench tools/bench_sweep.sh noise

# The sustained workload at each count of CONTEXT_COUNTS, from a copy of the package
bench-contexts:
	BENCH_SIMULATOR=$(BENCH_SIMULATOR) BENCH_THREADS=$(BENCH_THREADS) BENCH_SEEDS="$(BENCH_SEEDS)" \
		BENCH_DIR=$(or $(BUILD),build)/h2/bench tools/bench_sweep.sh contexts

.PHONY: bench-four-state

# Every run of the design file in four states
bench-four-state:
	BENCH_THREADS=$(BENCH_THREADS) BENCH_DIR=$(or $(BUILD),build)/bench4 tools/bench_four_state.sh
