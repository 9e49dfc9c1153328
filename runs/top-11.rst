top-11: clock-buffer moves in the routed-layout ECO against the lane margin
===========================================================================

Run top-11 is top-10's routed layout (``5_3_fillcell.odb``, which the flow
found up to date) with the ECO of commit 34a3dc1, then finishing, views and
``make signoff`` in the working tree, on 8 threads, with the lane of
lane-07.

Cause
-----

top-10 failed the project's flat timing on one shift hold path at FF
(-3.8 ps): from ``u_lane1/u_loop_filter.lock_count[5]`` through the lane's
output buffer and one top AND2 (``_41127_``, RVT) into
``u_apb.u_status_sync.meta[1]``. The ECO times the lanes by their Liberty
views, which read the path at +2 ps, and kept 10 ps on paths that leave a
lane; but its only move for such a path was a slower data cell, and none was
left. Its clock-leaf move judged only misses under the plain 2 ps margin.

A probe in OpenSTA on top-10's flat netlists and SPEF (each cell changed
alone by ``replace_cell``, then put back; shift mode at FF) gave the path's
slack for each candidate move:

.. list-table::
   :header-rows: 1

   * - Move
     - Flat slack of the path
   * - none (top-10)
     - -3.8 ps
   * - capture leaf ``clkbuf_leaf_12_pclk_root`` LVT to SLVT
     - -1.3 ps
   * - the buffer above it, ``clknet_1_0__leaf_pclk_root_split_1``, to SLVT
     - -0.7 ps
   * - both buffers
     - +1.9 ps (no other endpoint below zero in func or shift, SS or FF)
   * - the capture flop to RVT, or to SLVT
     - -2.4 ps, -2.2 ps
   * - pclk's last delay buffer ``pclk_delay`` to SLVT
     - -1.1 ps
   * - the AND2 back to LVT
     - -6.1 ps

Fix (``flow/top/eco.tcl``, commit 34a3dc1)
------------------------------------------

A miss whose data path has no slower cell left first takes its capture
leaf buffer, then the buffer that drives the leaf, in a faster Vt of the
same footprint. Misses are judged by their shortfall against their own
margin (2 ps, or 10 ps on paths that leave a lane), and a move is kept when
the worst shortfall is no worse, the sum of shortfalls falls, and no
endpoint that met its check fails it. The data-cell swaps then run again,
for the paths that the earlier clock leaves under a margin.

ECO
---

The FF shift session (``5_4_eco_fast_shift.log``) made the same six data
swaps and the same leaf move as top-10, then::

    clock buffer clkbuf_leaf_12_pclk_root to BUFx12f_ASAP7_75t_SL for u_apb.u_status_sync.meta[1]$_SDFF_PP0_/D: misses 1 to 1 (0 newly failing), worst -7.1 to -4.6 ps, sum -7.1 to -4.6 ps
    clock buffer clknet_1_0__leaf_pclk_root_split_1 to BUFx12f_ASAP7_75t_SL for u_apb.u_status_sync.meta[1]$_SDFF_PP0_/D: misses 1 to 3 (0 newly failing), worst -4.6 to -1.4 ps, sum -4.6 to -1.9 ps

and two more data swaps after them (8 in all, 3 clock buffers). The other
sessions changed what they changed in top-10 (FF func 5 swaps, none at TT
and SS). The six sessions took 443 s, finishing 497 s, the views 167 s.
Cell counts are those of top-10 (34,624 top cells, 2,895 hold buffers).

Sign-off
--------

``make signoff`` in the working tree (``scripts/signoff.sh``, 3,485 s;
``top-11/summary.txt``): 10 of 10 steps pass.

::

    ins_lane: SIGNOFF PASS ins_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    ins_top: SIGNOFF PASS ins_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: FLAT TIMING PASS top (slow fast; func shift)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-10
     - top-11
   * - setup slack, SS
     - +174.7 ps
     - +174.7 ps
   * - sign-off hold, func SS / TT / FF
     - +18.0 / +12.1 / +2.7 ps
     - +18.0 / +12.1 / +3.2 ps
   * - sign-off hold, shift SS / TT / FF
     - +13.2 / +8.4 / +1.7 ps
     - +13.2 / +8.8 / +1.9 ps
   * - flat hold, shift FF
     - -3.8 ps (``u_apb.u_status_sync.meta[1]``)
     - +1.9 ps (same endpoint)
   * - flat hold, func FF
     - +2.7 ps
     - +3.2 ps
   * - power, IR drop, wire length
     - 58.5 mW, 1.60% / 1.57%, 237,750 um
     - unchanged

Sign-off check lines are in ``top-11/signoff_top.txt``, the flat timing
summary with insertion and skew in both modes in ``top-11/flat_timing.txt``.
The crossing report passes at SS and FF, every class met and none
unchecked; layout targets, scan shift of both levels and the four-state
reset runs pass; ``make handoff`` collects 26 files (``HANDOFF PASS``).
The slimmest figures are the shift hold at FF (+1.9 ps in sign-off and flat
alike) and the functional hold at FF (+3.2 ps).
