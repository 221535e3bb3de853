Run v02: timing views that never promise more than the layout
=============================================================

Release 1.0 handed off timing views that promised up to 13.9 ps more than flat timing of the layout: the partition's
``rx_data`` setup at SS, the same arcs at the top, and the top's clk_core clock to output at every corner (run s06,
and v01 before it). This run traced one arc of each such class, fixed what the view scripts could fix, and added a
guard band where the writer itself gives the error. It changes no RTL, constraint or layout: the views are written
again from the routed databases of run s06 (commit 463d030), with ``make views`` at commit 3b12b1e.

Tracing
-------

Each arc was traced in a session of its own on the handed-off netlist and SPEF, against the view's table at the same
operating point (no driving cell and so 0 ps at every input, 5 fF on every output). No port arc has a common clock
path, since the other end of each is outside the level, so clock reconvergence credit plays no part in either.

Partition, ``rx_data[187]`` setup against rx_clk at SS (view 339.6 ps, flat 353.5 ps, -13.9 ps):

* Flat: the falling data arrives at the sample register's D pin at 450.0 ps (late derate) through the input buffer,
  an AND2 and six hold buffers, slew 17.0 ps. The capture clock reaches its CLK pin at 116.4 ps (early derate) through
  four buffers, and the setup time is 19.8 ps, so the port needs 353.5 ps.
* View: the table's first entry (clock and data transition both 0 ps, the axes' first points), so nothing is
  interpolated.
* Derates: with every derate removed from both sessions the view reads 312.7 ps and flat timing 326.0 ps (-13.2 ps).
  The derates add 26.9 ps to the view and 27.5 ps to flat timing, so the writer keeps them in its setup and hold
  arcs.
* Wires: with no SPEF, every setup arc of the view equals flat timing to 0.0 ps. With the port nets' parasitics
  alone, or the clock nets' alone, the same. With every net but the clock nets the arc reads -17.0 ps. Flat timing
  with the wires' resistance set to nearly zero does not give the view's figure either.

The error lies in how the writer times the extracted data nets inside the partition. It goes both ways
(``rx_data[103]`` reads +32.8 ps with the derates off), and the writer has no option that changes it.

Top, ``rx_data2[6]`` setup against rx_clk2 at SS (-10.8 ps): the top takes ``rx_dataN`` from its pins straight to
the partition's pins, so the top's arc is its own buffer and wire plus the partition view's arc for ``rx_data[6]``,
which read -13.9 ps. The whole of it came from the partition's view.

Top, ``pay_tag[38]`` clock to output, late, at SS (view 495.2 ps, flat 502.3 ps, -7.1 ps): flat timing launches
from the output pipeline's register at 304.7 ps of clock (root buffer, the three H-tree levels, the slice's delay
and tree buffers), then QN, an inverter, two hold buffers and the output BUFx2 into 5.1 fF. Without derates the same
path takes 478.4 ps, so the view is 16.8 ps longer than the layout's own delays. The writer gives nearly the same
tables with the derates set and without them: at the top every clock-to-output table's first entry agrees within
0.3%, and in the partition's SS view 350 of 436 clock-to-output arcs and every clock tree arc are the same to the
digit and the rest within 0.2%. So the 5% late derate (23.9 ps here) is missing from them, and the sum is 7.1 ps
short. The
value at 5 fF is interpolated between the axis points 0.11 and 11.52 fF. At 20 fF (between 11.52 and 46.08 fF) the
class reads -10.1 ps, so the error does not come from one stretch of the axis.

Top, ``pay_tag[26]`` clock to output, early, at SS (view 422.3 ps, flat 409.9 ps, -12.4 ps): flat timing gives
431.5 ps without derates and 409.9 ps with the early derate. The view's early arc, 9.2 ps shorter than the layout's
own delays, lacks the 21.6 ps of the early derate.

Fix
---

``scripts/views_safe.py`` writes each handed-off view from the writer's view:

