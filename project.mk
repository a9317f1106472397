# Project checks: reference model, schedule, bench and the CI sequence

PYTHON ?= python3
SCHED_BUILD := build/schedule

.PHONY: model-check schedule-check schedule-solve cases bench-top bench-tile mutants-top mutants-tile ci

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

# From RTL freeze on, the benches' coverage runs with them.
bench-top:
	signoff run signoff/tagger.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/ci_top

bench-tile:
	signoff run signoff/tagger_tile.toml -j $(THREADS) --only lock,design,bench,coverage --out build/signoff/ci_tile

mutants-top:
	signoff run signoff/tagger.toml -j $(THREADS) --only mutants --out build/signoff/ci_mutants

mutants-tile:
	signoff run signoff/tagger_tile.toml -j $(THREADS) --only mutants --out build/signoff/ci_mutants_tile

# Two groups side by side: the flow with the top's mutants, and the model,
# schedule, benches with coverage and the tile's mutants. The top's
# floorplan and placement are checked against the placed tile's views.
ci:
	@TOP_TILE_VIEWS=placed scripts/run_steps.sh tile-check tile-eqcheck tile-early top-check top-early mutants-top + \
	  model-check schedule-check bench-top bench-tile mutants-tile
