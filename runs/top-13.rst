top-13: pclk register data repaired to their own margin on the global routes
==============================================================================

Run top-13 is top-12 with the pclk registers' data pins as a hold class of
their own (``flow/lib/hold_classes.tcl``; 9 ps after the tree as for other
register data, 45 ps on the global routes, from the 40.3 ps that they lost at
the 95th percentile in top-12). It ran from the tree's hold sessions on, in
the working tree, on 8 threads; the tree's sessions gave the same database
as in top-12, and the flow found the global routing stage up to date. Then
route, ECO, finishing, views and ``make signoff``.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Session
     - top-11
     - top-12
     - top-13
   * - after the tree, func at FF
     - 2,198
     - 248
     - 248
   * - after the tree, shift at FF
     - 272
     - 53
     - 53
   * - global routes, func at FF
     - 99
     - 36
     - 170
   * - global routes, shift at FF
     - 326
     - 303
     - 327
   * - total (no other session placed any)
     - 2,895
     - 640
     - 798

The pclk class took 132 buffers more in the functional mode on the global
routes, where its margin of 45 ps also applies, although the loss that set
it was measured in shift, where the pclk registers capture from other
domains. Applying it in shift only is the next saving.

Routed layout and ECO
---------------------

Global routing had no overflow and detailed routing ended with 0
violations and 231,856 um of wire (top-11: 237,750 um). The ECO's sessions
at FF read, on the routed parasitics:

.. list-table::
   :header-rows: 1

   * - Mode at FF
     - Before the ECO
     - After the ECO
     - top-12 after the ECO
   * - func
     - -9.5 ps
     - +4.0 ps
     - +4.0 ps
   * - shift
     - -1.6 ps
     - +4.0 ps
     - -10.9 ps

No endpoint of any class stayed below the ECO's 4 ps in either mode. The
sign-off figures follow in this record once ``make signoff`` on this layout
has ended.
