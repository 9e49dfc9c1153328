release-1.3-02: the release run of release 1.3
==============================================

Run release-1.3-02 is ``make signoff`` in a fresh clone of commit d80835d,
with an empty ``build/`` and an empty HOME, on 8 threads, with
``SIGNOFF_RECORD=1`` so that the four configurations wrote their record
rows. It started at 22:20:12 UTC on 2026-12-28, a minute into the session,
and ended with exit 0 at 00:12:19 UTC on 2026-12-29: 6,727 s (1 h 52 min)
in all, of which 874 s were the lane's stages, 4,162 s the top's (detailed
route 1,501 s) and the rest ``scripts/signoff.sh``
(``release-1.3-02/stage_times.txt``). Both levels were built from the RTL
at 1,200 MHz in one pass.

Result
------

All fourteen steps passed (``release-1.3-02/summary.txt``):

::

  ins_lane: SIGNOFF PASS ins_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  ins_lane_1200: SIGNOFF PASS ins_lane_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  ins_top: SIGNOFF PASS ins_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  ins_top_1200: SIGNOFF PASS ins_top_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  flat_timing_1100: FLAT TIMING PASS top at 1100 MHz (slow fast; func shift)
  flat_timing_1200: FLAT TIMING PASS top at 1200 MHz (slow fast; func shift)

and the layout targets of both levels, scan shift of both levels and both
four-state reset runs. ``record`` is not applicable in a run that writes
the rows. The rows it wrote equal those of top-23 in ``runs/signoff.csv``
byte for byte. ``lock`` is not applicable in a clone that has no locked
limits beside it; ``signoff lock`` in the project's own checkout passed on
the same limits, cases and pending list (91 files).

The layouts are top-23's. The final DEF and netlist of both levels, the
lane's SPEF and fast timing view and the top's fast SPEF match top-23's
after their date lines, and every figure of the comparison tables is the
same (``release-1.3-02/compare_top.txt``, ``compare_lane.txt``).

Release bars and hand-off
-------------------------

``signoff run --release`` in the clone, each configuration in its own
output folder on 3 threads, all four side by side from 01:06 UTC:

::

  ins_lane: SIGNOFF PASS, 27 passed (record included)
  ins_lane_1200: SIGNOFF PASS, 27 passed
  ins_top: SIGNOFF PASS, 29 passed (record included)
  ins_top_1200: SIGNOFF PASS, 29 passed

(``release-1.3-02/release_*.txt``). ``lock`` is not applicable there for
the same reason as above. The tops' mutants leave no survivor. The lanes' mutants leave four survivors
within the bars, as in top-23: ``u_gardner.e[3]`` stuck at 1 and three in
the presence logic of ``ins_loop_filter``. The bench of this commit has no
lane-0 lock check in its main runs. A later commit adds one to the ``apb``
run, after which the release count leaves only the first
(``runs/bench-01/mutants.txt``).

``make handoff`` in the clone: HANDOFF PASS, 37 files
(``release-1.3-02/handoff_manifest.txt``). Seventeen are byte-identical to
top-23's hand-off. The other twenty differ only in date lines or commit
lines, or are databases and GDS files with their own time stamps.

Figures
-------

=====================  ===========  ===========
Figure                 1,100 MHz    1,200 MHz
=====================  ===========  ===========
placed cells           32,379       32,379
hold buffers           552          552
cell area, um2         4,791.4      4,791.4
power, mW              58.52        63.75
setup func SS, ps      +173.3       +102.3
hold func FF, ps       +6.4         +6.4
hold shift FF, ps      +3.8         +3.8
=====================  ===========  ===========

Flat with the lanes' netlists (``release-1.3-02/flat_1100.txt``,
``flat_1200.txt``) the figures are top-23's. Setup at SS is +102.3 ps at
1,200 MHz and hold at FF +6.3 ps in func and +2.6 ps in shift, which
keeps 0.7 ps over the +1.9 ps target. Every crossing class is met at SS
and FF (``crossings_1100.txt``, ``crossings_1200.txt``). The lane keeps
setup +16.7 ps at SS and hold +6.3 ps at FF at both grades.

Not run or not checked
----------------------

The clear path of the stream reset (``scripts/stream_reset.tcl``) came
after this commit, so this run's flat timing does not have it. It was run
on top-23's layouts, which match this run's (``runs/top-23/clear_path.txt``).
The unit benches (``make unit``) also came later and are not part of
``make signoff``. The estimate table (``make rc-compare``) was not made for
this layout.