* The late and early derates of the constraints (1.05 and 0.95) are put back into every delay arc, late arcs (the
  writer's groups without ``sdf_cond``) times 1.05 and early arcs times 0.95, the clock tree arcs too. Transitions are
  left alone.
* The derated view is measured against flat timing at two points, 0 ps at every input with 5 fF on every output
  (p0), and 40 ps with 20 fF (p1). An arc class (setup, hold, late or early clock to output, by clock) whose worst arc
  reads below +1 ps at either point gets a guard band, the whole picoseconds that bring it to +1 ps, on every arc of
  the class. The view's header lists each class's worst arc and its guard band.

Only one class needed a guard band: the partition's setup against rx_clk at SS, 15 ps (worst -13.9 ps on
``rx_data[187]`` at p0). The top's views are written on the partition's handed-off views and needed none.
``make views`` now fails on any arc of either point that reads below 0 (the bar was 20 ps of optimism), and
``make views-bad`` shows it refusing the writer's own slow view of the partition (114 arcs, among them
``rx_data[176]`` setup, view 340.7 ps, flat 353.8 ps).

Before and after
----------------

Worst class at each corner and point, ps, positive where the view is the safer. "Before" is the view of release 1.0:
the partition's writer view, and the top's written on it (written again here by ``scripts/views_top.tcl`` with the
partition's writer views, which repeats s06's figures). "After" is the handed-off view of this run.

=========  ======  =====  ======================================  ======================================
level      corner  point  before, worst class                     after, worst class
=========  ======  =====  ======================================  ======================================
bmrx_port  SS      p0     -13.9 setup, rx_clk                     +1.1 setup, rx_clk
bmrx_port  SS      p1     -13.3 setup, rx_clk                     +1.7 setup, rx_clk
bmrx_port  TT      p0     +1.0 clock to output max                +2.9 setup, rx_clk
bmrx_port  TT      p1     -3.2 clock to output max                +3.5 setup, rx_clk
bmrx_port  FF      p0     +0.7 clock to output max                +2.0 setup, rx_clk
bmrx_port  FF      p1     -2.2 clock to output max                +2.7 setup, rx_clk
bmrx_top   SS      p0     -12.4 clock to output min               +4.2 setup, rx_clkN
bmrx_top   SS      p1     -10.1 clock to output max               +6.2 setup, rx_clkN
bmrx_top   TT      p0     -12.0 clock to output max               +4.9 setup, rx_clkN
bmrx_top   TT      p1     -13.8 clock to output max               +5.2 clock to output max
bmrx_top   FF      p0     -11.0 clock to output max               +3.0 clock to output max
bmrx_top   FF      p1     -12.3 clock to output max               +2.9 clock to output max
=========  ======  =====  ======================================  ======================================

``make views-summary`` prints every class of both levels, with the writer's view, the derated view, the guard band
and the handed-off view's read-back. Classes that read below 0 before, and what they read after:

=========  ======  =====  ================================  ========  =======
level      corner  point  class                             before    after
=========  ======  =====  ================================  ========  =======
bmrx_port  SS      p0     setup, rx_clk                     -13.9     +1.1
bmrx_port  SS      p1     setup, rx_clk                     -13.3     +1.7
bmrx_port  SS      p1     clock to output max, clk_core     -4.0      +20.3
bmrx_port  TT      p1     clock to output max, clk_core     -3.2      +12.8
bmrx_port  TT      p1     clock to output min, clk_core     -0.9      +12.7
bmrx_port  FF      p1     clock to output max, clk_core     -2.2      +9.3
bmrx_port  FF      p1     clock to output min, clk_core     -1.3      +8.7
bmrx_top   SS      p0     setup, rx_clkN                    -10.8     +4.2
bmrx_top   SS      p0     clock to output max, clk_core     -7.6      +16.1
bmrx_top   SS      p0     clock to output min, clk_core     -12.4     +8.7
bmrx_top   SS      p1     setup, rx_clkN                    -8.8      +6.2
bmrx_top   SS      p1     clock to output max, clk_core     -10.1     +16.5
bmrx_top   SS      p1     clock to output min, clk_core     -9.0      +14.2
bmrx_top   TT      p0     clock to output max, clk_core     -12.0     +5.3
bmrx_top   TT      p0     clock to output min, clk_core     -7.9      +7.9
bmrx_top   TT      p1     clock to output max, clk_core     -13.8     +5.2
bmrx_top   TT      p1     clock to output min, clk_core     -5.2      +12.3
bmrx_top   FF      p0     clock to output max, clk_core     -11.0     +3.0
bmrx_top   FF      p0     clock to output min, clk_core     -4.7      +8.2
bmrx_top   FF      p1     clock to output max, clk_core     -12.3     +2.9
bmrx_top   FF      p1     clock to output min, clk_core     -2.6      +11.4
=========  ======  =====  ================================  ========  =======

