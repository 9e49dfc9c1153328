# RTL of the top level. The lane's RTL is read for its ports only: synthesis keeps ins_lane as
# a black box, and fakeregfile_128x64 comes from its Liberty.
TOP_RTL = rtl/ins_top.v rtl/ins_clkgen.v rtl/ins_clkmux.v rtl/ins_cgate.v rtl/ins_sync.v rtl/ins_rst_sync.v \
	rtl/ins_pfb.v rtl/ins_dft4.v rtl/ins_bond.v rtl/ins_queue_wr.v rtl/ins_sram_2c.v rtl/ins_arbiter.v \
	rtl/ins_apb.v rtl/ins_lane.v rtl/ins_nco.v rtl/ins_farrow.v rtl/ins_gardner.v rtl/ins_loop_filter.v
