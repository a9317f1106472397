# Top flow: tile views, synthesis, floorplan and placement

TOP := tagger
TOP_BUILD := build/top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_SDC := constraints/tagger.sdc
TOP_SHIFT_SDC := constraints/tagger_shift.sdc
TOP_JSON := designs/tagger.json
TOP_CELLS_PLANNED := 16000

# The top's own RTL: the design file's list without the tile's modules,
# since the tile comes in as a black box
TOP_RTL := $(filter-out rtl/tile_%.sv rtl/tagger_tile.sv,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON)))

# Tile views
TILE_LEF := $(TILE_BUILD)/tagger_tile.lef
TILE_VIEWS := $(TILE_LEF) $(foreach corner,SS TT FF,$(TILE_BUILD)/tagger_tile_$(corner).lib)
TILE_VIEWS_IN := $(TILE_BUILD)/3_place.odb $(TILE_SDC) flow/tile/views.tcl $(TILE_MAKE)

SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
CELL_LEFS := $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

TOP_MAKE := tools/tools.mk flow/top.mk
TOP_COMMON := flow/common/setup.tcl flow/common/stage.tcl flow/top/setup.tcl flow/top/settings.tcl $(TILE_VIEWS)
TOP_LAYOUT_ENV := FLOW_DIR=flow BUILD_DIR=$(TOP_BUILD) REPORT_DIR=$(TOP_REPORTS) \
                  DESIGN=$(TOP) SDC_FILE=$(TOP_SDC) NETLIST=$(TOP_BUILD)/1_synth.v \
                  TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_BUILD)/tagger_tile_SS.lib

TOP_SYNTH_IN := $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TILE_BUILD)/tagger_tile_SS.lib $(TOP_MAKE)
TOP_FLOORPLAN_IN := $(TOP_BUILD)/1_synth.v $(TOP_SDC) $(TOP_COMMON) flow/top/floorplan.tcl \
                    flow/top/pins.tcl flow/top/grid.tcl flow/top/scan_swap.tcl $(TOP_MAKE)
TOP_PLACE_IN := $(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_COMMON) flow/top/place.tcl \
                flow/top/scan_stitch.tcl flow/top/report_timing.tcl $(TOP_MAKE)

.PHONY: tile-views top-synth top-floorplan top-place top-check top-early pictures

tile-views: tile-place
	@mkdir -p $(TILE_LOGS)
	@if $(call unchanged,$(TILE_BUILD)/views.sha256,$(TILE_VIEWS_IN)); then echo "tile-views: inputs unchanged"; else \
	  rm -f $(TILE_BUILD)/views.sha256 && \
	  for corner in SS TT FF; do \
	    CORNER=$$corner BUILD_DIR=$(TILE_BUILD) SDC_FILE=$(TILE_SDC) \
	      $(LAYOUT) flow/tile/views.tcl > $(TILE_LOGS)/views_$$corner.log 2>&1 && \
	    $(CHECK_LAYOUT_LOG) $(TILE_LOGS)/views_$$corner.log && \
	    grep -h "^wrote" $(TILE_LOGS)/views_$$corner.log || exit 1; \
	  done && \
	  $(call seal,$(TILE_BUILD)/views.sha256,$(TILE_VIEWS_IN)); fi

