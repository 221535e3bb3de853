Run m02: the project's own measurements on the final levels
==========================================================

``make measure`` was run on the routed partition (the back end of s03) and the routed top of t05, with each level's
netlist and SPEF, the partitions read eight times under ``u_port0`` to ``u_port7``; ``make measure-timing-bad`` was
run with the changed flat-timing script and still refuses its stand-in with clk_core at 350 ps.

Change since m01: in the flat session the top's port budgets counted from the mean clock arrival over every register
of the die, the partitions' 3,480 clk_core registers included, where the top's own sign-off counts from the top's
registers alone (in it each partition is a block). scripts/measure_load.tcl now narrows the sign-off's SDC helpers,
each time they are sourced, to the registers outside the partitions, prints how many it kept and left out, and stops
the session if the helpers were loaded without being narrowed. The clocks of the partitions alone (rx_clk0 to
rx_clk7) have no register at the top, so their port budgets take the clock itself, as in the top's sign-off.

============================================  ============  ==================  ======
figure                                        limit         SS (FF)             result
============================================  ============  ==================  ======
rx_clk insertion from the partition pin       380 ps        148.7 ps (96.0)     pass
rx_clk skew in a partition                    60 ps         10.1 ps (9.8)       pass
clk_core skew in a partition                  60 ps         2.8 ps (4.1)        pass
clk_core insertion from the top pin           650 ps        293.8 ps (197.8)    pass
clk_core skew across the hierarchy            120 ps        17.5 ps (13.4)      pass
worst Gray bus spread (ptm_gray0)             150 ps        83.5 ps (33.0)      pass
latest Gray bus arrival (ptm_gray5)           600 ps        208.5 ps (95.5)     pass
partition utilization, placed and routed      68%           68.4%, 70.9%        pass
channels                                      12 um         8.1 um, no cells    pass
SLVT share, partition and top                 32%           1.5%, 17.0%         pass
flat setup, functional mode                   met           +75.4 ps (+244.5)   pass
flat hold, functional mode                    met           +18.0 ps (+7.1)     pass
flat hold, scan shift                         met           +18.0 ps (+7.1)     pass
============================================  ============  ==================  ======

The scan-shift hold miss of m01 (-77.8 ps at SS, -79.2 ps at FF on top inputs such as ``gnt_start``) came from the
reference, not the layout: with the budgets counted from the top's registers those paths meet hold. In this run the
worst hold at FF, +7.1 ps, is inside the partitions (rx_clk and scan_clk alike). The session warns of 88 drivers
without parasitics; they were not listed in this run.
