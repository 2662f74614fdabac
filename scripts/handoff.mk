HANDOFF = $(PROJECT)/build/handoff

.PHONY: handoff gather-latency-netlist

# The views are read as they stand and nothing is rebuilt, so the views and
# both sign-off runs must be made first. A missing view, or a GDS, SDC or
# lane view other than the one a sign-off run judged, stops the target.
handoff:
	scripts/handoff.py --out $(HANDOFF) \
	  --level spmv_lane $(LANE_RESULTS) $(LANE_VIEWS) $(LANE_SIGNOFF) \
	  --level spmv_top $(TOP_FINAL_RESULTS) $(TOP_VIEWS) $(TOP_SIGNOFF)

# gather latency on the lane's final netlist with the kit's cell models
gather-latency-netlist:
	tests/gather_latency/run.sh --netlist $(LANE_RESULTS)/6_final.v

# what stays clocked in the idle window of make target-power
IDLE_POWER = $(PROJECT)/build/targets/idle_power

.PHONY: idle-clocked
idle-clocked:
	scripts/idle_clocked.py $(IDLE_POWER)/idle.vcd

# The idle to full-load ratio of make target-power again at SS, the core
# clock's corner, on the same dumps. Only the Liberty and SPEF corner change.
.PHONY: idle-power-ss
idle-power-ss:
	scripts/idle_power_corner.py --run $(IDLE_POWER) --corner SS --out $(PROJECT)/build/targets/idle_power_SS
