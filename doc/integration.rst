Integration notes
=================

Aracaju-BMRX is delivered as one hard macro, ``bmrx_top``, which contains eight copies of the hardened partition
``bmrx_port``. This page lists what the chip around it must provide and what it can rely on.

Clocks
------

=============  =========  ========================================================================
clock          period     requirement
=============  =========  ========================================================================
clk_core       709 ps     from the chip PLL, at the north edge centre; must run during core reset
rx_clk0..7     1280 ps    one from each PHY slice, at the south edge under its partition; each must
                          run while its receive reset is asserted
clk_fabric     2500 ps    AHB-Lite clock at the west edge
=============  =========  ========================================================================

The clocks are asynchronous to each other, and no phase relation is assumed. In scan shift the chip's test clock
controller drives the shift clock (200 MHz) onto every clock pin of the block; there is no scan clock pin. The
scan outputs must not be sampled in functional mode, where they are not timed.

Resets
------

``core_rst_n`` and ``rx_rst0_n`` to ``rx_rst7_n`` are asynchronous, active low, and synchronized inside the block.
Each must stay asserted for at least four cycles of its own clock, with the clock running. ``hresetn`` is used as the
AHB-Lite system delivers it: asserted and released on a rising edge of ``clk_fabric``. Every reset can be applied
alone at any time. The interface description gives what each does to the other domains.

MAC side
--------

* ``pay_*`` and ``rpt_*`` have no ready. The MAC must take every word and every report in the cycle it is valid.
* Grants of one port are given in the order of their bursts. A grant's start time must open its window before the
  preamble arrives, and at least eight receive words before it when the line is silent before the preamble; it must
  not open before the previous burst's payload has begun. A start time in the past opens the window at once.
* A PON time load is taken only while ``ptm_ready`` is high. Grants taken in the cycle of a load and the two cycles
  after it are converted with the old offset.

Timing budgets
--------------

=========================  ==============  ======================================
ports                      clock           budget (delay outside the block)
=========================  ==============  ======================================
``rx_data0..7``            rx_clkN         576 ps input
``gnt_*``, ``ptm_*``       clk_core        284 ps input, 284 ps output
``pay_*``, ``rpt_*``       clk_core        284 ps output
``h*``                     clk_fabric      1250 ps input, 1250 ps output
``scan_*``                 shift clock     1000 ps each way, in scan shift only
=========================  ==============  ======================================

Budgets count from the mean clock arrival at the block's port registers.

Power
-----

The block expects the package bumps on a 50 um grid for each rail, the two rails offset by half a pitch in both
directions, landing on its M9 straps. Its static drop budget is 3% of the supply: 2.5% from the bumps to the partition
pins and the top's cells, and 0.5% inside each partition. Each SRAM adds 1.5 mW.

Pins
----

The samples, receive clocks and receive resets enter on the south edge, each port's under its partition. Grant,
payload, report, PON time, ``clk_core`` and ``core_rst_n`` pins are on the north edge, each port's grant and payload
bits above its partition. AHB-Lite, ``clk_fabric``, ``hresetn`` and the scan pins are on the west edge. Signals use
M1 to M7 inside the block.
