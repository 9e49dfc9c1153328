top-12: hold buffers removed at their causes; shift hold misses into pclk after routing
======================================================================================

Run top-12 rebuilt the top from the clock tree on, in the working tree, on
8 threads, with the placement of top-11 (the same floorplan and placement
that the shared grid and scan scripts give; both levels were rebuilt to
placement with them in a scratch checkout and their DEF compared equal). It
carries the fixes that the hold buffer table of top-11
(``runs/top-11/hold_buffers.txt``) called for: chains put in the order of the
tree's leaves after the tree, SRAM clock pins tapped higher in the tree, the
clk_car and clk_q branch nets split, and a hold margin for each class
derived from the hold lost between each estimate and the routed layout (the
plan, "Hold repair at the top").

Three tries of the tree stage came first, each stopped at the tree's hold
sessions or at global routing once its figures were read:

.. list-table::
   :header-rows: 1

   * - Try
     - SRAM taps
     - Finding
   * - 1
     - the lowest net 120 ps ahead of the nearest leaf, wire on the tap
     - 258 buffers after the tree, but two SRAMs tapped at the clk_q gate
       slowed the whole clk_q tree; the gate then took fewer delay buffers
       and its enable check fell to +125.8 ps at SS (release 1.0: +173.6 ps
       at the same stage)
   * - 2
     - the same, buffer beside the tap's driver
     - the enable check back, but a single wire from the gate's region to
       the SRAMs is slower than the tree: 73 SRAM pins below 0 at FF; 326
       shift buffers still went to the u_apb shadow registers on the global
       routes
   * - 3 (top-12)
     - the earliest of the nets up to two buffers below the gate, buffer
       beside the SRAM; clk_car and clk_q branches split
     - SRAM pins 31 to 70 ps ahead of their leaf at SS, none below 0 at FF;
       enable check +172.7 ps at SS

Global routing had no overflow and left 640 hold buffers (301 after the
tree, 339 on the global routes; top-11: 2,895) and 32,408 top cells.

Failure
-------

The routed layout missed shift hold at FF. The ECO's shift session at FF
read 14 endpoints below 0 (worst -13.7 ps), all register data, and left 6
(worst -10.9 ps) after its swaps and clock moves
(``runs/top-12/eco_shift.txt``). The functional mode closed at +4.0 ps.
Every remaining miss is captured by a pclk register in ``u_apb``
(``rate_word``, ``kp_word``, ``pslverr``, ``u_status_sync.meta[1]``), from
the APB input ports or a lane's status output.

Diagnosis
---------

The hold buffer script's slacks step was run on top-12's global routes and
routed layout in shift mode at FF, and the loss between them grouped by the
root above each capture register's clock:

.. list-table::
   :header-rows: 1

   * - Capture clock root
     - Endpoints under 60 ps
     - Lost, 95th percentile
     - Lost, most
     - Worst routed slack
   * - clk_s gate
     - 1,889
     - 4.4 ps
     - 16.3 ps
     - +9.7 ps
   * - clk_car gate
     - 410
     - 8.6 ps
     - 13.5 ps
     - +1.7 ps
   * - clk_q gate
     - 601
     - 2.9 ps
     - 18.4 ps
     - -1.5 ps
   * - pclk root mux
     - 167
     - 40.3 ps
     - 48.5 ps
     - -19.1 ps

The pclk tree's routed wires are much slower than the global routes
estimate: on the worst path its split buffer and leaf buffer take 54.7 and
68.2 ps at FF. The margin of 9 ps for register data covered the other
domains but not pclk.

Fix
---

The pclk registers' data pins become a class of their own in the hold
repair (``flow/lib/hold_classes.tcl``), repaired on the global routes to the
ECO's 4 ps plus the 40 ps lost at the 95th percentile, 45 ps. Only 17 of
them were under 30 ps on the global routes, so the cost in buffers is
small. The next run (top-13) starts again from the tree's hold sessions.
Why the pclk tree's routed wires are slower than their estimate was not
found; it is listed as open.
