top-17: port buffers at their pins
==================================

Run top-17 is the flow of commit 001d1d9 on 8 threads, in the working
tree's build, from top-16's placement (``flow/top/pre_clock.tcl`` changed,
so the tree and every later stage ran again). Against top-16, every port
buffer more than 10 um from its pin is put at the pin before the tree: 65
of them, 11 to 143 um away (``scan_in[4..7]`` about 130 um, ``scan_out[5..7]``
131 to 143 um, ``paddr``, ``pwdata``, ``rst_q_n``). The class order of
1b2b4d0 (pclk before the lane outputs) is in this run as well.

Judged at global route (``build/bal_probe`` probes on ``5_1_grt.odb``):
no overflow, no pin over its slew limit at SS, the setup estimate equal to
top-15's (+124.4 ps on the clk_q gate enable, +141.3 ps on ``rst_div_n``),
and the SRAM taps within 33.6 to 70.4 ps of their partners, as in top-15.
Detailed routing ended with 0 violations.

Flat timing (``runs/top-17/flat_timing.txt``) passes: setup +152.5 ps at SS,
hold at FF +3.8 ps in both modes (``u_apb.bond_word[2]`` SI, a pclk register
on a chain), queue crossings 49.3 and -70.2 ps at SS.

``signoff run signoff/ins_top.toml --record`` (``runs/top-17/signoff_top.txt``):
SIGNOFF FAIL with 28 checks passed; only the electrical check fails, on
four pins over 0.32 ns at SS: ``_43288_/B`` 0.326 ns, ``_54763_/A2``
0.325 ns, ``input342/Y`` 0.325 ns and ``u_apb.prdata[25]`` D 0.321 ns. Three
are nets of 48 to 61 um across the lanes' rows driven by OA211x2 and OA21x2
cells, the fourth the ``scan_in[6]`` buffer, now at its pin, driving 133 um
to ``u_lane1/scan_in[2]``. The repair on the global routes had kept every
net under 256 ps there. Figures: cell area 4,802.6 um2, power 58.41 mW,
wire 230,767 um, setup +152.5 ps, hold +3.8 ps. The renewed
``runs/signoff.csv`` of that run was not kept.

The flow after this run mends the routed layout's slew misses by an ECO
session at SS ahead of the hold sessions (run top-18).
