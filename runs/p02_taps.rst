Run p02: tap count from the first synthesis
===========================================

The first full synthesis of the partition with ``TAPS`` = 6 (run p01) gave 46,727 cells, 7,623 registers and
6,073 um2, a third over the estimate of 36,000 cells. The equalizer alone was about 31,200 cells, mostly its 192
multipliers and the product registers of the latency budget. A trial at ``TAPS`` = 3 gave 30,725 cells. The count
moves by about 5,700 cells a tap, so 4 taps comes nearest the estimate, and the tap count was set to 4.

=====================  ============  ============
figure                 p01 (6 taps)  p02 (4 taps)
=====================  ============  ============
synthesized cells      46,727        36,183
registers              7,623         6,535
synthesized area um2   6,073         4,774
placed utilization     68.3%         67.9%
WNS rx_clk (ps)        +90.6         +116.7
WNS clk_core (ps)      +20.0         +78.1
SLVT share             4.0%          3.2%
=====================  ============  ============

The worst rx_clk path of p02 ends at an engine product register (``u_engine_b.product_p[0][11]``, +116.7 ps), and the
worst clk_core path is the report stamp output (``rpt_stamp[8]``, +78.1 ps). Both clocks are inside the placed-timing
target. Hold was not judged, since clocks are ideal before the tree. Both runs used the partition's SDC as it stood at
their commits.
