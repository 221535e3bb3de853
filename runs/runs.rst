Runs
====

Each row is one run of the flow at full size. Slack is at the SS corner with 5% derates and the SDC's uncertainties,
worst over the level's clocks (ideal clocks before the tree); after routing they are the flow's own figures, which
carry the router's sign-off forecast (coupling and a late-data factor, so they read lower than sign-off's), and hold
is the worst at SS or FF. Area is standard-cell area with taps.

======  ==========  ==========  ============  =============  ===========  ========  =========  ==========  =====================
run     level       commit      stage         WNS (ps)       TNS (ps)     hold      overflow   DRC         area (um2)
======  ==========  ==========  ============  =============  ===========  ========  =========  ==========  =====================
p01     bmrx_port   (6 taps)    placement     +20.0 (core)   0            n/a       0 (trial)  n/a         6,073 synth, TAPS 6
p02     bmrx_port   69c299e     placement     +78.1 (core)   0            n/a       n/a        n/a         5,458 placed, TAPS 4
t01     bmrx_top    468d1d0     placement     -301.2 (core)  -16,100      n/a       0 (trial)  n/a         9,073 synth with SRAMs
p03     bmrx_port   fa93095     routed        +51.9          0            +9.2      0          0           5,571 cells, 70.2% util
p04     bmrx_port   09e40e9     routed        +28.4          0            +6.1      0          0           5,634 cells, 70.9% util
t02     bmrx_top    09e40e9     routed        +25.8          0            +2.6      0          0           60,846 cells
s01     bmrx_port   34d5462     signoff       +78.5          0            +9.4      0          0           22 checks pass, 5 fail
s02     bmrx_top    0468910     signoff       +87.7          0            pass      0          0           16 pass, 10 fail or error
m01     both        e681a21     measured      flat, see rec  0            -79.2     n/a        n/a         own scripts on p04, t02
t03     bmrx_top    67718a6     routed        +87.9          0            +8.0      0          0           62,443 cells
s03     bmrx_port   b7dbd10     signoff       +67.1          0            +7.2      0          0           SIGNOFF PASS, 26 checks
t04     bmrx_top    f363730+    routed, ir    -7.2 (GR)      0            +18.2     0          0           IR 2.37% / 2.63%, grid
t05     bmrx_top    7583a9b     routed, ir    +39.6          0            +0.2      0          0           IR 1.84% / 2.28%, rail ends
m02     both        7583a9b+    measured      +75.4 flat     0            +7.1      n/a        n/a         own scripts on s03, t05
s04     bmrx_top    016f2e2     signoff       +74.5          0            +7.8      0          0           28 pass, mutants open (tool)
v01     both        f07111b+    views         n/a            n/a          n/a       n/a        n/a         16 views, 10 read-backs pass
m03     both        f07111b+    measured      +75.4 flat     0            +7.1      n/a        n/a         every net annotated
m04     both        64cc68c+    measured      +39.8 (top)    0            n/a       n/a        n/a         skew bounds, Gray report
s05     both        e836834     global route  -33.4 (GR)     -755.0       n/a       0          n/a         partition passes, record open
s06     bmrx_port   463d030     signoff       +70.9          0            +8.2      0          0           SIGNOFF PASS, 27 checks
s06     bmrx_top    463d030     signoff       +41.0          0            +8.0      0          0           SIGNOFF PASS, 29 checks
v02     both        3b12b1e     views         n/a            n/a          n/a       n/a        n/a         views never optimistic
s07     bmrx_port   ae1834f     signoff       +70.9          0            +8.2      0          0           SIGNOFF PASS, 28 checks
s07     bmrx_top    ae1834f     signoff       +41.0          0            +8.0      0          0           SIGNOFF PASS, 30 checks
e01     top ECO     9a3f027     ECO routed    -2.0           -5.0         +2.9      0          0           54 cells added, 167 nets
s08     bmrx_port   50d6a52     signoff       +70.9          0            +8.2      0          0           SIGNOFF PASS, 27 checks
s08     top ECO     50d6a52     signoff       +41.0          0            +8.0      0          0           PASS, bench on 1.0 vectors
v03     top ECO     f3b9e0e     views         n/a            n/a          n/a       n/a        n/a         same arcs as 1.0, 2.9 ps
s09     bmrx_port   5ed5e6e     release       +70.9          0            +8.2      0          0           SIGNOFF PASS, 28 checks
s09     top ECO     5ed5e6e     release       +41.0          0            +8.0      0          0           SIGNOFF PASS, 31 checks
g02     bmrx_port   00a45e1     routed        +36.0          0            +7.5      0          0           97 gates, 71.8% util
g05     bmrx_top    00a45e1     routed        +28.8          0            +0.0      0          0           110 gates, GR -31.6
w01     bmrx_port   00a45e1     power         n/a            n/a          n/a       n/a        n/a         8.53 mW (10.14 at 1.1)
s10     bmrx_port   0ea8fcb     signoff       +92.2          0            +8.8      0          0           OPEN, power goal
s10     bmrx_top    0ea8fcb     signoff       +66.7          0            +5.8      0          0           FAIL ir, clocks; power
v04     both        0ea8fcb     views         n/a            n/a          n/a       n/a        n/a         16 views, 10 read-backs
s11a    bmrx_top    (trial)     routed        +30.3          0            +4.4      0          0           own PON count leaf; drop 2.25%
p2      bmrx_port   (trial)     power         n/a            n/a          n/a       n/a        n/a         8.21 mW, recovery SLVT to LVT
s12b    bmrx_top    (trial)     routed        +17.8          0            +17.9     0          0           hold cells kept for hold at GR
p7      bmrx_port   (trial)     power         n/a            n/a          n/a       n/a        n/a         8.12 mW, recovery LVT to RVT too
p7      bmrx_top    (trial)     routed        +20.7          0            +2.6      0          0           61,145 cells, GR -10.4
s11     bmrx_port   3927eb7     signoff       +102.2         0            +8.7      0          0           OPEN, power goal
s11     bmrx_top    3927eb7     signoff       +78.7          0            +7.5      0          0           OPEN, power goal
v05     both        3927eb7     views         n/a            n/a          n/a       n/a        n/a         16 views, 10 read-backs
b00     bmrx_top    f2971ec     power         n/a            n/a          n/a       n/a        n/a         s11 rebuilt: top cells 26.7 mW
p8      bmrx_port   (trial)     power         +69.3 (s/o)    0            +6.0      0          0           7.94 mW, LVT receive tree
g1      bmrx_top    (trial)     global route  -56.3 (GR)     n/a          -71.9     0          n/a         new RTL; 120 ps skew at GR
g3      bmrx_top    (trial)     global route  -133.3 (GR)    n/a          n/a       0          n/a         write-back gate enable late
g6      bmrx_top    (trial)     global route  -66.0 (GR)     n/a          0.0       0          n/a         Gray check behind HB1xp67
g7      bmrx_top    (trial)     routed        +22.3          0            +0.4      0          0           HB kept; s/o +76.2, 107.83 mW
g8      bmrx_top    (trial)     routed        -4.5           -4.5         +0.1      0          0           with p8; s/o +57.7, 106.1 mW
s12     bmrx_port   5b1de84     signoff       +69.3          0            +6.0      0          0           SIGNOFF PASS, 27 checks
s12     bmrx_top    5b1de84     signoff       +57.7          0            +5.1      0          0           SIGNOFF PASS, 29 checks
v06     both        5b1de84     views         n/a            n/a          n/a       n/a        n/a         16 views, 10 read-backs
s13     bmrx_port   b3f7032     routed        +20.6          0            +5.8      0          0           39,905 cells, 70.4% util
s13     bmrx_top    b3f7032     routed        +21.1          0            +1.1      0          0           66,269 cells, GR -35.3
s14     bmrx_port   e969191     release       +92.0          0            +5.4      0          0           SIGNOFF PASS, 28 checks
s14     bmrx_top    e969191     release       +70.7          0            +7.3      0          0           SIGNOFF PASS, 30 checks
v07     both        e969191     views         n/a            n/a          n/a       n/a        n/a         16 views, 10 read-backs
m05     both        3dcb08a     measured      n/a            n/a          +1.1      n/a        n/a         flow's shift timing at the top
b04     bmrx_top    f778d4c     bench         n/a            n/a          n/a       n/a        n/a         mutants 28/30, 16/20
b05     bmrx_port   436ee1f+    bench         n/a            n/a          n/a       n/a        n/a         partition tb, bound 10: 29/30, 19/20
b06     bmrx_port   436ee1f+    gatesim       n/a            n/a          n/a       n/a        n/a         24 of 24, bound 10
b07     bmrx_port   436ee1f+    power         n/a            n/a          n/a       n/a        n/a         8.0707 mW on the replay
s15     bmrx_port   423d7c9     release       +92.0          0            +5.4      0          0           FAIL: the listed miss only
s15     bmrx_top    423d7c9     release       +70.7          0            +7.3      0          0           FAIL: levels only
v08     both        423d7c9     views         n/a            n/a          n/a       n/a        n/a         16 views, equal to v07's
t06     bmrx_top    819d55b+    routed        +3.4           0            +0.1      0          0           statistics flags: 45.07 mW top
l01     both        b44ae00     routed        +17.0          0            +1.4      0          0           sign-off top 43.37 mW
b08     both        2843a51     bench         n/a            n/a          n/a       n/a        n/a         mutants 28/30, 15/20; 29/30, 19/20
l02     both        ae31454     routed        +16.3          0            +2.9      0          0           sign-off top 42.81 mW
s16     bmrx_port   2186c37     release       +83.4          0            +8.7      0          0           SIGNOFF PASS, 28 checks
s16     bmrx_top    2186c37     release       +75.0          0            +8.5      0          0           SIGNOFF PASS, 30 checks
v09     both        2186c37     views         n/a            n/a          n/a       n/a        n/a         16 views, 6,352 arcs safe
======  ==========  ==========  ============  =============  ===========  ========  =========  ==========  =====================

Records: p02_taps.rst, t01_top_placement.rst, p03_port_routed.rst, t02_top_routed.rst, s01_s02_signoff.rst, m01_measure.rst, t03_top_fixes.rst, s03_port_pass.rst, t04_top_grid.rst, t05_rail_ends.rst, m02_measure.rst, s04_top.rst, v01_views.rst, m03_flat_annotation.rst, m04_gray_skew.rst, s06_release.rst, v02_views_safe.rst (with s07), s08_s09_release_1_1.rst (with e01 and v03), s10_release_2_0_gating.rst (with g01 to g10, w01, w02, v04), s11_release_2_0_power.rst (with s11a to s12b, p2 to p7, px1, w03, v05), s12_release_2_0_goals.rst (with b00 to b03, p8, g1 to g8, v06; g1 to g8 are not s10's g01 to g10), s14_release_2_0.rst (with s13 and v07), s15_release_2_0_1.rst (with m05, b04 to b07 and v08), s16_release_2_1.rst (with t06, l01, l02, b08 and v09).
