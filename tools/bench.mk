# Testbench targets

BENCH_BUILD ?= build/bench
BENCH_RUN ?= +test=workload
BENCH_LANES ?= 3 4 5 6

.PHONY: bench bench-all bench-lanes bench-verilator

# One run, named by its plusargs
bench:
	python3 tools/bench.py --build $(BENCH_BUILD) --run "$(BENCH_RUN)"

# Every run of design.json
bench-all:
	python3 tools/bench.py --build $(BENCH_BUILD)

# Every run at each LANES value, on copies of the RTL
bench-lanes:
	status=0; \
	for lanes in $(BENCH_LANES); do \
	  python3 tools/bench.py --build $(BENCH_BUILD) --lanes $$lanes || status=1; \
	done; \
	exit $$status

# Every run in Verilator, as the sign-off command runs them
bench-verilator:
	python3 tools/bench.py --build $(BENCH_BUILD) --simulator verilator
