lane-08: lock presence ECO on the routed lane
=============================================

Run lane-08 is release 1.1's routed lane (lane-07, rebuilt by ``make base``
from the project's history at 815e4eb) with the lock presence patch applied
by ``make lane-eco`` on 8 threads in the working tree's build, at the flow of
the commit that adds this record. The RTL change is ``eco/lane_lock_rtl.patch``
and the netlist patch ``eco/lane_lock_cells.v`` (54 cells, 5.69 um2, mapped by
``eco/derive_lane.sh``); ``eco/README.rst`` shows how the patch follows from
the RTL change.

The ECO session (``flow/lane/eco.tcl``) found every port of the patch on
the start netlist (the QN pins of the symbol, ``e_valid``, ``c_valid`` and
counter flops, and the counters' old D nets), placed each new cell at the
mean of the start cells it joins, removed the 541 fillers within a micron
and a row of those places, and legalised the new cells with every other
cell locked (largest move under a micron). It then removed the wires of the
92 nets whose pins changed, gave them guides by the incremental global
route, and routed them with the detailed router, which ended with no
violation; no M6 shape lies in the band. Extraction ran in a session of its
own, and the sizing session found setup met (+4.84 ps at SS on the flow's
extraction), so it changed no cell.

Sign-off (``runs/lane-08/signoff.txt``, folder ``build/so_lane_eco4``):
28 checks passed, among them ``frozen`` against lane-07 and ``equiv``
against the changed RTL's synthesis, with ``record`` the one failure:
``timed_endpoints`` (4,305 against 3,476) and ``exceptions`` (1 against 2)
moved because the lane's shift constraints now time ``scan_en`` instead of
holding it by case analysis. Those two figures were renewed with
``signoff run --only constrained,exceptions,record --record``.

``frozen`` figures: cells_added 54, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 123 (the 92 routed again and 31 neighbours
that the router touched). Ports, clock tree, placement, pins, pin order
and outline are unchanged.

Against lane-07 (``runs/lane-08/compare.txt``):

=========================  =============  =============
Figure                     lane-07        lane-08
=========================  =============  =============
placed cells               17,099         17,153
cell area, um2             2,127.4        2,133.0
power, mW                  4.32           4.32
wire length, um            55,018         55,635
setup func SS, ps          +5.0           +4.8
hold func FF, ps           +2.8           +2.9
setup shift SS, ps         +3,600.0       +2,210.9
hold shift FF, ps          +2.8           +2.9
clock latency / skew, ps   122.1 / 10.5   122.0 / 10.5
=========================  =============  =============

Shift setup fell by 1.4 ns because ``scan_en`` is now timed, with its
budget from the top's tree (plan, "Clocking"); it is the SE pins' setup.
The layout targets script on lane-08 passes: SLVT 18.34% of the cells
(3,146 of 17,153, limit 28%), utilization 56.13%, outline 80.784 x 50.490 um,
no M6 shape or side pin in the band.

The lane's views (``make lane-eco-abstract``) carry the pins' new limits:
max_transition 315.39 to 319.91 ps at SS on the 121 inputs and
max_capacitance 87.79 to 92.07 fF on the 80 outputs. Its LEF abstract is
identical to lane-07's.

In the working tree's ``make signoff`` after top-19
(``runs/lane-08/signoff_make.txt``), with the renewed figures, the lane gave
SIGNOFF PASS with 29 checks passed, ``record`` included.
