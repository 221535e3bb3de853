Integration notes
=================

Aracaju-BMRX is delivered as one hard macro, ``bmrx_top``, of 736.128 x 153.63 um (releases 2.0 and 2.1), which contains eight copies of the
hardened partition ``bmrx_port`` and 16 ``fakeregfile_128x64`` SRAMs. This page gives what the chip around it must
provide, what it can rely on, and the views that make writes for it.

Release 2.1
-----------

Release 2.1 changes the block's behaviour at its pins where release 2.0.1 was wrong (README, Release 2.1), and lays
both levels out again in the same outline with the same pins. What the chip around it sees:

* ``gnt_ready`` and ``ptm_ready`` fall on the third clk_core edge after the first that samples ``core_rst_n`` low,
  and ``rx_active[N]`` and ``gnt_ready[N]`` fall within the shortest legal receive reset, so no transfer is taken
  into logic in reset.
* A burst still in acquisition when the next grant's window has been open for one count ends there without a
  delimiter. A grant's window must still open before its preamble and not before the previous payload has begun.
* ``MAX_ACQ`` may be written while bursts run; each port switches at one word boundary.
* An ONU's statistics count from the core reset or its last invalidate whether or not a state was written.
  ``CTX_STATUS`` bit 1 says that the context holds a state, and bit 31 of ``CTX_DATA1`` reads 0.
* At the partition's pins (for a user of ``bmrx_port`` alone), ``seed_ready`` follows a count of seeds taken against
  reports taken, ``seed_ctx_valid`` marks a written context and bit 63 of ``seed_ctx`` a state.

The figures below are those of run s16 (clean checkout of commit 2186c37) and of the views written from the same
layout (run v09).

=============================  ===========================================================================
item                           release 2.1 (run s16)
=============================  ===========================================================================
outline and pins               736.128 x 153.630 um and partitions of 82.134 x 102.06 um, as in release 2.0;
                               2,567 signal pins on their edges (floorplan check)
``bmrx_top_*.lib``             every read-back passed (5,076 arcs against flat timing at each corner and
                               operating point, none optimistic), with no guard band
power at SS on the workload    107.42 mW: partitions 8 x 8.08 mW, SRAMs 24 mW, top cells 18.8 mW
static drop                    partition VDD 0.20%, VSS 0.19% (share 0.5%); top VDD 1.52%, VSS 1.79%
                               (share 2.5%)
clocks                         clk_core 351.9 ps of insertion and 36.7 ps of skew across the die at SS;
                               receive trees 194.4 ps at SS
threshold flavours             0.9% of the partition's cells and 6.7% of the top's are SLVT
=============================  ===========================================================================

Release 2.0
-----------

