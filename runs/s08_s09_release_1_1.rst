Runs s08 and s09: the ECO of release 1.1 and its sign-off
=========================================================

Release 1.1 makes the 32 statistics counters write-one-to-clear. It was made as an ECO on the routed top of release
1.0. Run s08 built it from a clean checkout of commit 50d6a52 with ``make -k signoff SIGNOFF_FLAGS=--record``: the
partition and the 1.0 top from the same inputs as in run s06, then the ECO, then the sign-off of both levels. Run
s09 did the same from a clean checkout of commit 5ed5e6e with ``SIGNOFF_FLAGS=--release``, after the fix below. The
ECO'd DEF of s08 equals that of the working build byte for byte (md5 0fa818a6...), and so does the 1.0 top's.

The change
----------

``eco/rtl.patch`` gives ``top_ahb_counter`` a synchronous clear beside the core reset, and the register file decodes
it from the bridge's access. Synthesis of the patched copy gave 41,162 cells against 41,110. ``scripts/eco_diff.py``
simulates every register input, block pin and output port of both netlists on the same 8,192 random patterns, so
that logic that synthesis only restructured compares equal::

    compare points: 12716 before, 12716 after
    only before: 0, only after: 0
    registers whose next state differs: 512
        128 u_ahb_regs.u_reg_file.g_count[*].u_bursts
        128 u_ahb_regs.u_reg_file.g_count[*].u_discards
        128 u_ahb_regs.u_reg_file.g_count[*].u_nodelim_bursts
        128 u_ahb_regs.u_reg_file.g_count[*].u_state_bursts
    other compare points that differ: 0

In the 1.0 netlist each counter's logic takes the core reset from the AHB unit's reset tree on pins that force the
reset value, 16 pins a counter (one of them inverted), and no gate serves two counters. ``flow/bmrx_top_eco/eco.tcl``
finds those pins from the changed registers, and moves each counter's pins from the reset tree to a new clear gate
(``AO31x2``: the reset, or the word select with the write of its data bit), which gives that logic the new function
without touching its carry path. The word selects come from the bridge's registers through one buffer and one
inverter for each address bit, two-bit predecodes and two write enables. First tried with a four-input NOR for each
word, that decode had 468 ps in the NOR's rising edge and missed setup by 208 ps in the layout session; the
predecoded form met it by 59.7 ps. The new cells were placed next to their loads in the AHB column with every cell of
1.0 locked, and only the changed nets were routed. Four repeaters of the reset tree were left without loads and were
removed; the sign-off's frozen table names them.

Figures
-------

===============================  ===============  ==============  =====================================
figure                           release 1.0      release 1.1     note
===============================  ===============  ==============  =====================================
cells added                                       54              bound 85
cells removed                                     4               reset repeaters without loads
cells moved or resized                            0
nets rerouted                                     167             bound 294; 98 with changed pins
setup, sign-off (SS)             +41.0 ps         +41.0 ps        worst path a ``ptm_gray0`` bus check
hold, sign-off (FF)              +8.0 ps          +8.0 ps
counters' carry paths, SS        +105.1 ps        +101.8 ps       layout session
counters' input paths, SS        +108.8 ps        +59.7 ps        the clear from ``access_wdata[16]``
counters' hold, FF               +19.3 ps         +19.2 ps        layout session
static IR drop, VDD / VSS        1.75% / 2.23%    1.75% / 2.23%
power at SS (workload)           134.647 mW       134.648 mW
wire length                      620,515 um       621,249 um
DRC, LVS, routing                pass             pass
===============================  ===============  ==============  =====================================

The counters' path figures are the layout session's own, which carry the router's sign-off forecast. The carry path
(``g_count[6].u_state_bursts`` bit 0 to bit 15) lost 3.3 ps to the new wires beside it.

Sign-off
--------

Run s08 gave SIGNOFF PASS at both levels (partition 27 checks, ECO'd top 30), but the ECO'd top's bench had run the
vectors of release 1.0: the testbench takes its cases from ``tests/cases`` unless ``+cases`` names another folder,
so the four cases that the patched generator writes in the copy were never read, and the sweep and the saturation
run never started. Mutant 109 (the counter-write decode held at 1) survived there, where the bench's own run had
caught it, and its run log showed the ``hold`` run ending at 93 us instead of 597 us. Each run of the ECO's design
file now passes ``+cases=build/bmrx_top_eco/source/tests/cases`` (commit 1c7604c). With it, the ``hold`` run
simulates 597 us, and CI from a clean checkout caught mutant 109 and 26 of 30 and 17 of 20 in all.

Run s09::

    SIGNOFF PASS bmrx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bmrx_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed (placement: frozen.except allows 4 changes)
    PASS  goals        cells_added 54 (at most 85), nets_rerouted 167 (at most 294)
    PASS  mutants      26 of 30, 17 of 20 in control logic; survivors 16, 20, 27, 29, 94, 100, 106
    flat timing: PASS (func SS setup +40.5 ps, FF hold +8.0 ps)
    clock skew and insertion: PASS (clk_core 315.1 ps, 44.5 ps at SS)
    Gray bus skew: PASS
    measure: 0 of 4 failed
    equiv-eco: equal, as expected
    equiv-eco-synth: equal, as expected
    equiv-eco-bad: a difference was found, as expected

The run took 55.5 minutes alone on the machine. Both levels ran with ``--release``, so the recorded figures of
``runs/signoff.csv`` (those of s08 for the ECO'd top, whose layout is the same) were compared and matched. The
scan shift of the ECO'd top passed on all 18 chains and the reset check on the patched synthesis.

Equivalence: ``make equiv-eco`` proves the ECO'd netlist equal to the patched RTL, ``make equiv-eco-synth`` equal
to the patched RTL's synthesis, and ``make equiv-eco-bad`` finds it different from the 1.0 synthesis (at
``hrdata[17]``), as it must.

Not checked
-----------

The edit session's OpenROAD fallback in ``eco.tcl`` was not run, since OpenROAD cannot read the router's database.
