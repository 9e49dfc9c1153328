# ins_top, the top level with four hardened lanes and four queue SRAMs
include = "signoff/ins_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/flow/top/results/1_synth.v"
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
lib = { slow = "build/flow/lane/views/ins_lane_slow.lib", fast = "build/flow/lane/views/ins_lane_fast.lib" }

[[timing.port]]
name = ["smp_*", "m_axis_*", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq", "rst_div_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"
