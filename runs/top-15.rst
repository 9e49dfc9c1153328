top-15: clk_q aligned early, SRAM taps within the crossings
=============================================================

Run top-15 is the flow of commit 28c5b42 on 8 threads. It was built in a
copy of the working tree's build folder (``BUILD`` set on the make command
line), from top-14's placement, which is the same as top-13's. The copy's
layout was brought back into ``build/flow`` for ``signoff run
signoff/ins_top.toml --record`` and the project's flat timing. Against
top-14, the gate alignment counts the clk_q offset only when it brings the
clk_q gate up, not in the target (run top-14).

Clock tree and hold buffers
---------------------------

The alignment ended with the clk_q registers 10 ps ahead of the clk_car
registers in the tree's estimate (427.5 ps against 437.3 ps). The clk_s
and clk_car gates kept top-13's delay buffers. No SRAM tap had to move
down for the crossing bound after the alignment. The flow placed 621
hold buffers (``runs/top-15/hold_buffers.txt``): 279 and 73 after the tree
(func and shift at FF), 31 and 238 on the global routes.

The class of register data reached from a lane's outputs was empty in this
run. ``flow/lib/hold_classes.tcl`` compared the database's instance names,
whose brackets are escaped, with the timer's, so those endpoints were
repaired as register data (9 ps). It is fixed after this run.

Routed layout and sign-off
--------------------------

Detailed routing ended with one violation it could not remove in 60
iterations: an M6 short between an obstruction and the net
``u_pfb.branch[2].rail[1].first[0].operand[31]`` at (13.692, 166.032) um.
The flow went on, as the stock flow does. ``signoff run --record``
(``runs/top-15/signoff_top.txt``) gave SIGNOFF FAIL with 27 checks passed:

- routing: that short;
- electrical: slew of up to 0.379 ns at SS (limit 0.32 ns) on four load
  pins of ``net282``, which the port buffer ``input283`` drives to 17 loads
  over some 70 um. The post-route step's slew repair had left it at
  0.369 ns on the global routes (top-13: 0.226 ns on another global route
  of the same net); a second ``repair_design`` on the same routes mends it
  with one buffer (probe session).

The renewed ``runs/signoff.csv`` of that run was not kept.

Sign-off figures against release 1.0 and top-13 (``runs/top-15/compare.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - top-13
     - top-15
   * - hold buffers
     - 2,895
     - 798
     - 621
   * - placed cells
     - 34,624
     - 32,566
     - 32,393
   * - cell area
     - 4,951.8 um2
     - 4,805.0 um2
     - 4,793.3 um2
   * - power
     - 58.51 mW
     - 58.41 mW
     - 58.42 mW
   * - wire length
     - 237,750 um
     - 231,857 um
     - 231,605 um
   * - setup func SS
     - +174.7 ps
     - +180.1 ps
     - +152.2 ps
   * - hold func / shift FF
     - +2.7 / +1.7 ps
     - +4.0 / +4.0 ps
     - +4.3 / +4.3 ps
   * - clock skew (sign-off)
     - 126.7 ps
     - 109.2 ps
     - 96.0 ps

Setup at SS is led by ``rst_div_n`` into ``u_clkgen.rst_s_n_sync``
(+152.2 ps). That path carries four hold buffers where top-13's carried
three (+181.5 ps).

Flat timing (``runs/top-15/flat_timing.txt``)
----------------------------------------------

The queues' crossings now pass: clk_car>clk_q 48.4 ps and clk_q>clk_car
-68.3 ps at SS (top-13: 93.4 and -132.6 ps with the corrected script), and
insertion and the crossing report pass. Hold fails by -0.0 ps at FF in
both modes from ``u_lane1`` (``u_gardner.ted_err[1]``) into
``u_bond.te1[1]``. It read +9.0 ps on the global routes at FF, under the
lane-output margin it would have had, and the ECO brought it to +4.3 ps on
the lane's view by making that leaf's clock buffers faster.
