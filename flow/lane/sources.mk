# RTL of the lane partition
LANE_RTL = rtl/ins_lane.v rtl/ins_nco.v rtl/ins_farrow.v rtl/ins_gardner.v rtl/ins_loop_filter.v
