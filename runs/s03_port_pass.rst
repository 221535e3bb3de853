Run s03: the partition signs off
================================

The whole sign-off of the partition was run again on its routed database of run p04, after the RTL assertions were
made to wait for 16 cycles of reset (b3dd549) and the testbench gained its hold run. Every check passed::

    PASS  placement, size, structure, design, equiv, parasitics, electrical, slack, corners, crossings, grid, lvs,
          routing, exceptions, constrained, clocks, sdc, coverage, power, ir, bench (16 of 16), rtl,
          gatesim (24 of 24), drc, mutants (2 of 2)
    SIGNOFF PASS bmrx_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.067119 hold_slack_ns=0.007204 ir_drop_pct=0.342 power_mw=10.08
             synth_cells=36260 cell_area_um2=5634.3 utilisation_pct=70.9

The run was made with ``--record``, so its figures stand in runs/signoff.csv. Against s01, the two failures are gone:
the gate simulations no longer trip the top's assertions from a random start, and the bench passes every run. The
record figures are the sign-off's own; the 0.080 ns clock skew it reports spans both trees under the shift clock,
while each domain's skew is under 11 ps (run m01).
