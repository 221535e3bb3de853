Run m04: bus skew bounds in the constraints, and the Gray bus skew report
=========================================================================

The constraints of both levels gained a bus skew bound on every crossing bus, and ``make measure-gray`` now names the
worst bits and writes its table. Both were run on the routed partition of s03 and the routed top of t05, at commit
64cc68c with the bounds of 69353ee in the working tree. Neither the flow nor a whole sign-off was run.

Form of the bound
-----------------

The timer has no bus skew command, but it has data checks. A setup data check between two pins compares their
arrivals on the same edge, so a margin of minus the limit bounds how late one bit may arrive after the other, and a
check in each direction bounds the spread. The timer takes the launching clock's setup uncertainty off a data check,
and the bits of a Gray bus leave on one edge, so the margin gives it back. A data check that ends on a synchronizer's
D pin is dropped, since the crossing's max delay ends there too::

    report_checks -from u_elastic_buf.wr_gray[0] -to u_elastic_buf.u_wr_sync.stage1[1]/D
    ... path delay end only: 561.41 required, over 430 ps of slack

Each check therefore ends one gate earlier, on the nearest pin that only the bus reaches (the reset gate in front of
a synchronizer flop, the enable mux in front of a held register, or the driver of a partition pin at the top). A held
bus is bounded against its request toggle by one period of the capturing clock, since it is loaded two cycles after
the toggle can first be caught.

=====================================  ================================  ================================
figure                                 before                            after
=====================================  ================================  ================================
partition sign-off setup, SS           +67.1 ps                          +67.1 ps
top sign-off setup, SS                 +74.5 ps                          +39.8 ps (``ptm_gray7`` check)
timed endpoints, partition / top       26,574 / 57,252                   27,936 / 57,904
read pointer bounded at 5 ps           not constrained                   -16.6 ps, fails as it should
repair on a 25 ps bound (placed copy)  n/a                               WNS -15.7 to -8.1 ps
=====================================  ================================  ================================

The sign-off figures are from ``signoff run --only timing`` on the s03 and s04 databases with the new constraints.
The partition's share of the ``ptm_gray`` spread (30 ps of 150) has no data check, because its ports would need a
clock, and a clock on them makes the sign-off's port hold and input delay checks fail. The flat report holds the
whole 150 ps.

Report
------

Every bus of the die passed at SS and FF: widest spread ``ptm_gray0`` at SS, 83.5 ps between bits 10 and 30, and
latest arrival bit 13 of ``ptm_gray5`` at SS, 208.5 ps, the same figures as m02. The data checks and the report differ
by up to about 14 ps on a bus (``ptm_gray7`` at SS: 78.6 ps by the checks, 65.0 ps by the report), because the checks
include the skew between the launching registers and end one gate early. ``make measure-gray-bad`` still refuses its
bad input and now also requires the slow bit to be named.
