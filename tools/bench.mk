# Testbench targets

BENCH_BUILD ?= build/bench
BENCH_RUN ?= +test=workload
BENCH_LANES ?= 3 4 5 6
BENCH_SWATH_BOUND ?=

.PHONY: bench bench-all bench-lanes bench-verilator

# One run, named by its plusargs
bench:
	python3 tools/bench.py --build $(BENCH_BUILD) --run "$(BENCH_RUN)"

# Every run of design.json
bench-all:
	python3 tools/bench.py --build $(BENCH_BUILD)

# Every run at each LANES value, on copies of the RTL
# The workload's swath_cycles must stay within 16,384 / LANES + 256, or
# within BENCH_SWATH_BOUND where that is given.
bench-lanes:
	status=0; \
	for lanes in $(BENCH_LANES); do \
	  bound=$(if $(BENCH_SWATH_BOUND),$(BENCH_SWATH_BOUND),$$(python3 -c "print(16384 / $$lanes + 256)")); \
	  python3 tools/bench.py --build $(BENCH_BUILD) --lanes $$lanes --swath-bound $$bound || status=1; \
	done; \
	exit $$status

# Every run in Verilator, as the sign-off command runs them
bench-verilator:
	python3 tools/bench.py --build $(BENCH_BUILD) --simulator verilator
