# The project's own measurements beside sign-off, one line each

OWN_BUILD := build/own
OWN_LOGS := $(OWN_BUILD)/logs
OWN_THREADS ?= 2
OWN_RESULTS := $(OWN_BUILD)/results.txt
OWN_CHECK = python3 scripts/own_check.py --results $(OWN_RESULTS)
OWN_CELL_LEFS := $(foreach vt,L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Layouts: the routed one of each level once it exists, else the placed one
OWN_TILE_STAGE := $(if $(wildcard $(TILE_BUILD)/6_final.odb),6_final,3_place)
OWN_TOP_STAGE := $(if $(wildcard $(TOP_BUILD)/7_eco.odb),7_eco,3_place)
OWN_TILE_SPEF := $(if $(filter 6_final,$(OWN_TILE_STAGE)),SPEF=$(TILE_BUILD)/6_final.spef)
OWN_TILE_NETLIST := $(OWN_BUILD)/tile_$(OWN_TILE_STAGE).v
OWN_TOP_NETLIST := $(OWN_BUILD)/top_$(OWN_TOP_STAGE).v

# The clock tree is read from the routed tile, else from the tree stage
OWN_TREE_STAGE := $(if $(wildcard $(TILE_BUILD)/6_final.odb),6_final,4_cts)
OWN_TREE_SPEF := $(if $(filter 6_final,$(OWN_TREE_STAGE)),SPEF=$(TILE_BUILD)/6_final.spef)

OWN_TILE_ENV := FLOW_DIR=flow SDC_FILE=$(TILE_SDC)

# Scan shift at both levels
OWN_SCAN_TILE = DATABASE=$(TILE_BUILD)/$(OWN_TILE_STAGE).odb NETLIST_OUT=$(OWN_TILE_NETLIST) \
  $(LAYOUT) scripts/write_netlist.tcl && \
  python3 scripts/scan_shift.py --top $(TILE) --netlist $(OWN_TILE_NETLIST) --chains $(TILE_BUILD)/scan_chains.txt \
  --clock clk --build $(OWN_BUILD)/scan_tile --threads $(OWN_THREADS)

# At the top, chains 0 to 7 each run through two tiles' four chains. The
# tiles go in as the scan cones of their own netlist, so that the build
# holds one tile's flops and tree rather than all of its logic 16 times.
OWN_SCAN_TOP = DATABASE=$(TILE_BUILD)/$(OWN_TILE_STAGE).odb NETLIST_OUT=$(OWN_TILE_NETLIST) \
  $(LAYOUT) scripts/write_netlist.tcl && \
  DATABASE=$(TOP_BUILD)/$(OWN_TOP_STAGE).odb NETLIST_OUT=$(OWN_TOP_NETLIST) $(LAYOUT) scripts/write_netlist.tcl && \
  python3 scripts/scan_shift.py --top $(TOP) --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_TILE_NETLIST) \
  --model tb/models/fakeram7_64x256.sv --chains $(TOP_BUILD)/scan_chains.txt \
  --cone $(TILE) --inner-chains $(TILE_BUILD)/scan_chains.txt --tiles-per-chain 2 --through 8 \
  --clock clk --clock cfg_clk --build $(OWN_BUILD)/scan_top --threads $(OWN_THREADS)

OWN_RESET = python3 scripts/reset_x.py --simulator "$(SIMULATE)" --design $(TOP_JSON) \
  --model tb/models/fakeram7_64x256.sv --model tb/cells/icg_model.sv --build $(OWN_BUILD)/reset_x

OWN_SLVT_TILE = python3 scripts/slvt_share.py --def $(TILE_BUILD)/$(OWN_TILE_STAGE).def $(OWN_CELL_LEFS) \
  --settings flow/tile/settings.tcl
OWN_SLVT_TOP = python3 scripts/slvt_share.py --def $(TOP_BUILD)/$(OWN_TOP_STAGE).def $(OWN_CELL_LEFS) \
  --settings flow/tile/settings.tcl

# Register timing dumps for the stage table and the cloning record
OWN_STAGE_SLACK = $(OWN_TILE_ENV) $(OWN_TILE_SPEF) DATABASE=$(TILE_BUILD)/$(OWN_TILE_STAGE).odb \
  OUT=$(OWN_BUILD)/tile_$(OWN_TILE_STAGE)_registers.txt GATES=$(OWN_BUILD)/tile_$(OWN_TILE_STAGE)_gates.txt \
  $(LAYOUT) scripts/register_timing.tcl && \
  python3 scripts/stage_slack.py --registers $(OWN_BUILD)/tile_$(OWN_TILE_STAGE)_registers.txt \
  --gates $(OWN_BUILD)/tile_$(OWN_TILE_STAGE)_gates.txt --stages doc/stages.rst

