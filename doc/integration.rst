Insolation-STR integration notes
================================

``ins_top`` is a hardened block of 158.976 x 257.850 um in ASAP7 that holds
the channelizer, four copies of the hardened lane ``ins_lane``, the bonding
estimator, four queue SRAMs and the stream arbiter. The chip carries eight of
them, one per wideband input. Each takes 1.1 GS/s of complex samples on its
west edge from the converter interface, hands symbols to the demapper on a
96-bit AXI4-Stream on its east edge, and is configured over APB3 from the
north. The ports and registers are specified in the interface document, and
the clocking, floorplan and budgets in the plan.

Figures named with a run come from that run's layout. The released block
is release 1.2, which is top-19 built with lane-08. Both are ECOs on release
1.1's routed layouts with no placed cell moved. lane-08 is lane-07 with the
lock presence logic (54 cells), and top-19 is top-18 with two buffers on
nets into lane pins and the arbiter fix. Run release-1.2, ``make signoff``
from a clean checkout of commit 57ef0ba, rebuilt both layouts identically
and signed them off, so the figures of lane-08 and top-19 are the
release's. Where top-19 has no figure of its own, we give top-18's (release
1.1, run release-1.1) if the ECO cannot have changed it, and say so.
Otherwise the figure of an earlier top (top-10, top-08 or top-06, with the
same die and grid, or the old grid for top-06) is kept and named.

Clocks and phase
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Source
     - Notes
   * - ``clk_s``
     - sample-clock PLL
     - 1.1 GHz (909 ps), a quarter of the converter's 4.4 GS/s
   * - clk_car, clk_q
     - inside the block
     - clk_s divided by 2 and 4 with clock gates, not available at the ports
   * - ``pclk``
     - APB clock
     - 100 MHz, asynchronous to clk_s
   * - ``scan_clk``
     - tester
     - 100 MHz, used only in scan shift

The block makes clk_car and clk_q from clk_s, and so does the demapper on
the other side of the stream. Their phase is set by the divider reset
``rst_div_n``, which is synchronous to clk_s. The chip's clock controller
must release ``rst_div_n`` on one clk_s edge for every Insolation-STR block
and for the demapper. From that edge (E0 in the interface document, section
"Clocks") clk_car rises at E2, E4, ... and clk_q at E4, E8, ..., so the
demapper's clk_q rises on the same clk_s edges as the block's and the stream
needs no clock of its own at the port. While ``rst_div_n`` is low both
divided clocks are stopped.

Clock latency inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's tree should treat each clock pin of the block as a sink whose
registers lie further in by the latency below. Every port budget counts
from the mean arrival of its clock at the block's own registers, so the
chip's registers that talk to the block must be balanced to the pin arrival
plus the mean. As an example, at SS on top-19 the clk_s registers see their
edge 411.6 ps after the ``clk_s`` pin, so a chip register that launches
``smp_i`` should see the same clk_s edge about 411.6 ps after the ``clk_s``
pin of the block, and its data must then arrive within 410 ps.

The figures are nominal delays from the pin to the register and SRAM clock
pins, without the OCV derates, from ``scripts/clock_insertion.tcl`` in the
flat timing run of ``make signoff``. The SS figures are those of the flat
top-19 with lane-08 (``runs/top-19/flat_timing.txt``). Its record keeps
neither the FF figures nor the figure of all sinks on scan_clk, so those are
still top-08's, from the flat top-08 with lane-07. top-08's trees came out
earlier than top-19's at SS (its clk_s registers at 372.4 / 383.4 /
404.4 ps), so its FF figures may read a little early for the released
block. The divided clocks are counted from the ``clk_s`` pin and the lanes'
registers through their ``clk_car`` pins.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Pin
     - Sinks
     - SS min / mean / max (ps), top-19
     - FF min / mean / max (ps), top-08
   * - ``clk_s``
     - clk_s registers (3,246)
     - 403.1 / 411.6 / 423.2
     - 209.1 / 216.9 / 234.1
   * - ``clk_s``
     - clk_car registers and SRAM write clocks, top and lanes (3,900)
     - 340.2 / 389.0 / 441.9
     - 188.2 / 218.5 / 250.7
   * - ``clk_s``
     - clk_q registers and SRAM read clocks (649)
     - 370.5 / 406.3 / 428.5
     - 215.6 / 230.6 / 265.0
   * - ``pclk``
     - pclk registers (356)
     - 423.7 / 457.4 / 519.0
     - 224.2 / 287.1 / 348.4
   * - ``scan_clk``
     - every register and SRAM clock pin in shift (8,151)
     - 393.0 / 467.1 / 535.8 (top-08)
     - 237.9 / 281.8 / 362.1

