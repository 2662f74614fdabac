include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
TOP_FLOW = $(PROJECT)/flow/top

# Detailed routing of the top takes most of its run; it gets eight threads
# where the lane keeps four. Results repeat at a fixed count.
export NUM_CORES = 8

export DESIGN_NAME = spmv_top
export DESIGN_NICKNAME = spmv_top

# The collector shares the lane's arithmetic modules, so those are read. The
# lane itself is a black box, because its Liberty view is among the libraries,
# and its own modules and window memory wrapper are left out with it.
export VERILOG_FILES = $(PROJECT)/rtl/common/spmv_pkg.sv \
  $(filter-out %/spmv_pkg.sv %/spmv_sram_256x64.sv,$(sort $(wildcard $(PROJECT)/rtl/common/*.sv))) \
  $(filter-out %/spmv_lane.sv %/spmv_lane_%.sv,$(sort $(wildcard $(PROJECT)/rtl/lane/*.sv))) \
  $(sort $(wildcard $(PROJECT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT)/constraints/spmv_top.flow.sdc

# memories from the run-time macro set, and the hardened lane
LANE_VIEWS ?= $(PROJECT)/build/top/lane/results/asap7/spmv_lane/base
MEMORY_LIBS = $(KIT)/fakeregfile_64x64.lib $(KIT)/fakeregfile_128x64.lib $(KIT)/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(KIT)/fakeregfile_64x64.lef $(KIT)/fakeregfile_128x64.lef \
  $(KIT)/fakeram7_256x32.lef $(LANE_VIEWS)/spmv_lane.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(LANE_VIEWS)/spmv_lane_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS)/spmv_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS)/spmv_lane_fast.lib

# floorplan
export TOP_SOUTH_MARGIN = 10
export TOP_NORTH_MARGIN = 10
# Lanes snap to the 48 nm pin grid when placed, so the channel is set a
# little under the 12 um limit to stay below it after snapping.
export TOP_LANE_CHANNEL = 11.88
export TOP_WEST_STRIP = 44
export TOP_CORE_MARGIN = 1.08
export TOP_CENTRE_BAND = 64
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export MACRO_PLACE_HALO = 2 2
export LANE_HALO = 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export BUMP_PITCH = 50
export MAX_ROUTING_LAYER = M7

# placement
export SCAN_CHAINS = 8
export SCAN_OWN_CHAIN_CLOCK = reg_clk
export SCAN_ORDER_FILE = $(WORK_HOME)/scan_chains.txt
export SCAN_SYNC_PATTERN = *sync*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_buffers.tcl
export PLACE_DENSITY = 0.60

# The lanes leave only M7 to the router over most of the die, so the placer's
# congestion estimate counts every net that spans them as overflow, and its
# routability mode inflates cells without end. The strips are sparse anyway.
export GPL_ROUTABILITY_DRIVEN = 0

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export TIMING_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5

# Slews at sign-off read up to 60% over the flow's estimate on the top's
# long nets, so its repairs aim 20% under the limit.
export SLEW_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/scripts/supplies.tcl

# finishing
export ADDITIONAL_GDS = $(LANE_VIEWS)/spmv_lane.gds
export GDS_ALLOW_EMPTY = fake.*
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS)/spmv_lane_typical.lib
# The flow's own drop analysis stops on M8 and M9, which the platform gives
# no resistance. Sign-off measures the drop from the bumps instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