# The top is built against the routed tile's views. TOP_TILE_VIEWS=placed
# builds its front end against the placed tile's instead, so that a check
# of the top's floorplan and placement needs no routed tile (CI).
TOP_TILE_VIEWS ?= final
top-synth: $(if $(filter placed,$(TOP_TILE_VIEWS)),tile-views,tile-final-views)
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@if $(call unchanged,$(TOP_BUILD)/1_synth.sha256,$(TOP_SYNTH_IN)); then echo "top-synth: inputs unchanged"; else \
	  rm -f $(TOP_BUILD)/1_synth.sha256 && echo "top-synth: $(words $(TOP_RTL)) RTL files" && \
	  rm -rf $(TOP_REPORTS)/synth && mkdir -p $(TOP_REPORTS)/synth && \
	  MACRO_LIBS="$(TILE_BUILD)/tagger_tile_SS.lib $(SRAM_LIB)" CELL_VTS=L \
	    $(SYNTHESIZE) $(TOP) $(TOP_REPORTS)/synth $(TOP_SDC) $(THREADS) $(TOP_RTL) > $(TOP_LOGS)/1_synth.log 2>&1 && \
	  $(CHECK_SYNTH_LOG) $(TOP_LOGS)/1_synth.log && \
	  cp $(TOP_REPORTS)/synth/1_synth.v $(TOP_BUILD)/1_synth.v && \
	  python3 scripts/check_floorplan.py cells --netlist $(TOP_BUILD)/1_synth.v --planned $(TOP_CELLS_PLANNED) \
	    $(foreach lef,$(TILE_LEF) $(SRAM_LEF),--lef $(lef)) | tee $(TOP_REPORTS)/synth_count.txt && \
	  $(call seal,$(TOP_BUILD)/1_synth.sha256,$(TOP_SYNTH_IN)); fi

top-floorplan: top-synth
	@if $(call unchanged,$(TOP_BUILD)/2_floorplan.sha256,$(TOP_FLOORPLAN_IN)); then echo "top-floorplan: inputs unchanged"; else \
	  rm -f $(TOP_BUILD)/2_floorplan.sha256 && \
	  $(TOP_LAYOUT_ENV) $(LAYOUT) flow/top/floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TOP_LOGS)/2_floorplan.log && \
	  grep -h "^tile\|^die\|^SRAM\|^cells\|^placed\|^swapped\|fed at" $(TOP_LOGS)/2_floorplan.log && \
	  $(call seal,$(TOP_BUILD)/2_floorplan.sha256,$(TOP_FLOORPLAN_IN)); fi
	@grep "^sources\." signoff/tagger.toml | cmp - $(TOP_BUILD)/feed_points.toml && \
	  echo "top-floorplan: the sign-off configuration's feed points are the grid's" || \
	  { echo "top-floorplan: signoff/tagger.toml's sources differ from $(TOP_BUILD)/feed_points.toml"; exit 1; }

top-place: top-floorplan
	@if $(call unchanged,$(TOP_BUILD)/3_place.sha256,$(TOP_PLACE_IN)); then echo "top-place: inputs unchanged"; else \
	  rm -f $(TOP_BUILD)/3_place.sha256 && \
	  $(TOP_LAYOUT_ENV) $(LAYOUT) flow/top/place.tcl > $(TOP_LOGS)/3_place.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TOP_LOGS)/3_place.log && \
	  $(TOP_LAYOUT_ENV) STAGE=3_place MODE=func $(LAYOUT) flow/top/report_timing.tcl > $(TOP_LOGS)/3_place_func.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TOP_LOGS)/3_place_func.log && \
	  $(TOP_LAYOUT_ENV) SDC_FILE=$(TOP_SHIFT_SDC) STAGE=3_place MODE=shift $(LAYOUT) flow/top/report_timing.tcl \
	    > $(TOP_LOGS)/3_place_shift.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TOP_LOGS)/3_place_shift.log && \
	  grep -h "^chain\|^every\|^3_place" $(TOP_LOGS)/3_place.log $(TOP_LOGS)/3_place_func.log $(TOP_LOGS)/3_place_shift.log && \
	  $(call seal,$(TOP_BUILD)/3_place.sha256,$(TOP_PLACE_IN)); fi

top-check: top-place
	python3 scripts/check_floorplan.py top --settings flow/top/settings.tcl \
	  --floorplan $(TOP_BUILD)/2_floorplan.def --placed $(TOP_BUILD)/3_place.def \
	  $(foreach lef,$(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF),--lef $(lef))

top-early: top-place
	signoff run signoff/tagger.toml -j $(THREADS) --early $(TOP_BUILD)/3_place.def --out build/signoff/top_early

