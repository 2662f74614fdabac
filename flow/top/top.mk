TOP_HOME = $(PROJECT)/build/top
TOP_RESULTS = $(TOP_HOME)/results/asap7/spmv_top/base
TOP_RTL = $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)
TOP_ORFS = cd $(TOP_HOME) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/top/config.mk WORK_HOME=$(TOP_HOME) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The top is built against the lane's hand-off views (make lane-views),
# copied here so that a view rebuilt unchanged reruns nothing. The LEF goes
# into the database at synthesis and the timing views are read from the
# clock tree on. TOP_LANE_FROM=place writes an abstract of the placed lane
# instead, one corner per session, for work through placement before the
# lane is routed. It has the same outline and pins.
TOP_LANE_FROM ?= final
TOP_LANE_HOME = $(TOP_HOME)/lane
TOP_LANE_VIEWS = $(TOP_LANE_HOME)/results/asap7/spmv_lane/base
TOP_LANE_LIBS = $(foreach corner,slow typical fast,$(TOP_LANE_VIEWS)/spmv_lane_$(corner).lib)

ifeq ($(TOP_LANE_FROM),final)
$(TOP_LANE_VIEWS)/spmv_lane.lef: $(LANE_VIEWS)/spmv_lane.lef
	mkdir -p $(TOP_LANE_VIEWS)
	cp $(LANE_VIEWS)/spmv_lane.lef $(LANE_VIEWS)/spmv_lane_*.lib $(LANE_VIEWS)/spmv_lane.gds $(TOP_LANE_VIEWS)
else
TOP_LANE_ABSTRACT = cd $(TOP_LANE_HOME) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/lane/config.mk WORK_HOME=$(TOP_LANE_HOME) \
  ABSTRACT_SOURCE=3_place do-generate_abstract

# the flow SDC without the driving cell, which write_timing_model would count into every arc
$(TOP_LANE_VIEWS)/spmv_lane.lef: $(LANE_RESULTS)/3_place.odb constraints/spmv_lane.flow.sdc
	mkdir -p $(TOP_LANE_VIEWS)
	cp $(LANE_RESULTS)/3_place.odb $(TOP_LANE_VIEWS)/3_place.odb
	grep -v set_driving_cell constraints/spmv_lane.flow.sdc > $(TOP_LANE_VIEWS)/3_place.sdc
	$(TOP_LANE_ABSTRACT) CORNERS=slow
	$(TOP_LANE_ABSTRACT) CORNERS=fast
	$(TOP_LANE_ABSTRACT) CORNERS=typical
endif

$(TOP_LANE_LIBS) $(TOP_LANE_VIEWS)/spmv_lane.gds: $(TOP_LANE_VIEWS)/spmv_lane.lef ;

TOP_SYNTH_INPUTS = flow/common.mk flow/top/config.mk flow/scripts/synth.tcl
TOP_FLOORPLAN_INPUTS = flow/common.mk flow/top/config.mk flow/top/floorplan.tcl flow/top/macros.tcl \
  flow/top/pdn.tcl flow/top/pins.tcl flow/top/regions.tcl flow/scripts/scan_swap.tcl \
  constraints/spmv_top.flow.sdc
TOP_PLACE_INPUTS = flow/common.mk flow/top/config.mk flow/scripts/scan_stitch.tcl flow/scripts/supplies.tcl \
  flow/top/port_buffers.tcl

.PHONY: top-lane-views top-synth top-floorplan top-place top-timing

top-lane-views: $(TOP_LANE_VIEWS)/spmv_lane.lef
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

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

TOP_CTS_INPUTS = flow/common.mk flow/top/config.mk flow/top/cts_pre.tcl flow/top/cts_post.tcl flow/top/hold_mend.tcl flow/top/clock_align.tcl \
  flow/top/clock_trunk.tcl \
  flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl constraints/spmv_top.flow.sdc
TOP_ROUTE_INPUTS = flow/common.mk flow/top/config.mk flow/top/grt_pre.tcl flow/top/clock_align.tcl \
  flow/top/route_over_lanes.tcl flow/top/hold_mend.tcl flow/scripts/supplies.tcl flow/scripts/split_loads.tcl flow/scripts/grt_pre.tcl
TOP_FINAL_INPUTS = flow/common.mk flow/top/config.mk $(TOP_LANE_VIEWS)/spmv_lane.gds

.PHONY: top-cts top-route top-final top-signoff

top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_HOME)/cts.sum: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_INPUTS) $(TOP_LANE_LIBS)
	$(stamp)

$(TOP_RESULTS)/4_cts.odb: $(TOP_HOME)/cts.sum
	$(TOP_ORFS) do-cts

$(TOP_HOME)/route.sum: $(TOP_RESULTS)/4_cts.odb $(TOP_ROUTE_INPUTS)
	$(stamp)