Release 2.0 gates the registers' clocks and lays both levels out anew. Its function at the pins is that of release
1.1: the top's RTL changed after run s11 only in when registers load whose values nothing reads in the cycles left
out (Design review, RTL change after the freeze), and equivalence proves each routed level equal to its RTL. Its
release run (s14, ``make -k signoff SIGNOFF_FLAGS=--release`` from a clean checkout of e969191) passed at both
levels with every project script passing. The figures below are those of run s14 and of the views written from its
build (run v07, ``make views`` in the run's checkout). ``make views-compare`` was run on the working build of run
s13, whose routed DEFs and SPEF and whose written views are byte for byte those of run s14.

=============================  ===========================================================================
item                           release 2.0 (run s14) against release 1.1
=============================  ===========================================================================
outline                        736.128 x 153.630 um (was 732.672 x 153.630 um); partitions of 82.134 x
                               102.06 um (was 81.81 x 102.06 um) at a pitch of 90.3 um with
                               8.2 um channels
``bmrx_top.lef``               2,569 pins, none new or missing by name; 2,552 of them have other shapes
                               or places, which moved with the outline (``make views-compare``)
``bmrx_top_*.lib``             the same 2,567 signal pins and 5,092 arcs, none added, removed or turned;
                               every read-back passed (5,060 arcs against flat timing at each corner and
                               operating point, none optimistic). The tables differ from 1.1's by up to
                               519.5 ps at SS, 366.2 ps at TT and 284.4 ps at FF, the largest on the
                               AHB address inputs' setup (``haddr``); pin capacitance by up to 5.8 fF
power at SS on the workload    107.38 mW (134.65 mW): partitions 8 x 8.07 mW, SRAMs 24 mW, top cells
                               18.8 mW
static drop                    partition VDD 0.21%, VSS 0.18% (share 0.5%); top VDD 1.57%, VSS 1.86%
                               (share 2.5%)
clocks                         clk_core 365.1 ps of insertion and 37.8 ps of skew across the die at SS;
                               the partition's receive tree is LVT (196.9 ps of insertion at SS), its
                               clk_core tree SLVT
threshold flavours             0.4% of the partition's cells and 5.3% of the top's are SLVT (2.8% in
                               release 1.1)
=============================  ===========================================================================

Release 1.1
-----------

Release 1.1 changes one thing that the chip sees: the statistics counter words ``COUNT_A[p]`` and ``COUNT_B[p]``
become write-one-to-clear (see the interface's Statistics counters section). In release 1.0 a write to them was
ignored, so software that writes these words must now expect the written bits to clear counters. The change was made
as an ECO on the routed top of release 1.0. Its new logic lies in the AHB column, and the rest of the layout is the
1.0 layout.

=============================  ===========================================================================
item                           release 1.1 against release 1.0
=============================  ===========================================================================
ports, pin shapes, pin order   the same (the sign-off's frozen check finds no change)
outline, rows, clock tree      the same (frozen check)
cells                          54 added in the AHB column, 4 reset repeaters without loads removed, none
                               moved or resized; 167 nets rerouted
``bmrx_top.lef``               the same size and pin shapes (``make views-compare``)
``bmrx_top_*.lib``             the same pins and the same 5,092 arcs; the tables differ by at most 2.9 ps
                               (SS, ``scan_out[13]`` in scan shift) and 0.9 ps on a functional arc
                               (``hrdata[30]``), pin capacitance by at most 0.14 fF (``scan_in[15]``)
hand-off constraints           the partition's files the same; the top's differ only in the mean clock
                               arrivals written as numbers (within 0.2 ps) and in the reference register
                               of the output delays, the one nearest the mean arrival
=============================  ===========================================================================

Pins
----

Signal pins stand on the die edge, on M5 on the north and south edges and on M4 on the west edge. The supplies are
pins on the M9 straps. The block routes signals on M1 to M7, and its grid occupies M8 and M9, so the chip cannot
route over it.

=======  =====  =====  ==========================================================================================
edge     layer  pins   signals
=======  =====  =====  ==========================================================================================
south    M5     1552   ``rx_data0..7``, ``rx_clk0..7`` and ``rx_rst0_n..7``, each port's pins under its partition
north    M5     883    ``gnt_*``, ``pay_*``, ``rpt_*``, ``ptm_*``, ``clk_core`` and ``core_rst_n``; each port's grant
                       and payload bits above its partition, ``clk_core`` at the centre
west     M4     132    AHB-Lite (``h*``), ``clk_fabric``, ``hresetn``, ``scan_en``, ``scan_in`` and ``scan_out``
top      M9            ``VDD`` and ``VSS`` straps
=======  =====  =====  ==========================================================================================

The partition has 495 pins on the north edge and 194 on the south edge, all on M5, and its supplies on its M6 straps.
Pin places are in the abstracts listed under Views.

Clocks
------

=============  =========  ===================  ===============================================================
clock          period     uncertainty          source and requirement
=============  =========  ===================  ===============================================================
clk_core       709 ps     20 ps setup, 8 hold  chip PLL, at the north edge centre; must run during core reset
rx_clk0..7     1280 ps    35 ps setup, 8 hold  one from each PHY slice, at the south edge under its partition;
                                               each must run while its receive reset is asserted
clk_fabric     2500 ps    60 ps setup, 8 hold  AHB-Lite clock at the west edge
scan_clk       5000 ps    60 ps setup, 8 hold  the chip's test clock controller, onto every clock pin at once,
                                               in scan shift only
=============  =========  ===================  ===============================================================

The clocks are asynchronous to each other, and no phase relation is assumed. The uncertainties are those of the
block's constraints and stand for the jitter of the sources. The block's clk_core tree has at most 650 ps of
insertion from its pin and 120 ps of skew over the top and all partitions, and each receive tree at most 380 ps of
insertion and 60 ps of skew. There is no scan clock pin and no clock mux, and the scan outputs must not be sampled in
functional mode, where they are not timed.

Resets
------

``core_rst_n`` and ``rx_rst0_n`` to ``rx_rst7_n`` are asynchronous, active low, and synchronized inside the block.
Each must stay asserted for at least four cycles of its own clock, with the clock running. ``hresetn`` is used as the
AHB-Lite system delivers it: asserted and released on a rising edge of ``clk_fabric``. No release order is needed,
and every reset can be applied alone at any time. A port takes grants only once both its receive side and the core
are out of reset.

=============  ==============================================================  ====================================
reset alone    what it does                                                    after its release
=============  ==============================================================  ====================================
core_rst_n     every partition and the top's core logic return to reset;       ``ptm_ready`` rises five clk_core
               counters, queues and PON time clear; AHB accesses end in ERROR  edges after the release is sampled,
                                                                               and ``gnt_ready[N]`` on the edge
                                                                               after ``rx_active[N]``
rx_rstN_n      port N's receive side and its crossings reset; its queued       ``gnt_ready[N]`` rises on the edge
               grants are dropped; reports that the top has taken are still    after ``rx_active[N]``, which rises
               sent, and those still in the partition are dropped; other       four or five clk_core edges after
               ports go on                                                     the receive side leaves reset
hresetn        the AHB slave and the bridge; no other effect                   an access in the first cycle is taken
=============  ==============================================================  ====================================

The interface description gives the outputs' values during and after each reset.

Scan
----

The block has 18 scan chains of the kit's mux-D scan flop, which shift on one clock, ``scan_clk``, that the chip's
test controller drives onto every clock pin at once (200 MHz). ``scan_en`` is held at 1 for the whole shift and must
be 0 in functional mode. While it is high the SRAMs are not written.

=========  ==========  ======  ==============  ========================================
chain      clock       flops   parity          cells
=========  ==========  ======  ==============  ========================================
2p         rx_clkp     6,102   non-inverting   port p's receive side (p = 0 to 7)
2p + 1     clk_core    441     inverting       port p's core side
16         clk_core    11,980  non-inverting   the top's core logic
17         clk_fabric  86      non-inverting   the AHB unit
=========  ==========  ======  ==============  ========================================

The chains are stitched by place after placement, so their order is in the netlist, not in the RTL. The ASAP7 scan
flop has only an inverting output, which gives each chain the parity in the table. ``make check-scan`` shifts a
256-bit pattern through every chain of the stitched netlists of both levels and checks that no flop captures D while
``scan_en`` is high (run s06: 18 chains, 64,336 scan flops, every pattern intact). No chain ends on a synchronizer's
first stage.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on M9 straps 1.6 um wide every 16.7 um, the two rails
alternating. The chip's bumps must land on every third strap of each rail, on a 50 um grid for each rail with the two
rails offset by half a pitch in both directions, as the sign-off's source points assume. Below M9 the top's grid has
an M8 mesh, M7 straps onto the partitions' M6 pins, and M6 and M5 straps in the strip, with denser M5 in the west
column and extra straps at the SRAMs' pin sides. The plan gives the grid.

The static drop budget is 3% of the supply at the slow corner (0.63 V): 2.5% from the bumps to the partition pins and the top's cells, and 0.5%
inside each partition. Each SRAM is taken at 1.5 mW, since its model has no power. In run s06, with the power of the
workload run (134.6 mW for the block at SS), the top's drop from the bumps was 1.75% on VDD and 2.23% on VSS, and
each partition's own drop 0.33% and 0.34%, so the worst point of the die is 2.57% below the supply.

MAC side
--------

* ``pay_*`` and ``rpt_*`` have no ready. The MAC must take every word and every report in the cycle it is valid.
* Grants of one port are given in the order of their bursts. A grant's start time must open its window before the
  preamble arrives, and at least eight receive words before it when the line is silent before the preamble; it must
  not open before the previous burst's payload has begun. A start time in the past opens the window at once. A burst
  that never comes is ended by the next grant's window (Interface, Grants).
* A grant may be offered in any cycle. Behind a burst start it is taken on the fourth clk_core edge after the port's
  pending slot frees, as the interface description gives.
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

Budgets count from the mean clock arrival at the block's port registers, except the 576 ps of ``rx_data0..7``, which
counts from the edge at the ``rx_clkN`` pin. The top has no rx_clk register to take a mean from, and the partition's
constraints and sign-off configuration count the samples from its ``rx_clk`` pin as well. Every input is driven by a
``BUFx2`` in the block's constraints, and every output carries 5 fF.

Timing exceptions
-----------------

Every path between two of the block's clocks goes through a synchronizer, a Gray-coded pointer or a bus
held behind a request and acknowledge. Each such crossing is bounded by a maximum delay from the launching
clock pin (``set_max_delay -ignore_clock_latency``) and has no hold check, because the clocks are
asynchronous. No crossing is cut by a full false path. In scan shift the same bounds stay on paths that the
shift clock now launches and captures, and their hold checks stay off because no scan flop captures D while
``scan_en`` is high. The scan outputs carry no data in functional mode, so the top cuts their paths, while
the partition times each against its own chain's clock with the north budget.

Bus-skew bounds are setup data checks (``set_data_check``) between pins of one crossing, each with the
reason of its crossing.

The tables give every exception of both modes with the reason written beside it in the constraints.

Partition ``bmrx_port``
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 10 28

   * - exception
     - from
     - to
     - modes
     - reason
   * - case analysis 0
     - ``scan_en``
     -
     - func
     - functional mode holds scan shift off
   * - case analysis 0
     - ``scan_in[*]`` (2 ports)
     -
     - func
     - scan inputs are static outside scan shift, and no flop takes SI while scan_en is low
   * - case analysis 1
     - ``scan_en``
     -
     - scan_shift
     - every scan flop shifts in this mode
   * - max delay 350 ps without clock latency, no hold check
     - ``rx_rst_n``
     - ``u_reset_ctl.u_pin_rst_sync.stage1_n/D``
     - func, scan_shift
     - raw receive reset into its synchronizer, 350 ps here and 250 ps in the top's wire
   * - max delay 350 ps without clock latency, no hold check
     - ``rx_rst_n``
     - ``u_reset_ctl.u_pin_core_sync.stage1_n/D``
     - func, scan_shift
     - raw receive reset into the core side's synchronizer, 350 ps here and 250 ps in the top's wire
   * - max delay 350 ps without clock latency, no hold check
     - ``ptm_gray[*]`` (32 ports)
     - ``u_time_sync.u_time_sync.stage1[*]/D`` (32 pins)
     - func, scan_shift
     - PON count in Gray code from the top's register, 350 ps here and 250 ps in the top
   * - max delay 600 ps without clock latency, no hold check
     - ``u_reset_ctl.core_rst_state``
     - ``u_reset_ctl.u_core_state_sync.stage1/D``
     - func, scan_shift
     - reset state of the core side
   * - max delay 600 ps without clock latency, no hold check
     - ``u_reset_ctl.rx_rst_state``
     - ``u_reset_ctl.u_rx_state_sync.stage1/D``
     - func, scan_shift
     - reset state of the receive side
   * - max delay 600 ps without clock latency, no hold check
     - ``u_elastic_buf.wr_gray[*]`` (4 cells)
     - ``u_elastic_buf.u_wr_sync.stage1[*]/D`` (4 pins)
     - func, scan_shift
     - elastic buffer write pointer, Gray coded
   * - max delay 600 ps without clock latency, no hold check
     - ``u_elastic_buf.rd_gray[*]`` (4 cells)
     - ``u_elastic_buf.u_rd_sync.stage1[*]/D`` (4 pins)
     - func, scan_shift
     - elastic buffer read pointer, Gray coded
   * - max delay 600 ps without clock latency, no hold check
     - ``u_elastic_buf.word_held[*][*]`` (312 cells)
     - ``u_elastic_buf.pay_data[*]/D``, ``u_elastic_buf.pay_tag[*]/D`` (39 pins)
     - func, scan_shift
     - elastic buffer words, read only below the synchronized write pointer
   * - max delay 600 ps without clock latency, no hold check
     - ``u_seed_xfer.req_toggle``
     - ``u_seed_xfer.u_req_sync.stage1/D``
     - func, scan_shift
     - grant and seed request toggle
   * - max delay 600 ps without clock latency, no hold check
     - ``u_seed_xfer.ack_toggle``
     - ``u_seed_xfer.u_ack_sync.stage1/D``
     - func, scan_shift
     - grant and seed acknowledge toggle
   * - max delay 600 ps without clock latency, no hold check
     - ``u_seed_xfer.seed_held[*]`` (138 cells)
     - ``u_burst_ctl.grant_ctx_valid/D``, ``u_burst_ctl.grant_inval/D``, ``u_burst_ctl.grant_len[*]/D`` and 8 more (141 pins)
     - func, scan_shift
     - held grant and seed, stable from the request toggle until the acknowledge
   * - max delay 600 ps without clock latency, no hold check
     - ``u_cfg_xfer.req_toggle``
     - ``u_cfg_xfer.u_req_sync.stage1/D``
     - func, scan_shift
     - configuration request toggle
   * - max delay 600 ps without clock latency, no hold check
     - ``u_cfg_xfer.ack_toggle``
     - ``u_cfg_xfer.u_ack_sync.stage1/D``
     - func, scan_shift
     - configuration acknowledge toggle
   * - max delay 600 ps without clock latency, no hold check
     - ``u_cfg_xfer.cfg_held[*]`` (52 cells)
     - ``u_cfg_xfer.cfg_rx[*]/D`` (52 pins)
     - func, scan_shift
     - held configuration, stable from the request toggle until the acknowledge
   * - max delay 600 ps without clock latency, no hold check
     - ``u_report_xfer.req_toggle``
     - ``u_report_xfer.u_req_sync.stage1/D``
     - func, scan_shift
     - report request toggle
   * - max delay 600 ps without clock latency, no hold check
     - ``u_report_xfer.ack_toggle``
     - ``u_report_xfer.u_ack_sync.stage1/D``
     - func, scan_shift
     - report acknowledge toggle
   * - max delay 600 ps without clock latency, no hold check
     - ``u_report_xfer.report_held[*]`` (172 cells)
     - ``u_report_xfer.rpt_bus[*]/D`` (172 pins)
     - func, scan_shift
     - held report, stable from the request toggle until the acknowledge
   * - setup data check -185 ps
     - ``u_elastic_buf.u_wr_sync._*_/B`` (4 pins)
     - ``u_elastic_buf.u_wr_sync._*_/B`` (4 pins)
     - func
     - every bit of the write pointer within 150 ps of the others
   * - setup data check -210 ps
     - ``u_elastic_buf.u_wr_sync._*_/B`` (4 pins)
     - ``u_elastic_buf.u_wr_sync._*_/B`` (4 pins)
     - scan_shift
     - every bit of the write pointer within 150 ps of the others
   * - setup data check -170 ps
     - ``u_elastic_buf.u_rd_sync._*_/A`` (4 pins)
     - ``u_elastic_buf.u_rd_sync._*_/A`` (4 pins)
     - func
     - every bit of the read pointer within 150 ps of the others
   * - setup data check -210 ps
     - ``u_elastic_buf.u_rd_sync._*_/A`` (4 pins)
     - ``u_elastic_buf.u_rd_sync._*_/A`` (4 pins)
     - scan_shift
     - every bit of the read pointer within 150 ps of the others
   * - setup data check -709 ps
     - ``u_elastic_buf.u_wr_sync._*_/B`` (4 pins)
     - ``u_elastic_buf._*_/A*``, ``u_elastic_buf._*_/B*`` (312 pins)
     - func, scan_shift
     - A word is written on the edge that moves the write pointer and is read two core cycles after the pointer can first be caught, so it may arrive up to one core cycle (709 ps) after the pointer.
   * - setup data check -1280 ps
     - ``u_seed_xfer.u_req_sync._05_/A``
     - ``u_burst_ctl._*_/A*``, ``u_burst_ctl._*_/B*`` (137 pins)
     - func, scan_shift
     - The grant registers load two receive cycles after the request toggle can first be caught, so the seed may arrive up to one receive cycle (1280 ps) after the toggle.
   * - setup data check -1280 ps
     - ``u_cfg_xfer.u_req_sync._05_/B``
     - ``u_cfg_xfer._*_/A*``, ``u_cfg_xfer._*_/B*`` (52 pins)
     - func, scan_shift
     - The configuration is loaded two receive cycles after the request toggle can first be caught, so it may arrive up to one receive cycle (1280 ps) after the toggle.
   * - setup data check -709 ps
     - ``u_report_xfer.u_req_sync._05_/B``
     - ``u_report_xfer._*_/B*`` (172 pins)
     - func, scan_shift
     - The report is loaded two core cycles after the request toggle can first be caught, so it may arrive up to one core cycle (709 ps) after the toggle.

Top ``bmrx_top``
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 10 28

   * - exception
     - from
     - to
     - modes
     - reason
   * - case analysis 0
     - ``scan_en``
     -
     - func
     - functional mode holds scan shift off
   * - case analysis 0
     - ``scan_in[*]`` (18 ports)
     -
     - func
     - scan inputs are static outside scan shift, and no flop takes SI while scan_en is low
   * - case analysis 1
     - ``scan_en``
     -
     - scan_shift
     - every scan flop shifts in this mode
   * - max delay 600 ps without clock latency, no hold check
     - ``core_rst_n``
     - ``u_core_rst_sync.stage1_n/D``
     - func, scan_shift
     - raw core reset into its synchronizer at the centre
   * - max delay 250 ps without clock latency, no hold check
     - ``rx_rst*_n`` (8 ports)
     - ``u_port*/rx_rst_n`` (8 pins)
     - func, scan_shift
     - raw receive resets to the partitions, 250 ps here and 350 ps up to their synchronizers
   * - max delay 250 ps without clock latency, no hold check
     - ``u_pon_time.g_port[*].gray_q[*]`` (256 cells)
     - ``u_port*/ptm_gray[*]`` (256 pins)
     - func, scan_shift
     - PON count in Gray code from the slice registers, 250 ps here and 350 ps up to the partitions' synchronizers
   * - max delay 600 ps without clock latency, no hold check
     - ``u_ahb_regs.u_slave.fabric_rst_state_n``
     - ``u_ahb_regs.u_bridge_core.u_fabric_rst_sync.stage1_n/D``
     - func, scan_shift
     - reset state of the fabric half of the AHB bridge
   * - max delay 600 ps without clock latency, no hold check
     - ``u_ahb_regs.u_bridge_core.core_rst_state_n``
     - ``u_ahb_regs.u_slave.u_core_rst_sync.stage1_n/D``
     - func, scan_shift
     - reset state of the core half of the AHB bridge
   * - max delay 600 ps without clock latency, no hold check
     - ``u_ahb_regs.u_slave.req_toggle``
     - ``u_ahb_regs.u_bridge_core.u_req_sync.stage1/D``
     - func, scan_shift
     - AHB request toggle
   * - max delay 600 ps without clock latency, no hold check
     - ``u_ahb_regs.u_bridge_core.ack_toggle``
     - ``u_ahb_regs.u_slave.u_ack_sync.stage1/D``
     - func, scan_shift
     - AHB acknowledge toggle
   * - max delay 600 ps without clock latency, no hold check
     - ``u_ahb_regs.u_slave.req_held_wdata[*]``, ``u_ahb_regs.u_slave.req_held_word[*]``, ``u_ahb_regs.u_slave.req_held_write`` (38 cells)
     - ``u_ahb_regs.u_bridge_core.access_wdata[*]/D``, ``u_ahb_regs.u_bridge_core.access_word[*]/D``, ``u_ahb_regs.u_bridge_core.access_write/D`` (38 pins)
     - func, scan_shift
     - held AHB access, stable from the request toggle until the acknowledge
   * - max delay 600 ps without clock latency, no hold check
     - ``u_ahb_regs.u_bridge_core.rsp_held[*]`` (32 cells)
     - ``u_ahb_regs.u_slave.hrdata[*]/D`` (32 pins)
     - func, scan_shift
     - held read response, stable from the acknowledge until the next request
   * - false path
     - any
     - ``scan_out[*]`` (18 ports)
     - func
     - the chains run from every partition to the west edge, about 700 um, and the chip samples scan_out only in scan shift (see the integration notes), so functional mode drops these paths; scan_shift times them at 1000 ps
   * - setup data check -140 ps
     - ``_*_/Y``, ``rebuffer*/Y`` (256 pins)
     - ``_*_/Y``, ``rebuffer*/Y`` (256 pins)
     - func
     - Each port's PON count keeps its bits within 120 ps of each other up to the partition, and the partition keeps the other 30 ps of the 150 ps spread. This level takes the larger share because most of the spread is the slice registers' own clock to output time, rising bits against falling ones. The checks end on the driver of each partition pin, a few microns from the pin.
   * - setup data check -180 ps
     - ``_*_/Y``, ``rebuffer*/Y`` (256 pins)
     - ``_*_/Y``, ``rebuffer*/Y`` (256 pins)
     - scan_shift
     - Each port's PON count keeps its bits within 120 ps of each other up to the partition, and the partition keeps the other 30 ps of the 150 ps spread. This level takes the larger share because most of the spread is the slice registers' own clock to output time, rising bits against falling ones. The checks end on the driver of each partition pin, a few microns from the pin.
   * - setup data check -709 ps
     - ``u_ahb_regs.u_bridge_core.u_req_sync._05_/A``
     - ``u_ahb_regs.u_bridge_core._*_/A*``, ``u_ahb_regs.u_bridge_core._*_/B*`` (38 pins)
     - func, scan_shift
     - The bridge copies the access two core cycles after the request toggle can first be caught, so it may arrive up to one core cycle (709 ps) after the toggle.
   * - setup data check -2500 ps
     - ``u_ahb_regs.u_slave.u_ack_sync._06_/A``
     - ``u_ahb_regs.u_slave._*_/A*`` (32 pins)
     - func, scan_shift
     - The slave takes the response two fabric cycles after the acknowledge toggle can first be caught, so it may arrive up to one fabric cycle (2500 ps) after the toggle.

Views
-----

The block is handed off as the top, ``bmrx_top``, with the partition, ``bmrx_port``, beside it for the chip's own
checks. Both levels come from the routed databases that were signed off, and ``make views`` writes them into
``build/views/bmrx_top`` and ``build/views/bmrx_port`` (``VIEWS_BUILD`` moves the folder). The target fails if a view
is missing or any read-back below fails.

=============================  =======================================================================
file                           content
=============================  =======================================================================
``LEVEL.gds``                  the merged final layout; the top's holds the partition's layout and an
                               abstract of each ``fakeregfile_128x64`` (pins on M4, obstructions on
                               the blockage datatype 4), since the kit has no layout of the SRAM
``LEVEL.lef``                  abstract with the pins on their edges, ``VDD`` and ``VSS``, and
                               obstructions over the whole outline up to M6 (partition) or M9 (top, whose grid fills M8 and M9)
``LEVEL_SS.lib``,              one timing view a corner, written from the functional SDC without its
``LEVEL_TT.lib``,              driving cells, with arcs against ``clk_core``, each receive clock and
``LEVEL_FF.lib``               ``clk_fabric`` (top) or ``clk_core`` and ``rx_clk`` (partition), made
                               safe as described below
``LEVEL.v``, ``LEVEL.pg.v``    the final netlist, without and with the supply connections
``LEVEL.spef``                 the extracted parasitics of the level
=============================  =======================================================================

The top's timing views are written on the partition's handed-off views of the same corner. The SRAM has one typical
model, which the views use at every corner under derates of 0.9 and 1.1, so the SRAM arcs are estimates. The views
cover functional mode only, and the scan outputs carry arcs that the chip must not use in that mode.

A timing view never promises more than the layout gives. The view writer leaves the constraints' 5% derates out of its
delay arcs (clock to output and clock tree paths), and its timing of the extracted data nets differs from flat timing
either way (at SS with the derates off, -13.2 ps on the setup of one sample bit and +32.8 ps on another). Each
handed-off view is therefore made from the writer's view in two steps:

* The late derate (1.05) multiplies every late delay arc and the early derate (0.95) every early one. The writer
  marks the early arcs with an ``sdf_cond``.
* The derated view is timed at its ports against flat timing of the level's netlists and SPEF at the same corner, at
  two operating points: 0 ps at every input with 5 fF on every output, and 40 ps with 20 fF. Every arc class (setup,
  hold, late and early clock to output, each by clock) whose worst arc reads below +1 ps at either point gets a guard
  band of the whole picoseconds that bring it to +1 ps, added to every arc of the class.

The header of each view lists the worst arc of every class and its guard band. In release 1.0.1 one class needed
one: the partition's setup against ``rx_clk`` at SS, 15 ps (its worst arc, ``rx_data[187]``, read -13.9 ps). The
top's views needed none, as they are written on the partition's guarded views. The top's sign-off times the
partitions through the partition's handed-off views too (``make views-port-timing``). Run v02 has the trace of each
class that the writer's views got wrong, and the figures before and after. The top's views of release 1.1 are
written from the ECO'd layout in the same way, and the worst arc of every class lies within 0.1 ps of release
1.0.1's at each corner and point (run v03), so the table below holds for both.

Each view is read back once:

=================  ==================================================================================
view               read back and compared with
=================  ==================================================================================
abstract           read into a layout session; each pin's name, layer and shapes must equal the pin
                   shapes and labels of the GDS, and the outline must equal the GDS's
netlists           linked on the cell views; the instance count must equal the routed DEF's, the ports
                   the abstract's pins, and every instance of ``LEVEL.pg.v`` must join both supplies
SPEF               read onto the netlist; every driver with a load must have parasitics
timing views       timed at the ports against flat timing of the level's netlists and SPEF at the same
                   corner, at both operating points; every arc must exist in both, and no arc may read
                   below 0 (the view promising more than the layout)
=================  ==================================================================================

In run v02 every read-back passed. The table gives the top's view against flat timing of the die at the first
operating point, largest and worst arc of each class, positive where the view is the safer.

==================================  ==================  ==================  ==================
arc class                           SS, max / min (ps)  TT, max / min (ps)  FF, max / min (ps)
==================================  ==================  ==================  ==================
input setup, clk_core               +58.0 / +22.8       +27.1 / +9.1        +20.1 / +5.6
input setup, rx_clk0 to rx_clk7     +52.8 / +4.2        +26.6 / +4.9        +21.0 / +3.4
input setup, clk_fabric             +174.4 / +56.3      +113.2 / +37.4      +84.6 / +28.2
input hold, clk_core                +37.8 / +12.0       +27.6 / +9.2        +22.0 / +7.3
input hold, rx_clk0 to rx_clk7      +112.9 / +27.5      +72.0 / +18.8       +50.9 / +13.9
input hold, clk_fabric              +130.0 / +27.8      +87.4 / +20.4       +65.6 / +16.6
clock to output max, clk_core       +73.1 / +16.1       +44.7 / +5.3        +34.0 / +3.0
clock to output min, clk_core       +56.3 / +8.7        +41.1 / +7.9        +34.3 / +8.2
clock to output max, clk_fabric     +192.0 / +72.8      +129.6 / +49.3      +96.6 / +37.2
clock to output min, clk_fabric     +172.7 / +78.8      +112.4 / +54.3      +81.5 / +41.6
==================================  ==================  ==================  ==================

At the second point every class of the top reads +2.9 ps or more, and every class of the partition's views +1.1 ps
or more at either point. The cost of the derates and guard band is pessimism, up to 73 ps on the partition's
clock-to-output arcs at SS.

``make handoff-sdc`` writes one constraint file for each level and mode (``func``, ``scan_shift``) into
``build/views/sdc``. Each stands on its own: clocks, uncertainties, case analysis, derates and loads as in the
project's constraints, every crossing bound and bus skew check expanded on the netlist's names with its reason, and
the input delays that the project takes from the mean clock arrival written as numbers. Those numbers differ by
corner, so the file selects them with the variable ``bmrx_corner`` (``SS`` by default, or ``FF``). The output delays
keep the register nearest the mean arrival as their reference pin, because a number would lose the common clock path
that the project's budget credits (up to 14.5 ps on a partition output at SS). The target reads each file back on
the final netlist and SPEF and fails unless every endpoint has the same slack as with the project's constraints, at
SS and FF. The timer's own setup check reports, with either set of constraints, the raw reset synchronizers and the
partitions' ``rx_rst_n`` (asynchronous, bounded by a max delay alone) and, at the top in scan shift, the SRAMs'
write address and data pins, which are not timed in scan shift because the SRAMs are not written while ``scan_en`` is
high.

Open items
----------

* The timing views were compared with flat timing at two operating points only (0 ps with 5 fF, 40 ps with 20 fF).
  Elsewhere their tables carry the writer's own slopes with the same guard bands.
* Every figure that involves ``fakeregfile_128x64`` is an estimate: the SRAM has one typical timing model, taken at
  every corner under derates of 0.9 and 1.1, no power model, and no layout (the GDS holds its abstract).
* The sign-off's DRC ran its deck on a draw of windows (36 of 99 in the partition, 237 of 1,184 at the top). Markers
  in rules that the kit's own blocks also break (9 rules in the partition, 14 at the top) are not judged.
* The partition's share of the ``ptm_gray`` spread (30 ps of 150) has no check in the partition's constraints. The
  Gray bus skew report times the whole bus flat.
