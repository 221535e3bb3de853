Runs s13 and s14: release 2.0, the partition's outline for the utilization target, and the release run
=========================================================================================================

Run s12 signed both levels off with the power goals met, but the project's floorplan measurement failed: the routed
partition stood at 71.6% utilization against 68 +- 3%. Run s13 lays both levels out with a larger partition outline
and records the figures that moved; run s14 is the release run, from a clean checkout with an empty build folder.

Run s13: the outline
--------------------

The partition's outline had been sized for 68% at placement, and the tree, the hold and repair buffers and the gates'
trees add about 3.3 points after it (run s12: 68.3% placed, 71.6% routed). A partition routed at 68% would need a die
of about 8,640 um2, over the die goal of 8,400 um2, so the outline is now sized for 66.5% at placement (commit
b3f7032, ``FP_UTILIZATION`` in flow/bmrx_port/config.mk, and the plan's Floorplan section). Nothing else changed.

=========================  ========================  ========================  ==================================
item                       run s12                   run s13                   limit or target
=========================  ========================  ========================  ==================================
partition die              81.270 x 100.980 um       82.134 x 102.060 um       die goal 8,400 um2
                           (8,206.6 um2)             (8,382.6 um2)
partition core             1,465 sites, 366 rows     1,481 sites, 370 rows
partition utilization      68.3% placed,             66.8% placed,             68 +- 3% (project's floorplan
                           71.6% routed              70.4% routed              measurement)
partition placed cells     39,500                    39,905
top die                    729.216 x 151.470 um      736.128 x 153.630 um      die goal 113,400 um2
                           (110,454 um2)             (113,091 um2)
partition pitch, channel   89.424 um, 8.154 um       90.288 um, 8.154 um       channels at most 12 um
top placed cells           68,121                    66,269
=========================  ========================  ========================  ==================================

The top's flow (the same commit, ``make route-top``) reached global route at -35.3 ps of setup in its own pessimistic
timing (-14.1 ps in run s12) with hold met, and routed at +21.1 ps (-4.5 ps in s12); its clk_core skew over the top's
registers was 37.8 ps at SS after routing (66.5 ps in s12 by the flow's report). The flow's final report still reads
scan-shift hold misses (-2.3 ps at SS, -14.3 ps at FF, on input paths into ``u_ahb_regs.u_slave`` registers), which
the sign-off does not have: its worst scan-shift hold at FF is +7.3 ps, and the same registers read +20 ps there in
run s12. This record first gave ``scan_en`` left free as the cause. Release 2.0.1 found that the final report timed
scan shift without the SPEF, with the shift ports' delays referred to a register picked on the unloaded tree; see the
record of run s15.

In the same build, ``signoff run ... --only ... --record`` renewed the figures that moved (the partition's placement,
routing, power and slack; the top's placement, routing, power, ir, slack, electrical, macros and grid), each passing.
The top's power check counts each partition with its own level's run only when that run is whole and passes, so its
first recorded figure (42.82 mW, the top's cells and SRAMs alone) was wrong; a whole run of the partition (SIGNOFF
PASS, 28 checks, its record check passing against the new figures) and the top's power check again gave 107.38 mW,
which was recorded (commit e969191). ``make views-compare`` on this build (the release's layout, see below) set the
top's views against release 1.1's, which ``make views-release-before`` builds from 92d7952; that target made an
archive of the commit, where release 1.1's top flow found no git list to copy, and now makes a clone (commit e6d65b3).

Run s14: the release run
------------------------

Run s14 ran ``make -k signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit e969191 with an empty build
folder, in 85 minutes. It ended with exit status 0: SIGNOFF PASS at both levels under the release bars, and every
project script passing. Its routed DEFs and the top's SPEF are byte for byte those of run s13's build.

Excerpts of the sign-off::

    SIGNOFF PASS bmrx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  goals        die_area_um2 8382.6 (at most 8400), power_mw 8.0702 (at most 8.1)
    PASS  record       20 of 20 items passed
    SIGNOFF PASS bmrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        bench_throughput_gbps 200, bench_words_lost 0, die_area_um2 1.1309e+05 (at most 1.134e+05),
                       power_mw 107.38 (at most 107.7)
    PASS  levels       bmrx_port build/signoff/bmrx_port/report.json says PASS
    PASS  ir           drop/VDD 1.5746 % (at most 2.5), drop/VSS 1.8575 % (at most 2.5)
    PASS  clocks       slew/func/TT 42.003 ps (at most 60), u_pon_time.g_port[0].gray_q[11]$_SDFF_PP0_/CLK
    PASS  record       20 of 20 items passed

The project's own scripts in the same run:

* Scan shift: passed at both levels (all 2,119 gated registers of the partition and all 25,332 of the die shifted,
  behind 97 and 1,069 gates), and the cut chain, the flop off ``scan_en`` and the gate off ``scan_en`` were refused.
* Reset check: passed at both levels (2,119 and 25,332 gated registers as in the RTL), and the partition without its
  ``rx_active`` reset and with a closed gate were refused.
* Equivalence: both routed levels equal to the RTL with the gates as enables; the changed cell and the gate tied open
  were found.
* Flat timing of the die: passed; clk_core setup +72.5 ps and hold +16.0 ps at SS, hold +7.3 ps at FF; scan shift
  hold +6.8 ps at FF.
* Clocks: clk_core across the die 37.8 ps of skew and 365.1 ps of insertion at SS (gated sinks 37.8 ps, free 35.0 ps),
  against 120 and 650 ps; each partition's rx_clk 19.9 ps and clk_core 6.9 ps.
* Gray buses: every bus passed at both corners; the widest spread is ``ptm_gray2`` at SS, 52.2 ps (limit 150), and the
  latest arrival 173.4 ps (``ptm_gray7``, SS, limit 600).
* Floorplan: passed; the partition at 66.8% placed and 70.4% routed, channels 8.15 um with no cell, SLVT 0.4% of the
  partition's cells and 5.3% of the top's.

After the run, in its checkout: ``make measure-bad`` (the bad inputs of the four measurements), ``make measure-gray
MEASURE_RUN=s14`` (the table in the Measurements document), ``make views`` (run v07) and ``make handoff-sdc
handoff-sdc-bad``; their results are in the section Views v07.

Views v07
---------

In run s14's checkout after the run:

* ``make measure-bad``: each of the four measurements refused its bad input (the stand-in with clk_core at 350 ps,
  eight buffers on one partition's clk_core and a gate without its registers, twelve buffers on one Gray bit, the
  SLVT partition and the wide channel).
* ``make measure-gray MEASURE_RUN=s14``: the table of the Measurements document.
* ``make views``: 16 views, 10 read-backs passed. The abstracts are 82.134 x 102.06 um (689 signal pins) and
  736.128 x 153.63 um (2,567 signal pins, 883 north, 1,552 south, 132 west); every timing view read back against flat
  timing at each corner and operating point with no arc optimistic (1,272 arcs of the partition, 5,060 of the top);
  no arc class needed a guard band. The views equal, byte for byte, those written from run s13's build.
* ``make views-compare`` (on run s13's build, whose views these equal): against release 1.1's views, built from
  92d7952 in a clone, the top has the same 2,567 signal pins and 5,092 arcs, none added, removed or turned; the
  outline grew from 732.672 to 736.128 um and 2,552 of the 2,569 abstract pins have other shapes or places; the
  tables differ by up to 519.5 ps at SS (setup of ``haddr[7]`` against clk_fabric), 366.2 ps at TT and 284.4 ps at
  FF, and pin capacitance by up to 5.8 fF.
* ``make handoff-sdc``: it first stopped on the crossings files' synthesis-only clock groups (a statement that made
  no constraint in the hand-off sessions), which the writer now leaves out (commit d64e786, copied into the run's
  checkout for this step only); it then wrote both levels' SDC for both modes and read them back (PASS), and
  ``make handoff-sdc-bad`` refused the partition SDC without the held configuration's bound. A copy of the
  constraints whose synthesis-only groups always constrain was refused by the new rule.

Figures
-------

Sign-off figures of run s14 against run s12 and release 1.1's run s09 (the ECO'd top), at SS on the workload for
power.

==================================  ==========  ==========  ==========  ==========  ==========  ==========
figure                              port 1.1    port s12    port s14    top 1.1     top s12     top s14
==================================  ==========  ==========  ==========  ==========  ==========  ==========
power (mW)                          10.14       7.94        8.07        134.65      106.11      107.38
internal power (mW)                 7.07        5.23        5.31        21.12       12.14       12.31
switching power (mW)                2.94        2.59        2.64        5.24        3.44        3.46
leakage power (mW)                  0.14        0.12        0.12        3.17        2.97        3.05
clock power (mW)                    2.16        1.58        1.70        8.80        7.43        7.67
sequential power (mW)               5.99        4.32        4.34        16.52       7.41        7.45
combinational power (mW)            1.99        2.04        2.02        1.40        0.91        0.90
partitions and SRAMs (mW)           \-          \-          \-          107.93      90.36       91.36
workload energy (nJ)                23.82       18.66       18.96       316.27      249.23      252.23
setup slack (ps)                    +70.9       +69.3       +92.0       +41.0       +57.7       +70.7
hold slack (ps)                     +8.2        +6.0        +5.4        +8.0        +5.1        +7.3
die area (um2)                      8,349       8,206.6     8,382.6     112,560     110,454     113,091
placed cells                        \-          39,500      39,905      \-          68,121      66,269
IR drop, worst rail (%)             0.34        0.26        0.21        2.23        2.12        1.86
clock slew at TT (ps)               \-          37.6        30.3        \-          43.7        42.0
mutants caught (%)                  93.3        93.3        93.3        86.7        90.0        90.0
==================================  ==========  ==========  ==========  ==========  ==========  ==========

The larger outline cost power: the partition rose by 0.13 mW, 0.12 of it in its clock tree (1.58 to 1.70 mW, its
sinks spread over 2% more area), and the die by 1.27 mW (8 x 0.13 mW and 0.27 mW in the top's cells). Both goals are
met with little to spare: 0.03 mW (0.4%) at the partition and 0.32 mW (0.3%) at the die.

CI (``.ci/run`` from a clean checkout of d705c48, the layout of this run, with an empty HOME and build folder) passed
in 20.9 minutes; the top's layout took 649 s of it and its slack check 409 s.

What is open
------------

Nothing is open at sign-off (``signoff/pending`` is empty). Listed weaknesses that stay: the two mutant survivors in
the top's new RTL and partition mutant 102 (Verification notes), the flow's scan-shift hold report with ``scan_en``
free (above), and the thin margins of the power goals.