The specification limits insertion to 600 ps for clk_s and 710 ps for clk_car
and clk_q. The plan put all of them in a 550 to 600 ps window. The trees
of top-19 came out shorter (the clk_s registers and the top's clk_car and
clk_q registers lie within 375.9 to 441.9 ps at SS) and are balanced to one
another, and the flat timing of top-19, which checks the limits, passes at
both corners.

In shift every register and SRAM runs on scan_clk through the clock roots.
The clk_s registers of top-19 see scan_clk at a mean of 510.7 ps at SS,
about 100 ps later than they see clk_s in the functional mode. On top-06 the
pclk registers saw scan_clk 150 to 170 ps before the rest at SS, because
the pclk tree was balanced in the functional mode together with its own
port buffers, and that spread was the shift hold failure of top-06. Since
top-08 the pclk tree is balanced below its root mux. In top-10 the domains'
mean arrivals on scan_clk lie within 44.9 ps at SS and 33.9 ps at FF. The
record of top-19 keeps the SS means of its clk_s, clk_car and clk_q
registers only, and they lie within 480.6 to 510.7 ps:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Domain in shift (sinks)
     - SS mean, top-19 (ps)
     - SS mean, top-10 (ps)
     - FF mean, top-10 (ps)
   * - clk_s registers, top (3,245)
     - 510.7
     - 477.2
     - 282.0
   * - clk_car registers, top (580)
     - 499.6
     - 467.9
     - 285.2
   * - clk_car registers, lanes (4 x 829)
     - 480.6 to 493.7
     - 462.7 to 475.8
     - 277.6 to 289.9
   * - clk_q registers, top (645)
     - 505.7
     - 507.6
     - 311.5
   * - pclk registers (356)
     - not recorded
     - 478.4
     - 293.2

On every worst hold path between two domains the clock skew must stay
within the 100 ps limit. The largest in top-10 were 75.2 ps at SS (clk_car
to clk_q) and 100.0 ps at FF (pclk to clk_q, ``u_apb.lock_word`` to
``lock_shadow``). The flat timing of top-19 checks the same limit at both
corners and passes, but its record does not keep the pairs. In the
functional mode the largest skew at a crossing of top-19 is 69.8 ps at SS,
from clk_q into clk_car at the queue SRAMs. Sign-off meets hold in both
modes at SS, TT and FF on top-19 (+5.5 ps at FF in both modes). Until
top-08 the flow had not timed the registers behind the clock gates in shift
at all, since the kit's gates pass no edge in the timer once SE is held at
1; the flow now reads the gates as sign-off does, repairs hold again on the
global routes, and mends the last misses on the routed layout by swapping
cells to a slower threshold voltage, a capture clock buffer to a faster
one, or a launching clock buffer to a slower one. The lanes' Liberty views, by which sign-off and the ECO time them, read
their boundary 4 to 6 ps better than the project's flat timing, which reads
the lanes by their netlists; the ECO therefore keeps 10 ps on paths that
leave a lane. The flat timing of top-19 meets hold everywhere. Its slimmest
paths read +5.1 ps at FF, into ``u_bond.te1[14]`` on clk_car in both modes
and into the scan input of ``u_pfb.branch[3].rail[0].stage1[155]`` on clk_s.
A chip that times the block flat sees the same figures as one that times it
by its views, within those few ps.

Inside the lane, the ``clk_car`` pin reaches the lane's 829 registers in
117.0 to 127.2 ps at SS and 65.4 to 75.3 ps at FF (lane-05, lane alone).
The lane's Liberty views carry this latency in their arcs. lane-08 keeps
lane-07's clock tree, and its sign-off reports a clock latency of 122.0 ps
and a skew of 10.5 ps for the lane alone (lane-07: 122.1 and 10.5 ps). In
the flat top-19 each lane's registers lie within 10.4 ps of each other at
SS, and within 7.9 ps at FF on top-08 and top-10 (functional mode).

Resets
------

