# Mutant proof of the top's survivor at tile_pair.sv:385

MUTANT_BUILD := build/mutant_proof
MUTANT_BIT ?= 2
MUTANT_CONTROL_BIT ?= 12
MUTANT_BUDGET_S ?= 300
MUTANT_SDC := constraints/tile_pair.sdc
MUTANT_PACKAGES := rtl/tagger_sched_pkg.sv rtl/tagger_tables_pkg.sv rtl/tagger_clock_gate.sv
MUTANT_EDIT = python3 scripts/mutate_carry.py rtl/tile_pair.sv --line 385 --layer 0 --level 3 --node 2
MUTANT_PROVE = THREADS=$(THREADS) BUDGET_WALL_S=$(MUTANT_BUDGET_S) tools/mutant_proof.sh
MUTANT_LABEL := mutant proof, tile_pair.sv:385

# The sign-off cannot try the top's survivors for equivalence at this size,
# so this one is proved on the pair unit alone. The control copy has the
# same change at a bit where the row is always 1, and must differ.
.PHONY: mutant-proof
mutant-proof:
	@rm -rf $(MUTANT_BUILD) && mkdir -p $(MUTANT_BUILD)/synth
	@start=$$(date +%s); \
	$(MUTANT_EDIT) --bit $(MUTANT_BIT) -o $(MUTANT_BUILD)/mutant_rtl/tile_pair.sv && \
	$(MUTANT_EDIT) --bit $(MUTANT_CONTROL_BIT) -o $(MUTANT_BUILD)/control_rtl/tile_pair.sv || exit 1; \
	$(SYNTHESIZE) tile_pair $(MUTANT_BUILD)/synth $(MUTANT_SDC) $(THREADS) $(MUTANT_PACKAGES) rtl/tile_pair.sv \
	  > $(MUTANT_BUILD)/synth.log 2>&1 && \
	$(CHECK_SYNTH_LOG) $(MUTANT_BUILD)/synth.log && \
	grep -h "\\[FLOW-040\\]" $(MUTANT_BUILD)/synth.log || \
	  { echo "mutant proof: synthesis of the true tile_pair failed, see $(MUTANT_BUILD)/synth.log"; exit 1; }; \
	status=0; \
	$(MUTANT_PROVE) "$(MUTANT_LABEL) bit $(MUTANT_BIT)" equivalent $(MUTANT_BUILD)/mutant \
	  $(MUTANT_BUILD)/synth/stages $(MUTANT_BUILD)/synth/1_synth.v \
	  $(MUTANT_PACKAGES) $(MUTANT_BUILD)/mutant_rtl/tile_pair.sv || status=1; \
	$(MUTANT_PROVE) "$(MUTANT_LABEL) bit $(MUTANT_CONTROL_BIT), control" different $(MUTANT_BUILD)/control \
	  $(MUTANT_BUILD)/synth/stages $(MUTANT_BUILD)/synth/1_synth.v \
	  $(MUTANT_PACKAGES) $(MUTANT_BUILD)/control_rtl/tile_pair.sv || status=1; \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$status = 0 ]; then echo "mutant proof: passed in $$seconds s"; \
	else echo "mutant proof: FAIL, a verdict is not the required one ($$seconds s)"; exit 1; fi
