Run m03: flat timing with every net annotated, and the flow's clk_fabric figure
===============================================================================

``scripts/measure_timing.py`` was run on the current routed levels (the partition of s03 and the top of t05, each with
its own ``final.v`` and ``final.spef``) at SS and FF in both modes, once with the scripts of m02 and once with the
changed ones. Both runs read the constraints as committed at f07111b. Outputs are in ``build/h_flat/before`` and
``build/h_flat/after``.

Drivers without parasitics
--------------------------

m02 warned of 88 drivers without parasitics. Listed by the timer, all 88 are outputs of full adders (``FAx1``) whose
result synthesis does not use. None is a net that crosses a partition pin, a port net, a tie cell, a clock net or an
SRAM pin.

=======================================  ==========================================================  =====
kind                                     where                                                       count
=======================================  ==========================================================  =====
carry output on a net with no other pin  each partition, 10 in each of the eight copies                 80
carry or sum output on a net with no     top, ``u_grant_seq`` of slices 0, 2 and 7                       3
other pin
carry output on no net at all            top, ``u_grant_seq`` of slices 2 and 7, ``u_report_arb``        5
=======================================  ==========================================================  =====

In each partition they sit in ``u_burst_ctl``, ``u_elastic_buf`` and ``u_engine_a`` (one each), ``u_ffe`` (three) and
``u_time_sync`` (four).

A net with no load gets no wire from the router (``u_burst_ctl._1666_`` in ``build/bmrx_port/final.def`` has no
``ROUTED`` part), so the extractor writes no ``D_NET`` for it. The session now gives each such net an empty network in
the scope of the SPEF that covers it (``empty_nets*.spef`` beside the report). The five outputs on no net cannot be
named in any SPEF and are listed as open outputs. No path runs through any of the 88, so no figure changed.