Every reset is active low. All but ``rst_div_n`` are asserted
asynchronously and released through a synchronizer in the block, so the chip
may release them in any order.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Reset
     - Assertion
     - Minimum length
     - Domain and integration rule
   * - ``rst_div_n``
     - synchronous to clk_s
     - 4 clk_s cycles
     - Divider. Released on one clk_s edge for every block and the demapper
   * - ``rst_s_n``
     - asynchronous
     - 8 clk_s cycles
     - clk_s (channelizer)
   * - ``rst_car_n``
     - asynchronous
     - 4 clk_q cycles
     - clk_car (lanes, bonding, queue write side)
   * - ``rst_q_n``
     - asynchronous
     - 4 clk_q cycles
     - clk_q (queue read side and stream). Shared with the demapper's stream
       input
   * - ``presetn``
     - asynchronous
     - 4 pclk cycles
     - pclk (APB registers)

A reset counts only while its clock runs. clk_car and clk_q run only while
``rst_div_n`` is high, so ``rst_car_n`` and ``rst_q_n`` must stay low for
4 clk_q cycles after ``rst_div_n`` has been released. What each reset does
alone is specified in the interface document (section "Resets").

At power-up, with clk_s and pclk running and all resets low, the chip
releases ``rst_div_n`` first and then releases each other reset once it has
been held for its minimum length with its clock running. Every lane is
disabled until software has written the configuration and committed it
(interface document, section "Commit").

``m_axis_tvalid`` falls at once when ``rst_q_n`` is asserted, also in the
middle of a handshake. The demapper's stream input must therefore be reset
by the same ``rst_q_n``, so that both ends drop the beat together. The fall
passes the stream reset's synchronizer through its asynchronous clear,
without a clock edge. Static timing leaves out clear arcs by default, so
the sign-off does not see this path. The project's flat timing turns them
on for this path alone and holds it to the bound that the constraints give
``rst_q_n``, one clk_q period, less the output budget of ``m_axis_tvalid``
(1,820 ps). In top-23's layout the path takes 367.9 ps at SS and 193.6 ps
at FF, against 1,816 ps at the 1,100 MHz grade and 1,512 ps at 1,200 MHz
(``runs/top-23/clear_path.txt``).

All resets, ``rst_div_n`` included, must be asserted while ``test_mode``
changes, because the clock roots switch between clk_s and scan_clk and may
glitch.

Port timing
-----------

The budgets count from the mean arrival of the port's clock at the block's
registers on that port. An input budget is the time after that arrival by
which the outside must have the data at the pin, and an output budget is the
time that the outside needs after the pin, before the next edge at the same
arrival. Every input is assumed driven by a ``BUFx4_ASAP7_75t_R`` and every
output loaded with 4 fF. A minimum delay of 0 means that an input must not
change before the mean clock arrival, and that the outside may need no hold
time on an output beyond it.

Functional mode (``constraints/ins_top_func.sdc``):

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 21 21

   * - Ports
     - Clock
     - Edge
     - Input delay (min / max)
     - Output delay (min / max)
   * - ``smp_i``, ``smp_q``, ``smp_valid``, ``rst_div_n``
     - clk_s
     - west
     - 0 / 410 ps
     - 
   * - ``m_axis_tready`` (in), ``m_axis_tdata``, ``tkeep``, ``tuser``,
       ``tvalid`` (out)
     - clk_q
     - east
     - 0 / 1,820 ps
     - 0 / 1,820 ps
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata`` (in),
       ``prdata``, ``pready``, ``pslverr``, ``irq`` (out)
     - pclk
     - north
     - 0 / 4.0 ns
     - 0 / 4.0 ns
   * - ``scan_in``
     - clk_car
     - south
     - 0 / 909 ps
     - 
   * - ``scan_out``
     - none
     - south
     - 
     - at most 909 ps from its register, no hold check
   * - ``rst_s_n``, ``rst_car_n``, ``rst_q_n``, ``presetn``
     - none
     - west, north
     - at most one period of the domain (909 ps, 1,818 ps, 3,636 ps,
       10 ns) into the synchronizer, no hold check
     - 

``test_mode`` and ``scan_en`` are held at 0 in this mode. ``scan_in`` feeds
only the lanes' scan inputs, so it is timed as a lane input at half a clk_car
period. ``scan_out`` shows the last top flip-flop of its chain, which may run
on any of the four clocks and is not read in this mode. It therefore has no
output delay and is bounded by one clk_s period from its register, with no
hold check.