# The tile and the SRAM are compared at their pins, with their ports taken
# from the tile's RTL and the SRAM's simulation model.
TOP_EQCHECK_RTL := $(TOP_RTL) rtl/tagger_tile.sv tb/models/fakeram7_64x256.sv
TOP_EQCHECK_ENV := CLOCKS="clk cfg_clk" BLACK_BOXES="tagger_tile fakeram7_64x256"

.PHONY: top-eqcheck
top-eqcheck: top-place
	$(TOP_EQCHECK_ENV) $(EQUIVALENCE) $(TOP) $(TOP_BUILD)/equivalence/synth $(TOP_REPORTS)/synth/stages synth \
	  $(TOP_BUILD)/1_synth.v $(TOP_EQCHECK_RTL)
	$(TOP_EQCHECK_ENV) $(EQUIVALENCE) $(TOP) $(TOP_BUILD)/equivalence/placed $(TOP_REPORTS)/synth/stages placed \
	  $(TOP_BUILD)/3_place.odb $(TOP_EQCHECK_RTL)

# Pictures of the placed tile and top, drawn by OpenROAD from the DEF
pictures: top-place
	@mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen DEF=$(TILE_BUILD)/3_place.def IMAGE=build/pictures/tile_placed.png LEFS="$(CELL_LEFS)" \
	  openroad -gui -exit flow/top/picture.tcl > $(TOP_LOGS)/picture_tile.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_BUILD)/3_place.def IMAGE=build/pictures/top_placed.png \
	  LEFS="$(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF)" \
	  openroad -gui -exit flow/top/picture.tcl > $(TOP_LOGS)/picture_top.log 2>&1
	@ls -l build/pictures/tile_placed.png build/pictures/top_placed.png

# Pictures of the routed tile and top
.PHONY: pictures-routed
pictures-routed:
	@mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen VIEW=routing DEF=$(TILE_BUILD)/6_final.def IMAGE=build/pictures/tile_routed.png LEFS="$(CELL_LEFS)" \
	  openroad -gui -exit flow/top/picture.tcl > $(TILE_LOGS)/picture_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen VIEW=routing DEF=$(TOP_BUILD)/7_eco.def IMAGE=build/pictures/top_routed.png \
	  LEFS="$(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF)" \
	  openroad -gui -exit flow/top/picture.tcl > $(TOP_LOGS)/picture_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen VIEW=grid DEF=$(TOP_BUILD)/7_eco.def IMAGE=build/pictures/top_grid.png \
	  LEFS="$(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF)" \
	  openroad -gui -exit flow/top/picture.tcl > $(TOP_LOGS)/picture_grid.log 2>&1
	@ls -l build/pictures/tile_routed.png build/pictures/top_routed.png build/pictures/top_grid.png

# Back end: clock trees, routing, fill and the merged GDS
# The tile's routed views stand in for its placed ones before the top's
# clock tree is built; tile-views writes placed views again only when the
# tile's placement changes.
TOP_BACK_COMMON := flow/top/corners.tcl flow/tile/corners.tcl flow/common/stage.tcl flow/top/settings.tcl \
                   $(TOP_LAYOUT_SETTINGS) $(TILE_VIEWS)
TOP_BACK_ENV := $(TOP_LAYOUT_ENV) LAYOUT_SETTINGS=$(TOP_LAYOUT_SETTINGS)
TOP_CTS_IN := $(TOP_BUILD)/3_place.odb $(TOP_SDC) $(TOP_BACK_COMMON) flow/top/cts.tcl $(TOP_MAKE)
TOP_ROUTE_IN := $(TOP_BUILD)/4_cts.odb $(TOP_SDC) $(TOP_BACK_COMMON) flow/top/route.tcl flow/top/finish.tcl $(TOP_MAKE)
TOP_GDS_LEFS := $(TILE_GDS_LEFS) $(TILE_LEF) $(SRAM_LEF)
TOP_ECO_IN := $(TOP_BUILD)/6_final.odb $(TOP_SDC) $(TOP_BACK_COMMON) flow/top/eco.tcl $(TOP_MAKE)
TOP_GDS_IN := $(TOP_BUILD)/7_eco.def $(TILE_BUILD)/6_final.gds $(TILE_LEF) flow/common/gds.py $(TOP_MAKE)

