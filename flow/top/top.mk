TOP_HOME = $(PROJECT)/build/top
TOP_RESULTS = $(TOP_HOME)/results/asap7/spmv_top/base
TOP_RTL = $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)
TOP_ORFS = cd $(TOP_HOME) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/top/config.mk WORK_HOME=$(TOP_HOME) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Lane views come from the lane's placed database, one corner per session,
# and from its flow SDC without the driving cell, which write_timing_model
# would otherwise count into every arc.
TOP_LANE_ODB ?= $(LANE_RESULTS)/3_place.odb
TOP_LANE_HOME = $(TOP_HOME)/lane
TOP_LANE_VIEWS = $(TOP_LANE_HOME)/results/asap7/spmv_lane/base
TOP_LANE_ABSTRACT = cd $(TOP_LANE_HOME) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/lane/config.mk WORK_HOME=$(TOP_LANE_HOME) \
  ABSTRACT_SOURCE=3_place do-generate_abstract

TOP_SYNTH_INPUTS = flow/common.mk flow/top/config.mk flow/scripts/synth.tcl
TOP_FLOORPLAN_INPUTS = flow/common.mk flow/top/config.mk $(wildcard flow/top/*.tcl) flow/scripts/scan_swap.tcl \
  constraints/spmv_top.flow.sdc
TOP_PLACE_INPUTS = flow/common.mk flow/top/config.mk flow/scripts/scan_stitch.tcl flow/scripts/supplies.tcl

.PHONY: top-lane-views top-synth top-floorplan top-place top-timing

top-lane-views: $(TOP_LANE_VIEWS)/spmv_lane.lef
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_LANE_VIEWS)/spmv_lane.lef: $(TOP_LANE_ODB) constraints/spmv_lane.flow.sdc
	mkdir -p $(TOP_LANE_VIEWS)
	cp $(TOP_LANE_ODB) $(TOP_LANE_VIEWS)/3_place.odb
	grep -v set_driving_cell constraints/spmv_lane.flow.sdc > $(TOP_LANE_VIEWS)/3_place.sdc
	$(TOP_LANE_ABSTRACT) CORNERS=slow
	$(TOP_LANE_ABSTRACT) CORNERS=fast
	$(TOP_LANE_ABSTRACT) CORNERS=typical

$(TOP_HOME)/synth.sum: $(TOP_RTL) $(TOP_SYNTH_INPUTS) constraints/spmv_top.flow.sdc \
  $(KIT)/manifest.txt $(TOP_LANE_VIEWS)/spmv_lane.lef
	$(stamp)

$(TOP_RESULTS)/1_synth.odb: $(TOP_HOME)/synth.sum
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_HOME)/floorplan.sum: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_INPUTS)
	$(stamp)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_HOME)/floorplan.sum
	$(TOP_ORFS) do-floorplan

$(TOP_HOME)/place.sum: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_INPUTS)
	$(stamp)

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_HOME)/place.sum
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# slack at both corners and the worst path of each unit
top-timing: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_3_place REPORT_STAGE=3_place