Scan shift mode (``constraints/ins_top_shift.sdc``):

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Input delay (min / max)
     - Output delay (min / max)
   * - ``scan_in``, ``scan_en``
     - scan_clk
     - 0 / 5.0 ns
     - 
   * - ``scan_out``
     - scan_clk
     - 
     - 0 / 5.0 ns
   * - Functional inputs and outputs, ``rst_div_n`` included
     - scan_clk
     - 0 / 5.0 ns
     - 0 / 5.0 ns
   * - ``rst_s_n``, ``rst_car_n``, ``rst_q_n``, ``presetn``
     - none
     - at most 10 ns into the synchronizer, no hold check
     - 

``test_mode`` is held at 1 in shift. ``scan_en`` is not held by case
analysis but timed against scan_clk, because the tester switches it between
shift and capture cycles.

The lane's own budgets (``constraints/ins_lane_func.sdc`` and
``ins_lane_shift.sdc``) are its side of paths that the flat run times in
full through the top. They matter to a user of the lane alone:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Lane ports, against the lane's clock
     - Functional (min / max)
     - Shift, scan_clk (min / max)
   * - ``ch_i``, ``ch_q``, ``ch_valid`` in
     - 0 / 1,609 ps
     - 0 / 5.0 ns
   * - ``rst_n``, ``cfg_``, ``rate_``, ``scan_in`` in
     - 0 / 600 ps
     - 0 / 5.0 ns
   * - ``sym_``, ``ted_``, ``sts_``, ``scan_out`` out
     - 0 / 1,000 ps
     - 0 / 5.0 ns

``ch_`` is launched on a clk_s edge at the top and captured on the next clk_s
edge, which is a clk_car edge, so its budget is one clk_s period plus the
700 ps that the top keeps for itself. ``scan_en`` is held at 0 in the lane's
functional mode. In its shift mode it is timed, as at the top, from 5 ps to
6,732 ps after the mean scan_clk arrival at the lane's registers, the window
that the top's scan_en tree gives (plan, "Clocking").

Since release 1.2 the lane's Liberty views carry a ``max_transition`` on
every input pin (315.4 to 319.9 ps at SS) and a ``max_capacitance`` on every
output pin (87.8 to 92.1 fF), derived from the cells behind each pin and
the lane's own wire (plan, "Lane pin limits"), so a tool at the top judges
the nets into a lane as it judges any other. In top-19 the nets into the
lanes read at most 311.4 ps at SS (``u_lane1/scan_in[1]``, against its limit
of 319.9 ps).

Both levels' SDCs begin with ``source /opt/signoff/sdc.tcl``, the sign-off's
helper file, and use its ``at_mean_arrival`` to place each budget at the
mean clock arrival of the port's registers (a ``-reference_pin`` once the
tree is built). A tool that reads the SDCs on another machine needs that
file, or the budgets restated against the clock pins with the latencies
above.

Pins
----

The block's signal pins sit on M4 on the west and east edges and on M5 on
the north and south edges. Positions are in um from the die's lower left
corner, read on top-06. They have not been read again on later tops, which
have the same die, and top-19's ECO kept every pin of top-18.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Pins
     - Position
   * - west
     - M4
     - ``smp_i``, ``clk_s``, ``rst_div_n``, ``rst_s_n``, ``rst_car_n``,
       ``rst_q_n``, ``smp_valid``, ``smp_q``, in that order upwards
     - y 103.980 to 153.852, at the lane column's mid-height
   * - east
     - M4
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tkeep``,
       ``m_axis_tuser``
     - y 179.628 to 202.620, between the two upper SRAMs
   * - east
     - M4
     - ``m_axis_tdata[47:0]``
     - y 118.620 to 141.564, between the middle SRAMs
   * - east
     - M4
     - ``m_axis_tdata[95:48]``
     - y 57.564 to 80.508, between the two lower SRAMs
   * - north
     - M5
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``,
       ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``irq``
     - x 24.492 to 134.460
   * - south
     - M5
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - x 48.588 to 110.364
   * - top face
     - M9
     - ``VDD``, ``VSS``
     - over the die, where the bumps land

