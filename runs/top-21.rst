top-21: the top at 1,200 MHz, global route kept off M7 under the bands
=======================================================================

Run top-21 continues top-20 from its tree and hold sessions (``make -o
top-synth -o lane-abstract -o top-cts top-abstract``, 8 threads) with two
changes to the top's global route, which top-20's guides asked for:

- ``flow/top/route.tcl`` now reaches the global route. The stock script
  reads ``FASTROUTE_TCL`` only in the floorplan stage, which the top runs
  without ``backend.mk``, so the 25% layer adjustment and the clock layers
  M4 to M7 had reached no global route of the top (``[INFO GRT-0022]``
  and the guides of top-20); ``PRE_GLOBAL_ROUTE_TCL`` now reads it. The
  incremental sessions (``grt_hold.tcl``) already read it.
- Under each lane's M6 band, outside the lane column, M7 has no capacity
  for the global router, so a net in those rows leaves them on M3 or M5
  and no via stack passes through M6 there.

At global route there was no overflow on any layer, and setup after the
repair read +7.7 ps (top-20: +7.1 ps). Counted on the guides, no M7 box
lies under a band beside the lane column, where top-20's violations stood;
47 M6 boxes on 44 nets remain in the first gcell row inside a band's edge
(0.57 um deep at most), 45 of them in the east column.

After the six hold sessions on the global routes, setup read +18.7 ps at SS
and hold at least +7.2 ps at FF (top-20: +18.6 and +6.6 ps). The detailed
route started at 15:46 UTC and ended clean after 48 minutes, its violation
counts by pass 8,928, 1,039, 659, 50, 8, 5, 5 and 0 (``ROUTE PASS`` from
``scripts/route_clean.sh``); the ECO sessions, the finishing steps and the
views followed in the same make.

Flat timing of both levels together (``scripts/flat_timing.sh top`` with
``INS_GRADE`` 1100 and 1200, lane-10's netlist and parasitics;
``runs/top-21/flat_1100.txt``, ``flat_1200.txt`` and the crossing reports
``crossings_1100.txt``, ``crossings_1200.txt``):

=======================================  ===========  ===========
Figure, flat                              1,100 MHz    1,200 MHz
=======================================  ===========  ===========
setup, SS, worst (clk_s gate enable)      +145.2       +71.2
setup, SS, clk_car (into ``u_bond``)      +278.3       +131.3
hold, FF, functional and shift            -1.3         -1.3
crossing classes, SS and FF               all met      all met
slew, worst margin at SS                  32 ps        32 ps
=======================================  ===========  ===========

