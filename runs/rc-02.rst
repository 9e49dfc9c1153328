rc-02: the tree builder's spacing rule on every clock trunk net of the top
==========================================================================

Run rc-02 is a study and changes nothing in the flow. It rebuilt the top from
top-21's placement with the tree builder's non-default rule (``CTS_NDR_0``,
twice the spacing on every layer at the default width) on every clock net that
drives a clock cell, and compared the estimates with the routed layout as run
rc-01 did. The tree builder puts the rule on the roots, the gate outputs and the
clk_s delay chain only (45 nets at the top). rc-01 found that those nets extract
at 0.105 to 0.113 fF/um and the other trunk nets at about 0.146, against the
0.17 to 0.19 fF/um of the global-route estimate, and proposed the rule on the
whole trunk so that one factor would cover it.

Build
-----

The study ran in a clone of the flow at 89dcd0d with one change, in
``flow/top/clock.tcl`` after ``balance.tcl`` and ``chains.tcl``. Every clock net
with a load that is a buffer, an inverter, a mux or a clock gate takes the rule
there. That gave it to 72 more nets: the branch nets of the trees, the split nets
of the pclk, clk_car and clk_q branches, the delay buffers' nets ahead of the
gates and the pclk tree, the lanes' trunk and the port buffers. Leaf nets, which
drive only registers, SRAMs, lanes and the tree builder's dummy loads, kept the
default rule. Four nets at the root muxes' inputs, scan_clk's port and buffer
nets and pclk's load buffer net (28 um routed in all), were still signal nets at
that point and have no rule. The clone also carries two changes made after
top-21, the pclk branch cut of ``balance.tcl`` and the larger hold margins, so
its pclk branches differ from top-21's and its hold buffer counts are not
comparable one for one.

The databases of top-21 were copied to the study's build folder and the top was
rebuilt from the tree with ``make -o top-place top-route NUM_CORES=4``. The log
shows the tree, the six hold sessions, the global route, its six hold sessions
and the route, and no synthesis, floorplan or placement. The first detailed route
was stopped by the kernel's out-of-memory killer in its third pass (17.3 GB, with
other jobs running). The second, on the same inputs, ended clean after 11,655 s.

=====================================  =============  =============
Figure                                  rc-02          top-21
=====================================  =============  =============
global route overflow                   none           none
setup after the global-route repair     +5.9 ps        +7.7 ps
setup at SS after the hold sessions     +33.3 ps       +18.7 ps
hold at FF after the hold sessions      +7.3 ps        +7.2 ps
hold at TT after the hold sessions      +14.3 ps       +14.6 ps
hold buffers after the tree             389            419
hold buffers on the global routes       251            270
detailed route passes                   7              8
routed wire                             238,506 um     237,391 um
vias                                    315,992        314,548
=====================================  =============  =============

The slack lines are the last ``worst slack`` lines of the ``5_1_grt_hold_*``
logs and the buffer counts add up the ``RSZ-0032`` lines of the hold sessions.
The detailed route's violations by pass were 9,573, 1,145, 652, 38, 6, 6 and 0,
and ``scripts/route_clean.sh`` gave ``ROUTE PASS``. The hold ECO, the finishing
steps and the views were not run, so the routed state below is ``5_route.odb``
(filled, before the hold ECO), where top-21's table took ``6_final.odb``.

The estimate's correction
-------------------------

The comparison ran as ``make rc-compare RC_LEVEL=top RC_RUN=rc-02`` does, with
``RC_DB_routed=5_route.odb``. The global-route state, and then the tree state,
were run again with the rule's correction through ``RC_AFTER_ESTIMATE``. After
the estimate is written as SPEF, the correction scales the capacitance of every
net with a rule by a factor and reads the file back. rc-01's
``ins_ndr_parasitics`` was not kept, so the study wrote its own. Read back at a
factor of 1, the global-route estimate alone moves the clocks 2.2 to 2.3 ps
earlier (``runs/rc-02/rc_compare_readback.txt``), and the corrected figures
below include that; the same was not measured after the tree.

The factor was measured on the routed layout (``runs/rc-02/ndr_factor.txt``).
The 116 ruled trunk nets in the comparison extract at 0.114 fF/um against the
global-route estimate's 0.170, which is 0.67 per um. The global router's routes
of these nets are 10% longer than the routed ones, so the nets' total
capacitance is 0.61 of the estimate's (502 against 824 fF). Against the
placement estimate's clock wire the ratios are 0.85 in total and 0.80 per um. We
used the totals, 0.61 at global route and 0.85 after the tree, since those give
each ruled net its routed capacitance on average. rc-01's 0.60, set before this
layout existed, gives the same at global route within 2.3 ps. The trunk's
routed capacitance fell from 0.63 pF in top-21 to 0.50 pF, and the spread of its
per-layer fit from 31.5% to 13.5%, so the trunk now depends much less on its
neighbours.

Insertion
---------

