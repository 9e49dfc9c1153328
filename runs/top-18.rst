top-18: slew ECO on the routed layout
=====================================

Run top-18 is top-17's routed database taken on by the flow's new first ECO
session (``flow/top/eco_slew.tcl``, ``make top-eco``), on 8 threads in the
working tree's build; the hold ECO sessions, the finishing stage and the
views then ran again. Its flow is that of the commit that adds this
record.

The slew session at SS swapped 17 drivers to a faster threshold voltage of
the same footprint (20 swaps in two passes, three drivers two steps), among
them the four
that top-17 failed on (``_43287_``, ``_54762_`` and ``_54716_`` from RVT to
LVT, ``input342`` from LVT to SLVT), and left 8 nets above its 288 ps
target with no faster driver: one cell pin at 313.6 ps (``_41138_/B``) and
seven lane pins, up to 369.0 ps at ``u_lane1/scan_in[2]`` and 363.5 ps at
``u_lane3/ch_valid``, which the lane's timing view gives no limit. The hold
sessions then swapped 3 cells and one pclk leaf buffer at FF in func and
none elsewhere. 613 hold buffers stand at the top.

``signoff run signoff/ins_top.toml --record`` (``runs/top-18/signoff_top.txt``):
SIGNOFF PASS with 29 checks passed, the lock included; this run wrote the
committed ``runs/signoff.csv``. Against release-1 (``runs/top-18/compare.txt``):

- hold buffers 613 (2,895), placed cells 32,424 (34,624), cell area
  4,802.6 um2 (4,951.8), power 58.41 mW (58.51), wire 230,767 um (237,750);
- setup at SS +152.5 ps func (+174.7), hold at FF +3.8 ps in both modes
  (+3.2 func, +1.9 shift);
- clock latency 495.9 ps and skew 106.2 ps in sign-off's report (467.1 and
  126.7).

Flat timing (``runs/top-18/flat_timing.txt``) passes: setup +152.5 ps at SS,
hold +3.8 ps at FF in both modes, queue crossings 49.3 and -70.2 ps at SS,
insertion at most 423.5 ps (clk_s), 441.8 ps (clk_car) and 428.7 ps
(clk_q).

Hold buffers by class and session (``runs/top-18/hold_buffers.txt``,
``scripts/hold_buffers.sh`` on top-18's databases): 613 in all, 113 at the
SRAM pins, 6 at lane pins, 450 on register data (228 of them placed on the
global routes in shift, the pclk registers' 45 ps class among them) and 44
on scan inputs; 4,395 of the 4,819 shift links join flops of one leaf and
take no buffer, and the 408 links between leaves of one root take 44.

Power by group (``runs/top-18/power.txt``, ``scripts/power_breakdown.tcl``
with sign-off's activity and TT parasitics from the ``--record`` run's
folder, read through a link named ``build/so18/ins_top``): 58.411 mW, equal
to sign-off's; hold buffers 0.067 mW (release-1: 0.234 mW).
