Run s12: release 2.0, power goals met with the top's RTL change and the partition's LVT receive tree
===================================================================================================

Run s12 ran ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 6dbd17a with an empty build
folder. Its first pass built and signed off the partition, which passed every check but ``goals``: the partition's
power goal now passed, and the row for it in ``signoff/pending`` made the check fail ("nothing fails under the pending
row bmrx_port:goals:power_mw: remove the row"). Both power rows were removed (commit 5b1de84, which changes that file
alone), the checkout was brought to that commit, and ``make -k signoff SIGNOFF_FLAGS=--record`` went on in the same
build folder, where every stage whose inputs were unchanged was kept. The first pass had gone on (``make -k``) into
the top's flow up to its tree stage, which the second pass kept; the first pass's repair stage was stopped before it
ended, and the second pass ran it again. The figures below are that second pass's.

The trials before it were made in scratch checkouts with build folders of their own and are summarised here. Their
names are this record's own: b00 to b03 (power and bench runs), g1 to g8 (the top laid out with the changed RTL), p8
(the partition with its receive tree in LVT); g01 to g10 are run s10's.

Why the RTL changed after the freeze
------------------------------------

Trial b00 rebuilt run s11's layout in a new build folder (equal to s11's) and ran the top's power check alone: the
top's own cells drew 26.7 mW, 14.0 of them in its 12,056 flops, 9,648 of which were on free clocks, and 8.7 mW in the
clk_core tree. The synthesis register record showed why those flops were free: the RTL loaded them every cycle
although their values are used only under a valid bit (the grant and PON time copies, the conversion, the command
fields, the far slices' report stage, the PON offset copies), coded the per-ONU context flags' next state so that each
bit had an enable of its own, or gave them enables that read a partition pin, which has no timing in synthesis
(``seed_ready``, ``cfg_ready``, ``rx_active``), so that synthesis put no gate on them; a standalone synthesis of the
write-back unit with ``rpt_valid`` untimed showed the same. The change (commit 1edb373) and the case that makes each
part safe are in the Design review's section RTL change after the freeze. Synthesis now puts 8,380 of the top's
12,066 registers behind 293 gates (189 inferred in the flat top, 9 in each context memory wrapper, four RTL gates in
each slice). The RTL commit's message gives 9,756, which was counted with a gate on the write-back copy that trial
g3 then took out.

Bench runs on the changed RTL (sign-off ``--only lock,design,bench,mutants,coverage -j 4``): b01 (first version)
26 of 30 and 16 of 20 mutants; b02 (with the write-back gate) 27 and 16; b03 (the RTL of this run) 24 of 24 bench
items, 27 of 30 and 16 of 20 mutants, 99.3% of lines and 99.0% of branches. The two survivors in new code are listed
in the Verification notes.

Trials of the top
-----------------

Each trial is the top's flow from synthesis or from the tree, judged at global route, where the flow stops below
-40 ps.

=====  ===================================================  ===========================================================
trial  change                                               result
=====  ===================================================  ===========================================================
g1     first RTL, partition with LVT receive tree           GR -56.3 ps setup, -71.9 ps hold: 120 ps of clk_core skew;
                                                            an AHB gate drove its tree at 265 ps of slew
g2     register gates moved onto their trees' centres       GR -40.3 ps, skew 49.6 ps; worst from ``seed_ready``
g3     release 1.1's partition                              GR -133.3 ps at the write-back copy's gate enable
                                                            (``rpt_valid``): that gate was taken out
g4     without the write-back gate                          GR -88.8 ps, skew 90.6 ps
g5     leaves levelled on global routes before any repair   GR -134.3 ps at the AHB counters' gate enables, which the
                                                            gate moves had taken away from their enable logic
g6     gates left where the placer put them                GR -66.0 ps, a Gray bus check behind an ``HB1xp67``
g7     setup repair after the tree keeps the hold cells     repair +14.1 ps, GR -39.7 ps, routed +22.3 ps (flow);
                                                            sign-off setup +76.2 ps, hold +6.1 ps; top cells and SRAMs
                                                            42.90 mW, die 42.90 + 8 x 8.1165 = 107.83 mW
g8     g7 with the partition of trial p8                    GR -14.1 ps, routed -2.7 ps (flow); sign-off setup
                                                            +57.7 ps, hold +5.1 ps; 42.55 mW, die 106.1 mW
=====  ===================================================  ===========================================================

The gate moves of g2 and g5 are not in the flow. In g7 the first repair on global routes added no buffer for setup,
where g1 to g4 had added about 7,500. Trial p8 is the partition with its receive tree swapped to LVT after the tree:
7.94 mW at the sign-off's power check, setup +69.3 ps and hold +6.0 ps. Its threshold recovery had stopped twice on
a path without a swapped cell near it (2.6 ps worse on a receive path), which led to the recovery's changes of commit
7a1aff5; in g8 the top's recovery met the same on a Gray bus check (-2.7 to -4.5 ps in the flow's timing), which that
commit's coupling allowance of 5 ps accepts.

