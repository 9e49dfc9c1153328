top-10: hold on the global routes, the routed-layout ECO, chain ends, pclk branches
===================================================================================

Run top-10 is the top of top-09 (same synthesis, floorplan and placement,
which the flow found up to date) rebuilt from the clock tree with the flow
of commit 5a5b464, and finished with the ECO of commit 1fd2b98, on 8
threads, with the lane of lane-07. What each fix answers:

.. list-table::
   :header-rows: 1

   * - Cause found
     - Fix
     - Commit
   * - The kit's clock gates carry a condition on their clock arc under
       which OpenSTA passes no rising edge once SE is held at 1. In shift,
       ``test_mode`` holds every gate's SE at 1, so the flow's sessions
       never timed the clk_s, clk_car and clk_q registers in shift. On
       top-08's routed layout the flow read +10.5 ps of shift hold at FF
       where sign-off read -30.53 ps; with the condition left out it reads
       -30.53 ps too. top-08's record put the miss down to the routed clock
       nets; that was wrong, since no session had seen those paths.
     - The hold sessions and the ECO read the SEQ libraries from a copy
       without the condition (``flow/lib/liberty.tcl``), as sign-off does.
     - ceb9a6d
   * - The hold sessions read the database without the flow's don't-use
       list: 1,140 of top-08's 1,245 hold buffers were HB4xp67, and one of
       them drove 0.34 ns of slew at SS (``hold2881``, ``input295/A``).
     - ``flow/lib/session.tcl`` sets the list.
     - ceb9a6d
   * - The tree's hold sessions time clock wires on M5. In top-09 the global
       router put a clk_q branch on lower layers (84 ps of wire between
       ``clkbuf_2_2_0_clk_q`` and ``clkbuf_leaf_7_clk_q``), and shift hold
       fell from +20 ps after the tree to -57.0 ps at FF after global
       routing on 90 endpoints (``u_apb.lock_word`` to ``lock_shadow``).
     - Six more hold sessions on the global routes, 10 ps, each changed net
       routed again by the global router (``flow/top/grt_hold.tcl``).
     - 5a5b464
   * - The last hold misses on a routed layout cannot take a buffer without
       the detailed router, and a new detailed-router session reroutes the
       whole top (probe on top-08's database: a full iteration 0).
     - ECO stage ``top-eco``: parasitics extracted once, then six sessions
       that swap data-path cells of each miss to a slower Vt of the same
       footprint, and a miss with none left may take its clock leaf in a
       faster Vt (``flow/top/eco.tcl``).
     - ceb9a6d, 1fd2b98
   * - Chains ended on top flops without reset (four-state reset run of
       top-08's netlist: ``scan_out`` unknown).
     - Chains end on a flop that the reset clears; a stripe without one
       takes the nearest of its clock from another chain (here one chain,
       8.8 um). ``u_clkgen.clk_s_on`` keeps its one-flop chain.
     - ceb9a6d
   * - Two pclk registers hung on a branch net (299 ps of clock slew at TT),
       and the branch nets reached their leaf buffers over up to 83 um
       (0.33 ns at FF).
     - Registers on a branch net move to the nearest leaf (none in this
       run); each pclk branch net is split in two behind a buffer each.
     - ceb9a6d

A partial placement blockage over the band's rows in the west strip
(against top-08's short) stopped detailed placement: the placer counted the
631 taps under it as outside the rows (DPL-0004). It was taken out again
(9d3a8e3).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - tree, six hold sessions
     - 383 s; sessions up to date from top-09
     - 2,470 hold buffers (2,198 fast func, 272 fast shift)
   * - global route, six hold sessions
     - 498 s; 46 to 53 s each
     - no overflow; 425 more hold buffers (99 fast func, 326 fast shift).
       After them, read in a session for each corner and mode on the global
       routes: hold +10.0 ps FF func and shift, +15.8 ps TT shift, +22.1 ps
       SS; setup +149.6 ps SS func
   * - detailed route
     - 3,414 s
     - 0 violations
   * - ECO: extraction, six sessions
     - 22 s; 61 to 166 s each
     - hold before and after: FF func -2.9 to +2.7 ps (5 swaps), FF shift
       -7.4 to +2.1 ps (6 swaps, ``clkbuf_leaf_23_pclk_root`` to SLVT), TT
       func +12.1, TT shift +8.4, SS func +18.0, SS shift +13.2 ps (none)
   * - finishing and views
     - 516 s; 87, 74 and 76 s
     -

The top has 34,624 cells without tap and fill cells (2,895 hold buffers),
so the design places 103,020 cells with the four lanes of lane-07 (4 x
17,099).

First ECO (top-10a)
-------------------

The first ECO extracted the parasitics in the session that then wrote the
database, and read the SDC before the parasitics. Its sign-off (``signoff
run signoff/ins_top.toml --record -j 6``, check lines in
``top-10/signoff_top10a.txt``) ended SIGNOFF FAIL with 23 passed:

- routing and drc: corner-spacing markers on M2 to M5 (217, 1,625, 197 and
  1) and 17,116 of V1's enclosure by M2, and LVS found three M2 shapes of the
  database missing from the GDS. Extraction drops the router's patches from
  the database that it runs on; the ECO now extracts in a session of its
  own that writes no database (``flow/top/eco_extract.tcl``).
- slack: shift hold -2.4 ps SS, -2.2 ps TT and -7.4 ps FF on 5 to 8
  endpoints (``scan_en`` and ``pwdata[3]`` into pclk and clk_q registers).
  The SDC sets port delays at the clocks' mean register arrival, and the ECO
  had read it before the parasitics, so it read +2.7 ps on a path that
  sign-off read at -7.4 ps. It now reads the parasitics first.
- electrical and clocks failed only on their pending rows, with nothing
  left to fail under them: every slew is within 0.32 ns and every clock pin
  within 60 ps at TT.
- equiv, rtl, crossings (15 of 15), ir, power, bench, gatesim, coverage,
  mutants and the rest passed. Setup +174.7 ps at SS, 58.5 mW.

Sign-off
--------

``signoff run signoff/ins_top.toml --record -j 8`` on the final layout
(check lines in ``top-10/signoff.txt``), with the pending rows that top-08
had left removed, ended:

::

    SIGNOFF PASS ins_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-08
     - top-10
   * - setup slack, SS
     - +138.3 ps
     - +174.7 ps
   * - hold slack, func SS / TT / FF
     - met / met / +7.3 ps (flat)
     - +18.0 / +12.1 / +2.7 ps
   * - hold slack, shift SS / TT / FF
     - -12.6 / -21.1 / -30.5 ps
     - +13.2 / +8.4 / +1.7 ps
   * - slews over 0.32 ns
     - 5 pins, up to 22 ps over
     - none
   * - clock pins over 60 ps at TT
     - 1 (299 ps)
     - none
   * - router violations, corridors
     - 2 (one short), one wire in u_lane1's corridor
     - none, corridors free
   * - DRC, LVS
     - DRC passed and LVS failed on the short, on the redrawn GDS
     - both pass
   * - IR drop VDD / VSS
     - 1.56% / 1.55%
     - 1.60% / 1.57%
   * - power
     - 58.4 mW
     - 58.5 mW
   * - wire length
     - 232,713 um
     - 237,750 um
   * - hold buffers, top cells
     - 1,245, 32,969
     - 2,895, 34,624

The same layout before the pending rows were removed
(``top-10/signoff_top10b.txt``) failed only on those rows, each with
nothing left to fail under it.

The project's checks on the same layout (``top-10/*.txt``): layout targets
pass (the four corridors free), the scan shift of the 16 chains passes
(10,000 bits in, 1,881 checked), the four-state reset run of the final
netlist passes, and ``make handoff`` collects 26 files with their manifest.
The flat timing passes setup (+174.7 ps at SS), functional hold (+2.7 ps at
FF), the crossing report and the insertion and skew reports in both modes,
and fails one shift hold path at FF by 3.8 ps: from
``u_lane1/u_loop_filter.lock_count[5]`` through the lane's output buffer
and one AND2 into ``u_apb.u_status_sync.meta[1]``. The ECO times the lanes
by their Liberty views, which read that path at +2 ps; the lane-margin rule
of dce01ba found no slower cell left on the top's side (the AND2 is RVT) and
left the database unchanged. That row stays in ``signoff/pending``.

``signoff run signoff/ins_top.toml --release`` on the same layout
(``top-10/release.txt``) ends ``SIGNOFF PASS ins_top: 30 passed``, as the
lane's did (``lane-07/release.txt``). Both levels now give SIGNOFF PASS at
their own sign-off. The design is not
signed off as a whole while the flat timing fails, and top-10's flow has not
yet been run as one ``make signoff`` from a clean checkout (top-09 was, on
the commit before the fixes above).
