Run s11: release 2.0, second and third power attempts, the top's drop and slew fixed
====================================================================================

Run s11 ran ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 3927eb7 with an empty build
folder. Both levels signed off OPEN, every check passing but the power goals (and, at the top, the
levels item, which follows the partition's verdict); the top's ground drop and clock slew, which failed in run s10,
pass. The trials before it were made in the working build (the ``s11`` and ``s12`` trials) or in
scratch checkouts (the ``p`` trials) and are summarised here; their figures are the flow's own unless the sign-off is
named.

What changed since run s10
--------------------------

The top's two failures, both at the PON count registers:

* Run s10 had moved each port's 32 count registers onto the slice leaf that held most of them, which then drove up
  to 52 sinks over up to 77 um (75 ps of clock slew at TT), and 32 strong registers with the leaf buffer drew their
  current from a few rail segments (ground drop 2.544%). Each count now gets a leaf buffer of its own, hung from the
  parent net of that slice leaf, and its registers are padded four sites apart. Trial s11a, this change alone on the
  s10 layout, passed the sign-off's slack, electrical, drop (VSS 2.252%, VDD 1.768%) and clock slew items; its
  global route was at -16.7 ps and its routed flow slack +30.3 ps.

The instability of the top at global route:

* In s10's four trials the top's timing at global route moved to -111 to -223 ps with small changes, and the
  partitions' latencies at global route split by half of the H-tree: in one trial the west half arrived 30 ps after
  the east. The global routes of the trunk nets showed why: the router had taken 148 um of the level 1 net and 76 um
  of a level 2 net down to M4 (one run of 75 um), where the layer that the tree was priced on is M6. The global route
  stage now levels the leaves again on the global routes, by the same rule as after the tree (``balance.tcl``, taken
  out of ``cts.tcl``), and routes the added buffers and the repair after them incrementally. In trial s11c it added
  17 buffers and the slices' registers came within 10 ps of each other.
* With a changed partition (trial s12a) the top missed setup by 163 ps at global route on a single path: the AHB
  column's context read data ``u_read_gather.low_q[27]`` to ``u_reg_file.ctx_data[27]``, buffered by the repair at
  global route with ``HB1xp67_ASAP7_75t_R`` (a hold cell, 447 ps into 14.6 fF). Repair at global route now keeps the
  hold cells for hold (trial s12b: -14.5 ps at global route, +17.8 ps routed).

Power, attempts two and three (the first was run s10's inferred gates):

* Attempt two (trial w03, synthesis only): ``synthesize -power 1`` with the workload's port activity from a dump of
  the RTL bench. It gated no further register: the partition got 81 gates for 2,062 bits (97 for 2,119 before) and
  an rx_clk estimate 149 ps short; the top 345 gates for the same 2,191 bits. It was not laid out.
* Attempt three: a threshold recovery stage on the routed database of each level (``vt_recover.tcl``, after fill).
  SLVT cells whose setup slack is at least 50 ps become LVT, and in the partition LVT cells with 90 ps become RVT;
  the swaps on paths that then fall below 20 ps are taken back. Clock trees and gates keep their cells, since they are
  found from the clock sources. Trial p2 (the s10 partition with the first pass): 8.21 mW, setup +93.4 ps at
  sign-off. An LVT buffer takes about a third less internal power per edge than its SLVT twin (the kit's tables).
* The partition's trees in LVT (trial p3) gave 8.09 mW, but lengthened its clk_core latency by about 16 ps; the top,
  balanced against the views, then missed setup by about 100 ps at global route in two trials (p5, p6), and a top
  tree in LVT (p4) reached 641 ps of insertion at global route against the 650 ps limit. The receive tree alone in
  LVT, swapped on the routed database (px1), left a hold miss of 2.7 ps. None of these is in.
* Setup repair had taken out the port buffer of ``rx_rst_n`` in p3, which the sign-off's ``port_buffers`` item
  failed; each input's own buffer is now kept.

Figures
-------

Sign-off figures of run s11 against run s10 and release 1.1's run s09 (the ECO'd top), at SS on the workload for
power.

==================================  ==========  ==========  ==========  ==========  ==========  ==========
figure                              port 1.1    port s10    port s11    top 1.1     top s10     top s11
==================================  ==========  ==========  ==========  ==========  ==========  ==========
power (mW)                          10.14       8.53        8.12        134.65      119.85      115.62
internal power (mW)                 7.07        5.57        5.37        21.12       19.32       19.12
switching power (mW)                2.94        2.61        2.58        5.24        4.68        4.72
leakage power (mW)                  0.14        0.35        0.16        3.17        3.61        2.85
clock power (mW)                    2.16        1.80        1.80        8.80        9.11        8.92
sequential power (mW)               5.99        4.32        4.32        16.52       14.10       14.03
combinational power (mW)            1.99        2.40        1.99        1.40        1.61        0.94
partitions and SRAMs (mW)           \-          \-          \-          107.93      95.03       91.73
workload energy (nJ)                23.82       20.03       19.06       316.27      281.51      271.57
setup slack (ps)                    +70.9       +92.2       +102.2      +41.0       +66.7       +78.7
hold slack (ps)                     +8.2        +8.8        +8.7        +8.0        +5.8        +7.5
placed cells                        \-          39,796      39,627      \-          58,932      61,145
die area (um2)                      8,349.5     8,206.6     8,206.6     112,560     110,454     110,454
IR drop (%)                         0.34        0.24        0.26        2.23        2.54 fail   2.40
clock slew at TT (ps)               \-          34.2        34.0        \-          75 fail     42.3
mutants caught (%)                  93.3        93.3        93.3        86.7        86.7        86.7
==================================  ==========  ==========  ==========  ==========  ==========  ==========

The partition lost another 0.41 mW, in its combinational cells (2.40 to 1.99 mW) and leakage (0.35 to 0.16 mW), as
the recovery took its SLVT share from 12.3% to 0.9% of the cells; its registers and trees draw what they drew in s10.
At the top, leakage fell from 3.61 to 2.85 mW and combinational power from 1.61 to 0.94 mW (SLVT 27.7% to 5.1% of
the top's cells); the die lost 4.2 mW, 3.3 of them in the partitions and SRAMs.

What is open
------------

The sign-off of both levels::

    SIGNOFF OPEN bmrx_port (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    OPEN  goals        1 of 2 items passed
            fail power_mw: 8.1165 (at most 8.1)
    SIGNOFF OPEN bmrx_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  goals        3 of 4 items passed
            fail power_mw: 115.62 (at most 107.7)
    PASS  ir           drop/VSS: 2.4025 % (at most 2.5), 15.1 mV at clk_core_gray3 (325.998, 107.46)
    PASS  clocks       slew/func/TT: 42.275 ps (at most 60), u_pon_time.g_port[0].gray_q[30]$_SDFF_PP0_/CLK

The power goals stay open after the three attempts (``signoff/pending``): the partition misses by 0.02 mW, the die by
7.9 mW. What limits them, and what was tried beyond, is in the plan's Clock gating section: the rest of the
partition's power is in registers that load every receive cycle, and the die's in about 9,600 top registers that
the frozen RTL loads every cycle and in the clk_core tree. The top's ground drop now peaks at a PON count's own leaf
buffer, 0.6 mV under the limit.

The project's own scripts in the same run: scan shift passed at both levels (2,119 and 19,360 registers behind gates
shifted) and refused its three bad netlists, the reset check passed and refused its two, equivalence proved both
routed levels equal to the RTL with the gates as enables and found the changed cell and the gate tied open, flat
timing passed, the clocks measurement passed (clk_core across the die 39.3 ps of skew and 353.3 ps of insertion at
SS; rx_clk 11.4 ps and the partition's clk_core 5.4 ps), and the Gray bus measurement passed (PON count spread at
most 45.7 ps at SS against 120). The floorplan measurement failed: the routed partition is at 71.6% utilization
against 68 +- 3%, because its hold buffers and the gates' trees came on top of a core sized for 68%; it is a listed
miss, as in run s10. ``make -k signoff`` therefore ended with an error from ``make measure``.

The working build's DEF and SPEF of both levels equal those of this run byte for byte, so the hand-off views written
from it (run v05: 16 views, 10 read-backs passed) are this layout's. Against release 1.1's views the top's have the
same 2,569 pins and 5,092 arcs (``make views-compare``).

Not run: a ``--release`` run, which fails on any open item; the trial tops of p3 to p6 and px1 beyond global route.
