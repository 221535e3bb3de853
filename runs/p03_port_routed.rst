Run p03: the partition routed
=============================

The partition was taken from placement through its clock trees, repair, routing, fill and GDS (``make route-port``,
about 2.5 minutes at four threads). The rx_clk tree starts 8 um from the south pin and keeps 97% of its trunk wire on
M5 and M6. Repair times both corners and both modes from the first repair on, because the scan-shift hold paths from
``scan_in`` to the first SI pin (-51 ps at SS in the first try) exist only in scan shift. The hold buffers that scan
shift needs on the clk_core outputs cost functional setup (-16.6 ps after the repair stage), which the repair at global
route recovered (+10 ps).

Routed figures, from the routed database with extracted parasitics:

========  ======  =========  ========  ============  ============
clock     corner  insertion  skew      setup WNS     hold WNS
========  ======  =========  ========  ============  ============
rx_clk    SS      160.7 ps   9.5 ps    +24.7 ps      +24.1 ps
rx_clk    FF      103.7 ps   10.3 ps   +525 ps       +8.2 ps
clk_core  SS      76.4 ps    2.9 ps    +12.5 ps      +31.3 ps
clk_core  FF      48.3 ps    3.7 ps    +214 ps       +6.4 ps
========  ======  =========  ========  ============  ============

Global route ended with no overflow and the router with no violations; wires lie on M2 to M6. After repair the
partition holds 40,287 cells (5,571 um2 without taps and fill, 70.2% of the core with taps) and 0.8% SLVT cells.

The sign-off command, run with ``--only slack,electrical,clocks`` on this database, passed all three groups::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       13 of 13 items passed
    figures: period_ns=1.28 setup_slack_ns=0.051866 hold_slack_ns=0.009156

The router reads output setup about 40 ps worse than the sign-off (clk_core +12.5 ps against +52 ps). The insertion and
skew above come from the flow's own report. DRC, LVS, IR drop and the whole sign-off were not run.
