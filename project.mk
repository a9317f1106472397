# Project checks: reference model, schedule, bench and the CI sequence

PYTHON ?= python3
SCHED_BUILD := build/schedule

.PHONY: model-check schedule-check schedule-solve cases function-top function-tile ci

model-check:
	$(PYTHON) model/test_model.py

# The committed package, map and table must be what the generator writes
# from the committed solution, and the solution must pass the proof.
schedule-check:
	@mkdir -p $(SCHED_BUILD)
	$(PYTHON) sched/schedule.py --lanes 24 --solution sched/solution_24.json \
	  --package $(SCHED_BUILD)/tagger_sched_pkg.sv --map $(SCHED_BUILD)/sram_map.json \
	  --table $(SCHED_BUILD)/schedule.rst
	cmp $(SCHED_BUILD)/tagger_sched_pkg.sv rtl/tagger_sched_pkg.sv
	cmp $(SCHED_BUILD)/sram_map.json sched/sram_map.json
	cmp $(SCHED_BUILD)/schedule.rst doc/schedule.rst
	$(PYTHON) model/gen_tables.py --out $(SCHED_BUILD)/tagger_tables_pkg.sv
	cmp $(SCHED_BUILD)/tagger_tables_pkg.sv rtl/tagger_tables_pkg.sv

# Regenerates the schedule from the solver (needs the ortools package)
schedule-solve:
	cd sched && $(PYTHON) solve.py --lanes 24 --seconds 300 --workers $(THREADS) --out solution_24.json

cases:
	$(PYTHON) model/gen_tables.py
	$(PYTHON) model/gen_cases.py

# Function checks of each level in one sign-off run: the bench, its
# coverage (from RTL freeze on) and the mutants share the run's threads, and
# the bench and coverage are done while the mutated design is still built.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function-top:
	signoff run signoff/tagger.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/ci_top

function-tile:
	signoff run signoff/tagger_tile.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/ci_tile

# Bench runs outside the sign-off's list, which is kept under 40 s in all
# because gate-level simulation and the mutants repeat it: the DROPS
# counters up to saturation (Interface, Status registers; 436,880 clk
# cycles in Verilator, 433,880 in the simulator) and the resets in register
# transfers (Interface, Resets). The reset_core_xfer run prints 517,710
# cycles and takes about 40 s in Verilator, and each reset_both_xfer run
# prints 89,640. They run in the simulator, one target each, 13.7 s for the
# four with their compiles. The bench reports a failed check in its last
# line and not in its exit code, so that line decides.
BENCH_OWN_BUILD := build/bench_own
BENCH_OWN_RUNS := saturate reset_core_xfer reset_both_xfer reset_both_xfer_random
# The RTL and models are those of the reset run, followed by the bench.
BENCH_OWN_FILES = $(OWN_RESET) --list && \
  $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(TOP_JSON)"))["bench"]["files"]))'
bench_args_saturate := +test=saturate
bench_args_reset_core_xfer := +test=reset_core_xfer
bench_args_reset_both_xfer := +test=reset_both_xfer
bench_args_reset_both_xfer_random := $(SIMULATE_RANDOM_START) +test=reset_both_xfer +seed=2

.PHONY: bench-own $(addprefix bench-,$(BENCH_OWN_RUNS))
bench-own: $(addprefix bench-,$(BENCH_OWN_RUNS))

$(addprefix bench-,$(BENCH_OWN_RUNS)): bench-%:
	@mkdir -p $(BENCH_OWN_BUILD)/$*
	@{ $(BENCH_OWN_FILES); } > $(BENCH_OWN_BUILD)/$*/files.f
	@status=0; timeout 1800 $(SIMULATE) -f $(BENCH_OWN_BUILD)/$*/files.f --top tagger_tb $(bench_args_$*) \
	  > $(BENCH_OWN_BUILD)/$*/run.log 2>&1 || status=$$?; \
	grep -E '^(run |ERROR|FAIL|[0-9]+ jets|BENCH)' $(BENCH_OWN_BUILD)/$*/run.log; \
	test $$status = 0 || { echo "$* run: simulator exit $$status, see $(BENCH_OWN_BUILD)/$*/run.log"; exit 1; }; \
	test "$$(tail -1 $(BENCH_OWN_BUILD)/$*/run.log)" = "BENCH PASS" || { echo "$* run: no BENCH PASS"; exit 1; }

# CI_THREADS is the count for the whole of CI. The top's function run gets
# two thirds, because its mutant runs come last and set the length of CI.
# The flow keeps THREADS, the count that make signoff places with.
CI_THREADS ?= 15
CI_TILE_THREADS := $(shell echo $$(($(CI_THREADS) / 3)))
CI_TOP_THREADS := $(shell echo $$(($(CI_THREADS) - $(CI_TILE_THREADS))))

# Three groups side by side: the top's function checks; the model, schedule
# and the tile's function checks; the flow. The top's floorplan and
# placement are checked against the placed tile's views.
ci:
	@TOP_TILE_VIEWS=placed scripts/run_steps.sh THREADS=$(CI_TOP_THREADS) function-top + \
	  model-check schedule-check bench-own THREADS=$(CI_TILE_THREADS) function-tile + \
	  tile-check tile-eqcheck tile-early top-check top-early top-eqcheck
