# ins_top: what both grades' configurations share, the layout, the benches and the crossings
design = "design.json"
patience = 8

[files]
synth = "build/flow/top/results/1_2_yosys.v"
odb = "build/flow/top/results/6_final.odb"
gds = "build/flow/top/results/6_final.gds"

[[allow]]
what = "constant_output"
names = ["m_axis_tkeep[0]", "m_axis_tkeep[1]", "m_axis_tkeep[2]", "m_axis_tkeep[3]", "m_axis_tkeep[4]", "m_axis_tkeep[5]"]
reason = "every beat carries its first entry, so tkeep[5:0] is always 1 (the interface's queue stream table)"

# lock against the carriers, and the stream through resets and restarts, beside the design's twelve runs
[[extra_bench]]
top = "ins_tb"
files = ["tb/ins_tb.sv"]
plusargs = ["+test=lock_empty", "+test=lock_noise", "+test=lock_fade", "+test=lock_gap", "+test=reset_car_stale",
            "+test=commit_stop", "+test=tvalid_reset", "+test=triple_restart", "+test=commit_div_sweep"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.v"]

[[timing.port]]
name = ["smp_*", "m_axis_*", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq", "rst_div_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_div_n"]
modes = ["func"]
input_ns = [0.0, 0.41]

# scan_out is bounded by a maximum delay in the functional mode (its last flop may be on any
# clock), and its output delay there is zero, for the hold check only.
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 4

[[timing.port]]
name = ["clk_s", "pclk", "scan_clk", "test_mode", "scan_en", "rst_s_n", "rst_car_n", "rst_q_n", "presetn"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["smp_*", "rst_div_n", "m_axis_tready", "psel", "penable", "pwrite", "paddr", "pwdata", "scan_in", "scan_en"]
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
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

# scan outputs
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out shows the last flop of its chain, which may run on any clock, and is not read in the functional mode; its setup is bounded by set_max_delay"

# raw resets
[[crossing]]
scheme = "reset"
from = ["rst_s_n"]
to = ["u_clkgen.u_rst_s.u_meta", "u_clkgen.u_rst_s.u_sync"]
modes = ["func", "shift"]
reason = "rst_s_n is asserted asynchronously and released through its two-stage reset synchronizer on clk_s"

[[crossing]]
scheme = "reset"
from = ["rst_car_n"]
to = ["u_clkgen.u_rst_car.u_meta", "u_clkgen.u_rst_car.u_sync"]
modes = ["func", "shift"]
reason = "rst_car_n is asserted asynchronously and released through its two-stage reset synchronizer on clk_car"

[[crossing]]
scheme = "reset"
from = ["rst_q_n"]
to = ["u_clkgen.u_rst_q.u_meta", "u_clkgen.u_rst_q.u_sync"]
modes = ["func", "shift"]
reason = "rst_q_n is asserted asynchronously and released through its two-stage reset synchronizer on clk_q"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clkgen.u_rst_p.u_meta", "u_clkgen.u_rst_p.u_sync"]
modes = ["func", "shift"]
reason = "presetn is asserted asynchronously and released through its two-stage reset synchronizer on pclk"

# pclk and clk_car / clk_q handshakes and flags
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_req", "u_apb.commit_ack"]
reason = "commit handshake: the pclk request is synchronized into clk_q and the clk_q acknowledge back into pclk, each a level held until the other side answers; the clk_q synchronizer is cleared by u_clkgen.q_resume, a clk_s register that the clk_q clock divides from, set while rst_div_n stops the divided clocks and cleared on a clk_q edge, so its release is timed against clk_q"
gated_by = ["u_clkgen.q_resume"]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.clear_req", "u_apb.clear_ack"]
reason = "overflow clear handshake: the pclk request is synchronized into clk_car and the clk_car acknowledge back into pclk, one level per flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.overflow", "u_lane*.sts_lock", "u_lane*.sts_clamp"]
reason = "sticky overflow flags (clk_car registers) and the lanes' lock and clamp status levels are read on pclk through two-stage synchronizers; each bit is a slow level read on its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkgen.u_rst_p.u_sync"]
reason = "the synchronized APB reset is brought into clk_car through its own two-stage synchronizer, so the overflow flags follow presetn and not rst_car_n"

# configuration commit
[[crossing]]
scheme = "qualified"
from = ["u_apb.rate_word", "u_apb.kp_word", "u_apb.ki_word", "u_apb.lock_word", "u_apb.holdback_word", "u_apb.bond_word", "u_apb.ctrl_word"]
to = ["u_apb.rate_shadow", "u_apb.kp_shadow", "u_apb.ki_shadow", "u_apb.lock_shadow", "u_apb.holdback_shadow", "u_apb.bond_ki0", "u_apb.bond_ki1", "u_apb.cfg_enable", "u_apb.cfg_bonded", "u_apb.cfg_group", "u_apb.restart_q"]
reason = "staged APB words are held while COMMIT reads busy and are loaded into the clk_q shadows and restart pulses by load, which follows from the synchronized commit request three clk_q edges after it rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.ctrl_word"]
to = ["u_bond.group[*].estimate"]
reason = "the seed lane of a forming group is decoded from the held control word and gated by load, which follows from the synchronized commit request, before it selects the clk_car estimate's seed"
