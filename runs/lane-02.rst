lane-02: committed lane RTL, flow gate and floorplan check
==========================================================

The lane was rebuilt from its first commit (e2d3556) with the build folders
moved to ``build/flow/lane/results``. Synthesis gave 17,512 cells, 2,086.6
um2 and 829 flops (SLVT 23.3%); the floorplan script chose the same outline,
92.448 x 57.780 um.

``make lane-gate`` reads the placed lane in a fresh session, re-reads the
flow SDC with every object query required to match, and fails on an
unconstrained endpoint, an illegal macro or an unconnected supply pin. Its
first run on the lane-01 database failed::

  GATE FAIL supply: place1141/VDD is unconnected
  GATE FAIL supply: place1141/VSS is unconnected
  GATE FAIL: 1168 problems

The 584 buffers that timing-driven placement and ``repair_design`` added had
no supply connection: the stock flow runs ``global_connect`` only in the
power grid step, and ``check_power_grid`` still reported every supply shape
as connected. The flow now runs ``global_connect`` after resizing and after
detailed placement (``flow/lib/supplies.tcl``). The rerun gave::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  GATE PASS

Global placement came out identical (the same database hash after
``3_3_place_gp`` in both runs), so the fix changed only supply connections.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells (no taps, fill or decap)
     - 17,512
     - 16,901
   * - Flops
     - 829
     - 829 SDFH, four chains of 207 to 208
   * - Cell area (um2)
     - 2,086.6
     - 2,103.1 (42.3% with taps)
   * - SLVT share
     - 23.3%
     - 18.6% (LVT 11.5%, RVT 69.9%)
   * - Setup WNS at SS
     -
     - 0 (worst +63.5 ps, ``ch_q[11]`` into ``c_q[11]``)
   * - Register to register at SS
     -
     - +444.7 ps (``u_loop_filter.rv`` to ``u_nco.w[9]``)
   * - Hold at FF
     -
     - -7.8 ps on SI paths, not repaired before the tree

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passes on the placed lane (outline 1.600,
utilization 42.3% within 38.2 to 54.0%, 301 of 903 M6 tracks in the band,
equal counts above and below, no M6 strap or pin in it, every pin on its
edge on M4 or M5, four chains covering all 829 flops).
``scripts/test_check_floorplan.sh`` shows it failing on bad inputs: a copy
of the placed lane with the band moved ten tracks north (by
``odb::dbObstruction_create`` in a scratch session), a missing database and
an unknown level::

  ok   placed lane passes
  ok   band moved: fails with 'FAIL lane M6 band is the middle third'
  ok   missing database: fails with 'FAIL .../none.odb is missing'
  ok   unknown level: fails with 'FAIL unknown level'

Early sign-off
--------------

``signoff run signoff/ins_lane.toml --early`` on the placed lane passed lock,
placement (taps), constrained and exceptions, and failed sdc only because the
configuration has no ``[[timing.port]]`` entry giving the lane's port
budgets, the scan ports' driver and the shift mode's delays. The entries
that the SDC needs are listed with the flow notes for the configuration.
