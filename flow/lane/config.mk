include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LANE_FLOW = $(PROJECT)/flow/lane

export DESIGN_NAME = spmv_lane
export DESIGN_NICKNAME = spmv_lane
export VERILOG_FILES = $(PROJECT)/rtl/common/spmv_pkg.sv \
  $(filter-out %/spmv_pkg.sv,$(sort $(wildcard $(PROJECT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT)/rtl/lane/*.sv))
export SDC_FILE = $(PROJECT)/constraints/spmv_lane.flow.sdc

# memories, from the run-time macro set only
export ADDITIONAL_LEFS = $(KIT)/fakeram_256x64.lef $(KIT)/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(KIT)/fakeram_256x64.lib $(KIT)/fakeregfile_64x64.lib

# floorplan
export START_UTILIZATION = 52
export OUTLINE_ASPECT = 1.5
export OUTLINE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = M6

# placement
export SCAN_CHAINS = 8
export SCAN_ORDER_FILE = $(WORK_HOME)/scan_chains.txt
export SCAN_SYNC_PATTERN = *sync*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# clock tree
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/scripts/cts_post.tcl
export TIMING_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 12

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/scripts/supplies.tcl

# finishing
export GDS_ALLOW_EMPTY = fake.*
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
