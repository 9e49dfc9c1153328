lane-04: clock tree, routing and GDS at 1818 ps
==============================================

The placed lane of lane-03 was taken through the clock tree, global and
detailed routing, fill and GDS with ``make lane-final``, on 6 threads up to
the first detailed route and on 10 after that. The stages now hash only the
files that each one reads, so floorplan and placement ran once more when
the stage lists were split. Placement came out bit for bit as in lane-03
(the same ``3_place.odb`` hash), so every figure before the tree is
unchanged. The first routed lane (lane-04a) failed sign-off on the scan
outputs. The stages from the tree on were run again with buffers on those
ports (lane-04b), and that run is the lane's routed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - lane-04a
     - lane-04b
     - What it adds
   * - ``lane-floorplan``
     - 115 s
     -
     - outline, M6 band, pins, grid, scan flops
   * - ``lane-place``
     - 244 s
     -
     - placement, port buffers, chains
   * - ``lane-cts``
     - 75 s
     - 70 s
     - tree, SDC read again against it, scan_out buffers, setup and hold repair
   * - ``lane-grt``
     - 182 s
     - 129 s
     - global route, repair on its parasitics, antenna check
   * - ``lane-route``
     - 1,106 s
     - 693 s
     - detailed route, M6 band guard, fill
   * - ``lane-final``
     - 117 s
     - 119 s
     - final database, SPEF, GDS with the platform's layer map
   * - ``lane-abstract``
     -
     - 103 s
     - LEF and one Liberty view a corner, from the routed lane

Clock tree
----------

The lane has one ungated tree from the ``clk_car`` pin to 829 flops. It is
built from BUFx12f_ASAP7_75t_L only, with clusters of at most 20 sinks
within 25 um, and the clock wires are estimated on M5 (``set_wire_rc
-clock``) and routed on M4 to M6::

  [INFO CTS-0019]  Total number of sinks after clustering: 42.
  [INFO CTS-0018]     Created 47 clock buffers.
  [INFO CTS-0102]  Path depth 2 - 3

The repair after the tree (``flow/lane/clock.tcl``) sets
``::clock_tree_built``, reads the flow SDC again so that the port budgets
count from the mean register arrival, and repairs setup and hold with both
corners loaded. It found no setup miss and 81 hold misses, mostly on SI
pins, and inserted 106 buffers. The hold repair also put two buffers on each
``ch_`` input, which the setup budget of those ports (1,609 ps of 1,818)
only just allows.

.. list-table::
   :header-rows: 1

   * - Insertion and skew, ``clk_car`` pin to registers (lane-04b)
     - SS
     - FF
   * - After the tree, placement estimate
     - 119 to 155 ps, skew 36 ps
     - 68 to 91 ps, skew 23 ps
   * - Global route estimate
     - 125 to 163 ps, skew 39 ps
     - 71 to 97 ps, skew 26 ps
   * - Routed, extracted
     - 105 to 140 ps, skew 35 ps
     - 61 to 85 ps, skew 24 ps
   * - Sign-off mean arrival
     - 122 ps
     - 72 ps

The routed tree is inside the lane's 200 ps and the 80 ps of skew. It is
about 80 ps shorter than the plan's lane budget, so the top's trees may
take that much more to the lane pins, or the clk_s window moves earlier.
The global-route estimate is about 20 ps later than extraction.

Global route
------------

Global routing met the M2 to M6 layers with no overflow and 14% of the
capacity used. M6 carries 0.2%, so the band costs nothing here::

  M2              141686         48629           34.32%             0 /  0 /  0
  M6               57259           116            0.20%             0 /  0 /  0
  Total           658204         94026           14.29%             0 /  0 /  0

Repair on the global-route parasitics found 16 setup misses, all ``ch_``
inputs into ``c_i`` and ``c_q`` (-4.2 ps, TNS -31.6 ps), and mended them by
Vt swaps (58 cells), then 24 hold misses with 16 buffers. The repair's own
figures were +0.8 ps setup and +6.3 ps hold, the flow's timing afterwards
+1.7 ps and +6.2 ps, so detailed routing went ahead.

Detailed route
--------------

The router converged in seven passes in both runs (lane-04b: 3,470, 347,
153, 3, 1, 1, 0 violations) and left none. Of 55,114 um of wire, 69 um is
on M6. The guard ``flow/lane/band.tcl`` after the router reads every signal
wire and via and stops the flow if any M6 shape enters the blockage::

  M6 band: 0 of 15 signal shapes on M6 lie in the band

It was seen to fail on a copy of the tree-stage lane with one M6 wire drawn
at y = 28 um (``1 M6 shapes in the reserved band``) and to pass with the
same wire at y = 7.4 um. ``scripts/check_floorplan.tcl`` also passes on
``6_final.odb`` (CHECK PASS, 301 of 903 tracks in the band, no strap or pin
in it, four chains over all 829 flops), but it reads special wires and
pins only, not signal wires. ASAP7 has no antenna rules, so
``repair_antennas`` and ``check_antennas`` at both routing stages found
nothing to do. Fill is filler cells only: decaps placed after routing would
put their M1 shapes beside finished wires.

Scan output buffers
-------------------

The first sign-off run on the routed lane (lane-04a) passed slack but failed
``electrical`` on the scan outputs::

  FAIL  electrical   12 of 13 items passed, 120 s
        fail port_buffers: 4 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The chains are stitched after global placement, after ``buffer_ports`` has
run, so each ``scan_out`` port sat on the functional net of its chain's
last flop (``u_farrow.f2_d1_i[2]`` QN also drives an XNOR2 and a MAJ).