$(TOP_RESULTS)/5_route.odb: $(TOP_HOME)/route.sum
	$(TOP_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the lanes' GDS is merged into the top's
$(TOP_HOME)/final.sum: $(TOP_RESULTS)/5_route.odb $(TOP_FINAL_INPUTS) $(TOP_LANE_VIEWS)/spmv_lane.lef
	$(stamp)

$(TOP_RESULTS)/6_final.gds: $(TOP_HOME)/final.sum
	$(TOP_ORFS) do-finish do-gds

# The last violations of the routed top are fixed by a scripted ECO
# (flow/scripts/eco.tcl) in two rounds: the flow variant eco1 adds supply
# straps (flow/top/grid_eco.tcl), changes cells and routes again from the
# base's result, and the variant eco swaps
# flavours only on eco1's extracted result. Each round's final report and
# GDS steps run as for the base. The variant eco is the top that sign-off,
# the views and the target scripts read.
TOP_ECO1_RESULTS = $(TOP_HOME)/results/asap7/spmv_top/eco1
TOP_ECO_RESULTS = $(TOP_HOME)/results/asap7/spmv_top/eco
# The first round's routing moved hold by up to 14 ps on a trial, and in
# release 1.0 from +10 ps to -11.5 ps at FF, which left one endpoint whose
# cells were all of the slowest flavour 1.5 ps short after the second round.
# So the first round aims 15 ps over (its flavour swaps then ran over 12
# minutes on a trial); the second, which only swaps flavours, aims 5 ps over.
TOP_ECO1_HOLD_MARGIN = 15
TOP_ECO_HOLD_MARGIN = 5
TOP_ECO_SETUP_MARGIN = 2
# Port registers more than this before the latest one at the slow corner get
# delay buffers ahead of their clock pins in the first round
# (flow/top/port_level.tcl); sign-off allows 62.5 ps either side of their mean.
TOP_ECO_PORT_SPAN = 50
TOP_ECO_INPUTS = flow/top/clock_align.tcl flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/split_loads.tcl flow/top/config.mk flow/top/top.mk \
  flow/top/route_over_lanes.tcl flow/top/port_level.tcl flow/top/port_registers.tcl flow/top/grid_eco.tcl
# a round: results folder, input folder, variant, whether it routes, hold
# margin, and the grid script that the round applies first (if any)
define top_eco_round
mkdir -p $(1)
cp $(2)/6_final.odb $(1)/6_eco_in.odb
cp $(2)/6_final.spef $(1)/6_eco_in.spef
for name in 6_eco_in 5_route 6_1_fill; do cp $(2)/6_final.sdc $(1)/$$name.sdc; done
$(TOP_ORFS) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
  ECO_ROUTE=$(4) ECO_HOLD_MARGIN=$(5) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  ECO_GRT_TCL=$(PROJECT)/flow/top/route_over_lanes.tcl \
  ECO_CLOCK_TCL=$(PROJECT)/flow/top/port_level.tcl ECO_PORT_SPAN=$(TOP_ECO_PORT_SPAN) \
  ECO_PORT_TCL=$(PROJECT)/flow/top/port_registers.tcl ECO_GRID_TCL=$(6)
$(TOP_ORFS) FLOW_VARIANT=$(3) do-6_final.sdc do-6_report do-gds
endef

.PHONY: top-eco
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_HOME)/eco1.sum: $(TOP_RESULTS)/6_final.gds $(TOP_ECO_INPUTS)
	$(stamp)

$(TOP_ECO1_RESULTS)/6_final.gds: $(TOP_HOME)/eco1.sum
	$(call top_eco_round,$(TOP_ECO1_RESULTS),$(TOP_RESULTS),eco1,1,$(TOP_ECO1_HOLD_MARGIN),$(PROJECT)/flow/top/grid_eco.tcl)

$(TOP_HOME)/eco.sum: $(TOP_ECO1_RESULTS)/6_final.gds $(TOP_ECO_INPUTS)
	$(stamp)

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_HOME)/eco.sum
	$(call top_eco_round,$(TOP_ECO_RESULTS),$(TOP_ECO1_RESULTS),eco,0,$(TOP_ECO_HOLD_MARGIN))

# the bump positions of the power grid into the sign-off configuration
.PHONY: top-power-sources
top-power-sources: $(TOP_RESULTS)/2_floorplan.odb
	python3 scripts/power_sources.py $(TOP_RESULTS)/power_sources.toml signoff/spmv_top.toml

# The final top is the second ECO round's result, with the base's scan chains.
TOP_FINAL_RESULTS = $(TOP_ECO_RESULTS)
TOP_SCAN_CHAINS = $(TOP_HOME)/scan_chains.txt

# hand-off views of the final top, as for the lane
TOP_VIEWS = $(TOP_HOME)/views
.PHONY: top-views
top-views: $(TOP_VIEWS)/spmv_top.lef

$(TOP_VIEWS)/spmv_top.lef: $(TOP_FINAL_RESULTS)/6_final.gds flow/scripts/write_views.tcl constraints/spmv_top.flow.sdc
	$(call write_views,spmv_top,$(TOP_FINAL_RESULTS),$(TOP_VIEWS),$(TOP_ORFS) FLOW_VARIANT=eco)

# The whole sign-off of the final top. Its levels check wants the lane's
# own whole run, which the configuration names.
.PHONY: top-signoff
top-signoff: $(TOP_FINAL_RESULTS)/6_final.gds
	signoff run signoff/spmv_top.toml -j 4 --out build/signoff/spmv_top $(SIGNOFF_ARGS)
