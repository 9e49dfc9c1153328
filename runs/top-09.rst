top-09: make signoff from a clean checkout
==========================================

Run top-09 is ``make signoff`` in a new clone of commit 9d3a8e3 with an
empty ``build/``, on 8 threads: both levels from the RTL to GDS and views,
then ``scripts/signoff.sh``. A second top build of the same commit ran in
the working tree at the same time up to global routing, where it was stopped
(its figures below are marked as such). The run took 12,955 s (3 h 36 min),
with the working tree's runs sharing the 15 cores for most of it.

The lane came out bit for bit as lane-07: the routed DEF, the netlist and
the slow Liberty view have the same checksums as those of the working tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - lane, synthesis to views
     - 30 min in all (route 787 s)
     - the lane of lane-07
   * - top synthesis, floorplan, placement
     - 387, 190, 616 s
     - chains end on a flop with reset; one chain borrowed one from its
       neighbour 8.8 um away
   * - tree and six hold sessions
     - 388 s; 45 to 85 s each
     - 2,470 hold buffers with the don't-use list and the clock gates timed
       in shift (1,245 in top-08, 1,140 of them HB4xp67)
   * - global route
     - 693 s
     - no overflow. Read in the working tree's copy: shift hold -57.0 ps at
       FF on 90 endpoints (``u_apb.lock_word`` to ``lock_shadow``, 84 ps of
       clk_q branch wire on low layers), func hold -27.1 ps at FF on 3;
       setup +149.8 ps SS
   * - detailed route
     - 4,077 s
     - no violation left
   * - ECO, six sessions
     - 53 to 143 s each
     - the ECO of that commit: it extracted in the session that wrote the
       database
   * - finishing and views
     - 379 s; 77, 52, 49 s
     -

Sign-off
--------

``scripts/signoff.sh`` (``top-09/make_signoff_summary.txt``, the top's
check lines in ``top-09/signoff.txt``):

::

    ins_lane: SIGNOFF PASS ins_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    ins_top: SIGNOFF FAIL ins_top (not signed off): 22 passed; failed: drc, clocks, record; open: routing, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
    flat_timing: FLAT TIMING FAIL top
    8 passed, 2 failed

``lock`` is not applicable in a clone outside the project's workspace, which
has no lock to compare. The bump file's check, the layout targets of both
levels (the corridors are free of the top's M6), both scan shift runs and
both four-state reset runs pass. The reset run of the netlist now passes:
every chain but ``u_clkgen.clk_s_on``'s one-flop chain ends on a flop with
a reset, and that flop loads ``~test_mode`` on its first clock.

The top's failures and their causes, each fixed in top-10:

- slack: hold -30.65 ps at FF in shift and -24.1 ps at FF in func, on a few
  endpoints each. The paths that global routing had put at -57 ps were
  repaired only after the tree, on placement parasitics (fixed by the hold
  sessions on the global routes, 5a5b464).
- routing, drc, lvs: corner-spacing markers on M2 to M4 (217, 1,512 and
  168), the same rules in the DRC, and five M2 shapes of the database
  missing from the GDS. The ECO had extracted parasitics in the session that
  wrote the database, which drops the router's patches (fixed, 1fd2b98).
- electrical: two slews at SS, 0.3236 and 0.321 ns against 0.32 ns
  (``u_apb.prdata[6]`` and a gate input), both gone in top-10.
- clocks passed but for its pending row; record compares with top-08's
  recorded figures (setup +172.1 ps against +138.3, wire 237,440 against
  232,710 um) and fails on the change.

The flat timing failed on hold at FF (-24.1 ps func, -26.1 ps shift) and on
the skew between two crossing registers at SS (clk_car to clk_q 103.9 ps,
pclk to clk_q 118.2 ps in shift, against 100 ps), both on the paths that
top-10 repairs on the global routes.
