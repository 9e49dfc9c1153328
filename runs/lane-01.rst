lane-01: first lane placement at 1818 ps
========================================

The lane (``ins_lane``, the lane RTL as it stood in the working tree just
before its first commit) was run through synthesis, floorplan, scan
insertion and placement with ``make lane-place`` on 8 threads. Synthesis used the ASAP7 settings for 20,000 cells and more: an
empty adder map, ``SYNTH_ARGS = -noabc``, ABC's speed script and
``ASAP7_USE_VT = LVT RVT SLVT``, with DFFHQx4 barred so that every flop maps
to DFFHQN and has a scan twin.

Outline
-------

The floorplan script sizes the lane from the synthesized area (1,890.7 um2,
2,084 um2 after the floorplan's sizing) grown by 25% at 54% utilization, at
1.6:1, with a die height whose M6 track count is a multiple of three::

  Lane outline 92.448 x 57.780 um from 2084.0 um2 of cells
  M6 band 19.264 to 38.496 um

The band holds tracks 301 to 601 of 903, and the grid's M6 straps stop
outside it (``pdngen`` honours the routing blockage; no M6 supply shape lies
in the band). The plan's 97 x 60 um assumed 21,000 cells; the lane has
15,736 at synthesis, so the outline is 5% smaller.

Timing at placement
-------------------

Ideal clocks, placement parasitics, derates 5%, SS corner::

  Startpoint: ch_q[11] (input port clocked by clk_car)
  Endpoint: c_q[11]$_SDFF_PN0_
                     1609.00 1609.00 ^ input external delay
                               1668.79   data arrival time
                                 64.50   slack (MET)

  Startpoint: u_loop_filter.rv$_SDFF_PN0_
  Endpoint: u_nco.w[0]$_SDFF_PP0_
        1198.57   data arrival time
        (slack 536 ps)

The worst setup path is the ``ch_`` input into the capture register, which
keeps 154 ps of the period inside the lane by the top's budget (1,609 ps
input delay); it meets by 64 ps. The worst register path is the interval
update (``rv`` selects the integral, a three-operand 32-bit sum and the
clamp into ``W``), 28 cells deep, with 536 ps to spare. So 1818 ps is met at
placement with a wide margin, and the lane needs no pipeline change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells
     - 15,736
     - not counted (design area 2,115 um2, 42%)
   * - Flops
     - 826
     - 825 SDFH in four chains of 206 to 207
   * - Cell area (um2)
     - 1,890.7
     - 2,115 with taps
   * - SLVT share
     - 21.5%
     - not counted
   * - WNS / TNS (SS)
     -
     - 0 / 0 (worst +64.5 ps)

Not checked here: clock tree, routing, hold (not repaired before the tree),
signoff slack with parasitics. The figures of the committed RTL are in
lane-02.
