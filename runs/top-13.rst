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

No endpoint of any class stayed below the ECO's 4 ps in either mode.

Sign-off
--------

``make signoff`` in the working tree (the flow of 12cf713 but for the
scan and grid scripts, which this tree still held in their older, equal
form) gave ``ins_lane`` SIGNOFF PASS and ``ins_top`` 29 checks passed and
one failed, ``record``: the recorded figures are release 1.0's, and the
cell area moved by -3.0% and the wire by -2.5%, past the 2% that the check
allows (``runs/top-13/signoff_top.txt``). Every timing check of the top
passed, with hold at FF of +4.0 ps in both modes and setup at SS of
+180.1 ps. The project's flat timing failed (``runs/top-13/flat_timing.txt``):

- The crossing skew at the queues reads 132 ps at SS between ``u_sram2``'s
  clock pins and the ``u_arbiter`` registers, against the plan's 100 ps.
  The SRAM clock pins now see their clock about 50 ps before the registers
  of their domain (345 against 394 ps for clk_car, 385 against 435 ps for
  clk_q), and the check counts them with the registers.
- Hold reads -1.1 ps at FF in both modes from ``u_lane1``
  (``u_gardner.ted_err[10]``) into ``u_bond.te1[10]``. Split branches gave
  that clk_car leaf one buffer level more, and the ECO, which times the
  lanes by their views with 10 ps kept, read the path as met.

The remaining steps (layout targets, scan shift of both levels, the
four-state reset runs, the bumps) passed. The record and the flat timing
misses are listed in the README's open items; sign-off keeps a single list
of open items, and the locked ``tb/pending`` is that list.

Against release 1.0 (``runs/top-13/compare.txt``, sign-off figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - top-13
   * - hold buffers
     - 2,895
     - 798
   * - placed cells
     - 34,624
     - 32,566
   * - cell area
     - 4,951.8 um2
     - 4,805.0 um2
   * - power
     - 58.51 mW
     - 58.41 mW
   * - wire length
     - 237,750 um
     - 231,857 um
   * - hold FF, func / shift
     - +3.2 / +1.9 ps
     - +4.0 / +4.0 ps
   * - setup SS, func
     - +174.7 ps
     - +180.1 ps
   * - clock latency, skew (sign-off)
     - 467.1, 126.7 ps
     - 494.9, 109.2 ps

The hold buffers now take 0.054 mW where they took 0.234 mW, and the split
and SRAM clock buffers 0.192 mW where they took 0.110 mW
(``runs/top-13/power.txt``). The hold buffer table of top-13
(``runs/top-13/hold_buffers.txt``) finds 44 buffers on 29 of the 408 shift
links between leaves and none on the 4,395 links inside one leaf.

Next
----

The SRAM clock taps must stay within the queues' 100 ps of skew, so their
advance is to be bounded by it rather than set at 80 ps, and the lanes'
paths into the top's split clk_car leaves need the lane margin judged on
the flat netlists, or the lanes' trunk aligned to the top's registers after
the split.
