# Jet tagger build: synthesis, layout and checks of each level

.DEFAULT_GOAL := help
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

# Content stamps
# A stage is skipped while its stamp holds the sha256 of its inputs and of
# the tools' versions. The stamp goes before the stage runs and is written
# again only when the stage succeeds, so a failed run is never taken as done.
inputs_hash = { sha256sum $(1) 2>&1; $(TOOL_VERSIONS); } | sha256sum | cut -c1-64
unchanged = test -f $(1) && test "$$(cat $(1))" = "$$($(call inputs_hash,$(2)))"
seal = $(call inputs_hash,$(2)) > $(1)

include flow/tile.mk
include flow/top.mk
include flow/signoff.mk
include flow/records.mk
include flow/handoff.mk
include project.mk
include tools/mutant_proof.mk

.PHONY: help
help:
	@echo "make tile-synth     synthesis of the tile"
	@echo "make tile-place     tile floorplan, scan and placement"
	@echo "make tile-check     floorplan and scan targets of the placed tile"
	@echo "make tile-early     early sign-off of the placed tile"
	@echo "make tile-eqcheck   equivalence of the tile's netlists with the RTL"
	@echo "make tile-views     the placed tile's abstract and timing models for the top"
	@echo "make top-synth      synthesis of the top, tiles and SRAM as black boxes"
	@echo "make top-place      top floorplan, scan and placement"
	@echo "make top-check      floorplan and scan targets of the placed top"
	@echo "make top-early      early sign-off of the placed top"
	@echo "make top-eqcheck    equivalence of the top's netlists with the RTL, tiles and SRAM as black boxes"
	@echo "make mutant-proof   equivalence of the top's surviving mutant at tile_pair.sv:385, with a control that must differ"
	@echo "make pictures       pictures of the placed tile and top"
	@echo "make tile-cts tile-route tile-gds tile-final-views"
	@echo "                    the tile's clock tree, route, GDS and routed views"
	@echo "make top-cts top-route top-gds"
	@echo "                    the top's clock tree, route and merged GDS"
	@echo "make signoff-own    the project's own measurements (scan flush, reset from X, top equivalence, mutant proof, long bench runs, SLVT, stage slack, cloning,"
	@echo "                    clock tree, flat timing of the top with its tiles, floorplans)"
	@echo "make bench-own      the bench's runs outside the sign-off list (saturation, resets in transfers)"
	@echo "make signoff        both levels to GDS, the sign-off command on each, the own measurements, pictures"
	@echo "make pictures-routed  pictures of the routed tile and top"
	@echo "make handoff        GDS, LEF, Liberty, netlist, SPEF and SDC of the routed tile and top in build/handoff"
	@echo "make ci             the checks that run on every landing"
