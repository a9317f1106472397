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

TILE_MAKE := tools/tools.mk flow/tile.mk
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

# Back end: clock tree, routing, fill, GDS and the routed tile's views
TILE_BACK_COMMON := flow/tile/corners.tcl flow/common/stage.tcl flow/tile/settings.tcl
TILE_CTS_IN := $(TILE_BUILD)/3_place.odb $(TILE_SDC) $(TILE_BACK_COMMON) flow/tile/cts.tcl $(TILE_MAKE)
TILE_ROUTE_IN := $(TILE_BUILD)/4_cts.odb $(TILE_SDC) $(TILE_BACK_COMMON) flow/tile/route.tcl flow/tile/finish.tcl $(TILE_MAKE)
TILE_GDS_IN := $(TILE_BUILD)/6_final.def flow/common/gds.py $(TILE_MAKE)
TILE_FINAL_VIEWS := $(TILE_BUILD)/tagger_tile.lef $(foreach corner,SS TT FF,$(TILE_BUILD)/tagger_tile_$(corner).lib)
TILE_FINAL_VIEWS_IN := $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(TILE_SDC) flow/tile/views.tcl $(TILE_MAKE) \
                       $(TILE_FINAL_VIEWS)

TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_GDS_LEFS := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,L SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: tile-cts tile-route tile-gds tile-final-views

tile-cts: tile-place
	@if $(call unchanged,$(TILE_BUILD)/4_cts.sha256,$(TILE_CTS_IN)); then echo "tile-cts: inputs unchanged"; else \
	  rm -f $(TILE_BUILD)/4_cts.sha256 && \
	  $(TILE_LAYOUT_ENV) CTS_OPTIONS="$(CTS_OPTIONS)" $(LAYOUT) flow/tile/cts.tcl > $(TILE_LOGS)/4_cts.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TILE_LOGS)/4_cts.log && \
	  grep -h "^4_\|^SLVT\|^Design area" $(TILE_LOGS)/4_cts.log && \
	  $(call seal,$(TILE_BUILD)/4_cts.sha256,$(TILE_CTS_IN)); fi

tile-route: tile-cts
	@if $(call unchanged,$(TILE_BUILD)/6_final.sha256,$(TILE_ROUTE_IN)); then echo "tile-route: inputs unchanged"; else \
	  rm -f $(TILE_BUILD)/6_final.sha256 && \
	  $(TILE_LAYOUT_ENV) $(LAYOUT) flow/tile/route.tcl > $(TILE_LOGS)/5_route.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TILE_LOGS)/5_route.log && \
	  $(TILE_LAYOUT_ENV) $(LAYOUT) flow/tile/finish.tcl > $(TILE_LOGS)/6_final.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TILE_LOGS)/6_final.log && \
	  grep -h "^5_\|^antenna\|^detailed route\|^6_\|^router\|^Design area" $(TILE_LOGS)/5_route.log $(TILE_LOGS)/6_final.log && \
	  $(call seal,$(TILE_BUILD)/6_final.sha256,$(TILE_ROUTE_IN)); fi

# The GDS is streamed from the final DEF with the platform's layer map,
# the kit's cells merged in from its own GDS files at run time.
tile-gds: tile-route
	@if $(call unchanged,$(TILE_BUILD)/6_final_gds.sha256,$(TILE_GDS_IN)); then echo "tile-gds: inputs unchanged"; else \
	  rm -f $(TILE_BUILD)/6_final_gds.sha256 $(TILE_BUILD)/6_final.gds && \
	  klayout -zz -rd in_def=$(TILE_BUILD)/6_final.def -rd lyt=$(TILE_PLATFORM)/KLayout/asap7.lyt \
	    -rd lefs="$(TILE_GDS_LEFS)" -rd gds="$(TILE_CELL_GDS)" -rd black_boxes= -rd top=$(TILE) -rd out=$(TILE_BUILD)/6_final.gds \
	    -r flow/common/gds.py > $(TILE_LOGS)/6_gds.log 2>&1 && \
	  grep -h "^wrote" $(TILE_LOGS)/6_gds.log && test -s $(TILE_BUILD)/6_final.gds && \
	  $(call seal,$(TILE_BUILD)/6_final_gds.sha256,$(TILE_GDS_IN)); fi

# The routed tile's views take the names of the placed tile's, which the
# top reads. They are written after tile-views, so that its stamp holds
# and it leaves them alone until the placement changes. The views are
# among their own inputs, so that placed views written over them later
# are replaced on the next call.
tile-final-views: tile-route tile-views
	@if $(call unchanged,$(TILE_BUILD)/views_final.sha256,$(TILE_FINAL_VIEWS_IN)); then echo "tile-final-views: inputs unchanged"; else \
	  rm -f $(TILE_BUILD)/views_final.sha256 && \
	  for corner in SS TT FF; do \
	    CORNER=$$corner VIEW_STAGE=6_final BUILD_DIR=$(TILE_BUILD) SDC_FILE=$(TILE_SDC) \
	      $(LAYOUT) flow/tile/views.tcl > $(TILE_LOGS)/views_final_$$corner.log 2>&1 && \
	    $(CHECK_LAYOUT_LOG) $(TILE_LOGS)/views_final_$$corner.log && \
	    grep -h "^wrote" $(TILE_LOGS)/views_final_$$corner.log || exit 1; \
	  done && \
	  $(call seal,$(TILE_BUILD)/views_final.sha256,$(TILE_FINAL_VIEWS_IN)); fi
