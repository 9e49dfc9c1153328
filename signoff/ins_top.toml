# ins_top, the top level with four hardened lanes and four queue SRAMs
include = "signoff/ins_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/flow/top/results/1_2_yosys.v"
odb = "build/flow/top/results/6_final.odb"
gds = "build/flow/top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ins_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ins_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.v"]

[[macro]]
name = "ins_lane"
lef = "build/flow/lane/views/ins_lane.lef"
gds = "build/flow/lane/results/6_final.gds"
lib = { slow = "build/flow/lane/views/ins_lane_slow.lib", fast = "build/flow/lane/views/ins_lane_fast.lib", typical = "build/flow/lane/views/ins_lane_typ.lib" }

[[timing.port]]
name = ["smp_*", "m_axis_*", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq", "rst_div_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_div_n"]
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.909]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.909]
load_ff = 4

[[timing.port]]
name = ["clk_s", "pclk", "scan_clk", "test_mode", "scan_en", "rst_s_n", "rst_car_n", "rst_q_n", "presetn"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["smp_*", "rst_div_n", "m_axis_tready", "psel", "penable", "pwrite", "paddr", "pwdata", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["m_axis_tdata", "m_axis_tkeep", "m_axis_tuser", "m_axis_tvalid", "prdata", "pready", "pslverr", "irq", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"