The lane is 80.784 x 50.490 um. Its west and east pins lie below and above
its M6 band (y 16.832 to 33.632 in the lane), with at least 0.5 um to spare,
so the top never reaches a lane pin over M6 inside a corridor. The positions
below are read from the routed lane of run lane-07, which signed off with
them. lane-08 keeps every pin, and its LEF abstract is identical to
lane-07's.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Pins
     - Position (lane)
   * - west
     - M4
     - ``ch_i``, ``ch_valid``, ``clk_car``, ``rst_n``, below the band
     - y 5.436 to 15.948
   * - west
     - M4
     - ``ch_q``, above the band
     - y 34.620 to 44.988
   * - east
     - M4
     - ``rate_valid``, ``rate_val``, ``ted_valid``, ``ted_err``, below the
       band
     - y 2.172 to 16.188
   * - east
     - M4
     - ``ted_int``, ``sym_valid``, ``sym_q``, ``sym_i``, above the band
     - y 34.236 to 48.348
   * - north
     - M5
     - ``cfg_enable``, ``cfg_rate``, ``cfg_kp``, ``cfg_ki``,
       ``cfg_lock_level``, ``sts_lock``, ``sts_clamp``
     - x 8.604 to 72.156
   * - south
     - M5
     - ``scan_in[c]`` and ``scan_out[c]`` under each quarter, ``scan_en`` in
       the middle
     - x 8.076 to 72.684
   * - face
     - M6
     - ``VDD``, ``VSS``, six horizontal shapes each, three below and three
       above the band
     - x 1.080 to 79.704

M6 corridors
------------

The block uses M1 to M7 for signals and M8 and M9 for power. It leaves four
horizontal corridors free of M6 for the chip's converter buses, one over the
middle third of each lane's height (16.800 um, 263 of the lane's 789
horizontal M6 tracks). Each runs the full width of the block, from the west
die edge to the east die edge and over the SRAMs. No M6 wire, strap or pin
of the block may lie in them. Its LEF is written with the real shapes
rather than whole-layer obstructions, so the corridors stay open in the
abstract. The chip may route east-west M6 wires through them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corridor
     - Lower edge y
     - Upper edge y
     - x
   * - Lane 0
     - 213.248
     - 230.048
     - 0 to 158.976
   * - Lane 1
     - 152.192
     - 168.992
     - 0 to 158.976
   * - Lane 2
     - 91.136
     - 107.936
     - 0 to 158.976
   * - Lane 3
     - 30.080
     - 46.880
     - 0 to 158.976

The coordinates are in um from the die's lower left corner, read from the
blockages of top-08 by ``scripts/layout_targets.tcl`` (unchanged from
top-06). The floorplan script derives them from the lane's outline, so they
move if the outline does.

