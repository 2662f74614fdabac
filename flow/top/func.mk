# Release 1.6's functional ECO on release 1.5's routed top, which added
# ERROR.NONFINITE. The Makefile no longer includes this file, since rtl/ holds
# that change and the top is built from it; it runs as it stands at commit
# 9bba34e, where rtl/ is release 1.5's and eco/nonfinite/rtl.patch is applied
# to a copy in build/eco/rtl.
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

# The patch: both synthesised netlists flattened against the cells' Liberty,
# and the start database's cell names. flow/top/eco_patch.py compares every
# register's next state by simulation and writes the cones of those that
# changed or are new. nonfinite_sent samples m_res_tready like row_sent, so
# it hangs on row_sent's levelled clock net.
TOP_FUNC_PATCH = $(TOP_HOME)/func_patch
FUNC_STD_LIBS = $(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
FUNC_RVT_LIBS = $(filter %_RVT_SS_nldm_220122.lib.gz %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220123.lib,$(FUNC_STD_LIBS))
FUNC_LIBS = $(FUNC_STD_LIBS) $(KIT)/fakeregfile_64x64.lib $(KIT)/fakeregfile_128x64.lib $(KIT)/fakeram7_256x32.lib \
  $(TOP_LANE_VIEWS)/spmv_lane_slow.lib
FUNC_CLOCKS = --clock u_collect.u_output.nonfinite_sent=u_collect.u_output.row_sent
define func_flatten
yosys -q -p '$(foreach lib,$(FUNC_LIBS),read_liberty -lib $(lib);) read_verilog $(1); hierarchy -top spmv_top; setattr -mod -unset keep_hierarchy *; flatten; write_json $(2)'
endef

$(TOP_HOME)/func_patch.sum: $(TOP_RESULTS)/1_2_yosys.v $(TOP_FUNC1_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/6_final.odb \
  flow/top/eco_patch.py flow/top/eco_cells.tcl flow/top/func.mk
	$(stamp)

$(TOP_FUNC_PATCH)/patch.tcl: $(TOP_HOME)/func_patch.sum
	mkdir -p $(TOP_FUNC_PATCH)
	$(call func_flatten,$(TOP_RESULTS)/1_2_yosys.v,$(TOP_FUNC_PATCH)/old.json)
	$(call func_flatten,$(TOP_FUNC1_RESULTS)/1_2_yosys.v,$(TOP_FUNC_PATCH)/new.json)
	ECO_START_ODB=$(TOP_ECO_RESULTS)/6_final.odb ECO_CELLS=$(TOP_FUNC_PATCH)/cells.txt \
	  openroad -no_init -exit flow/top/eco_cells.tcl > $(TOP_FUNC_PATCH)/cells.log
	python3 flow/top/eco_patch.py $(TOP_FUNC_PATCH)/old.json $(TOP_FUNC_PATCH)/new.json $(TOP_FUNC_PATCH)/cells.txt \
	  $@ $(addprefix --liberty ,$(FUNC_RVT_LIBS)) $(FUNC_CLOCKS) | tee $(TOP_FUNC_PATCH)/patch.log

# The patch round (variant func1) adds the patch to release 1.5's final top
# and routes the nets that it touches; the base's flavour round (variant
# func, flow/scripts/eco.tcl without routing) then runs on its extracted
# result. Every start cell stays where it is.
TOP_FUNC_INPUTS = flow/top/eco_func.tcl flow/top/route_over_lanes.tcl flow/top/func.mk flow/top/config.mk \
  flow/scripts/eco.tcl flow/scripts/eco_route.tcl
TOP_FUNC_HOLD_MARGIN = 15

.PHONY: top-eco-func
top-eco-func: $(TOP_FUNC_RESULTS)/6_final.gds

$(TOP_HOME)/func1.sum: $(TOP_FUNC_PATCH)/patch.tcl $(TOP_ECO_RESULTS)/6_final.gds $(TOP_HOME)/scan_chains.txt $(TOP_FUNC_INPUTS)
	$(stamp)

$(TOP_FUNC1_RESULTS)/6_final.gds: $(TOP_HOME)/func1.sum
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_FUNC1_RESULTS)/6_func_in.odb
	for name in 6_func_in 5_route 6_1_fill; do cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_FUNC1_RESULTS)/$$name.sdc; done
	$(TOP_ORFS) FLOW_VARIANT=func1 run RUN_SCRIPT=$(PROJECT)/flow/top/eco_func.tcl RUN_LOG_NAME_STEM=6_func \
	  ECO_PATCH_TCL=$(TOP_FUNC_PATCH)/patch.tcl ECO_GRT_TCL=$(PROJECT)/flow/top/route_over_lanes.tcl \
	  ECO_HOLD_MARGIN=$(TOP_FUNC_HOLD_MARGIN) ECO_SCAN_ORDER_IN=$(TOP_HOME)/scan_chains.txt \
	  ECO_SCAN_ORDER_OUT=$(TOP_FUNC1_RESULTS)/scan_chains.txt ECO_CHANGES=$(TOP_FUNC1_RESULTS)/changes.txt
	$(TOP_ORFS) FLOW_VARIANT=func1 do-6_final.sdc do-6_report do-gds

$(TOP_HOME)/func.sum: $(TOP_FUNC1_RESULTS)/6_final.gds $(TOP_FUNC_INPUTS)
	$(stamp)

$(TOP_FUNC_RESULTS)/6_final.gds: $(TOP_HOME)/func.sum
	$(call top_eco_round,$(TOP_FUNC_RESULTS),$(TOP_FUNC1_RESULTS),func,0,$(TOP_ECO_HOLD_MARGIN))
	cp $(TOP_FUNC1_RESULTS)/scan_chains.txt $(TOP_FUNC1_RESULTS)/changes.txt $(TOP_FUNC_RESULTS)

# The final top is release 1.6's, the flavour round's result.
TOP_FINAL_RESULTS = $(TOP_FUNC_RESULTS)

# hand-off views of the final top, as for the lane
TOP_VIEWS = $(TOP_HOME)/views
.PHONY: top-views
top-views: $(TOP_VIEWS)/spmv_top.lef

$(TOP_VIEWS)/spmv_top.lef: $(TOP_FINAL_RESULTS)/6_final.gds flow/scripts/write_views.tcl constraints/spmv_top.flow.sdc
	$(call write_views,spmv_top,$(TOP_FINAL_RESULTS),$(TOP_VIEWS),$(TOP_ORFS) FLOW_VARIANT=func)

# The whole sign-off of the final top. Its levels check wants the lane's
# own whole run, which the configuration names, and its frozen check reads
# release 1.5's top as the start.
.PHONY: top-signoff
top-signoff: $(TOP_FINAL_RESULTS)/6_final.gds $(FUNC_RTL)/patched
	signoff run signoff/spmv_top.toml -j 4 --out build/signoff/spmv_top $(SIGNOFF_ARGS)
