top-19: lane pin and arbiter ECO on the routed top
===================================================

Run top-19 is release 1.1's routed top (top-18, rebuilt by ``make base``
from the project's history at 815e4eb) taken on by ``make top-lane-eco`` on
8 threads in the working tree's build, with the lane of lane-08 and its new
views, at the flow of the commit that adds this record.

With lane-08's views the start read two lane pins over their new limits at
SS on its own extracted parasitics: ``u_lane1/scan_in[2]`` by 49.4 ps
(369.0 against 319.6 ps) and ``u_lane3/ch_valid`` by 13.4 ps (333.3 against
319.9 ps). Five other nets into lane pins read 291.8 to 312.8 ps and stay
within their limits. The session (``flow/top/eco_pins.tcl``) gave each of
the two pins a ``BUFx6f`` of its own, placed in a run of fillers beside the
net's driver (the ``scan_in[6]`` port buffer 133 um from ``u_lane1``, and
the ``ch_valid`` register), so that the strong cell drives the long wire.
It then made the arbiter edits of ``eco/top_arbiter.txt``: two tie cells on
the push cells' A1 pins, and three cells that give ``u_arbiter.skid_double``
its new next state. Seven cells were added in all, 22 fillers removed and no
start cell moved. The 13 nets whose pins changed were routed again; the
detailed router ended with no violation after 2,128 s of the session. The
extraction and sizing sessions found no slew or load over a limit at SS and
setup met (+152.73 ps on the flow's extraction), so no cell was resized.

Sign-off in ``make signoff`` (``runs/top-19/signoff.txt``): SIGNOFF PASS
with 31 checks passed, among them ``frozen`` against top-18 (cells_added 7,
cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 62),
``equiv`` against the changed RTL's synthesis, ``electrical`` with the lane
pins' limits, and ``record`` against ``runs/signoff.csv``.

Against release-1.1 (``runs/top-19/compare.txt``, hold buffers counted in
each final DEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - top-19
   * - hold buffers
     - 613
     - 613
   * - placed cells
     - 32,424
     - 32,431
   * - cell area, um2
     - 4,802.6
     - 4,803.2
   * - power, mW
     - 58.41
     - 58.44
   * - wire length, um
     - 230,767
     - 230,893
   * - setup func SS / TT / FF, ps
     - +152.5 / +257.0 / +312.8
     - +152.7 / +256.9 / +312.8
   * - hold func SS / TT / FF, ps
     - +23.3 / +12.0 / +3.8
     - +23.3 / +12.0 / +5.5
   * - setup shift SS / TT / FF, ps
     - +2188.8 / +2897.0 / +3223.1
     - +2189.0 / +2896.9 / +3223.4
   * - hold shift SS / TT / FF, ps
     - +18.7 / +12.0 / +3.8
     - +18.8 / +12.0 / +5.5
   * - clock latency / skew, ps
     - 495.9 / 106.2
     - 495.9 / 102.4

Cell area rose by 0.01% and power by 0.05%, within the job's 1%. Hold at
FF rose from +3.8 to +5.5 ps in both modes: the lane paths that had set it
now read later through the new buffers and the changed lane views.

``make signoff`` in the working tree at the flow of ff8fa7f
(``runs/top-19/make_signoff_summary.txt``) passed 10 of 10 steps in 2,920 s:
both levels SIGNOFF PASS, flat timing with the new slew check (worst margin
6.4 ps, at ``_41138_/B``, 313.6 ps), insertion and crossings
(``runs/top-19/flat_timing.txt``, ``runs/crossings.txt``), layout targets
(SLVT 7.38% of the top's cells), scan shift of both levels and the
four-state reset runs. ``make handoff`` then collected 26 files (HANDOFF
PASS). The lanes' pins read at most 311.4 ps at SS
(``u_lane1/scan_in[1]``, limit 319.9 ps); ``u_lane1/scan_in[2]`` reads
302.8 ps behind its buffer, which sits beside its driver 133 um away
(``runs/top-19/lane_pin_slews.txt``). This is not the release run. Run
release-1.2, ``make signoff`` from a clean checkout of 57ef0ba, later
rebuilt this layout and lane-08's identically (``runs/release-1.2.rst``).

``signoff run --release`` on lane-08 and top-19 gave SIGNOFF PASS at both
levels (``runs/lane-08/release.txt``: 29 passed; ``runs/top-19/release.txt``:
31 passed).
