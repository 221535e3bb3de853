Run s16: release 2.1, seven functional mends at the top's pins
==============================================================

Release 2.1 mends seven faults that were found at the pins of ``bmrx_top`` in release 2.0.1, makes two of the
project's own checks look at what the requirements ask for, and lays both levels out again. Run s16 is the release
run: ``make -k signoff SIGNOFF_FLAGS="--release --record"`` from a clean checkout of commit 2186c37 with an empty build
folder, which built both levels and ran the project's own checks, while the sign-off refused that pair of options
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). The sign-off of
both levels was then run with ``--record`` on the same build, which wrote runs/signoff.csv.

Mends
-----

==  ==================================================  ============================================================
#   fault                                               mend (test that failed before it)
==  ==================================================  ============================================================
1   a grant or PON time load in the first cycle after   the ready registers are held low from the reset pipes' first
    a four-cycle core reset is taken and lost           stage, so they fall three edges after the reset is sampled
                                                        and rise as before (``resets``: four-cycle core resets)
1a  the same after a four-cycle receive reset: the      the partition's core side sees the reset pin through a
    port's ``gnt_ready`` stayed high up to two cycles   synchronizer of its own and drops ``rx_active`` three edges
    after the release (found by the new tests)          after sampling it (``resets``: four-cycle receive resets)
2   a payload ending with the delimiter pattern gives   no hit counts in the first word of an acquisition
    the next burst a false boundary in its guard word   (``nodelim``: payload tails)
3   a grant whose burst never comes takes the next      an acquisition still running one count after the pending
    ONU's burst                                         grant's start ends without a delimiter (``nodelim``)
4   an ONU without a state keeps no statistics          the valid flop marks a written context, bit 63 of the state
                                                        half marks a state (``nodelim``, ``fresh``, ``hold``,
                                                        ``directed_seeds``)
5   ``MAX_ACQ`` lowered during an acquisition lets it   the index is compared at or above the limit (``nodelim``)
    run 256 words more
6   ``take |-> pending`` fires on a legal receive       the assertion is disabled in the receive reset, as is the
    reset                                               boundary latency check after a reset (``resets``)
7   ``seed_ready`` from two synchronizers that          the permission is counted on the core side alone, seeds
    reconverge, and the listed ``directed_reports``     delivered against reports taken (``port-xing``,
    miss                                                ``directed_reports``)
==  ==================================================  ============================================================

The scan shift simulation now reads the routed database of each level, and the floorplan check holds the top to pin
sides, chains 16 and 17, the keep-outs and the SLVT share, each seen to fail on a bad copy.

Statistics without a state
--------------------------

The first mend of fault 4 kept a second flag per ONU for the statistics. It added 1,104 registers and about 8,000
cells to the top, the clk_core tree grew 40 to 50 ps, global route read -107.5 ps against -35.3 ps before, and the
top's own power on the workload at SS rose from 42.82 to 45.07 mW (sign-off power check, ``--only power``), which
takes the die over its 107.7 mW goal. The design that stands needs no register: the valid flop is set by any
write-back, and bit 63 of the state half, which no state uses, marks a state.

Power
-----

The first layout of the mended RTL (run l01, commit b44ae00) came to 43.37 mW of top cells and SRAMs against 42.82 mW
for release 2.0.1's RTL laid out on the same machine, so the die read about 107.98 mW. Most of the difference was in
the clk_core tree: its leaf buffers took 0.28 mW more internal power (698 leaves, more of them BUFx6f and BUFx8 than
before) and 50 more buffers above them. Three attempts followed, each judged by the sign-off's power check:

==========================================================  ==============  ===============  =================
attempt                                                     top (mW)        setup / hold     die (mW)
==========================================================  ==============  ===============  =================
run l01                                                     43.372          +69.4 / +7.6     107.98
1. LVT cells with 90 ps to spare become RVT at the top       43.280          +69.4 / +7.6     107.89
2. the SLVT margin at 30 ps and the RVT margin at 60 ps      43.276          +69.4 / +7.6     107.88
3. the flag groups' clock gates written out (run l02)        42.811          +75.0 / +8.5     107.42
==========================================================  ==============  ===============  =================

The second attempt swapped no further SLVT cell: those left sit on paths that a swap takes below the 20 ps floor, and
were kept, as the tree is. It is not in the release. Synthesis had split two of each context memory wrapper's eight
flag groups over two inferred gates once the valid flops were also read for the array's write enable (11 gates a
wrapper against 9), so the top had 16 more gated nets. With one RTL gate a group the wrapper is back to 9 (325 gates at the top, as
in release 2.0.1), and the clk_core tree that followed took 6.75 mW against 7.12 mW in run l01 and 6.67 mW in release
2.0.1's layout. Run l02 is the release layout.

Results
-------

=====================================  ==============================  ==============================
item                                   bmrx_port                       bmrx_top
=====================================  ==============================  ==============================
verdict (``--record``)                 SIGNOFF PASS, 27 checks         SIGNOFF PASS, 29 checks
setup, hold (sign-off)                 +83.4 ps, +8.7 ps               +75.0 ps, +8.5 ps
power at SS on the workload            8.0756 mW (goal 8.1)            107.42 mW (goal 107.7)
synthesis cells                        34,277                          42,392
routed utilization                     70.6%                           72.8% of the strip's rows
IR drop                                0.20%                           VDD 1.52%, VSS 1.79%
mutants                                29 of 30, 19 of 20              28 of 30, 16 of 20
coverage, lines and branches           99.75%, 99.57%                  99.68%, 99.61%
gate-level runs                        24 of 24                        24 of 24
=====================================  ==============================  ==============================

::

    SIGNOFF PASS bmrx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bmrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the record committed (commit c22b55b), the sign-off of both levels with ``--release`` on the same build
read SIGNOFF PASS with 28 checks at the partition and 30 at the top, the record check included::

    SIGNOFF PASS bmrx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bmrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layout equals run l02's, 12 of 12 files (``layout-sums``), so a clean checkout rebuilds the release byte for byte.
Scan shift on both routed levels, the reset checks, equivalence of both routed netlists and the floorplan check with
its bad copies passed. Flat timing first failed on its boundary check: the top no longer reads ``rpt_ctx[63]``, so
each partition's pin sits on a net that reaches nothing else and that the top's SPEF leaves out, which the check took
for a missing half. The check now reads the top's netlist and counts such pins apart (commit 117fc7c), and
``make measure`` on the same build passed: clk_core +76.0 ps and rx_clk +132.7 ps at SS, hold +8.8 ps and +9.5 ps at
FF, clk_core skew 36.7 ps over 15,524 registers, Gray buses within 60.0 ps. The hand-off views on the same layout
(run v09) read at or above flat timing on every arc (1,276 and 5,076).

Every top run now starts from a random state. Top mutant 96 (slot 2's unsent bit kept from power-up) survived a
draw on the RTL of commit 2843a51 in which every flop started at 1 (run b08); run s16's ``time`` run catches it.

Not checked or left open
------------------------

* A core reset that arrives while an AHB access waits for its acknowledge is allowed and answered with ERROR, but no
  run makes it (``top_ahb_slave.sv`` 114 to 116 uncovered).
* A receive reset glitch shorter than one rx_clk cycle, which the integration notes forbid, can be seen by the core
  side and missed by the receive side; ``rx_active`` then stays low until the next reset.
* Top mutant 106 can change an output only through a configuration synchronizer that resolves late during a receive
  reset, which zero-delay simulation cannot show.
* Power margins stay thin: 0.024 mW a partition and 0.28 mW on the die.