.. list-table:: Routed insertion less the estimate at SS, mean / latest (ps); target within 10
   :header-rows: 1

   * - Clock
     - after the tree, top-21
     - after the tree, rc-02
     - after the tree, rc-02 at 0.85
     - global route, top-21
     - global route, rc-02
     - global route, rc-02 at 0.61
   * - clk_car
     - -16.7 / -12.9
     - -27.5 / -23.9
     - -9.1 / -4.3
     - -53.3 / -51.1
     - -63.6 / -61.6
     - -1.4 / +4.2
   * - clk_q
     - -4.7 / +7.5
     - -21.3 / -16.7
     - -7.2 / +0.5
     - -32.0 / -29.4
     - -48.7 / -55.3
     - -0.6 / +4.5
   * - clk_s
     - -9.2 / +2.8
     - -19.9 / -20.3
     - -6.6 / -6.6
     - -37.8 / -35.3
     - -48.6 / -57.9
     - -2.6 / -2.4
   * - pclk
     - -12.7 / +18.4
     - -30.9 / +5.4
     - -12.3 / +25.6
     - -52.5 / -51.6
     - -67.9 / -93.0
     - -4.8 / -6.4

The top-21 columns are ``runs/top-21/rc_compare.txt``, the plain rc-02 columns
``runs/rc-02/rc_compare.txt`` and the corrected ones
``runs/rc-02/rc_compare_ndr.txt``. With the other factors the figures are:

.. list-table:: Routed insertion less the estimate at SS with other factors, mean / latest (ps)
   :header-rows: 1

   * - Clock
     - global route at 0.60
     - global route at 0.67
     - after the tree at 0.80
   * - clk_car
     - +0.1 / +5.8
     - -10.8 / -5.7
     - -2.9 / +2.3
   * - clk_q
     - +0.6 / +6.1
     - -7.8 / -4.6
     - -2.4 / +6.3
   * - clk_s
     - -1.5 / -1.3
     - -9.5 / -9.0
     - -2.1 / -2.3
   * - pclk
     - -3.2 / -4.1
     - -14.4 / -19.6
     - -6.0 / +32.4

These are ``runs/rc-02/rc_compare_ndr_060.txt`` and
``runs/rc-02/rc_compare_ndr_per_um.txt``. The routed insertion itself came out
11 to 26 ps shorter than top-21's (mean clk_s 385.7 against 396.4 ps, clk_car
383.7 against 394.6, clk_q 357.4 against 374.0, pclk 422.6 against 448.8). The
estimates of clk_s, clk_car and clk_q did not move, since neither estimate sees
the rule; pclk's branches differ from top-21's.

The long nets are untouched by the rule. Their worst-load slew reads a median of
0.985 times the global-route estimate's (90th percentile 1.204, 154 of 315
within 10%) and 1.366 times the placement estimate's (90th percentile 2.475, 68
of 305 within 10%). top-21 read 1.021 and 1.220 (153 of 318), and 1.402 and
2.541 (77 of 311).

What it shows
-------------

With the rule on every trunk net and the ruled nets' estimated capacitance
scaled by 0.61, the global-route estimate meets the target on all four clocks,
within 6.4 ps on the mean and the latest register, where top-21 missed by 32 to
53 ps. rc-01's factor from release 1.1's roots carries over to the whole trunk
at the grade. Without the correction the rule makes things worse, since the
routed trunk gets faster and the estimates do not see it: 49 to 68 ps on the
mean at global route and 20 to 31 ps after the tree. After the tree the
correction brings clk_car, clk_q and clk_s within 10 ps at 0.85, and all four
means at 0.80, but the estimate of the latest pclk register stays 26 to 32 ps
early, from its detoured branch, as in rc-01 and top-21. The placement
estimate's clock wire capacitance in ``flow/lib/layer_rc.tcl`` cannot carry the
correction alone, since it also sets the leaf nets, which extract 9% above it
per um.

So the rule meets the target only together with the correction in both
estimates. In the flow that correction would have to be applied again after
every estimate of the global-route and hold sessions, whose repairs estimate
changed nets again and drop it (rc-01). That was not tried.

Not checked
-----------

The routed layout was not timed: no hold ECO, no extracted setup or hold, no
flat timing and no sign-off. So we do not know whether the hold lost between
the global routes and the routed layout, which sets the flow's hold margins,
changes with the rule. The flow's own global-route sessions ran on the
uncorrected estimate. Only SS was compared. The factors were measured on the
same layout they are judged on, except rc-01's 0.60. The lane was not rebuilt
with the rule. The route took 3.2 hours at 4 threads on a loaded machine against
top-21's 48 minutes at 8, and the rule's share of that was not separated. The
macro clock pins are in the tables but have no target.

The study's scripts are in ``/var/cache/insolation-str/rc02_study/scripts``:
``ndr_correction.tcl`` (the correction), ``ndr_nets.tcl`` (the ruled nets of a
database), ``ndr_factor.py`` (the factor), ``rc02.mk`` (single sessions with
the project's Makefile) and ``summary.py`` (the insertion columns). The change to
``clock.tcl`` is ``clock_rule.diff`` there, and the build logs are ``build.log``
(the run stopped in the route) and ``build2.log``.
