top-22: the top with the four reset and arbitration faults mended, signed off at both grades
==========================================================================================

Run top-22 is the top built from the RTL of ebdc589, which mends four faults
at the top (review rows F1 to F4): the write pointer of a queue cleared by
``rst_car_n`` ahead of its read pointer, a commit request kept by the clk_q
side while ``rst_div_n`` stopped the divided clocks, ``m_axis_tvalid`` held
up to a clk_q edge after ``rst_q_n`` was asserted, and a lost beat when a
restart emptied a group of three whose third beat was due. The lane's RTL
did not change, and the lane is the one built from it at the start of the
same session, whose sign-off figures equal lane-10's. All builds ran on
8 threads (``runs/top-22/stage_times.txt``).

Builds
------

1. ``make top-abstract`` of ebdc589's RTL with the flow of 063aab0, from
   08:15 UTC on 2026-12-28, 4,996 s of stages (detailed route 1,725 s). The
   global route had no overflow and the detailed route ended with no
   violation. ``scripts/signoff.sh`` on this layout passed the lanes and
   every project check but flat timing, and both tops failed two checks:

   - ``crossings``: the commit request's clk_q synchronizer is cleared by
     ``u_clkgen.q_resume``, which the configuration did not list as its
     gate. The configuration now lists it, with its reason: a clk_s
     register from which clk_q is divided, set while ``rst_div_n`` stops
     the divided clocks and cleared on a clk_q edge, so its release is
     timed against clk_q.
   - ``exceptions``: the maximum delay from ``rst_q_n`` to
     ``m_axis_tvalid`` matched no path, since that path runs through the
     stream reset synchronizer's asynchronous clear and sign-off's timing
     leaves out clear arcs. Flat timing's report of the same path, with the
     clear arcs switched on for it alone, ended the timing session with a
     crash (exit 139) at SS in func. The constraint and that report were
     removed (b205c04); the path carries no constraint and no figure, as
     the integration notes say.

2. The functional SDC is an input of every top stage, so the change ran the
   top again, from 14:44 UTC (3,716 s). Synthesis, placement, the tree, the
   global and the detailed route gave the same databases as build 1 (the
   first stage after the route, which reads ``5_3_fillcell.odb``, was up to
   date). The ECO sessions of the shift mode were up to date too, and so
   the last one did not write ``5_route.odb`` again after the route stage
   had copied ``5_3_fillcell.odb`` over it: the final layout lacked the
   ECO's swaps. Flat timing then failed on slew, 343.1 ps at
   ``u_lane1/hold1260/A`` against 320 ps on the net from ``input340``,
   which the slew ECO swaps to SLVT.

3. The stage stamp now also holds the hash of a session's target, and the
   session runs again when the file no longer has it (6976475). From
   16:12 UTC (1,249 s) the hold, global-route hold and ECO sessions ran
   again; the global and detailed routes stayed up to date. The final DEF
   and netlist equal build 1's after their date lines. With
   ``5_route.odb`` overwritten by hand with ``5_3_fillcell.odb``, ``make
   top-final`` then ran the last ECO session alone and gave the same
   ``5_route.odb`` again.

Sign-off
--------

``SIGNOFF_RECORD=1 bash scripts/signoff.sh`` at 6976475, from 16:36:46 UTC:
14 of 14 steps passed (``runs/top-22/summary.txt``):

::

  ins_lane: SIGNOFF PASS ins_lane: 27 passed
  ins_lane_1200: SIGNOFF PASS ins_lane_1200: 27 passed
  ins_top: SIGNOFF PASS ins_top: 29 passed
  ins_top_1200: SIGNOFF PASS ins_top_1200: 29 passed
  flat_timing_1100: FLAT TIMING PASS top at 1100 MHz (slow fast; func shift)
  flat_timing_1200: FLAT TIMING PASS top at 1200 MHz (slow fast; func shift)

and the layout targets, scan shift of both levels and both four-state reset
runs. Each top's checks are in ``runs/top-22/signoff_ins_top.txt`` and
``signoff_ins_top_1200.txt``. ``clocks`` passes with a worst clock slew of
30.3 ps at TT (review row S19; release-1.3-01 read 67.3 ps at one pin). The
run renewed the four configurations' rows in ``runs/signoff.csv``.

Figures
-------

Top, sign-off (``runs/top-22/compare_top.txt``):

=====================  ===========  ===========
Figure                 1,100 MHz    1,200 MHz
=====================  ===========  ===========
hold buffers           474          474
placed cells           31,961       31,961
cell area, um2         4,774.4      4,774.4
power, mW              58.58        63.81
wire length, um        233,407      233,407
setup func SS, ps      +166.5       +92.5
setup func TT / FF     +298.9 /     +224.9 /
                       +342.5       +268.5
hold func SS/TT/FF     +25.1 /      the same
                       +13.1 / +5.9
hold shift SS/TT/FF    +24.1 /      the same
                       +11.2 / +4.8
IR drop                1.59%        1.73%
=====================  ===========  ===========

SLVT is 6.65% of the top's cells (``layout_top``). Flat with the lanes'
netlists (``runs/top-22/flat_1100.txt``, ``flat_1200.txt``): setup at SS
+92.5 ps at 1,200 MHz and +166.5 ps at 1,100 MHz, at
``u_clkgen.u_cg_q.u_icg/ENA``; hold at FF +5.9 ps in both modes; every
crossing class met at SS and FF (``crossings_1100.txt``,
``crossings_1200.txt``); the worst slew 317.1 ps at ``u_lane1/hold1260/A``
against 320 ps. The new path from ``u_clkgen.q_resume`` into the clk_q
shadows' enables, one clk_s period, reads +147.7 ps at SS at 1,200 MHz (at
``u_apb.holdback_shadow[28]``). Insertion at SS reaches 419.0 ps for clk_s,
434.5 ps for clk_car and 415.3 ps for clk_q, each lane's clk_car skew is
14.9 ps and the worst crossing skew 65.2 ps at the lanes' edge
(``insertion_1100.txt``, ``insertion_1200.txt``).

Lane, sign-off (``runs/top-22/compare_lane.txt``): 17,220 cells,
2,146.9 um2, setup +16.7 ps at SS and hold +6.3 ps at FF at both grades, 4.36 and
4.73 mW, IR drop 0.47% and 0.51%.

Release bars
------------

``signoff run --release`` on the same layouts, each configuration with its
own output folder, 4 threads each, from 17:24 UTC: SIGNOFF PASS in all four
configurations, ``ins_lane`` and ``ins_lane_1200`` 28 passed,
``ins_top`` and ``ins_top_1200`` 30 passed, ``record`` included
(``runs/top-22/release_*.txt``). The top's mutants leave no survivor; the
lane's leave four, within the bars: ``u_gardner.e[3]`` stuck at 1 and
three in the presence logic of ``ins_loop_filter`` (release-1.3-01's run
listed these and a fifth, ``sym_i`` bit 2 at the compare, which this run
did not list).

Hand-off
--------

``make handoff`` on the same layouts: HANDOFF PASS, 37 files in
``build/handoff`` (``runs/top-22/handoff_manifest.txt``).

Not run or not checked
----------------------

This is a working-tree run, not a release run: no clean ``make signoff``
from a fresh clone was made of these commits. The estimate table
(``make rc-compare``) and the hold buffer table were not made for this
layout. The lane's final DEF was not compared with lane-10's.
