release-1.3-01: the first release run of release 1.3, one pin short
====================================================================

Run release-1.3-01 is ``make signoff`` in a fresh clone of commit aa4402e,
with an empty ``build/`` and an empty HOME, on 8 threads, with
``SIGNOFF_RECORD=1`` so that the four configurations wrote the record rows
of the new layouts. It started at 18:05:09 UTC on 2026-12-27, 18 minutes
into the session, and the sign-off script ended at 22:08:25 UTC: 14,596 s (4 h 3 min) in
all, of which 10,030 s were the stages of both levels (lane 1,679 s, top
8,351 s, of which the detailed route took 3,462 s) and 4,523 s
``scripts/signoff.sh`` (``release-1.3-01/stage_times.txt``). Both levels
were built from the RTL at 1,200 MHz in one pass.

Result
------

Twelve of the fourteen steps passed (``release-1.3-01/summary.txt``). Both
lanes are signed off: ``ins_lane`` and ``ins_lane_1200`` SIGNOFF PASS,
27 passed each. Both tops failed one check, ``clocks``, on one pin:

::

  SIGNOFF FAIL ins_top (not signed off): 28 passed; failed: clocks
          fail slew/func/TT: 67.267 ps (at most 60), u_bond.valid[1]$_SDFF_PP0_/CLK; 1 of 4827 pins over
  SIGNOFF FAIL ins_top_1200 (not signed off): 28 passed; failed: clocks

Every other check passed at both grades, ``slack``, ``equiv``, ``lvs``,
``drc``, ``mutants``, ``levels``, ``power`` and ``ir`` included, and so
did every project check: flat timing with the crossing report at both
grades, the layout targets of both levels, scan shift and both four-state
reset runs. Since the tops were not signed off, the run stopped there:
``signoff run --release`` and ``make handoff`` were not run, and the tops'
record rows were not kept. The lanes' rows, from passing runs, are now in
``runs/signoff.csv``.

The lane came out identical to lane-10: its final DEF, netlist and SPEF
match lane-10's after their date lines, and so does its fast timing view.

Cause and fix
-------------

The tree builder put ``u_bond.valid[1]`` into the cluster of
``clkbuf_leaf_0_clk_car``, 60.8 um from that buffer (``4_1_cts_raw.odb``,
straight out of the tree builder). Over all 4,826 registers the distance to
the leaf buffer is 3.5 um at the median and 33.3 um at the 99.9th
percentile, and the next farthest register was 38.6 um away; in top-21 none
was over 31.6 um. The flow now moves a register that lies more than 45 um
from its leaf buffer to the nearest leaf buffer below the same clock root
(``flow/top/balance.tcl``, 5d42b5e). Run on this run's tree, the step moves
``u_bond.valid[1]`` to ``clkbuf_leaf_29_clk_car``, 1.4 um away, and moves
no other register. The layout with the fix was not built in this session.

Figures
-------

Top, sign-off (``release-1.3-01/compare_top.txt``; hold buffers counted in
the final DEF):

=====================  ===========  ===========  ===========
Figure                 release 1.2  1,100 MHz    1,200 MHz
=====================  ===========  ===========  ===========
hold buffers           613          477          477
placed cells           32,431       32,067       32,067
cell area, um2         4,803.2      4,774.0      4,774.0
power, mW              58.44        58.55        63.77
wire length, um        230,893      234,650      234,650
setup func SS, ps      +152.7       +182.8       +108.8
hold func FF, ps       +5.5         +6.9         +6.9
hold shift FF, ps      +5.5         +6.9         +6.9
=====================  ===========  ===========  ===========

Cell area is 0.6% under release 1.2's and power 0.2% over it at 1,100 MHz.
SLVT is 7.0% of the top's cells and 20.0% of the lane's (``layout_top``, ``layout_lane``). Flat with the lanes'
netlists (``release-1.3-01/flat_1100.txt``, ``flat_1200.txt``), setup at
SS reads +108.8 ps at 1,200 MHz, hold at FF +6.3 ps in both modes (inside
a lane), every crossing class is met at SS and FF
(``crossings_1100.txt``, ``crossings_1200.txt``), and the worst slew keeps
12.8 ps to its limit. Insertion at SS is at most 455.8 ps for clk_s,
469.7 ps for clk_car and 439.8 ps for clk_q, and each lane's clk_car skew
14.9 ps (``insertion_1200.txt``).

Lane, sign-off (``release-1.3-01/compare_lane.txt``): 17,220 cells,
2,146.9 um2, setup +16.7 ps at SS and hold +6.3 ps at FF at both grades,
4.36 and 4.73 mW.

Afterwards
----------

``signoff run --release`` ran on the same lane in the working tree (the
lane there is lane-10, identical to this run's): SIGNOFF PASS for
``ins_lane`` and ``ins_lane_1200``, 28 passed each, ``record`` included
(``release-1.3-01/release_ins_lane.txt``, ``release_ins_lane_1200.txt``).
The lane's mutants leave release 1.2's five survivors at ``--release``,
within the bars: three in the presence logic of ``ins_loop_filter``, the
equivalent ``sym_i`` bit 2 at the compare, and ``e[3]`` stuck at 1 in
``ins_gardner``.

The top of this run is not top-21. The working tree's top stages listed
the lane's views only as inputs of the synthesis, whose netlist did not
change from lane-09 to lane-10, so the working tree kept top-20's
placement, made against lane-09's views. With the views listed as inputs of
every top stage (095f461), the working tree placed the top again and got
this run's placement exactly: every instance at the same location in
``2_floorplan``, ``3_3_place_gp`` and ``3_place``.

Not run or not checked
----------------------

``signoff run --release`` of the two tops and ``make handoff`` were not
run. The estimate table of this layout and its hold table were
made after the run in sessions of their own (see the README's section on
release 1.3). The top with the fix has no sign-off yet.