We first tried an ECO on the routed database: extracted parasitics, a BUFx2
for each port beside its pin, hold repair to the 10 ps margin (13 buffers,
+4.5 to +8.0 ps at FF), legalisation, the wires of the 19 touched cells'
nets stripped, incremental global route and the detailed router. The
incremental global route reported one overflowed M2 edge, and the detailed
router then counted 134,999 violations at 30% of its first pass, about
forty times the full route's first pass, so it was stopped. An earlier
version crashed the router in
``TopLayerBTermHandler::processBTermsAboveTopLayer``, because OpenSTA's
``connect_pin`` left the ports without a net; moving them through odb
worked. No ECO script is kept.

The buffers now go in after the tree, before timing repair, so that global
and detailed routing see them like any other cell. With them sign-off's
``electrical`` passes 13 of 13.

The flow's first timing of the routed lane also read hold at FF -2.4 ps
(TNS -18.5 ps) and the tree 35 to 55 ps early. With both corners loaded,
``extract_parasitics`` alone did not annotate the session as sign-off
does. ``flow/lib/extract.tcl`` now writes the SPEF and reads it into each
corner, and the flow's figures then agree with sign-off's within 1 ps.

Timing by stage
---------------

Setup at SS and hold at FF of lane-04b, from the flow's own timing (both
corners in one session; placement or global-route estimates, then the
extracted SPEF read into each corner), and sign-off's last.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Cells
   * - ``3_place`` (lane-03, ideal clocks)
     - +65.5 ps
     - 0
     - -7.3 ps
     - 16,902
   * - ``4_cts``
     - +5.4 ps
     - 0
     - +5.3 ps
     - 17,064
   * - ``5_1_grt``
     - +1.7 ps
     - 0
     - +6.2 ps
     - 17,080
   * - ``6_final``, extracted
     - +5.8 ps
     - 0
     - +4.0 ps
     - 17,080
   * - sign-off, lane-04a
     - +5.6 ps
     - 0
     - +4.8 ps
     - 17,076
   * - sign-off, lane-04b
     - +5.5 ps
     - 0
     - +3.8 ps
     - 17,080

The worst setup paths at every stage are the ``ch_`` inputs into the
capture register, whose budget leaves 209 ps of the period for the port
buffer, the reset gate, the hold buffers and the setup time. Register to
register paths keep more than 400 ps. Hold at FF stays under the flow's
10 ps margin because repair stops where setup on the same ``ch_`` paths
would fail. A block's hold reads 4 to 6 ps worse in flat timing of the top,
so these few ps need watching there.

Sign-off
--------

``signoff run signoff/ins_lane.toml --out build/flow/lane/signoff -j 6`` on
lane-04b (``1_2_yosys.v``, ``6_final.odb``, ``6_final.gds``) ended::

  SIGNOFF FAIL ins_lane (not signed off): 26 passed; failed: record; not
  applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Check
     - lane-04a
     - lane-04b
     - Figures of lane-04b
   * - lock, design, size, structure
     - pass
     - pass
     - 16,317 logic cells of 42,000 allowed
   * - bench, coverage, mutants, gatesim
     - pass
     - pass
     - 4.0 symbols a clk_q cycle, lines 100%, branches 97.5%, mutants 96.7%
   * - equiv, rtl, crossings
     - pass
     - pass
     - compared with scan_en = 0; one compare point rests on 20,000 random cycles
   * - placement, grid, routing, parasitics
     - pass
     - pass
     - utilisation 42.8%, 0 router markers, 55,115 um, 156,703 vias
   * - slack, corners, constrained, exceptions, sdc
     - pass
     - pass
     - setup +5.5 ps (func, SS), hold +3.8 ps (FF), shift setup +3.59 ns
   * - clocks
     - pass
     - pass
     - mean arrival 121 ps SS and 72 ps FF, skew 13 ps, clock slew 22 ps, port skew 7 ps
   * - electrical
     - fail (scan_out unbuffered)
     - pass
     - 13 of 13
   * - power, ir
     - pass
     - pass
     - 4.32 mW, drop 2.8 mV (0.40% against 0.75%)
   * - drc, lvs
     - pass
     - pass
     - 0 markers judged, 8,391 in the rules that stock blocks break; 36 of 60 windows
   * - record
     - error
     - error
     - ``runs/signoff.csv`` has no row for ins_lane
   * - antenna, macros, frozen, rebuilt, levels, goals, faults
     - N/A
     - N/A
     - no antenna rules in the kit, nothing listed

``record`` wants a run with ``--record`` and its ``runs/signoff.csv``
committed. That run (``signoff run signoff/ins_lane.toml --record``, 15.5
minutes on 4 threads, on the same routed lane) gave::

  PASS  slack        30 of 30 items passed, 171 s
  PASS  clocks       10 of 10 items passed, 376 s
  PASS  drc          3 of 3 items passed, 910 s
  PASS  mutants      2 of 2 items passed, 928 s
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ins_lane: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

with setup +5.5 ps at SS and hold +3.8 ps at FF. The lane is signed off at
its own level; the top, and with it the lane's place in flat timing, is
not.

Open
----

The routed utilization is 42.8% against the planned 54%: the outline was
sized for 25% growth after synthesis and the lane grew 2% (2,086.6 to
2,126.3 um2). An outline for 54% would have about 3,940 um2 of core, some
79 x 49 um. The scan_out buffers belong where the chains are stitched,
which needs a new placement. The top's clock balancing should take the
lane's insertion from the routed views, not from placed or global-route
figures.