On top-06 the router left one signal wire and two vias in the corridor of
``u_lane0``, at a lane pin inside the band. The lane's side pins were moved
out of the band for this (lane-06, signed off as lane-07). On top-08 one
wire and two vias of a net in the west strip still reached into the
corridor of ``u_lane1``, beside a router short on M5. On top-10 all four
corridors hold no M6 wire, via or pin of the block, and on top-19 they hold
no M6 shape or pin. In both the router left no violation
(``scripts/layout_targets.tcl`` and sign-off's routing check).

Power and IR drop
-----------------

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are on M9,
where the chip's bumps feed them directly, and the lanes and SRAMs are fed
from the block's own grid.

The analysis takes the chip's bumps on a 43.2 um square grid with 16 um
pads, VDD and VSS alternating like a chessboard. Over the 158.976 x 257.850
um die that is 6 rows of 3 bumps, 9 for each rail, with pad centres at x =
28.960, 72.160 and 115.360 um and y = 20.925 um plus multiples of 43.2 um up
to 236.925 um. The lower left pad is VDD. The pattern belongs to the chip,
and the block's grid is built to meet it. The bump script
(``scripts/bumps.tcl``, run by ``make top-bumps``) writes the feed points
into the sign-off's power configuration. Each bump feeds the grid at five
points along every M9 strap of its rail that lies under the pad. The points
are ideal sources, so the drop in the bump, the package and the chip's grid
above M9 is not included and adds to the block's figures. A bump pattern
that differs from this one changes the figures and must be analysed again.

The 3% static drop per rail is shared between the levels, since their drops
add: at most 0.6% inside a lane, fed at its M6 pins, and 2.4% from the bumps
to the lane pins and top cells.

.. list-table::
   :header-rows: 1
   :widths: 18 22 26 34

   * - Level
     - Power
     - Static IR drop
     - Run and status
   * - ``ins_lane``
     - 4.32 mW
     - 0.51% VDD, 0.50% VSS (limit 0.6%)
     - lane-08 sign-off, with ideal supplies at the lane's six M6 pin
       shapes per rail. Met (lane-05: 4.31 mW, 0.47%)
   * - ``ins_top``
     - 58.6 mW, of which the lanes 17.3 mW, the SRAMs 21.4 mW and the
       top's own cells 19.9 mW
     - 7.58% VDD, 6.65% VSS at ``u_sram0`` (limit 2.4%)
     - top-06 sign-off on the old grid, one M9 strap fed under each pad.
       Failed, and the grid was replaced
   * - ``ins_top``, present grid
     - 58.44 mW
     - 1.60% VDD, 1.56% VSS (limit 2.4%)
     - top-19 sign-off, with three straps fed under each pad. Met (top-10:
       1.60% and 1.57%, 58.5 mW, top-08: 1.56% and 1.55%, 58.4 mW). The own
       estimate of grid-01 had read 1.66% and 1.67% on top-06's layout

Power is taken at the workload run of the top-level testbench (four carriers
at 250 Mbaud). Each SRAM counts 2.35 mW from its Liberty view and the
specification's 3 mW on top, 5.36 mW in all (run grid-01 gives the split).
The split in the table is that of top-06. top-18's split
(``runs/top-18/power.txt``, 58.411 mW) gives the four SRAMs 21.425 mW and
each lane 4.317 mW, close to top-06's. top-19 adds seven cells to top-18
and reads 58.44 mW. Its power has not been split by group. The project's
own estimate (``scripts/ir_estimate.tcl``) reproduces sign-off's
figures on top-06 and read the present grid about 0.1% higher than
sign-off's check of top-08 did.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Use
   * - ``test_mode``
     - 1 selects scan_clk at every clock root and opens every clock gate.
       Static during a test
   * - ``scan_en``
     - 1 to shift
   * - ``scan_clk``
     - Shift clock, 100 MHz
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Sixteen chains

Chain ``4L + c`` runs from ``scan_in[4L + c]`` through chain ``c`` of lane
``L`` (the lane's ``scan_in[c]`` to ``scan_out[c]``) and then through the
top's own flip-flops to ``scan_out[4L + c]``. Each chain's top segment holds
flip-flops of one clock domain, and the first stage of a synchronizer never
ends a chain. The segments are cut by placement stripe and, once the clock
tree is built, put in the order of its leaf buffers, so that a shift link
seldom joins two leaves; the flip-flops of each chain and so its length stay
as they were. ASAP7's scan flip-flop has only an inverted output, so a chain
may invert its data from ``scan_in`` to ``scan_out``.

The scan shift run (``scripts/scan_shift.sh top``) shifts a known pattern
through all sixteen chains and measures the length of each chain and whether
it inverts. On top-10 it shifted 10,000 bits in and checked 1,881 at
``scan_out`` with no mismatch, and the measured lengths and inversions agree
with the chains read from the layout:

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 16 16 18

   * - Chain
     - Lane chain
     - Lane flops
     - Top flops
     - Length
     - Inverted
   * - 0
     - ``u_lane0`` chain 0
     - 207
     - 289
     - 496
     - no
   * - 1
     - ``u_lane0`` chain 1
     - 207
     - 289
     - 496
     - no
   * - 2
     - ``u_lane0`` chain 2
     - 207
     - 321
     - 528
     - no
   * - 3
     - ``u_lane0`` chain 3
     - 208
     - 322
     - 530
     - no
   * - 4
     - ``u_lane1`` chain 0
     - 207
     - 324
     - 531
     - yes
   * - 5
     - ``u_lane1`` chain 1
     - 207
     - 324
     - 531
     - yes
   * - 6
     - ``u_lane1`` chain 2
     - 207
     - 324
     - 531
     - yes
   * - 7
     - ``u_lane1`` chain 3
     - 208
     - 325
     - 533
     - yes
   * - 8
     - ``u_lane2`` chain 0
     - 207
     - 324
     - 531
     - yes
   * - 9
     - ``u_lane2`` chain 1
     - 207
     - 324
     - 531
     - yes
   * - 10
     - ``u_lane2`` chain 2
     - 207
     - 325
     - 532
     - no
   * - 11
     - ``u_lane2`` chain 3
     - 208
     - 324
     - 532
     - no
   * - 12
     - ``u_lane3`` chain 0
     - 207
     - 324
     - 531
     - yes
   * - 13
     - ``u_lane3`` chain 1
     - 207
     - 325
     - 532
     - no
   * - 14
     - ``u_lane3`` chain 2
     - 207
     - 354
     - 561
     - yes
   * - 15
     - ``u_lane3`` chain 3
     - 208
     - 1
     - 209
     - yes

The chains hold 8,135 flip-flops, 4,819 of the top and 3,316 of the lanes.
Each lane's four chains hold 207, 207, 207 and 208 flip-flops (lane-07,
unchanged in lane-08, whose ECO added no flip-flop), and the lane alone
inverts on its chains 0 to 2. Chain 15 carries a single top flip-flop behind
its lane chain, so it is far shorter than the rest. The lengths are those of
top-10 (the same as top-08's) and may change with a new placement. The scan
shift runs of top-19 and lane-08 pass with no mismatch, but their records
keep no lengths, so we have not checked the table against the released
layout.

Each chain ends on a top flip-flop that a reset clears, so ``scan_out`` is
known once the resets have run; a chain whose stripe holds no such flop
takes the nearest one of its clock from a neighbouring chain. Chain 15's one
top flip-flop, ``u_clkgen.clk_s_on``, has no reset but loads ``~test_mode``
on every clock of its root. The four-state reset run of the top-19 netlist
passes, as did top-10's (top-08's, with chains that ended on flops without
reset, read ``scan_out`` unknown).

Only shift is a signed-off mode, so the capture timing of a test pattern is
not covered by the block's sign-off. In shift every domain runs on
scan_clk, so hold between two domains depends on the spread of their
insertion. The flat timing run reports it (``insertion_shift_slow.txt`` and
``insertion_shift_fast.txt``) and holds the skew to 100 ps on every hold
path whose registers lie in different domains, taking each endpoint's worst
hold path.

Flat timing and the crossing report
-----------------------------------

The sign-off times each level with its own registers only, so the project's
flat run (``scripts/flat_timing.sh top``) times the top and its four lanes
together in both modes at SS and FF. Its functional sessions write the
crossing report, with the worst setup and hold slack of every crossing class
at both corners, and the insertion and skew through the hierarchy. Its shift
sessions write the insertion and spread of each domain on scan_clk.

``make signoff`` writes the crossing report into its build folder
(``build/signoff_run/sta/crossings.txt``), and ``make handoff`` takes it from
there and fails without it. The copy kept in ``runs/crossings.txt`` belongs
to a release record. The one now committed is from top-19 with lane-08.
Every class is met at SS and FF with no unchecked endpoint, and clk_s to
clk_q, clk_q to clk_s, pclk to clk_s and clk_s to pclk have no path, as
planned. The smallest setup slack is 152.7 ps at SS (``rst_div_n`` into
clk_s), and between two clocks 217.7 ps (clk_q into clk_car). The smallest
hold slack is 5.1 ps at FF (clk_car into clk_s). Sign-off's own crossings
check passes 15 of 15 on top-19, as on top-10 and top-11, with the two
listings added after top-08. They cover ``scan_out`` in the functional mode, which
may show a flip-flop of any clock, and the raw resets, which reach their
synchronizers in shift. The report names the netlists, SPEF and SDC it was
made from, and the hand-off script refuses a report from another top
netlist.

Estimates
---------

The queue SRAM (``fakeregfile_128x64``) has a typical Liberty view only and
no layout in the kit. Its instances take a 10% derate, and the following
figures rest on it and are estimates:

- timing at the SRAM pins, that is the queue write paths on clk_car, the
  read paths on clk_q, and the clk_car to clk_q and clk_q to clk_car classes
  of the crossing report that end or start there,
- the insertion and skew at the SRAM clock pins, whose load is the view's
  pin capacitance,
- the SRAMs' power (their typical Liberty power plus the specification's
  3 mW each) and the top's total,
