top-23: the commit handshake's second load after a short rst_div_n mended, signed off at both grades
====================================================================================================

Run top-23 is the top built from the RTL of c4ccb96. top-22's mend of the
commit handshake for a stop of the divided clocks (review row F2) emptied
the clk_q side's request synchronizer on the first clk_q edge after the
stop, and the acknowledge then followed the empty synchronizer on the next
edges. A 4-cycle ``rst_div_n`` between the shadows' load and the pclk
side's drop of the request let the acknowledge fall with the request still
high, and the shadows loaded a second time (review row F5). Now the
acknowledge keeps its value and the load stays closed until the
synchronizer's third stage holds a sample taken after the emptying edge,
three clk_q edges later (``u_apb.refill``, three flip-flops). The lane's
RTL did not change, so the lane stages were up to date and the lane is
top-22's. The build ran on 8 threads (``runs/top-23/stage_times.txt``).

Bench
-----

The top bench's new run ``commit_div_sweep`` stops the divided clocks for
4 clk_s cycles from each clk_s edge between the ``COMMIT`` write and 13 pclk
cycles after it (157 stops at 1,200 MHz, 144 at 1,100 MHz), once with
``rst_div_n`` alone and once with ``rst_car_n`` alongside, and reads
``COMMIT`` back to back after each stop. Run on Verilator with sign-off's
bench flags, seeds 1 to 3:

=========  ========================================  ===================
Grade      RTL of 3ee06c0                            RTL of c4ccb96
=========  ========================================  ===================
1,200 MHz  BENCH FAIL, 30 errors (5 stops alone,     BENCH PASS, no stop
           19 with ``rst_car_n``)                    with a second
                                                     handshake
1,100 MHz  BENCH FAIL, 19 errors (4 and 13)          BENCH PASS
=========  ========================================  ===================

::

  ERROR 4433.271 ns [commit_div_sweep] stop 14 clk_s cycles after the COMMIT write, after its load and alone: COMMIT reads busy again after it read idle, with no write since
  ERROR 40744.529 ns [commit_div_sweep] stop 12 clk_s cycles after the COMMIT write, after its load: 26 beats in the 40 clk_q cycles after rst_car_n, so the configuration it cleared was loaded again with no commit write

The other 20 runs of the top bench pass on the new RTL at both grades.
Four edits of the mend in copies of ``ins_apb.v`` fail the run: the
acknowledge's gate removed, removed under ``rst_car_n`` only or outside it
only, and ``refill[1]`` for ``refill[2]``. The gate on the load cannot be
caught by any run: the emptied third stage holds 0 until the edge on which
``refill[2]`` rises, so the load is closed there either way.

Build and sign-off
------------------

``make top-abstract`` from 19:22 UTC on 2026-12-28, 3,677 s of stages
(detailed route 1,393 s). The global route had no overflow and the detailed
route ended with no violation. The slew ECO swapped three drivers
(``runs/top-23/eco_slew.txt``).

``SIGNOFF_RECORD=1 bash scripts/signoff.sh`` at c4ccb96, from 20:22 UTC:
14 of 14 steps passed (``runs/top-23/summary.txt``):

::

  ins_lane: SIGNOFF PASS ins_lane: 27 passed
  ins_lane_1200: SIGNOFF PASS ins_lane_1200: 27 passed
  ins_top: SIGNOFF PASS ins_top: 29 passed
  ins_top_1200: SIGNOFF PASS ins_top_1200: 29 passed
  flat_timing_1100: FLAT TIMING PASS top at 1100 MHz (slow fast; func shift)
  flat_timing_1200: FLAT TIMING PASS top at 1200 MHz (slow fast; func shift)

and the layout targets, scan shift of both levels and both four-state reset
runs. ``bench`` runs ``commit_div_sweep`` among the extra benches. The run
renewed the four configurations' rows in ``runs/signoff.csv`` (the lanes'
are unchanged).

Figures
-------

