# the targets that signoff does not measure, on the final layouts and the
# sign-off runs' parasitics; run as make -k targets
LANE_FINAL = $(LANE_RESULTS)/6_final
TOP_FINAL = $(TOP_FINAL_RESULTS)/6_final
LANE_SIGNOFF = build/signoff/spmv_lane
TOP_SIGNOFF = build/signoff/spmv_top
TARGET_CHECKS = target-macros target-slvt target-gating target-floorplan target-ir target-scan-lane \
  target-scan-top target-flat-timing target-power

.PHONY: targets $(TARGET_CHECKS)

targets: $(TARGET_CHECKS)

target-macros:
	python3 scripts/check_no_256x128.py $(LANE_FINAL).v $(LANE_FINAL).odb $(TOP_FINAL).v $(TOP_FINAL).odb

target-slvt:
	scripts/target_slvt.py --lane $(LANE_FINAL).odb --top $(TOP_FINAL).odb

target-gating:
	scripts/target_clock_gating.py --lane $(LANE_FINAL).odb --top $(TOP_FINAL).odb

target-floorplan:
	scripts/target_floorplan_top.py $(TOP_FINAL).odb

target-ir:
	scripts/target_ir_drop.py $(LANE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

target-scan-lane:
	scripts/scan_shift/scan_shift.py --lane $(LANE_FINAL).v --lane-chains $(LANE_HOME)/scan_chains.txt \
	  --lane-unscanned tests/cases/unscanned/spmv_lane.txt

target-scan-top:
	scripts/scan_shift/scan_shift.py --lane $(LANE_FINAL).v --lane-chains $(LANE_HOME)/scan_chains.txt \
	  --lane-unscanned tests/cases/unscanned/spmv_lane.txt \
	  --top $(TOP_FINAL).v --top-chains $(TOP_SCAN_CHAINS) --top-unscanned tests/cases/unscanned/spmv_top.txt

target-flat-timing:
	scripts/flat_timing.tcl -lane $(LANE_FINAL).v -top $(TOP_FINAL).v \
	  -lane_spef $(LANE_SIGNOFF)/parasitics/CORNER.spef -top_spef $(TOP_SIGNOFF)/parasitics/CORNER.spef

target-power:
	scripts/target_idle_power.py --lane $(LANE_FINAL).v --top $(TOP_FINAL).v \
	  --lane-spef $(LANE_SIGNOFF)/parasitics/TT.spef --top-spef $(TOP_SIGNOFF)/parasitics/TT.spef
