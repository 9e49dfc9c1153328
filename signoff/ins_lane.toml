# ins_lane, the hardened lane partition
include = "signoff/ins_lane.limits.toml"
design = "designs/ins_lane.json"
patience = 4

[files]
synth = "build/flow/lane/results/1_synth.v"
odb = "build/flow/lane/results/6_final.odb"
gds = "build/flow/lane/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ins_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ins_lane_shift.sdc"]

[[timing.port]]
name = ["ch_*", "rate_*", "cfg_*", "rst_n", "sym_*", "ted_*", "sts_*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"
