# Testbench targets

BENCH_BUILD ?= build/bench
BENCH_RUN ?= +test=workload
BENCH_LANES ?= 3 4 5 6
BENCH_SWATH_BOUND ?=

.PHONY: bench bench-all bench-lanes bench-verilator stave-take stave-take-bad-input \
  gate-enables gate-enables-bad-input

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

# Stave take check on every run
# The check binds into the bench, which the sign-off's bench runs must not
# do, so it runs here with the bench's own runs.
STAVE_TAKE_CHECK := tb/stave_take_checks.sv

stave-take:
	python3 tools/bench.py --build $(BENCH_BUILD)/stave_take --extra $(STAVE_TAKE_CHECK)

stave-take-bad-input:
	python3 tests/cases/stave_take/bad_input.py --build $(BENCH_BUILD)/stave_take_bad_input

# Gate enable check on every run
# It binds into every clock_gate, so it stays out of design.json like the
# stave take check. Only a four-state simulator can see an unknown enable.
GATE_ENABLE_CHECK := tb/gate_enable_checks.sv

gate-enables:
	python3 tools/bench.py --build $(BENCH_BUILD)/gate_enables --extra $(GATE_ENABLE_CHECK)

gate-enables-bad-input:
	python3 tests/cases/gate_enables/bad_input.py --build $(BENCH_BUILD)/gate_enables_bad_input
