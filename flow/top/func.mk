# Release 1.6 adds ERROR.NONFINITE as a functional ECO on release 1.5's
# routed top. rtl/ stays release 1.5's, which the base flow builds; the RTL
# change is eco/nonfinite/rtl.patch, applied to a copy in build/eco/rtl, which
# the bench, the sign-off configurations and the ECO's synthesis read.
FUNC_PATCH = eco/nonfinite/rtl.patch
FUNC_RTL = build/eco/rtl
FUNC_TOP_RTL = $(patsubst rtl/%,$(FUNC_RTL)/%,$(sort $(wildcard rtl/top/*.sv)))

.PHONY: eco-rtl
eco-rtl: $(FUNC_RTL)/patched

build/eco/rtl.sum: $(TOP_RTL) $(FUNC_PATCH)
	$(stamp)

$(FUNC_RTL)/patched: build/eco/rtl.sum
	rm -rf $(FUNC_RTL)
	mkdir -p $(FUNC_RTL)
	cp -r rtl/common rtl/lane rtl/top $(FUNC_RTL)
	patch -d build/eco -p1 --no-backup-if-mismatch -s < $(FUNC_PATCH)
	touch $@

$(FUNC_TOP_RTL): $(FUNC_RTL)/patched ;

# The new RTL is synthesised by the flow's own script, with the lane's views
# and settings of the base, in the variant func1. Its netlist is what the
# patch is computed from and what sign-off's equivalence check compares with.
TOP_FUNC1_RESULTS = $(TOP_HOME)/results/asap7/spmv_top/func1
TOP_FUNC_RESULTS = $(TOP_HOME)/results/asap7/spmv_top/func
TOP_FUNC_VERILOG = $(PROJECT)/rtl/common/spmv_pkg.sv \
  $(filter-out %/spmv_pkg.sv %/spmv_sram_256x64.sv,$(sort $(wildcard $(PROJECT)/rtl/common/*.sv))) \
  $(filter-out %/spmv_lane.sv %/spmv_lane_%.sv,$(sort $(wildcard $(PROJECT)/rtl/lane/*.sv))) \
  $(addprefix $(PROJECT)/,$(FUNC_TOP_RTL))

.PHONY: top-func-synth
top-func-synth: $(TOP_FUNC1_RESULTS)/1_2_yosys.v

$(TOP_HOME)/func_synth.sum: $(FUNC_TOP_RTL) $(TOP_SYNTH_INPUTS) constraints/spmv_top.flow.sdc \
  $(KIT)/manifest.txt $(TOP_LANE_VIEWS)/spmv_lane.lef
	$(stamp)

$(TOP_FUNC1_RESULTS)/1_2_yosys.v: $(TOP_HOME)/func_synth.sum
	$(TOP_ORFS) FLOW_VARIANT=func1 VERILOG_FILES='$(TOP_FUNC_VERILOG)' do-yosys-canonicalize do-yosys
