top-01 and top-02: first top placements
=======================================

The top (``ins_top``) was synthesized with the lanes as black boxes and the
four ``fakeregfile_128x64`` from their Liberty, then floorplanned, scanned
and placed with ``make top-place`` on 8 threads, the lanes linked by the
abstract and one-corner timing views of the placed lane (ideal clocks).

Floorplan
---------

The script sizes the strips from the synthesized area by flop share (west
2,793 flops of ``ins_pfb``, ``ins_dft4``, ``ins_clkgen``; east 854; APB 656)
and stacks the lanes at a 68.544 um pitch::

  Top outline 192.672 x 287.010 um: west 74.0, lanes 92.4, east 21.8, north 10.8 um

The channels are 10.188 um, the four SRAMs stand flush with the east core
edge in R0 at their lanes' mid-height, and each lane's M6 band runs as a
blockage over the whole die width (301 of the lane's 903 tracks, the middle
third, as the floorplan check counts them). The first sizing, by area over
the column height, gave a 131 um die with a 20 um west strip that would have
stretched the filter bank along the whole column; the west strip is now
sized as a square block at 55% (picture ``images/top_place.png``: the bank
and DFT sit in one block at mid-height beside the lanes).

top-01
------

The first placement showed three faults of the flow, none of the RTL::

  u_dft4.ch3_q[3]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L)  806.90 1210.21 -403.30 (VIOLATED)
  u_pfb.branch[2].rail[0].sum_high[5]$_DFF_P_/SI         833.65 1008.24 -174.59 (VIOLATED)
  u_apb.rate_word[9]$_SDFFE_PP0P_/SI                    9660.09 10107.46 -447.37 (VIOLATED)

- The flow SDC gave ``scan_en`` an input delay on clk_car, so its tree to
  4,303 SE pins was timed as a clk_car to clk_s path (TNS -954 ns). It is
  now a false path in the flow SDC only; sign-off holds it by case
  analysis, and repair still buffers it by slew and fanout.
- The chain heads were connected to the ``scan_in`` port net ahead of the
  buffer that ``buffer_ports`` had put there (31.9 fF unbuffered). Chains
  now start behind that buffer, and the flow SDC keeps only the hold of
  ``scan_in``.
- Chains by location mixed clock domains, so a clk_s flop fed a pclk flop's
  SI. Chains now hold one clock net each, shared by flop count: 2 on
  clk_car, 2 on clk_q, 10 on clk_s, 1 on pclk and 1 for the single flop on
  the clock root (``u_clkgen.clk_s_on``).

top-02
------

After the three fixes every setup path meets at SS with ideal clocks::

  u_dft4.stage1_sum[105]$_DFF_P_/D   853.42  687.05  166.37 (MET)   clk_s
  u_bond.group[1].s[11]$_SDFF_PP0_/D 1740.14 1474.49  265.65 (MET)  clk_q to clk_car
  u_apb.restart_q[0]$_SDFF_PP0_/D    3489.17 2493.30  995.88 (MET)  clk_car to clk_q
  u_lane3/ch_i[7] (ins_lane)         1685.6  1138.4   547.2 (MET)   clk_s to the lanes

The hold misses are at the SRAM pins (58 ps of hold, -10.7 ps at FF) and on
shift paths, 790 ps in total, left to the repair after the tree. The
placer's routability estimate reports 38.7% of the tiles overflowed, which
is the share of the die under the lanes (their abstract blocks M1 to M6);
its top 0.5% of tiles stand at 1.14. It is to be judged by global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells (no macros, taps, fill or decap)
     - 27,728
     - 26,973
   * - Flops
     - 4,311
     - 4,303 SDFH in 16 chain heads, 8 reset synchronizer flops
   * - Cell area (um2)
     - 3,666 (4,789 with the SRAMs)
     - 3,958.7
   * - SLVT share
     - 11.5%
     - 6.9%
   * - Worst setup slack at SS (clk_s, clk_car, clk_q, pclk)
     -
     - +166, +266, +996, +4,653 ps

The gate (func SDC) passes, the floorplan check passes, and the early
sign-off on this database passes lock, placement, constrained and
exceptions; sdc passes once the configuration carries the port entries
noted for it. Not checked: clock tree, routing, hold after repair, slack
with parasitics. All top figures rest on the SRAM's typical-only model and
on the placed lane's ideal-clock views, so they are estimates.
