release-1.2: make signoff from a clean checkout of commit 57ef0ba
=================================================================

Run release-1.2 is ``make signoff`` in a fresh clone of commit 57ef0ba,
beside the locked limits and testbench, with an empty ``build/`` and an
empty HOME, on 8 threads. It started at 04:37:20 UTC on 2026-12-27 and ended
with exit 0 after 18,118 s (5 h 2 min). The run had three parts:

- ``make base`` rebuilt release 1.1 from the project's history at 815e4eb
  (``git archive`` into ``build/release-1.1/src``) and ran its own flow to
  both routed levels and their views (10,324 s of stages);
- the lane ECO, its views, the top ECO and its views, and the synthesis of
  the changed RTL for both levels (4,058 s);
- ``scripts/signoff.sh`` (3,669 s).

Each stage's time is in ``release-1.2/stage_times.txt``. While
``scripts/signoff.sh`` ran, ``signoff run --release`` of both levels ran
beside it on the same layouts.

Result
------

``release-1.2/summary.txt``:

::

    Sign-off run at commit 57ef0ba, 2026-12-27 09:39 UTC, 3669 s
    bumps            PASS      1 s  exit 0   build/signoff_run/bumps.log
    ins_lane         PASS    858 s  exit 0   build/signoff_run/ins_lane.log
    ins_top          PASS   2062 s  exit 0   build/signoff_run/ins_top.log
    flat_timing      PASS    244 s  exit 0   build/signoff_run/flat_timing.log
    layout_lane      PASS      6 s  exit 0   build/signoff_run/layout_lane.log
    layout_top       PASS     42 s  exit 0   build/signoff_run/layout_top.log
    scan_lane        PASS     28 s  exit 0   build/signoff_run/scan_lane.log
    scan_top         PASS    323 s  exit 0   build/signoff_run/scan_top.log
    reset_rtl        PASS     19 s  exit 0   build/signoff_run/reset_rtl.log
    reset_netlist    PASS     86 s  exit 0   build/signoff_run/reset_netlist.log
    failed steps: none
    10 passed, 0 failed
    ins_lane: SIGNOFF PASS ins_lane: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    ins_top: SIGNOFF PASS ins_top: 31 passed; not applicable: antenna, rebuilt, faults
    flat_timing: FLAT TIMING PASS top (slow fast; func shift)

``signoff run --release`` passes at both levels (``release-1.2/release_lane.txt``:
29 passed; ``release-1.2/release_top.txt``: 31 passed, ``frozen``, ``equiv``
and ``record`` included). ``make handoff`` afterwards collected 26 files
with their manifest (``release-1.2/handoff.txt``).

Reproduction
------------

The rebuilt start layouts are release 1.1's. The final DEFs of both levels
in ``build/release-1.1`` are identical, after their date lines, to those of
the clean build release-1.1. The ECO'd layouts are the working tree's. The
final DEF, netlist and SPEF of the lane and of the top are identical, after
their date and program lines, to those of lane-08 and top-19. Every figure
of lane-08 and top-19 is therefore also release-1.2's (``runs/lane-08.rst``,
``runs/top-19.rst``, ``runs/top-19/compare.txt``,
``runs/top-19/flat_timing.txt``, ``runs/top-19/lane_pin_slews.txt``).

The top's ECO session (buffers, arbiter edits, incremental global route and
detailed route over the whole die) took 2,289 s here and 2,128 s in the
working tree, and the lane's 498 s and 611 s. The crossing report that the
run wrote is the committed ``crossings.txt``; it differs from top-19's only
in its date and the hashes of the parasitics files, whose headers carry the
date. The README's picture is this run's routed top (``make top-eco-image`` in
the release clone).

What a release does not run
---------------------------

At ``--release`` sign-off runs only the design's own bench (the top bench's
twelve runs), so the lock runs (``lock_empty``, ``lock_noise``,
``lock_fade``, ``lock_gap``) and the lane's own bench are left out. The
lane's mutants then pass with five survivors, within the bars (26 of 30 and
14 of 20). Three of them sit in the new presence logic of
``ins_loop_filter`` (``sym_i >= 64`` stuck at 0, ``present`` stuck at 0 at
the score's clear, ``sym_q <= -64`` stuck at 1), one is the equivalent
``sym_i`` bit 2 at the compare, and one is ``e[3]`` stuck at 1 in
``ins_gardner``. In the normal run, with the extra benches, the lane leaves
only the equivalent one (``release-1.2/signoff_lane.txt``). The top's
mutants pass with no survivor at ``--release``.
