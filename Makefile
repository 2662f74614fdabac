include flow/common.mk

LANE_HOME = $(PROJECT)/build/lane
LANE_RESULTS = $(LANE_HOME)/results/asap7/spmv_lane/base
LANE_RTL = $(wildcard rtl/common/*.sv rtl/lane/*.sv)
LANE_ORFS = cd $(LANE_HOME) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/lane/config.mk WORK_HOME=$(LANE_HOME) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

SYNTH_INPUTS = flow/common.mk flow/lane/config.mk flow/scripts/synth.tcl
FLOORPLAN_INPUTS = flow/common.mk flow/lane/config.mk $(wildcard flow/lane/*.tcl) flow/scripts/scan_swap.tcl
PLACE_INPUTS = flow/common.mk flow/lane/config.mk flow/scripts/scan_stitch.tcl flow/scripts/supplies.tcl

.PHONY: kit lane-synth lane-floorplan lane-place lane-timing ci-lane-place

# each stage depends on a stamp of its inputs' hashes, which is rewritten only
# when a hash changes. The new hashes go to a file of the shell's own, since
# make signoff runs two makes that can reach one stamp at once: with a shared
# file, one make's mv left the other comparing a half-written list, which
# rewrote the lane's synthesis stamp unchanged and started its synthesis.
# Paths are written relative to the checkout, so that a build folder kept
# from a checkout at another path is reused where the contents are equal.
define stamp
@mkdir -p $(@D)
@sha256sum $(patsubst $(PROJECT)/%,%,$^) > $@.$$$$.new && { cmp -s $@.$$$$.new $@ && rm -f $@.$$$$.new || mv $@.$$$$.new $@; }
endef

kit: $(KIT)/manifest.txt

$(KIT)/manifest.txt: flow/scripts/macro_kit.tcl
	tclsh $< $(KIT)

lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb

$(LANE_HOME)/synth.sum: $(LANE_RTL) $(SYNTH_INPUTS) constraints/spmv_lane.flow.sdc $(KIT)/manifest.txt
	$(stamp)

$(LANE_RESULTS)/1_synth.odb: $(LANE_HOME)/synth.sum
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(LANE_HOME)/floorplan.sum: $(LANE_RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(stamp)

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_HOME)/floorplan.sum
	$(LANE_ORFS) do-floorplan

$(LANE_HOME)/place.sum: $(LANE_RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(stamp)

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_HOME)/place.sum
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# slack at both corners and the worst path of each unit
lane-timing: $(LANE_RESULTS)/3_place.odb
	$(LANE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_3_place REPORT_STAGE=3_place

# ci path, through global placement and the checks
ci-lane-place: $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed CHECK_ODB=$<
	python3 scripts/check_floorplan.py --level lane $<

LANE_VIEWS = $(LANE_HOME)/views
CTS_INPUTS = flow/common.mk flow/lane/config.mk flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
  constraints/spmv_lane.flow.sdc
ROUTE_INPUTS = flow/common.mk flow/lane/config.mk flow/scripts/grt_pre.tcl flow/scripts/split_loads.tcl \
  flow/scripts/supplies.tcl
FINAL_INPUTS = flow/common.mk flow/lane/config.mk

.PHONY: lane-cts lane-route lane-final lane-views lane-signoff

lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.gds
lane-views: $(LANE_VIEWS)/spmv_lane.lef

$(LANE_HOME)/cts.sum: $(LANE_RESULTS)/3_place.odb $(CTS_INPUTS)
	$(stamp)

$(LANE_RESULTS)/4_cts.odb: $(LANE_HOME)/cts.sum
	$(LANE_ORFS) do-cts

$(LANE_HOME)/route.sum: $(LANE_RESULTS)/4_cts.odb $(ROUTE_INPUTS)
	$(stamp)

$(LANE_RESULTS)/5_route.odb: $(LANE_HOME)/route.sum
	$(LANE_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LANE_HOME)/final.sum: $(LANE_RESULTS)/5_route.odb $(FINAL_INPUTS)
	$(stamp)

$(LANE_RESULTS)/6_final.gds: $(LANE_HOME)/final.sum
	$(LANE_ORFS) do-finish do-gds

# Hand-off views of a routed level: $(1) design, $(2) results, $(3) views
# folder, $(4) the flow's command. Each timing view is written in a session
# of its own, from the flow's SDC without its driving cells.
define write_views
mkdir -p $(3)
grep -v set_driving_cell constraints/$(1).flow.sdc > $(3)/$(1).views.sdc
cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(3)
cp $(2)/6_final.gds $(3)/$(1).gds
cp $(2)/6_final.v $(3)/$(1).v
cp $(2)/6_final.spef $(3)/$(1).spef
for corner in slow typical fast; do \
  ($(4) run RUN_SCRIPT=$(PROJECT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
    CORNERS=$$corner VIEW_SDC=$(3)/$(1).views.sdc VIEWS_DIR=$(3)) || exit 1; \
done
endef

$(LANE_VIEWS)/spmv_lane.lef: $(LANE_RESULTS)/6_final.gds flow/scripts/write_views.tcl constraints/spmv_lane.flow.sdc
	$(call write_views,spmv_lane,$(LANE_RESULTS),$(LANE_VIEWS),$(LANE_ORFS))

# Arguments for both levels' whole sign-off runs: 'make signoff
# SIGNOFF_ARGS=--record' writes their figures to runs/signoff.csv, which the
# record check compares later runs with.
SIGNOFF_ARGS ?=

# the whole sign-off of the routed lane
lane-signoff: $(LANE_RESULTS)/6_final.gds
	signoff run signoff/spmv_lane.toml -j 4 --out build/signoff/spmv_lane $(SIGNOFF_ARGS)

-include flow/top/top.mk
-include flow/top/skew.mk
-include scripts/targets.mk
-include scripts/handoff.mk

# The layout pictures in doc/images are the flow's final images, reduced
# with ImageMagick: the whole layout of the lane, and the placement of the
# top, whose M8 and M9 straps hide everything else in its whole layout.
# They are committed; this target makes them again.
.PHONY: pictures
pictures:
	convert $(LANE_HOME)/reports/asap7/spmv_lane/base/final_all.webp.png -resize 640x440 PNG8:doc/images/spmv_lane.png
	convert $(TOP_HOME)/reports/asap7/spmv_top/skew/final_routing.webp.png -resize 440x880 PNG8:doc/images/spmv_top.png

# checks outside the flow
.PHONY: ci model test

# what CI runs on every landing
ci:
	scripts/ci.sh

# the Murphi models of the window handover, outside CI
model:
	scripts/run_models.sh

# project tests that need no layout
test:
	python3 model/test_spmv_model.py
	tests/gather_latency/run.sh
	tests/xcheck/run.sh

# every level from a clean checkout to GDS, the sign-off command at both
# levels, then the project's own target scripts; it takes hours. The lane's
# sign-off runs beside the top's flow.
.PHONY: signoff
signoff:
	$(MAKE) lane-views
	$(MAKE) lane-signoff & lane=$$!; $(MAKE) top-final; top=$$?; wait $$lane && test $$top = 0
	$(MAKE) top-eco
	$(MAKE) top-skew
	$(MAKE) top-views
	$(MAKE) top-signoff
	$(MAKE) -k targets
