top-03: the top at TAPS 8
=========================

After the first placements (lane-03, top-02) counted 4 x 16,902 + 26,973 =
94,581 cells at ``TAPS`` = 6, ``TAPS`` was set to 8, the value in the
accepted range that brings the placed count nearest 102,000 (the plan,
section "Sizing"). The top was synthesized and placed again with
``make -o lane-abstract top-place`` in a separate build folder, on 4
threads, against the lane views of lane-03 (the lane's own flow was busy
with its clock tree and routing). Placement took 552 s.

The top grew from 4,303 to 4,763 flops and from 26,973
to 30,575 placed cells. Timing at placement (SS, ideal clocks, placement
parasitics, 5% derates, 10% on the SRAM) still meets on every clock, and
the worst clk_s stage moved from +166 to +201 ps (the cause was not
studied)::

  u_pfb.branch[1].rail[0].out[11]$_DFF_P_/D    853.51  652.95  200.56 (MET)   clk_s
  u_bond.group[0].s[12]$_SDFF_PP0_/D          1734.49 1442.10  292.40 (MET)   clk_car
  u_apb.holdback_shadow[12]$_SDFFE_PP0P_/D    3501.96 2541.61  960.35 (MET)   clk_q
  u_sram3.u_macro/wdata_in[12]                  58.00   47.14  -10.86 (VIOLATED, FF hold)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-02 (TAPS 6)
     - top-03 (TAPS 8)
   * - Cells placed (no macros, taps, fill, decap)
     - 26,973
     - 30,575
   * - Flops
     - 4,303
     - 4,763
   * - Cell area (um2)
     - 3,958.7
     - 4,522.3
   * - SLVT share
     - 6.9%
     - 6.5%
   * - Worst setup slack at SS, clk_s
     - +166.4 ps
     - +200.6 ps
   * - Worst hold at FF
     - -10.7 ps (SRAM pins)
     - -10.9 ps (SRAM pins)
   * - Four lanes and top
     - 94,581
     - 98,183

The picture (``images/top_place.png``) shows two things to fix before
routing: the east column is only 21.8 um wide, so part of the queue and
APB logic sits in the channels between the lanes, and the west strip leaves
about 25 um of empty core west of the bank. Hold at the SRAM pins is left
to the repair after the clock tree. Not run: clock tree, routing, and
anything that needs them.
