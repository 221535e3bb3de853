Run s15: release 2.0.1, the partition at its own pins
=====================================================

Release 2.0.1 keeps the design and layout of release 2.0 (run s14) and changes what is verified and reported. The
partition gets a testbench at its own pins as its sign-off bench, the top's bench gains cases for two mutants that
survived release 2.0, the flow's final reports time scan shift as the sign-off does, and the documents are made
current. Run s15 is the release run.

Partition testbench (runs b05 to b07)
-------------------------------------

Until release 2.0 the partition's sign-off bench was the top's bench with ``dut.u_port0`` as the instance, so a case
that the top never makes could not reach the partition. The partition is handed off as a hard block, so its
behaviour at its own pins is now verified by ``bmrx_port_tb`` (Verification notes, Partition testbench). Ten runs
replay port 0's pins from the top's runs and compare every output in every clk_core cycle; the workload replay keeps
the partition's power figure (8.0707 mW against 8.0702, the difference being the top's reset synchronizer's first
cycles from a random start). Two directed runs from the reference model reach three reports waiting with
``rpt_ready`` low, stamps above 2^29 and across 2^32, the seed merge, ``seed_inval``, forwarding and configuration
during a receive reset.

``directed_reports`` fails on the unchanged RTL::

    ERROR at 2472992 ps, core cycle 3488: seed 3 taken 7 core edges after report 1, allowed 3
    ERROR at 5394072 ps, core cycle 7608: seed 8 taken 7 core edges after report 6, allowed 3

The interface's ``seed_ready`` rule lets a seed that waits on a report in when that report was taken at least two
clk_core cycles before; the partition's permission crosses to the receive side and back through synchronizers and
comes four edges later. The miss stays in, listed in ``signoff/pending``, and its fix is the next functional change.
With the bound at 10 edges (``PORT_SEED_READY_EDGES=10``) every run passes, and on those vectors the sign-off's
groups gave 99.7% of lines and 99.6% of branches, 29 of 30 mutants and 19 of 20 in control logic (run b05, partition
mutants 21 and 102 now caught), 24 of 24 gate-level items (b06) and 8.0707 mW (b07).

Top bench cases (run b04)
-------------------------

``fresh`` now invalidates every ONU of one flag group and ONU 7 of every other group on four ports while a burst of
it runs, and grants it again behind it, with lines drawn until a lost invalidated flag changes the report. Top
mutant 8 (the flag of ONU 7 of a group never sets) is caught. ``resets`` writes a new delimiter and acquisition
setting while two ports are in reset; top mutant 105 (the offered configuration word reloads while offered) still
passes, because it only skips a word that the host has already replaced. The top's function groups gave 28 of 30
and 16 of 20 on the same draw, 99.35% of lines and 99.01% of branches.

Scan shift in the flow's timer (run m05)
----------------------------------------

The flow's comments and the design review's row G1 said that a clock gate whose test enable is held at 1 passes no
edge in the timer. ``make scan-shift-timing`` on run s14's layout shows otherwise: with ``scan_en`` held at 1 as the
committed constraints have it, all 6,535 registers of the partition (2,119 behind 97 gates) and all 12,066 of the
top (8,380 behind 293 gates) are clocked by ``scan_clk`` and timed at SI; the shift hold into
``u_burst_ctl.burst_offset[3]`` behind ``clockgate$_16`` is +16.4 ps at FF. The two-register case behind the old claim
had been read in OpenSTA with the kit's Liberty. The scan flops' D checks also stay with ``scan_en`` at 1, since their
Liberty checks D whatever SE is.