.PHONY: top-cts top-route top-eco top-gds

top-cts: tile-final-views top-place
	@if $(call unchanged,$(TOP_BUILD)/4_cts.sha256,$(TOP_CTS_IN)); then echo "top-cts: inputs unchanged"; else \
	  rm -f $(TOP_BUILD)/4_cts.sha256 && \
	  $(TOP_BACK_ENV) CTS_OPTIONS="$(CTS_OPTIONS)" $(LAYOUT) flow/top/cts.tcl > $(TOP_LOGS)/4_cts.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TOP_LOGS)/4_cts.log && \
	  grep -h "^4_\|^SRAM clock\|^Design area" $(TOP_LOGS)/4_cts.log && \
	  $(call seal,$(TOP_BUILD)/4_cts.sha256,$(TOP_CTS_IN)); fi

top-route: top-cts
	@if $(call unchanged,$(TOP_BUILD)/6_final.sha256,$(TOP_ROUTE_IN)); then echo "top-route: inputs unchanged"; else \
	  rm -f $(TOP_BUILD)/6_final.sha256 && \
	  $(TOP_BACK_ENV) $(LAYOUT) flow/top/route.tcl > $(TOP_LOGS)/5_route.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TOP_LOGS)/5_route.log && \
	  $(TOP_BACK_ENV) $(LAYOUT) flow/top/finish.tcl > $(TOP_LOGS)/6_final.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TOP_LOGS)/6_final.log && \
	  grep -h "^5_\|^antenna\|^detailed route\|^6_\|^router\|^Design area" $(TOP_LOGS)/5_route.log $(TOP_LOGS)/6_final.log && \
	  $(call seal,$(TOP_BUILD)/6_final.sha256,$(TOP_ROUTE_IN)); fi

# The last timing misses of the routed top, repaired on its database
# (7_eco), which the GDS, sign-off and the own checks read.
top-eco: top-route
	@if $(call unchanged,$(TOP_BUILD)/7_eco.sha256,$(TOP_ECO_IN)); then echo "top-eco: inputs unchanged"; else \
	  rm -f $(TOP_BUILD)/7_eco.sha256 && \
	  $(TOP_BACK_ENV) $(LAYOUT) flow/top/eco.tcl > $(TOP_LOGS)/7_eco.log 2>&1 && \
	  $(CHECK_LAYOUT_LOG) $(TOP_LOGS)/7_eco.log && \
	  grep -h "^6_eco_in\|^eco\|^7_eco\|^Design area" $(TOP_LOGS)/7_eco.log && \
	  $(call seal,$(TOP_BUILD)/7_eco.sha256,$(TOP_ECO_IN)); fi

# The tiles come in from their own GDS and the cells from the kit's. The
# SRAM has no GDS in the kit and keeps its LEF abstract as a black box.
top-gds: top-eco tile-gds
	@if $(call unchanged,$(TOP_BUILD)/7_eco_gds.sha256,$(TOP_GDS_IN)); then echo "top-gds: inputs unchanged"; else \
	  rm -f $(TOP_BUILD)/7_eco_gds.sha256 $(TOP_BUILD)/7_eco.gds && \
	  klayout -zz -rd in_def=$(TOP_BUILD)/7_eco.def -rd lyt=$(TILE_PLATFORM)/KLayout/asap7.lyt \
	    -rd lefs="$(TOP_GDS_LEFS)" -rd gds="$(TILE_CELL_GDS) $(TILE_BUILD)/6_final.gds" \
	    -rd black_boxes=fakeram7_64x256 -rd top=$(TOP) -rd out=$(TOP_BUILD)/7_eco.gds \
	    -r flow/common/gds.py > $(TOP_LOGS)/7_gds.log 2>&1 && \
	  grep -h "^wrote\|^black box" $(TOP_LOGS)/7_gds.log && test -s $(TOP_BUILD)/7_eco.gds && \
	  $(call seal,$(TOP_BUILD)/7_eco_gds.sha256,$(TOP_GDS_IN)); fi