The timer's own count proved blind to the nets that cross a partition pin. It joins the two halves where both are
read (``report_net`` on the ``ptm_gray[13]`` net of ``u_port0`` gives 0.574 fF of wire, the top's 0.300 fF and the
partition's 0.274 fF), but it counts a net as annotated when either half is present. With the top's half of that net
removed, or the partition's, it still counted 5. Its count of drivers annotated in part follows only the SPEF read
last (641 on the stand-in's ``u_port7``, none on the other seven, and none once another file is read). The script
therefore compares the two files itself: every partition pin named in the top's SPEF must be a port in the
partition's SPEF, and the reverse, for each of the eight copies.

The script now fails when a driver on a net has no parasitics or when a partition pin has parasitics on one side
only. ``make measure-timing-bad`` gives it the top's SPEF without two nets, ``_00001_`` inside the top and
``_05114_`` into ``u_port0/seed_inval``, and it fails on exactly those two::

  parasitics: nets that reach no other pin annotated with no wire 83, outputs on no net 5, drivers without parasitics 1
  parasitics: partition pins with a net annotated on both sides 5511
    over the limit: 1 driver without parasitics: u_report_arb.rpt_acq[0]$_SDFF_PP0_/QN (list in ...)
    over the limit: 1 partition pin with parasitics on one side only: u_port0/seed_inval (no top net)
  flat timing: FAIL (2 over the limit)

The stand-in case with clk_core at 350 ps is still refused for clk_core setup (-194.4 ps at SS), and now also for
its unannotated top.

=============================================  ==========  =========
annotation                                     m02 script  m03
=============================================  ==========  =========
drivers the timer counts without parasitics    88          5
drivers annotated in part                      0           0
nets with no other pin given no wire           0           83
outputs on no net                              not listed  5
drivers on a net without parasitics            not judged  0
partition pins annotated on both sides         not judged  5,512
=============================================  ==========  =========

The clk_fabric difference
-------------------------

The flow's final report gives clk_fabric +54.4 ps of setup slack at SS, the flat timing +284.9 ps. The cause is the
router's own sign-off forecast, which the tool hook (``tools/pnr_hook.tcl``) switches on after the constraints and
which the routed database keeps. The flat session reads a netlist and SPEF, so the forecast never applies there.
The reference is not the cause: both sessions, and the sign-off run of s04, hang the AHB budgets on the clock pin of
``u_ahb_regs.u_slave.hrdata[29]``, and no partition register is clocked by clk_fabric, so the narrowing of m02 leaves
its 86 registers alone.

A session that opens the top's ``final.odb`` with the final report's own ``corner_open`` gave the figures below. With
the forecast off it matches the flat timing to the tenth of a picosecond, on clk_fabric and on clk_core (+75.4 ps at
SS, +244.5 ps at FF). Most of the difference is the forecast's coupling term, which at the kit's 0.63 V also charges
slow edges at output ports (the ``hrdata`` outputs leave with 130 to 225 ps slews into the SDC's 5 fF). Its 4% factor
on late data alone costs 36 ps.

=====================================================  =========  =========  ========  ========
session (clk_fabric)                                   SS setup   FF setup   SS hold   FF hold
=====================================================  =========  =========  ========  ========
flow's final report (forecast on)                      +54.4      +661.7     +46.4     +10.6
same session, coupling term only                       +97.4                 +46.6
same session, factor on late data only                 +248.7                +53.0
same session, forecast off                             +284.9     +777.4     +53.0     +16.4
flat timing m03                                        +284.9     +777.4     +53.0     +16.4
sign-off s04 (``build/signoff/bmrx_top/timing/func``)  +299.7     +784.6     +53.2     +14.9
=====================================================  =========  =========  ========  ========

The flow's worst path ends at ``hrdata[29]``. Element by element at SS (ps):

====================================================  ==================  ==================
element                                               flat, flow off      flow, forecast on
====================================================  ==================  ==================
clock pin to ``hrdata[29]`` register                  109.9               109.9
register to output (QN)                               112.5 (rising)      175.9 (falling)
seven hold buffers, a repeater and an inverter        655.9               741.7
output buffer ``output16001``, slew                   106.9, 162.7        196.2, 224.5
arrival at the port                                   989.5               1228.1
capture clock at the reference pin, with CRPR         2609.9              2609.9
clock uncertainty                                     60.0                60.0
output delay                                          1250.0              1267.4
slack                                                 +310.4              +54.4
====================================================  ==================  ==================

Neither session is in error, and the flat figure stands. The flow's routed figures are the forecast's and carry its
margin. No flow script was changed.

Results
-------

Every group, worst slack in ps. The figures are the same before and after to the last digit of the session's
output. rx_clk0 to rx_clk7 agree within 0.1 ps.

===========  ======  ==========  ==============  ==============  ==============  ==============
mode         corner  group       setup, before   setup, after    hold, before    hold, after
===========  ======  ==========  ==============  ==============  ==============  ==============
func         SS      clk_core    +75.4           +75.4           +21.0           +21.0
func         SS      rx_clkN     +89.5           +89.5           +18.0           +18.0
func         SS      clk_fabric  +284.9          +284.9          +53.0           +53.0
func         SS      path delay  +290.8          +290.8
func         FF      clk_core    +244.5          +244.5          +7.9            +7.9
func         FF      rx_clkN     +479.1          +479.1          +7.1            +7.1
func         FF      clk_fabric  +777.4          +777.4          +16.4           +16.4
func         FF      path delay  +447.4          +447.4
scan_shift   SS      scan_clk    +2361.7         +2361.7         +18.0           +18.0
scan_shift   SS      path delay  +290.8          +290.8
scan_shift   FF      scan_clk    +3165.0         +3165.0         +7.1            +7.1
scan_shift   FF      path delay  +447.4          +447.4
===========  ======  ==========  ==============  ==============  ==============  ==============

Not checked
-----------

The 15 ps between the flat clk_fabric figure and the sign-off's was not traced. The sign-off extracts its own SPEF
and shows no reconvergence credit on this path. The five open adder outputs were not looked at in the layout. The
clock and Gray bus measurements read the same session and now carry the empty nets too, but they do not fail on a
missing net.
