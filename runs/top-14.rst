top-14: SRAM taps bounded by the crossings, stopped after global routing
=========================================================================

Run top-14 is the flow of commit f858f98 in the working tree, on 8 threads,
rebuilt from the floorplan (the folded grid and scan scripts changed the
stages' inputs; the lane's stages came out up to date after its placement,
and the top's tree before balancing was the same as top-13's). Against
top-13 it changes four things (plan, "Hold repair at the top"):

- each SRAM clock pin's tap is kept within 65 ps, in the tree's estimate, of
  every register of the other clock that it has a path with, and the taps
  are checked once the domains are aligned;
- the gate alignment counts the clk_q registers 25 ps later than estimated;
- register data reached from a lane's outputs are a hold class of their own
  at 15 ps;
- the pclk register data keep 45 ps on the global routes in shift only, and
  15 ps in func.

The crossing skew script was corrected in the same commit: it paired every
startpoint of an endpoint with the launch clock of the path searched, so an
SRAM's read clock pin was counted at its write clock's latency. On top-13's
layout the corrected script still fails, on the real pair: clk_q>clk_car
-132.6 ps from ``u_arbiter.rd_ptr[23]`` into ``u_sram2.u_macro/wen_in`` at
SS; clk_car>clk_q falls from 132.2 ps (the false pair) to 93.4 ps
(``u_queue_wr2.wr_ptr[3]`` into ``u_arbiter.head_valid[2]``).

After global routing (``runs/top-14/grt.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-13
     - top-14
   * - hold buffers after the tree, func / shift
     - 248 / 53
     - 288 / 83
   * - hold buffers on the global routes, func / shift
     - 170 / 327
     - 37 / 237
   * - hold buffers in all
     - 798
     - 645
   * - worst SRAM pin to other-clock register, global routes, SS
     - 124.7 ps (``u_sram2`` write clock)
     - 66.0 ps (``u_sram3`` write clock)
   * - mean clock arrival clk_q minus clk_car, global routes, SS
     - +32.5 ps
     - -5.0 ps
   * - worst setup, func at SS, global routes
     - +147.7 ps
     - +110.5 ps
   * - global routing overflow
     - 0
     - 0

The run was stopped after global routing. With the clk_q offset counted in
the alignment's target, the first round took the clk_q registers as the
latest and gave the clk_s and clk_car gates one delay buffer more each
(five buffers ahead of the clk_s gate, four in top-13). The clk_s registers
then moved 25 ps later against the ports' budgets: ``rst_div_n`` took two
more hold buffers on the global routes and its path into
``u_clkgen.rst_s_n_sync`` led at +110.5 ps, with the clk_q gate's enable
check at +121.0 ps. In top-13 the same path read +181.5 ps in sign-off
with three hold buffers. The job's setup target is +150 ps at SS in
sign-off, so the alignment was changed (commit 28c5b42): the target is the
latest of the three estimates, and the clk_q offset only decides how far
the clk_q gate is brought up. That is run top-15.