The top's final report read scan shift hold at -14.3 ps (FF) and -2.3 ps (SS) on input paths into
``u_ahb_regs.u_slave``. The cause was not ``scan_en``: ``corner_open`` reads the SPEF before the shift scenes are
defined, so the final reports timed scan shift without wires, with the shift ports' delays referred to a register
picked on the unloaded tree (128 ps at FF against the sign-off's 214 ps). The report scripts now read the SPEF into
the shift scenes and read the shift constraints again:

========================================  =================  =================  =================
top, scan shift (ps)                      before             after              sign-off (s14)
========================================  =================  =================  =================
setup / hold at SS                        76.5 / -2.3        38.7 / +10.6       70.8 / +15.9
setup / hold at FF                        92.0 / -14.3       67.8 / +1.1        85.7 / +7.3
``haddr[3]`` to ``access_word[1]``, FF    -14.3              +36.5              +67.8
========================================  =================  =================  =================

The rest of the gap is the router's sign-off forecast, which the flow's timer carries, and the sign-off's own
extraction. The functional figures of the final reports do not move. The stages that write the databases still time
shift with ``scan_en`` free and, where they read a SPEF, without wires in the shift scenes; changing that is a layout
change for a later release. ``make shift-hold-cells`` counts the hold cells whose every endpoint is a scan flop's
functional D pin, which shift never captures, and which functional hold at FF and SS does not need: 1,511 of the
partition's 2,304 hold cells and 1,500 of the top's 9,565, each taken alone (617 and 1,209 taken together). These
are estimates, since removing a cell also changes loads and wires.

Run s15: the release run
------------------------

Run s15 ran ``make -k signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 423d7c9 with an empty build
folder, in 82 minutes. It rebuilt run s14's layout byte for byte and ended with exit status 2, from
``signoff-verdict`` alone: under the release bars, which allow nothing open, both levels fail on the listed miss
and on nothing else. Every project script passed in the same run.

Excerpts of the sign-off::

    FAIL  bench        15 of 16 items passed
            fail run/test=directed_reports: BENCH FAIL, after: ERROR at 2472992 ps, core cycle 3488: seed 3 taken
            7 core edges after report 1, allowed 3
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
    PASS  goals        die_area_um2 8382.6 (at most 8400), power_mw 8.0707 (at most 8.1)
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL bmrx_port (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim
    FAIL  levels       0 of 1 items passed
            fail bmrx_port: build/signoff/bmrx_port/report.json says FAIL
    PASS  gatesim      24 of 24 items passed, 1390 s
    PASS  mutants      2 of 2 items passed, 1676 s
    PASS  goals        4 of 4 items passed (throughput 200, words lost 0, die 113,091 um2, power 107.39 mW)
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL bmrx_top (not signed off): 29 passed; failed: levels
    layout sums: 12 of 12 files equal to runs/s14_layout.sha256

Without the release bars the same build reads SIGNOFF OPEN at the partition, with only the four rows of
``signoff/pending`` open (run on the working build at the same content, before commit 423d7c9). The top then fails
its ``levels`` check through the partition's OPEN verdict; in that run, with the release run beside it, the top's
gate-level ``hold`` run on the routed netlist also gave no verdict within the sign-off's 20 minutes, where run s15,
alone on the machine, passed all 24 items.

The project's own scripts in run s15 gave the figures of run s14 in every case: scan shift and reset checks at both
levels with their bad netlists refused, equivalence of both routed levels with the changed gate and the open gate
found, flat timing of the die (clk_core setup +72.5 ps at SS, hold +7.3 ps at FF, scan shift hold +6.8 ps at FF),
clocks (clk_core 37.8 ps of skew and 365.1 ps of insertion across the die at SS), Gray buses (52.2 ps, 173.4 ps)
and floorplan (70.4% routed, channels 8.15 um). The flow's final reports, whose stage ran again on the changed
scripts, read scan shift at the top at +38.7 / +10.6 ps (SS) and +67.8 / +1.1 ps (FF), and at the partition
+97.9 / +21.0 and +127.3 / +5.8 ps.

Figures
-------

=========================================  ===================  ==================
figure                                     run s14              run s15
=========================================  ===================  ==================
partition power (mW)                       8.0702               8.0707
die power (mW)                             107.383              107.387
partition setup / hold (ps)                +92.0 / +5.4         +92.0 / +5.4
top setup / hold (ps)                      +70.7 / +7.3         +70.7 / +7.3
top mutants (all, control)                 27 of 30, 16 of 20   28 of 30, 16 of 20
partition mutants (all, control)           28 of 30, 18 of 20   not judged (29 of 30, 19 of 20 in b05)
top coverage (lines, branches)             99.35%, 99.01%       99.35%, 99.01%
partition coverage (lines, branches)       98.99%, 98.25%       not judged (99.7%, 99.6% in b05)
partition bench, ``rtl_simulation_s``      32.99 s (top bench)  0.64 s
=========================================  ===================  ==================

Views v08
---------

In run s15's checkout after the run, ``make views views-sums`` wrote the 16 hand-off views and read each back (10
read-backs passed: every arc of the partition's views, 1,272, and of the top's, 5,060, at SS, TT and FF at both
operating points at or above flat timing, with no guard band needed), and the 13 view files that ``views-sums``
compares equal those of run v07.

What is open
------------

The ``directed_reports`` miss, listed in ``signoff/pending`` with the checks that it keeps from judging. Its fix is
the next functional change. The listed weaknesses of release 2.0 that stay: thin power margins, the top's global
route at -35.3 ps in the flow's own timing, the flow's stages timing scan shift with ``scan_en`` free and without
wires in the shift scenes, and the survivors of the Verification notes.
