# A third round swaps clock leaf buffers a flavour slower where the top's
# sinks arrive too early for the flat skew limit (flow/top/skew_eco.tcl).
# It changes no footprint, so nothing is placed or routed again, and its
# result is the final top.
TOP_SKEW_RESULTS = $(TOP_HOME)/results/asap7/spmv_top/skew
TOP_SKEW_INPUTS = flow/top/skew_eco.tcl flow/top/skew.mk flow/top/clock_align.tcl flow/top/config.mk

.PHONY: top-skew
top-skew: $(TOP_SKEW_RESULTS)/6_final.gds

$(TOP_HOME)/skew.sum: $(TOP_ECO_RESULTS)/6_final.gds $(TOP_SKEW_INPUTS)
	$(stamp)

$(TOP_SKEW_RESULTS)/6_final.gds: $(TOP_HOME)/skew.sum
	mkdir -p $(@D)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(@D)/6_eco_in.odb
	cp $(TOP_ECO_RESULTS)/6_final.spef $(@D)/6_eco_in.spef
	for name in 6_eco_in 5_route 6_1_fill; do cp $(TOP_ECO_RESULTS)/6_final.sdc $(@D)/$$name.sdc; done
	$(TOP_ORFS) FLOW_VARIANT=skew run RUN_SCRIPT=$(PROJECT)/flow/top/skew_eco.tcl RUN_LOG_NAME_STEM=6_skew \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)
	$(TOP_ORFS) FLOW_VARIANT=skew do-6_final.sdc do-6_report do-gds

TOP_FINAL_RESULTS = $(TOP_SKEW_RESULTS)

# views of this round's result
$(TOP_VIEWS)/spmv_top.lef: $(TOP_SKEW_RESULTS)/6_final.gds
	$(call write_views,spmv_top,$(TOP_SKEW_RESULTS),$(TOP_VIEWS),$(TOP_ORFS) FLOW_VARIANT=skew)