Figures
-------

Sign-off figures of run s12 against run s11 and release 1.1's run s09 (the ECO'd top), at SS on the workload for
power.

==================================  ==========  ==========  ==========  ==========  ==========  ==========
figure                              port 1.1    port s11    port s12    top 1.1     top s11     top s12
==================================  ==========  ==========  ==========  ==========  ==========  ==========
power (mW)                          10.14       8.12        7.94        134.65      115.62      106.11
internal power (mW)                 7.07        5.37        5.23        21.12       19.12       12.14
switching power (mW)                2.94        2.58        2.59        5.24        4.72        3.44
leakage power (mW)                  0.14        0.16        0.12        3.17        2.85        2.97
clock power (mW)                    2.16        1.80        1.58        8.80        8.92        7.43
sequential power (mW)               5.99        4.32        4.32        16.52       14.03       7.41
combinational power (mW)            1.99        1.99        2.04        1.40        0.94        0.91
partitions and SRAMs (mW)           \-          \-          \-          107.93      91.73       90.36
workload energy (nJ)                23.82       19.06       18.66       316.27      271.57      249.23
setup slack (ps)                    +70.9       +102.2      +69.3       +41.0       +78.7       +57.7
hold slack (ps)                     +8.2        +8.7        +6.0        +8.0        +7.5        +5.1
placed cells                        \-          39,627      39,500      \-          61,145      68,121
IR drop, worst rail (%)             0.34        0.26        0.26        2.23        2.40        2.12
clock slew at TT (ps)               \-          34.0        37.6        \-          42.3        43.7
mutants caught (%)                  93.3        93.3        93.3        86.7        86.7        90.0
==================================  ==========  ==========  ==========  ==========  ==========  ==========

The top's own cells drew 18.6 mW (26.7 mW in s11): 8,380 of its registers are behind gates, and its registers took
7.4 mW against 14.0. The partition lost 0.17 mW, in its clock tree (1.80 to 1.58 mW). The top has 6,976 more placed
cells than in s11: by their names in ``power/instances.tsv``, hold buffers rose from 8,801 to 10,750 (trial b00
against this run) and repair buffers from 7,370 to 11,121.

Excerpts of the sign-off::

    SIGNOFF PASS bmrx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  goals        power_mw 7.9443 (at most 8.1), die_area_um2 8206.6 (at most 8400)
    SIGNOFF PASS bmrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  goals        power_mw 106.11 (at most 107.7), die_area_um2 1.1045e+05 (at most 1.134e+05)
    PASS  ir           drop/VSS: 2.1217 % (at most 2.5), 13.4 mV at clk_core_gray3 (325.674, 107.46)
    PASS  clocks       slew/func/TT: 43.704 ps (at most 60), u_ahb_regs.u_reg_file.ctx_data[16]$_SDFFE_PP0P_/CLK

The project's own scripts in the same run: scan shift passed at both levels (2,119 and 25,332 registers behind
gates shifted) and refused its three bad netlists, the reset check passed and refused its two, equivalence proved
both routed levels equal to the RTL with the gates as enables and found the changed cell and the gate tied open,
flat timing passed (clk_core setup +56.5 ps at SS), the clocks measurement passed (clk_core across the die 79.5 ps of
skew and 384.8 ps of insertion at SS; gated sinks 66.5 ps apart, free ones 54.6 ps), and the Gray bus measurement
passed (PON count spread at most 66.2 ps at SS, port 7, against 120). The floorplan measurement failed: the routed
partition is at 71.6% utilization against 68 +- 3%, a listed miss as in runs s10 and s11, so ``make -k signoff``
ended with an error from ``make measure``. The run took about 17 minutes in its first pass and 95 in its second.

Views v06 were written in the run's checkout after it (``make views VIEWS_BUILD=build/views_v06``): 16 views, 10
read-backs passed; the top's views have 2,569 pins and 5,092 arcs by count, as release 1.1's. ``make
views-compare``, which builds release 1.1's views from its commit for a pin-by-pin comparison, was not run.

What is open
------------

* The floorplan measurement's partition utilization (71.6% against 68 +- 3%).
* No ``--release`` run was made; it needs the floorplan measurement to pass and the figures recorded by this run.
* The top's clk_core skew across the die rose from 39.3 to 79.5 ps (limit 120) with 300 gates, and its placed cells
  from 61,145 to 68,121.
* Two mutant survivors in the new RTL (Verification notes), which the bench, locked for this release, cannot catch.