# The cloning record of both levels, written beside the own results so that
# the committed record is only replaced by make cloning-record
OWN_CLONES = $(MAKE) --no-print-directory cloning-record THREADS=$(OWN_THREADS) \
  RECORDS_BUILD=$(OWN_BUILD)/records CLONING_RECORD=$(OWN_BUILD)/cloning-record.rst

OWN_TREE = $(OWN_TILE_ENV) $(OWN_TREE_SPEF) DATABASE=$(TILE_BUILD)/$(OWN_TREE_STAGE).odb \
  CTS_OPTIONS="$(CTS_OPTIONS)" CTS_SCRIPT=flow/tile/cts.tcl $(LAYOUT) scripts/clock_tree.tcl

# Flat timing of the routed top with its 16 routed tiles: both netlists
# linked, the tile's parasitics read at each tile's instance path, setup
# at SS and hold at SS and FF, in both modes
FLAT_BUILD := $(OWN_BUILD)/flat
FLAT_NETLISTS = test -f $(TOP_BUILD)/7_eco.odb -a -f $(TILE_BUILD)/6_final.odb && \
  DATABASE=$(TILE_BUILD)/6_final.odb NETLIST_OUT=$(FLAT_BUILD)/tile.v $(LAYOUT) scripts/write_netlist.tcl && \
  DATABASE=$(TOP_BUILD)/7_eco.odb NETLIST_OUT=$(FLAT_BUILD)/top.v $(LAYOUT) scripts/write_netlist.tcl
FLAT_ENV = TOP_NETLIST=$(FLAT_BUILD)/top.v TILE_NETLIST=$(FLAT_BUILD)/tile.v TOP_SPEF=$(TOP_BUILD)/7_eco.spef \
  TILE_SPEF=$(TILE_BUILD)/6_final.spef TILE_PREFIX=u_tile_
OWN_FLAT = $(FLAT_ENV) SDC_FILE=$$sdc OUT=$(FLAT_BUILD)/$${corner}_$${mode}.rpt $(LAYOUT) scripts/flat_timing.tcl

# Static drop of the top's grid with each tile's current spread along its
# supply stripes, at the recorded powers of the sign-off runs; it stands
# in for the sign-off analysis, which takes a tile's current at the middle
# of each stripe. The supply is the nominal voltage of the kit's LVT and
# SLVT Liberty at the power corner of the top's sign-off configuration.
OWN_GRID = python3 scripts/grid_budget.py --floorplan $(TOP_BUILD)/logs/2_floorplan.log \
  --record runs/signoff.csv --config signoff/tagger.toml \
  --liberty "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*LVT_{corner}_nldm_*.lib*" --limit-pct 2

# Floorplan checks of each level, on the layouts as they stand
OWN_FLOORPLAN_TILE = $(MAKE) --no-print-directory -o tile-place tile-check
OWN_FLOORPLAN_TOP = $(MAKE) --no-print-directory -o top-place top-check

.PHONY: signoff-own

