top-16: lane-output hold class at work, slew repaired again on the global routes
===================================================================================

Run top-16 is the flow of commit 78fec54 on 8 threads, built in the same
copy of the build folder as top-15 from top-15's tree (``flow/lib/hold_classes.tcl``
changed, so the tree's hold sessions ran again). Against top-15:

- the register data reached from a lane's outputs form their own hold
  class (404 endpoints, 15 ps after the tree and 16 ps on the global
  routes); in top-15 the class was empty because the database escapes
  the brackets of a register's name;
- the slow sessions on the global routes repair slew once more after their
  hold repair.

Global routing had no overflow, and the port buffer net that failed slew in
top-15 read at most 0.248 ns at its loads on the global routes (limit
0.32 ns). Detailed routing ended with 0 violations in 3,488 s. The flow
placed 626 hold buffers (``runs/top-16/hold_buffers.txt``).

Flat timing (``runs/top-16/flat_timing.txt``) passes the crossing report,
insertion and skew (queues 50.5 and -71.9 ps at SS) and the functional mode:
hold at FF +5.2 ps, with the paths from ``u_lane1`` into ``u_bond.te1`` at
+5.2 ps (top-15: -0.0 ps). Setup at SS is +153.5 ps. It fails shift hold at
FF by -7.5 ps from ``u_lane1`` (``u_loop_filter.lock_count[5]``) into
``u_apb.u_status_sync.meta[1]``. That endpoint is a pclk register that a
lane's output reaches. The new class took it from the pclk class, whose
45 ps on the global routes in shift cover the pclk tree's routing loss,
and gave it 16 ps; after the ECO, which made two of its clock buffers
faster, the session on the lane's view still read -0.8 ps. The class order
is corrected after this run: the pclk class comes first.

``signoff run signoff/ins_top.toml --record`` (``runs/top-16/signoff_top.txt``):
SIGNOFF FAIL with 27 checks passed. Its slack check fails hold in shift at FF by
-0.8 ps on the same endpoint, and its electrical check finds 0.321 ns of
slew (limit 0.32 ns) at SS on ``input343/A``: the input buffer of
``scan_in[7]`` sits at (67.2, 129.1) um, 129 um from its pin on the south
edge, and the port's own net is not repaired by the flow. The renewed
``runs/signoff.csv`` of that run was not kept.
