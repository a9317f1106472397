# Hand-off views of the routed tile and top for chip integration

HANDOFF := build/handoff
HANDOFF_TILE := $(HANDOFF)/tile
HANDOFF_TOP := $(HANDOFF)/top
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_MAKE := tools/tools.mk flow/handoff.mk
HANDOFF_SCRIPTS := flow/top/views.tcl scripts/write_constraints.tcl scripts/write_netlist.tcl scripts/check_handoff.py \
                   flow/tile/corners.tcl flow/top/corners.tcl flow/top/settings.tcl
HANDOFF_IN := $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(TILE_BUILD)/6_final.gds $(TILE_FINAL_VIEWS) \
              $(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/7_eco.spef $(TOP_BUILD)/7_eco.gds \
              $(TILE_SDC) $(TILE_SHIFT_SDC) $(TOP_SDC) $(TOP_SHIFT_SDC) $(HANDOFF_SCRIPTS) $(HANDOFF_MAKE)

# Netlist of a database: LEVEL DATABASE OUT
handoff_netlist = DATABASE=$(2) NETLIST_OUT=$(3) $(LAYOUT) scripts/write_netlist.tcl > $(HANDOFF_LOGS)/$(1)_netlist.log 2>&1 && \
  grep -h "^wrote" $(HANDOFF_LOGS)/$(1)_netlist.log

# Constraints of one mode on a database: LEVEL MODE DATABASE SPEF SDC OUT
handoff_sdc = FLOW_DIR=flow LEVEL=$(1) MODE=$(2) TILE_LEF=$(TILE_LEF) DATABASE=$(3) SPEF=$(4) SDC_FILE=$(5) SDC_OUT=$(6) \
  $(LAYOUT) scripts/write_constraints.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log 2>&1 && \
  $(CHECK_LAYOUT_LOG) $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log && grep -h "^wrote" $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log

# The tile's views are those of the routed tile that the top was built
# against, copied as they are.
HANDOFF_TILE_VIEWS = cp $(TILE_BUILD)/6_final.gds $(HANDOFF_TILE)/$(TILE).gds && \
  cp $(TILE_BUILD)/6_final.spef $(HANDOFF_TILE)/$(TILE).spef && \
  cp $(TILE_FINAL_VIEWS) $(HANDOFF_TILE)/ && \
  $(call handoff_netlist,tile,$(TILE_BUILD)/6_final.odb,$(HANDOFF_TILE)/$(TILE).v) && \
  $(call handoff_sdc,tile,func,$(TILE_BUILD)/6_final.odb,$(TILE_BUILD)/6_final.spef,$(TILE_SDC),$(HANDOFF_TILE)/$(TILE)_func.sdc) && \
  $(call handoff_sdc,tile,shift,$(TILE_BUILD)/6_final.odb,$(TILE_BUILD)/6_final.spef,$(TILE_SHIFT_SDC),$(HANDOFF_TILE)/$(TILE)_shift.sdc)

# The top's timing models are written one corner a session, as the tile's.
HANDOFF_TOP_VIEWS = cp $(TOP_BUILD)/7_eco.gds $(HANDOFF_TOP)/$(TOP).gds && \
  cp $(TOP_BUILD)/7_eco.spef $(HANDOFF_TOP)/$(TOP).spef && \
  for corner in SS TT FF; do \
    CORNER=$$corner BUILD_DIR=$(TOP_BUILD) TILE_LEF=$(TILE_LEF) SDC_FILE=$(TOP_SDC) WORK_DIR=$(HANDOFF_WORK) \
      OUT_DIR=$(HANDOFF_TOP) $(LAYOUT) flow/top/views.tcl > $(HANDOFF_LOGS)/top_views_$$corner.log 2>&1 && \
    $(CHECK_LAYOUT_LOG) $(HANDOFF_LOGS)/top_views_$$corner.log && \
    grep -h "^wrote" $(HANDOFF_LOGS)/top_views_$$corner.log || exit 1; \
  done && \
  $(call handoff_netlist,top,$(TOP_BUILD)/7_eco.odb,$(HANDOFF_TOP)/$(TOP).v) && \
  $(call handoff_sdc,top,func,$(TOP_BUILD)/7_eco.odb,$(TOP_BUILD)/7_eco.spef,$(TOP_SDC),$(HANDOFF_TOP)/$(TOP)_func.sdc) && \
  $(call handoff_sdc,top,shift,$(TOP_BUILD)/7_eco.odb,$(TOP_BUILD)/7_eco.spef,$(TOP_SHIFT_SDC),$(HANDOFF_TOP)/$(TOP)_shift.sdc)

# Every view against its level's netlist; the top's GDS holds the tiles'.
HANDOFF_CHECK = { python3 scripts/check_handoff.py --design $(TILE) --dir $(HANDOFF_TILE) && \
  python3 scripts/check_handoff.py --design $(TOP) --dir $(HANDOFF_TOP) --gds-cells $(TILE); } > $(HANDOFF_LOGS)/check.txt

# A view that is missing or fails its check has every view written again.
.PHONY: handoff
handoff: tile-gds tile-final-views top-gds
	@mkdir -p $(HANDOFF_LOGS)
	@if $(call unchanged,$(HANDOFF)/handoff.sha256,$(HANDOFF_IN)) && $(HANDOFF_CHECK); then \
	  echo "handoff: inputs unchanged"; else \
	  rm -f $(HANDOFF)/handoff.sha256 && rm -rf $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF_WORK) && \
	  mkdir -p $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF_WORK) && \
	  $(HANDOFF_TILE_VIEWS) && $(HANDOFF_TOP_VIEWS) && \
	  { $(HANDOFF_CHECK) || { cat $(HANDOFF_LOGS)/check.txt; exit 1; }; } && \
	  $(call seal,$(HANDOFF)/handoff.sha256,$(HANDOFF_IN)); fi
	@cat $(HANDOFF_LOGS)/check.txt