# Every check runs, whatever the one before it gave.
signoff-own: override THREADS = $(OWN_THREADS)
signoff-own:
	@mkdir -p $(OWN_LOGS) && rm -f $(OWN_RESULTS)
	@$(OWN_CHECK) --name "scan shift, tile" --figure '^scan shift' --log $(OWN_LOGS)/scan_tile.log '$(OWN_SCAN_TILE)'; \
	$(OWN_CHECK) --name "scan shift, top" --figure '^scan shift' --log $(OWN_LOGS)/scan_top.log '$(OWN_SCAN_TOP)'; \
	$(OWN_CHECK) --name "reset from X" --figure '^reset from X' --log $(OWN_LOGS)/reset_x.log '$(OWN_RESET)'; \
	$(OWN_CHECK) --name "equivalence, top" --figure 'Verdict: ' --log $(OWN_LOGS)/eqcheck_top.log \
	  '$(MAKE) --no-print-directory -o top-place top-eqcheck THREADS=$(OWN_THREADS)'; \
	$(OWN_CHECK) --name "mutant proof, tile_pair.sv:385" --figure '^mutant proof, ' --log $(OWN_LOGS)/mutant_proof.log \
	  '$(MAKE) --no-print-directory mutant-proof THREADS=$(OWN_THREADS)'; \
	for run in $(BENCH_OWN_RUNS); do \
	  $(OWN_CHECK) --name "bench $$run" --figure '^[0-9]+ jets started' --log $(OWN_LOGS)/bench_$$run.log \
	    "$(MAKE) --no-print-directory bench-$$run"; \
	done; \
	$(OWN_CHECK) --name "SLVT share, tile" --figure 'SLVT' --log $(OWN_LOGS)/slvt_tile.log '$(OWN_SLVT_TILE)'; \
	$(OWN_CHECK) --name "SLVT share, top" --figure 'SLVT' --log $(OWN_LOGS)/slvt_top.log '$(OWN_SLVT_TOP)'; \
	$(OWN_CHECK) --name "stage slack, tile" --figure '^stage slack' --log $(OWN_LOGS)/stage_slack.log '$(OWN_STAGE_SLACK)'; \
	$(OWN_CHECK) --name "cloning record, tile" --figure '^cloning record' --log $(OWN_LOGS)/cloning.log '$(OWN_CLONES)'; \
	for corner in SS TT FF; do \
	  CORNER=$$corner $(OWN_CHECK) --name "clock tree $$corner, tile" --figure '^clock tree' \
	    --log $(OWN_LOGS)/clock_tree_$$corner.log '$(OWN_TREE)'; \
	done; \
	mkdir -p $(FLAT_BUILD) && rm -f $(FLAT_BUILD)/*.v; \
	$(OWN_CHECK) --name "flat netlists" --figure '^wrote' --log $(OWN_LOGS)/flat_netlists.log '$(FLAT_NETLISTS)'; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(TOP_SDC); else sdc=$(TOP_SHIFT_SDC); fi; \
	    corner=$$corner mode=$$mode sdc=$$sdc CORNER=$$corner MODE=$$mode $(OWN_CHECK) --name "flat timing $$corner $$mode" \
	      --figure '^flat' --log $(OWN_LOGS)/flat_$${corner}_$${mode}.log '$(OWN_FLAT)'; \
	  done; \
	done; \
	$(OWN_CHECK) --name "grid budget, top" --figure '^(VDD|VSS|grid budget)' --log $(OWN_LOGS)/grid_budget.log '$(OWN_GRID)'; \
	$(OWN_CHECK) --name "floorplan, tile" --figure '^(utilization|die|floorplan check)' \
	  --log $(OWN_LOGS)/floorplan_tile.log '$(OWN_FLOORPLAN_TILE)'; \
	$(OWN_CHECK) --name "floorplan, top" --figure '^(die|channels|FAIL|floorplan check)' \
	  --log $(OWN_LOGS)/floorplan_top.log '$(OWN_FLOORPLAN_TOP)'; \
	$(OWN_CHECK) --summary

# Both levels from the checkout to GDS, the sign-off command on the tile,
# then on the top with the own measurements beside it, then the pictures.
# The top's levels check and its power read the tile's finished run (each
# tile counts at that run's power), so the two runs cannot overlap: run
# side by side, the top's run failed its levels check. Each step runs
# whatever the one before it gave, and the target fails if any step failed
# or a verdict is not PASS. The own measurements take OWN_THREADS beside
# the top's run.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv, and
# --release applies the release bars.
SIGNOFF_ARGS ?=
TILE_SIGNOFF_THREADS ?= 15
TOP_SIGNOFF_THREADS ?= $(THREADS)

.PHONY: signoff
signoff:
	@status=0; rm -f build/signoff_own.status; \
	$(MAKE) --no-print-directory tile-gds tile-final-views top-gds || status=1; \
	signoff run signoff/tagger_tile.toml -j $(TILE_SIGNOFF_THREADS) $(SIGNOFF_ARGS) > build/signoff_tagger_tile.log 2>&1; \
	( $(MAKE) --no-print-directory signoff-own > build/signoff_own.log 2>&1; echo $$? > build/signoff_own.status ) & \
	signoff run signoff/tagger.toml -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_ARGS) > build/signoff_tagger.log 2>&1; \
	wait; \
	cat build/signoff_tagger_tile.log build/signoff_own.log build/signoff_tagger.log; \
	tail -1 build/signoff_tagger_tile.log | grep -q "^SIGNOFF PASS" || status=1; \
	tail -1 build/signoff_tagger.log | grep -q "^SIGNOFF PASS" || status=1; \
	grep -qx 0 build/signoff_own.status || status=1; \
	$(MAKE) --no-print-directory pictures-routed || status=1; \
	exit $$status
