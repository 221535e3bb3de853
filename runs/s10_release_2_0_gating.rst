Run s10: release 2.0, clock gating at both levels, first sign-off
=================================================================

Release 2.0 folds release 1.1 into the main tree and gates the registers' clocks at both levels. Run s10 ran
``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 0ea8fcb with an empty build folder. The
partition signed off OPEN, with its power goal the only item open. The top failed two checks at the PON count
registers (ground drop and clock slew) and has its power goal open. The development runs before it (g01 to g05, the
power runs w01 and w02, and the trials after it) were made in the working build and are summarised here.

What changed
------------

Synthesis infers ``ICGx1_ASAP7_75t_R`` gates on the RTL's enables, 4 to 32 bits a gate. With the crossings'
``set_max_delay`` bounds in the constraints it took no enable at all::

    Note: [SEQ-011] module bmrx_port: no clock gates: no enable can be taken

Leaving out the hold-only false paths did not help, leaving out the bounds did, so synthesis now reads the clocks as
asynchronous groups in their place (``SDC_CROSSINGS_AS_GROUPS``) and the layout and sign-off read the bounds in full.
The partition then has 97 gates for 2,119 of its 6,535 bits and the top 110 gates for 2,408 of its 12,056. The scan
swap puts each gate's test enable on ``scan_en``.

The partition's first tree (g01) was built on the clock port nets, which leaves the nets behind the gates without a
tree: 612 ps of slew at a gated register, 65 ps of rx_clk skew and 394 ps of insertion at global route, and 5,159 hold
buffers. Built from the clock sources (g02), every gate got its tree and its branch was balanced::

    summary final SS rx_clk: setup 55.1 ps (tns 0.0), hold 30.6 ps (tns 0.0), insertion 186.0 ps, skew 11.7 ps over 6100 registers

At the top, the trees behind the gates built in one call with the slices gave 151 ps of clk_core skew; built first,
34.5 ps after repair. Three causes of the top's worst paths were then fixed at their source:

* Each port's 32-bit PON count in Gray code missed its 120 ps spread check by 55 to 77 ps. The launch registers sat
  on several leaves and were ``SDFHx1_ASAP7_75t_L`` with 167 ps of clock to output. They were moved onto one leaf and
  swapped for ``SDFHx4_ASAP7_75t_SL``.
* Every ``hrdata`` output carried a chain of five or six hold buffers (650 ps) and missed functional setup by 60 to
  72 ps. In scan shift the outputs' hold counts from the mean arrival of the whole tree, and the AHB registers' own
  tree was 250 ps shorter. Buffers at the root of clk_fabric now bring those registers level with the core
  registers; clk_fabric met by 381 ps after routing.
* The flow's timer took a gate whose test enable is held at 1 as passing no edge, so in its scan shift mode the
  gated registers were untimed. The flow now leaves ``scan_en`` free in that mode. (Corrected in release 2.0.1: the
  two-register case behind this was read in OpenSTA with the kit's Liberty. On the routed layouts the flow's timer
  and the sign-off clock every gated register with ``scan_en`` held at 1, as ``make scan-shift-timing`` shows; see the
  design review's row G1.)

The top then reached global route at -31.6 ps and routed at +28.8 ps (flow's figures).

Figures
-------

Sign-off figures of run s10 against release 1.1's run s09 (the ECO'd top), at SS on the workload for power.

==================================  ===========  ===========  ===========  ===========
figure                              port, 1.1    port, 2.0    top, 1.1     top, 2.0
==================================  ===========  ===========  ===========  ===========
power (mW)                          10.14        8.53         134.65       119.85
internal power (mW)                 7.07         5.57         21.12        19.32
switching power (mW)                2.94         2.61         5.24         4.68
leakage power (mW)                  0.14         0.35         3.17         3.61
clock power (mW)                    2.16         1.80         8.80         9.11
sequential power (mW)               5.99         4.32         16.52        14.10
combinational power (mW)            1.99         2.40         1.40         1.61
partitions and SRAMs (mW)           \-           \-           107.93       95.03
workload energy (nJ)                23.82        20.03        316.27       281.51
setup slack (ps)                    +70.9        +92.2        +41.0        +66.7
hold slack (ps)                     +8.2         +8.8         +8.0         +5.8
synthesized cells                   35,194       34,495       41,138       40,427
die area (um2)                      8,349.5      8,206.6      112,560      110,454
IR drop (%)                         0.34         0.24         2.23         2.54 (fails)
mutants caught (%)                  93.3         93.3         86.7         86.7
==================================  ===========  ===========  ===========  ===========

The partition lost 1.61 mW, of which 1.66 mW in its registers and 0.36 mW in its tree, while its combinational
power rose 0.41 mW and its leakage 0.21 mW: the layout's repair left 12.3% of the cells SLVT against 2.8% in release
1.1. A power recovery at global route and one on the routed database changed no cell, because the paths with slack to
give are not those with the SLVT cells.

What failed
-----------

The top's sign-off::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.5443 % (at most 2.5), 16 mV at clkbuf_leaf_32_clk_core_slice4_clock (416.178, 108)
    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 74.98 ps (at most 60), u_pon_time.g_port[0].gray_q[6]$_SDFF_PP0_/CLK; 54 of 12056 pins over
    OPEN  goals        3 of 4 items passed
            fail power_mw: 119.85 (at most 107.7)

Both failures sit at the PON count registers: 32 ``SDFHx4`` SLVT flops of one port on one leaf draw the strip's
densest current, and that leaf's load slows its edge. Three trials were made after s10: a smaller flop
(``SDFHx3``), a strap of each rail at each count's registers, and the smaller flop without the shared leaf (in a
scratch checkout). Each moved the top's timing at global route (-170.7, -111.1 and -120.6 ps, with clk_core skew of
88, 57 and 97 ps after routing estimates against 34 to 40 ps after repair), the last two on the AHB read decode from
the bridge's gated ``access_word`` to ``rsp_held``. A fourth, the straps with ``access_word`` left ungated, reached
-223 ps. The repair reacts to the supply grid and to the flops' loads, and none of the trials could be judged further. The top's
timing at global route varies by tens of ps with such small changes, which is the first thing to settle in the next
run. Both items and both power goals are in ``signoff/pending``.

The project's own scripts in the same run: scan shift passed at both levels (2,119 and 19,360 registers behind gates
shifted), the reset check passed at both levels, flat timing and the Gray bus measurement passed, and equivalence
proved the routed partition and top equal to the RTL and refused both bad netlists. The clocks measurement failed
because it took the SRAMs' write clock pins, which the SRAM view marks as a memory and not a macro, for loads of no
kind (16 gates "reach no register and no macro"); with that fixed (``is_memory``) it passed on the same layout
(clk_core across the die 53.7 ps of skew and 373.5 ps of insertion at SS, every partition domain within 11.7 ps).
The floorplan measurement failed: the routed partition is at 71.8% utilization against 68 +- 3% (70.6% at release
1.1), because its 1,511 hold buffers and the gates' trees came on top of a core sized for 68%. It is a listed miss.

The partition's power goal (8.1 mW) is missed by 0.43 mW, the die's (107.7 mW) by 12.2 mW. Two thirds of the
partition's power is in units that load every receive cycle (the equalizer alone 3.6 mW), and the workload keeps the
receive path busy on about 97% of cycles. This is the first attempt of three.

Not run here: a release run (``--release`` fails on any open item), the hand-off views of this layout (run v04 wrote
them from the working build, whose top SPEF equals s10's byte for byte), and a whole sign-off after the two trials.
