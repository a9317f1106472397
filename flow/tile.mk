# Tile flow: synthesis, floorplan and placement

TILE := tagger_tile
TILE_BUILD := build/tile
TILE_LOGS := $(TILE_BUILD)/logs
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_SDC := constraints/tagger_tile.sdc
TILE_SHIFT_SDC := constraints/tagger_tile_shift.sdc
TILE_JSON := designs/tagger_tile.json

# RTL as the design file lists it, else the tile's files in rtl/
ifndef TILE_RTL
TILE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_JSON) 2>/dev/null)
ifeq ($(strip $(TILE_RTL)),)
TILE_RTL := $(wildcard rtl/tagger_sched_pkg.sv rtl/tagger_tables_pkg.sv) $(sort $(wildcard rtl/tile_*.sv)) \
            $(wildcard rtl/tagger_clock_gate.sv rtl/tagger_tile.sv)
endif
endif

TILE_MAKE := Makefile tools/tools.mk flow/tile.mk
TILE_COMMON := flow/common/setup.tcl flow/common/stage.tcl flow/tile/settings.tcl
TILE_LAYOUT_ENV := FLOW_DIR=flow BUILD_DIR=$(TILE_BUILD) REPORT_DIR=$(TILE_REPORTS) \
                   DESIGN=$(TILE) SDC_FILE=$(TILE_SDC) NETLIST=$(TILE_BUILD)/1_synth.v

TILE_SYNTH_IN := $(TILE_RTL) $(TILE_SDC) tools/synth.tcl $(TILE_MAKE)
TILE_FLOORPLAN_IN := $(TILE_BUILD)/1_synth.v $(TILE_SDC) $(TILE_COMMON) flow/tile/floorplan.tcl \
                     flow/tile/pins.tcl flow/tile/grid.tcl flow/common/scan_swap.tcl $(TILE_MAKE)
TILE_PLACE_IN := $(TILE_BUILD)/2_floorplan.odb $(TILE_SDC) $(TILE_COMMON) flow/tile/place.tcl \
                 flow/common/scan_stitch.tcl flow/common/report_timing.tcl $(TILE_MAKE)

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-early tile-eqcheck

tile-synth:
	@mkdir -p $(TILE_LOGS) $(TILE_REPORTS)
	@if $(call unchanged,$(TILE_BUILD)/1_synth.sha256,$(TILE_SYNTH_IN)); then echo "tile-synth: inputs unchanged"; else \
	  rm -f $(TILE_BUILD)/1_synth.sha256 && echo "tile-synth: $(words $(TILE_RTL)) RTL files" && \
	  rm -rf $(TILE_REPORTS)/synth && mkdir -p $(TILE_REPORTS)/synth && \
	  $(SYNTHESIZE) $(TILE) $(TILE_REPORTS)/synth $(TILE_SDC) $(THREADS) $(TILE_RTL) > $(TILE_LOGS)/1_synth.log 2>&1 && \
	  $(CHECK_SYNTH_LOG) $(TILE_LOGS)/1_synth.log && \
	  cp $(TILE_REPORTS)/synth/1_synth.v $(TILE_BUILD)/1_synth.v && \
	  grep -h "FLOW-040" $(TILE_LOGS)/1_synth.log && \
	  $(call seal,$(TILE_BUILD)/1_synth.sha256,$(TILE_SYNTH_IN)); fi

tile-floorplan: tile-synth
	@if $(call unchanged,$(TILE_BUILD)/2_floorplan.sha256,$(TILE_FLOORPLAN_IN)); then echo "tile-floorplan: inputs unchanged"; else \
	  rm -f $(TILE_BUILD)/2_floorplan.sha256 && \
	  $(TILE_LAYOUT_ENV) $(LAYOUT) flow/tile/floorplan.tcl > $(TILE_LOGS)/2_floorplan.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TILE_LOGS)/2_floorplan.log && \
	  grep -h "^cells\|^utilization\|^placed\|^swapped" $(TILE_LOGS)/2_floorplan.log && \
	  $(call seal,$(TILE_BUILD)/2_floorplan.sha256,$(TILE_FLOORPLAN_IN)); fi

tile-place: tile-floorplan
	@if $(call unchanged,$(TILE_BUILD)/3_place.sha256,$(TILE_PLACE_IN)); then echo "tile-place: inputs unchanged"; else \
	  rm -f $(TILE_BUILD)/3_place.sha256 && \
	  $(TILE_LAYOUT_ENV) $(LAYOUT) flow/tile/place.tcl > $(TILE_LOGS)/3_place.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TILE_LOGS)/3_place.log && \
	  $(TILE_LAYOUT_ENV) STAGE=3_place $(LAYOUT) flow/common/report_timing.tcl > $(TILE_LOGS)/3_place_timing.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TILE_LOGS)/3_place_timing.log && \
	  grep -h "^chain\|^every\|^3_place:" $(TILE_LOGS)/3_place.log $(TILE_LOGS)/3_place_timing.log && \
	  $(call seal,$(TILE_BUILD)/3_place.sha256,$(TILE_PLACE_IN)); fi

tile-check: tile-place
	python3 scripts/check_floorplan.py --settings flow/tile/settings.tcl \
	  --floorplan $(TILE_BUILD)/2_floorplan.def --placed $(TILE_BUILD)/3_place.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

tile-early: tile-place
	signoff run signoff/tagger_tile.toml -j $(THREADS) --early $(TILE_BUILD)/3_place.def --out build/signoff/tile_early

tile-eqcheck: tile-place
	$(EQUIVALENCE) $(TILE) $(TILE_BUILD)/equivalence/synth $(TILE_REPORTS)/synth/stages synth $(TILE_BUILD)/1_synth.v $(TILE_RTL)
	$(EQUIVALENCE) $(TILE) $(TILE_BUILD)/equivalence/placed $(TILE_REPORTS)/synth/stages placed $(TILE_BUILD)/3_place.odb $(TILE_RTL)
