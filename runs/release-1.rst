release-1: make signoff from a clean checkout of commit 34a3dc1
================================================================

Run release-1 is ``make signoff`` in a fresh clone of commit 34a3dc1, with
an empty ``build/``, on 8 threads, started at 19:12:59 UTC on 2026-12-25
and ended with exit 0 after 11,803 s (3 h 17 min): both levels from the RTL
to GDS and hand-off views (flow stages 9,131 s; ``release-1/stage_times.txt``,
detailed routing of the top 3,112 s), then ``scripts/signoff.sh`` (2,634 s).
For part of the flow a sign-off run of top-11 shared the machine's 15 cores.

Result
------

``release-1/summary.txt``: 10 of 10 steps pass.

::

    ins_lane: SIGNOFF PASS ins_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    ins_top: SIGNOFF PASS ins_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    flat_timing: FLAT TIMING PASS top (slow fast; func shift)

The lock check is not applicable in the clone, which sits outside the
project's checkout and so has no locked limits beside it to compare;
``signoff/*.limits.toml`` hold the same limits, and the working tree's run of
the same layouts (top-11) passed the lock check at both levels. The other
steps: the bump file regenerated from the floorplan equals the committed
one, the layout targets of both levels pass (channels 10.566 um, the four
corridors free of M6 shapes and pins), scan shift passes on 4 lane chains
and 16 top chains, and the four-state reset runs of the RTL and the final
netlists pass. The crossing report that the run wrote is the committed
``crossings.txt``. ``make handoff`` afterwards collected 26 files with
their manifest (``release-1/handoff.txt``, ``HANDOFF PASS``).

Reproduction
------------

The clean build gave the same layouts as the working tree: the final DEF of
both levels (after their date lines), both final netlists and the top's
final SPEF (after its header) are identical to those of lane-07 and top-11.
The top's synthesis netlist differs from the working tree's only in the
checkout path of its source attributes. Every figure of lane-07 and top-11
is therefore also release-1's; those measured by this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
   * - top setup slack, SS
     - +174.7 ps (func); shift +2,190.8 ps
   * - top hold, func SS / TT / FF
     - +18.0 / +12.1 / +3.2 ps
   * - top hold, shift SS / TT / FF
     - +13.2 / +8.8 / +1.9 ps
   * - flat timing, worst hold
     - +3.2 ps func and +1.9 ps shift at FF; setup +174.7 ps at SS
   * - top IR drop, VDD / VSS
     - 11.2 mV / 11.0 mV of 0.7 V (1.60% / 1.57%)
   * - top power
     - 58.5 mW
   * - top wire length
     - 237,750 um
   * - lane setup / hold
     - +5.0 ps SS / +2.8 ps FF
   * - lane power, area
     - 4.32 mW, die 4,078.8 um2, cells 2,127.4 um2
