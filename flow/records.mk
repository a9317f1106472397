# Records generated from the layouts: the cloning record of both levels and
# the stage slack of the routed tile. They read build/tile and build/top as
# they stand and never run a flow stage.

RECORDS_BUILD := build/records
RECORDS_LOGS = $(RECORDS_BUILD)/logs
RECORDS_DUMPS = $(RECORDS_BUILD)/dumps
CLONING_RECORD := runs/cloning-record.rst
STAGE_SLACK_RECORD := runs/stage-slack.rst

RECORD_TILE_ENV = FLOW_DIR=flow SDC_FILE=$(TILE_SDC)
RECORD_TOP_ENV = FLOW_DIR=flow LEVEL=top SDC_FILE=$(TOP_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_BUILD)/tagger_tile_SS.lib

# One layout step: settings, script, log name
record_step = $(1) $(LAYOUT) $(2) > $(RECORDS_LOGS)/$(3).log 2>&1 && $(CHECK_LAYOUT_LOG) $(RECORDS_LOGS)/$(3).log

CLONING_INPUTS = $(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/6_final.odb \
  $(TILE_BUILD)/6_final.spef $(TILE_LEF) $(TILE_BUILD)/tagger_tile_SS.lib \
  $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/7_eco.spef

CLONING_STAMPS = $(foreach stage,2_floorplan 3_place 6_final,$(TILE_BUILD)/$(stage).sha256) \
  $(foreach stage,2_floorplan 3_place 7_eco,$(TOP_BUILD)/$(stage).sha256)

# Sizes and times of the layouts read, taken before and after a record's
# runs. Another build can replace them meanwhile, and a record that mixed
# two layouts would be wrong.
inputs_state = stat -c '%n %s %Y' $(1) $(2)

.PHONY: cloning-record stage-slack-record records

# The run before cloning (<level>_merged) takes each level's floorplan
# database with every clone merged into its original and runs the level's
# own placement script on it.
cloning-record:
	@for file in $(CLONING_INPUTS); do test -f $$file || { echo "cloning-record: $$file is missing"; exit 1; }; done
	@rm -rf $(RECORDS_BUILD)/tile_merged $(RECORDS_BUILD)/top_merged
	@mkdir -p $(RECORDS_LOGS) $(RECORDS_DUMPS) $(RECORDS_BUILD)/tile_merged $(RECORDS_BUILD)/top_merged
	@$(call inputs_state,$(CLONING_INPUTS),$(CLONING_STAMPS)) > $(RECORDS_BUILD)/cloning_inputs.txt
	@$(call record_step,$(RECORD_TILE_ENV) DATABASE=$(TILE_BUILD)/2_floorplan.odb \
	    OUT_DB=$(RECORDS_BUILD)/tile_merged/2_floorplan.odb SETS=$(RECORDS_BUILD)/tile_merged/clone_sets.txt,\
	    scripts/clone_merge.tcl,tile_merge) && \
	  $(call record_step,FLOW_DIR=flow BUILD_DIR=$(RECORDS_BUILD)/tile_merged REPORT_DIR=$(RECORDS_BUILD)/tile_merged \
	    DESIGN=$(TILE) SDC_FILE=$(TILE_SDC),flow/tile/place.tcl,tile_merged_place) && \
	  $(call record_step,$(RECORD_TILE_ENV) DATABASE=$(RECORDS_BUILD)/tile_merged/3_place.odb \
	    OUT=$(RECORDS_DUMPS)/tile_merged_3_place.txt,scripts/register_timing.tcl,tile_merged_timing) && \
	  $(call record_step,$(RECORD_TILE_ENV) DATABASE=$(TILE_BUILD)/3_place.odb \
	    OUT=$(RECORDS_DUMPS)/tile_3_place.txt,scripts/register_timing.tcl,tile_3_place_timing) && \
	  $(call record_step,$(RECORD_TILE_ENV) DATABASE=$(TILE_BUILD)/6_final.odb SPEF=$(TILE_BUILD)/6_final.spef \
	    OUT=$(RECORDS_DUMPS)/tile_6_final.txt PATHS=$(RECORDS_DUMPS)/tile_6_final_paths.txt,\
	    scripts/register_timing.tcl,tile_6_final_timing) && \
	  $(call record_step,$(RECORD_TOP_ENV) DATABASE=$(TOP_BUILD)/2_floorplan.odb \
	    OUT_DB=$(RECORDS_BUILD)/top_merged/2_floorplan.odb SETS=$(RECORDS_BUILD)/top_merged/clone_sets.txt,\
	    scripts/clone_merge.tcl,top_merge) && \
	  $(call record_step,FLOW_DIR=flow BUILD_DIR=$(RECORDS_BUILD)/top_merged REPORT_DIR=$(RECORDS_BUILD)/top_merged \
	    DESIGN=$(TOP) SDC_FILE=$(TOP_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_BUILD)/tagger_tile_SS.lib,\
	    flow/top/place.tcl,top_merged_place) && \
	  $(call record_step,$(RECORD_TOP_ENV) DATABASE=$(RECORDS_BUILD)/top_merged/3_place.odb \
	    OUT=$(RECORDS_DUMPS)/top_merged_3_place.txt,scripts/register_timing.tcl,top_merged_timing) && \
	  $(call record_step,$(RECORD_TOP_ENV) DATABASE=$(TOP_BUILD)/3_place.odb \
	    OUT=$(RECORDS_DUMPS)/top_3_place.txt,scripts/register_timing.tcl,top_3_place_timing) && \
	  $(call record_step,$(RECORD_TOP_ENV) DATABASE=$(TOP_BUILD)/7_eco.odb SPEF=$(TOP_BUILD)/7_eco.spef \
	    OUT=$(RECORDS_DUMPS)/top_7_eco.txt PATHS=$(RECORDS_DUMPS)/top_7_eco_paths.txt,\
	    scripts/register_timing.tcl,top_7_eco_timing) && \
	  grep -h "^merged" $(RECORDS_LOGS)/tile_merge.log $(RECORDS_LOGS)/top_merge.log && \
	  { $(call inputs_state,$(CLONING_INPUTS),$(CLONING_STAMPS)) | cmp -s - $(RECORDS_BUILD)/cloning_inputs.txt || \
	    { echo "cloning-record: a layout changed during the runs"; exit 1; }; } && \
	  python3 scripts/clone_record.py \
	    --level tile $(RECORDS_BUILD)/tile_merged/clone_sets.txt $(RECORDS_DUMPS)/tile_merged_3_place.txt \
	      $(RECORDS_DUMPS)/tile_3_place.txt $(RECORDS_DUMPS)/tile_6_final.txt $(RECORDS_DUMPS)/tile_6_final_paths.txt \
	    --level top $(RECORDS_BUILD)/top_merged/clone_sets.txt $(RECORDS_DUMPS)/top_merged_3_place.txt \
	      $(RECORDS_DUMPS)/top_3_place.txt $(RECORDS_DUMPS)/top_7_eco.txt $(RECORDS_DUMPS)/top_7_eco_paths.txt \
	    --runs tile $(TILE) "run tile_merged, in $(RECORDS_BUILD)/tile_merged" "$(TILE_BUILD)/3_place.odb" \
	      "$(TILE_BUILD)/6_final.odb with $(TILE_BUILD)/6_final.spef" \
	    --runs top $(TOP) "run top_merged, in $(RECORDS_BUILD)/top_merged" "$(TOP_BUILD)/3_place.odb" \
	      "$(TOP_BUILD)/7_eco.odb with $(TOP_BUILD)/7_eco.spef" \
	    --single tile '^u_ports\.cl_|^u_ctrl\.ct_' --single top '_hub\b|_hub\[|_rep\b|_rep\[' \
	    $(foreach stamp,$(CLONING_STAMPS),--stamp $(stamp)) \
	    --threads $(THREADS) --generator "make cloning-record" --out $(CLONING_RECORD)

stage-slack-record:
	@for file in $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef; do \
	  test -f $$file || { echo "stage-slack-record: $$file is missing"; exit 1; }; done
	@mkdir -p $(RECORDS_LOGS) $(RECORDS_DUMPS)
	@$(call inputs_state,$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef,$(TILE_BUILD)/6_final.sha256) \
	  > $(RECORDS_BUILD)/stage_inputs.txt
	@$(call record_step,$(RECORD_TILE_ENV) DATABASE=$(TILE_BUILD)/6_final.odb SPEF=$(TILE_BUILD)/6_final.spef \
	    OUT=$(RECORDS_DUMPS)/tile_6_final_stages.txt GATES=$(RECORDS_DUMPS)/tile_6_final_gates.txt,\
	    scripts/register_timing.tcl,tile_6_final_stages) && \
	  { $(call inputs_state,$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef,$(TILE_BUILD)/6_final.sha256) | \
	    cmp -s - $(RECORDS_BUILD)/stage_inputs.txt || { echo "stage-slack-record: the tile changed during the run"; exit 1; }; } && \
	  python3 scripts/stage_slack.py --registers $(RECORDS_DUMPS)/tile_6_final_stages.txt \
	    --gates $(RECORDS_DUMPS)/tile_6_final_gates.txt --stages doc/stages.rst \
	    --source "$(TILE_BUILD)/6_final.odb with $(TILE_BUILD)/6_final.spef (stamp $$(cut -c1-16 $(TILE_BUILD)/6_final.sha256))" \
	    --generator "make stage-slack-record" --out $(STAGE_SLACK_RECORD)

records: cloning-record stage-slack-record

# Power of the routed tile by class and RTL unit, from the power check of a
# sign-off run of the tile (POWER_RUN, the command's default folder unless
# set) and the routed netlist that the run exported
POWER_RUN ?= build/signoff/$(TILE)
POWER_BREAKDOWN := $(RECORDS_BUILD)/power_breakdown.txt

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(RECORDS_BUILD)
	@python3 scripts/power_units.py $(POWER_RUN) | tee $(POWER_BREAKDOWN)