- the static IR drop around the SRAMs, where the top's worst drop lies,
- the top's hand-off Liberty arcs through the queues.

In the GDS the SRAMs are empty cells.

Known weaknesses
----------------

``sts_lock`` (``STATUS`` bits 3:0) needs a signal beside a quiet detector
since release 1.2: a lane's lock score grows only on quiet detector outputs
whose symbol reaches the presence floor of 64 on either rail, so an empty
channel or noise below the floor never reads locked (the plan's *Lock*
paragraph). The floor is a fixed level, so software should know its limits.
An empty channel whose neighbours carry more than about 300 per rail can
read locked for short spells from their leakage through the filter bank, and
from about 420 per rail for a large part of the time. A QPSK carrier needs
about 72 per rail (-29.1 dBFS) to hold lock. Lock clears on every gap in
``smp_valid`` and after each restart of the sample stream, and returns about
87 clk_car cycles after the stream resumes. The figures come from the
reference model (``runs/release-1.2/lock_expectations.rst``).

What is measured and what is not
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Figure
     - Run
     - Status
   * - Lane timing, power, IR drop, outline, DRC and LVS
     - lane-08 sign-off (lane-05 and lane-07 before it)
     - SIGNOFF PASS (29 passed)
   * - Lane side pins out of the M6 band
     - lane-08 (pins of lane-07)
     - no side pin in the band (0 of 134 on lane-07)
   * - Top timing, flat, both modes and corners
     - top-19 with lane-08
     - setup +152.7 ps at SS (clk_s, ``rst_div_n`` into
       ``u_clkgen.rst_s_n_sync``), hold +5.1 ps at FF in both modes
   * - Top timing, sign-off
     - top-19
     - every check met in both modes at SS, TT and FF, hold +23.3 / +12.0 /
       +5.5 ps (func) and +18.8 / +12.0 / +5.5 ps (shift) at SS / TT / FF
   * - Slew into the lanes' pins
     - top-19 with lane-08's views
     - at most 311.4 ps at SS against limits of 315 to 320 ps
   * - Crossing report
     - top-19 with lane-08
     - every class met at SS and FF, none unchecked, and sign-off's
       crossings check passes (15 of 15)
   * - Insertion and skew, functional mode
     - top-19 with lane-08
     - within limits at SS and FF
   * - Insertion and spread, shift mode
     - top-19 with lane-08 (figures of top-10)
     - the flat timing's check passes at SS and FF. On top-10 the domains'
       means lay within 44.9 ps at SS and 33.9 ps at FF, and the worst pair
       read 75.2 ps at SS and 100.0 ps at FF, within the 100 ps limit
   * - Top IR drop
     - top-19 sign-off
     - 1.60% VDD, 1.56% VSS, met (1.60% and 1.57% on top-10, 7.58% on
       top-06's old grid)
   * - Corridors free of top M6
     - top-19
     - all four free
   * - Top routing, DRC and LVS
     - top-19 sign-off
     - no router violation, DRC and LVS pass (DRC 84 of 416 windows on
       top-10)
   * - Scan shift through all chains
     - top-19 and lane-08
     - 16 chains at the top and 4 in the lane, no mismatch (on top-10 the
       top's chains held 209 to 561 flip-flops and the lane's 207 and 208)
   * - Four-state reset
     - top-19 with lane-08
     - RTL and final netlist pass

Sign-off passes every check on lane-08 and top-19, with no open item. The
thin figures are the hold at FF (+5.5 ps in sign-off, +5.1 ps in flat
timing), the lane's channel inputs (+2.9 ps of hold at FF and +4.8 ps of
setup at SS, lane-08), whose window follows from the interface's budget,
and the slew into ``u_lane1/scan_in[1]``, 8.5 ps under its limit.

The drop above M9 in the chip and the capture mode of a test lie outside
the block's analysis.

Hand-off views
--------------

The Makefile builds every view from a clean checkout (``make
top-abstract``, and ``make handoff`` for the collected set with its
manifest). None is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - Levels
     - Notes
   * - Database
     - ``ins_top``, ``ins_lane``
     - Routed OpenROAD databases
   * - GDS
     - ``ins_top`` with the lanes, ``ins_lane``
     - The SRAMs appear as empty cells
   * - LEF
     - ``ins_top``, ``ins_lane``
     - Outline, pins and obstructions, with the M6 corridors open
   * - Liberty
     - ``ins_top``, ``ins_lane``
     - Slow, fast and typical, each written in a session with one corner
       loaded, from the functional SDC without its driving cell
   * - Verilog netlist
     - ``ins_top``, ``ins_lane``
     - Final netlists with scan
   * - SPEF
     - ``ins_top``, ``ins_lane``
     - One for each corner
   * - SDC
     - ``ins_top``, ``ins_lane``
     - ``func`` and ``shift``
   * - Crossing report
     - ``ins_top`` with the lanes
     - ``build/signoff_run/sta/crossings.txt``, from ``make signoff``