Top, sign-off (``runs/top-23/compare_top.txt``, ``runs/top-22/compare_top.txt``):

=====================  ==================  ==================
Figure                 top-22              top-23
=====================  ==================  ==================
synthesized cells      31,751              32,006
placed cells           31,961              32,379
hold buffers           474                 552
cell area, um2         4,774.4             4,791.4
power, mW              58.58 / 63.81       58.52 / 63.75
wire length, um        233,407             236,991
setup func SS, ps      +166.5 / +92.5      +173.3 / +102.3
setup func TT, ps      +298.9 / +224.9     +271.2 / +197.2
setup func FF, ps      +342.5 / +268.5     +321.1 / +247.1
hold func SS/TT/FF     +25.1/+13.1/+5.9    +25.0/+15.2/+6.4
hold shift SS/TT/FF    +24.1/+11.2/+4.8    +25.0/+15.2/+3.8
clock slew at TT, ps   30.3                32.9
IR drop                1.59% / 1.73%       1.63% / 1.77%
SLVT share             6.65%               6.93%
=====================  ==================  ==================

Two figures in a cell are 1,100 MHz / 1,200 MHz. Flat with the lanes'
netlists (``runs/top-23/flat_1100.txt``, ``flat_1200.txt``): setup at SS
+102.3 ps at 1,200 MHz (``u_bond.group[1].estimate[24]``) and +173.3 ps at
1,100 MHz; hold at FF +6.3 ps in func and +2.6 ps in shift, at
``u_lane3/u_farrow.f2_e2_q[4]/SE``, the lane's ``scan_en`` from the top's
tree (+2.4 ps at SS); every crossing class met at SS and FF
(``crossings_1100.txt``, ``crossings_1200.txt``); the worst slew 281.6 ps at
``u_lane3/input39/A`` against 320 ps (top-22: 317.1 ps, 2.9 ps of margin).
Insertion at SS reaches 387.2 ps for clk_s, 398.3 ps for clk_car and
406.1 ps for clk_q, each lane's clk_car skew is 14.9 ps and the worst
crossing skew -58.4 ps at the lanes' edge (``insertion_1100.txt``).

The lane's figures equal top-22's (``runs/top-23/compare_lane.txt``).

Release bars
------------

``signoff run --release`` on the same layouts, each configuration with its
own output folder, 4 threads each, the lanes' from 20:22 UTC beside
``scripts/signoff.sh`` and the tops' from 21:04 UTC: SIGNOFF PASS in all
four configurations, ``ins_lane`` and ``ins_lane_1200`` 28 passed,
``ins_top`` and ``ins_top_1200`` 30 passed (``runs/top-23/release_*.txt``).
The top's mutants leave no survivor; the lane's leave the same four as in
top-22, within the bars: ``u_gardner.e[3]`` stuck at 1 and three in the
presence logic of ``ins_loop_filter``.

Hand-off
--------

``make handoff`` on the same layouts: HANDOFF PASS, 37 files in
``build/handoff`` (``runs/top-23/handoff_manifest.txt``).

CI
--

A clean clone of f7c369d ran ``bash .ci/run`` with an empty HOME: 8 of 8
steps passed (``top_function`` 399 s, with ``commit_div_sweep`` among the
extra benches; the flow step 611 s).

Not run or not checked
----------------------

This is a working-tree run, not a release run: no clean ``make signoff``
from a fresh clone was made of these commits. The estimate table
(``make rc-compare``) was not made for this layout. TAPS 4 was not run: no
sign-off configuration sets it and the bench takes no parameter. The first
pass of ``commit_div_sweep`` sees the second load only through ``COMMIT``,
since the second load writes the same words, and its reads meet the one
idle pclk cycle at about half of the stops that have the fault (5 of about
11 at 1,200 MHz on 3ee06c0's RTL). The flat shift hold of +2.6 ps at FF
keeps 0.7 ps over its +1.9 ps target.