Every check of the flat run passed but one hold path at FF in both modes,
the scan link from ``u_apb.ki_word[4]`` into ``u_apb.lock_word[16]/SI``
on pclk, 1.3 ps short (``FLAT TIMING FAIL`` at both grades, since hold does
not change with the grade). The hold ECO saw the same miss (see "The hold
miss" below). Insertion at SS is 371.9 to 392.6 ps for clk_s and up to
394.0 ps for clk_car (release 1.2: 423.2 and 441.9 ps), the lanes' skew
14.9 ps, and the worst crossing skew 60.6 ps at the lanes' edge.

Estimates (``make rc-compare RC_LEVEL=top RC_RUN=top-21``,
``runs/top-21/rc_compare.txt``), routed insertion less estimate at SS,
mean / latest, ps:

::

  Clock insertion at SS, ps, from the clock's source to the registers' clock pins
    clock      pins tree mean     max  grt mean     max routed mean     max         vs tree          vs grt
    clk_car/mac      4     311.1   316.9     339.9   344.7       284.2   291.9   -26.9/  -25.0   -55.7/  -52.8
    clk_car     580     411.2   424.4     447.9   462.5       394.6   411.5   -16.7/  -12.9   -53.3/  -51.1
    clk_q/mac      4     361.7   381.4     386.8   406.1       356.5   375.3    -5.2/   -6.1   -30.3/  -30.9
    clk_q       645     378.7   419.8     405.9   456.7       374.0   427.2    -4.7/   +7.5   -32.0/  -29.4
    clk_s/mac      8     336.4   381.4     363.4   406.1       320.3   375.3   -16.1/   -6.1   -43.0/  -30.9
    clk_s      4471     405.6   424.4     434.2   462.5       396.4   427.2    -9.2/   +2.8   -37.8/  -35.3
    pclk        356     461.5   483.7     501.3   553.8       448.8   502.2   -12.7/  +18.4   -52.5/  -51.6
    (vs: routed less the estimate, mean/max; /mac: macro clock pins; target within 10 ps; worst of the register clocks 53.3 ps)


After the tree clk_s (-9.2) and clk_q (-4.7) are within the 10 ps target
on the mean, clk_car (-16.7) and pclk (-12.7) are not. At global route the
estimate is 32 to 53 ps late on every clock, more than the 8 to 31 ps of
release 1.1's layout (run rc-01). The global route now runs with the 25%
layer adjustment and the clock layers from M4 of ``route.tcl``; whether
those lengthen the estimate's routes was not measured. The top's long nets read a
median of 1.021 times their global-route slew, 153 of 318 within 10%, and
1.402 times their placement estimate, 77 of 311 within 10% (target: within
10%).

Sign-off on the same databases (``runs/top-21/signoff_1100.txt`` and
``signoff_1200.txt``; the 1,200 MHz run with ``--record``, whose rows were
not kept since the run failed):

::

  SIGNOFF FAIL ins_top (not signed off): 28 passed; failed: slack, record
          fail hold/func/FF: -0.001262 ns (at least 0), u_apb.ki_word[4]$_SDFFE_PP0P_/QN to u_apb.lock_word[16]$_SDFFE_PP0P_/SI
          fail wire_length_um: 2.3739e+05, recorded as 2.3077e+05 (within 4.62e+03)
  SIGNOFF FAIL ins_top_1200 (not signed off): 28 passed; failed: slack

``levels`` passed at both grades against lane-10's own grade's run, and so
did ``equiv``, ``mutants``, ``drc``, ``lvs``, ``power`` and ``ir``.

=============================  ==================  ==================  ==========
Figure (sign-off)               top-19, 1,100 MHz   top-21, 1,100 MHz   top-21,
                                                                        1,200 MHz
=============================  ==================  ==================  ==========
placed cells                    32,431              32,264              32,264
cell area, um2                  4,803.2             4,788.5             4,788.5
power, mW                       58.44               58.57               63.80
IR drop, % VDD                  1.60                1.57                1.71
wire length, um                 230,893             237,391             237,391
setup at SS, ps                 +152.7              +145.2              +71.2
hold at FF, ps                  +5.5                -1.3                -1.3
=============================  ==================  ==================  ==========

The cell area is 0.3% under release 1.2's and the power 0.2% over it at
1,100 MHz (targets: within 3%). The wire is 2.9% longer than the recorded
release 1.1 figure, which the record check holds to 2%. The global route now
keeps 25% of each layer free, which may lengthen routes; that was not
measured.

The hold miss
-------------

An earlier version of this record said that the hold ECO had passed the
path on its own parasitics. It had not. The ECO's fast functional session
read it at -17.6 ps, swapped the one data cell it could (the launching
register to RVT; the six hold buffers were RVT already) and then the
capturing leaf buffer and the buffer above it to SLVT, and stopped at
-1.3 ps with no move left (``5_4_eco_fast_func.log``). On the global routes
the same link had read +14.6 ps at FF, so it lost 32.2 ps to the routed
layout before the ECO, most of it in the pclk tree. After the ECO's moves:

=============================  =====================  =================
FF, shift, ps                   global route estimate  routed (after ECO)
=============================  =====================  =================
launch clock at ``ki_word[4]``  262.9                  250.3
capture clock at
``lock_word[16]``               369.0                  377.1
branch wire into
``clkbuf_leaf_10_pclk_root``    39.9 (slew 120)        60.3 (slew 181)
data arrival                    370.0                  363.4
slack                           +14.6                  -1.3
=============================  =====================  =================

The capturing leaf, ``clkbuf_leaf_10_pclk_root``, sits 62 um above the six
other leaves of its split net, since the split in ``flow/top/balance.tcl``
cut that pclk branch along its longer side alone. The hold table of the
run (``scripts/hold_buffers.sh``, ``runs/top-21/hold_buffers.txt``) shows it
as the one outlier: the 392 scan links across leaves lost 3.9 ps at the
95th percentile from the global routes, and this one 32.1 ps.

The flow now does three things about it. The split takes the cut whose
halves have the shorter star wire from their buffer (for this branch the cut
along y, 336 um against 422 um along x). The hold ECO may also slow the
launching register's leaf buffer and the buffer above it, under the same
rules as the capture moves and with setup kept above its floor; on this
run's ``5_4_eco_0.odb`` the fast functional session then ended at +4.0 ps,
with those two buffers at RVT. And the hold margins on the global routes
take the larger of release 1.2's figures and this run's losses.