The second point found optimism that the first did not show (the partition's clock to output at every corner), which
the derates alone took away. The cost is pessimism: the views now ask up to 73 ps more than the layout on the
partition's clock-to-output arcs at SS, and the guard band adds 15 ps to every rx_clk setup arc of the partition at
SS.

The top's sign-off
------------------

The top's sign-off times each partition through the partition's timing view. In release 1.0 that was the writer's
view. ``make views-boundary`` times the top's worst paths through a partition pin with each set of views (functional
mode, the project's constraints):

===========================================  ================  ==================
paths through a partition pin                writer's views    handed-off views
===========================================  ================  ==================
setup at SS, out of a partition              +113.2            +94.9
setup at SS, into a partition                +113.7            +98.7
hold at FF, out of a partition               +57.8             +52.5
hold at FF, into a partition                 +47.0             +47.0
===========================================  ================  ==================

The top's worst setup (+41.0 ps, a ``ptm_gray0`` bus skew check) and hold (+8.0 ps) lie on paths that touch no
partition arc, so the optimism of the 1.0 views changed none of the top's signed-off figures, and flat timing of the
die (+40.5 ps and +8.0 ps) never depended on them. With the handed-off views in signoff/bmrx_top.toml, the top's
timing check (``signoff run --only slack``) gives +41.029 ps and +8.039 ps, the recorded figures exactly. The top's
flow still builds its layout against the writer's views, which leaves the 1.0 layout as it was.

Not checked
-----------

* The comparison covers two operating points. The views' tables elsewhere carry the writer's own slopes, with the
  same guard band, which was not measured beyond those points.
* The writer's handling of the data nets' parasitics was not traced further than the experiments above.
* The views still cover functional mode only.

Sign-off of release 1.0.1 (run s07)
-----------------------------------

``make -k signoff`` at commit ae1834f on the build of run s06, whose flow stages were all kept (their inputs are
unchanged since 463d030), took 50 minutes beside a CI run. The top's sign-off read the partition's handed-off views.

::

    SIGNOFF PASS bmrx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 373 s
            note: timed by the project's Liberty views as given, not flat: bmrx_port
    PASS  record       20 of 20 items passed, 0 s
    figures: ... setup_slack_ns=0.041029 hold_slack_ns=0.008039 ...
    SIGNOFF PASS bmrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing: PASS
    clock skew and insertion: PASS
    Gray bus skew: PASS
    utilization, channels and SLVT share: PASS
    equiv-top: equal, as expected

Every figure of both levels equals run s06's, and the scan shift, reset, flat timing, clock, Gray bus, floorplan and
equivalence scripts pass, each bad input refused. ``make ci`` passed 8 of 8 targets from a clean checkout of
ae1834f in 48 minutes, beside this run. Its routed DEFs of both levels are byte for byte those of run s06, and
``make -j3 views`` on that checkout's build took 3 minutes and wrote the
same timing views as this run. ``signoff run --release`` on the build of this run then gave SIGNOFF PASS at
``bmrx_port`` (28 checks) and ``bmrx_top`` (30 checks), the recorded figures matched, in 39 minutes for both.
