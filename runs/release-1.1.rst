release-1.1: make signoff from a clean checkout of commit 815e4eb
=================================================================

Run release-1.1 is ``make signoff`` in a fresh clone of commit 815e4eb,
beside the locked limits and testbench, with an empty ``build/`` and an
empty HOME, on 8 threads. It started at 18:32:33 UTC on 2026-12-26 and ended
with exit 0 after 12,997 (3 h 37 min) s: both levels from the RTL to GDS and
hand-off views (flow stages 9,900 s; ``release-1.1/stage_times.txt``),
then ``scripts/signoff.sh``. For its first hour ``signoff run --release``
of lane-07 and top-18 shared the machine's 15 cores.

Result
------

``release-1.1/summary.txt``:

::

    Sign-off run at commit 815e4eb, 2026-12-26 22:09 UTC, 3064 s
    bumps            PASS      1 s  exit 0   build/signoff_run/bumps.log
    ins_lane         PASS    649 s  exit 0   build/signoff_run/ins_lane.log
    ins_top          PASS   1840 s  exit 0   build/signoff_run/ins_top.log
    flat_timing      PASS    196 s  exit 0   build/signoff_run/flat_timing.log
    layout_lane      PASS      5 s  exit 0   build/signoff_run/layout_lane.log
    layout_top       PASS     29 s  exit 0   build/signoff_run/layout_top.log
    scan_lane        PASS     20 s  exit 0   build/signoff_run/scan_lane.log
    scan_top         PASS    239 s  exit 0   build/signoff_run/scan_top.log
    reset_rtl        PASS     16 s  exit 0   build/signoff_run/reset_rtl.log
    reset_netlist    PASS     69 s  exit 0   build/signoff_run/reset_netlist.log
    failed steps: none
    10 passed, 0 failed
    ins_lane: SIGNOFF PASS ins_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    ins_top: SIGNOFF PASS ins_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: FLAT TIMING PASS top (slow fast; func shift)

``signoff run --release`` passes at both levels on the same layouts
(``release-1.1/release_lane.txt``: 28 passed; ``release-1.1/release_top.txt``:
30 passed, the record included). ``make handoff`` afterwards collected 26
files with their manifest (``release-1.1/handoff.txt``, ``HANDOFF PASS``).
``release-1.1/compare.txt`` sets its sign-off figures beside release-1's. The
crossing report that the run wrote is the committed ``crossings.txt``, and
the README's picture is this run's routed top (``make top-image``).

Reproduction
------------

The clean build gave the same layouts as the working tree: the final DEF and
netlist of both levels and the top's final SPEF, after their date lines, are
identical to those of lane-07 and top-18. Every figure of lane-07 and
top-18 is therefore also release-1.1's (``runs/top-18.rst``,
``runs/top-18/compare.txt``, ``runs/top-18/flat_timing.txt``,
``runs/top-18/hold_buffers.txt``, ``runs/top-18/power.txt``).
