Runs
====

Each row is one run of the flow at full size. Slack is at the SS corner with 5% derates and the SDC's uncertainties,
worst over the level's clocks (ideal clocks before the tree). Area is standard-cell area with taps.

======  ==========  ==========  ============  =============  ===========  ========  =========  ==========  =====================
run     level       commit      stage         WNS (ps)       TNS (ps)     hold      overflow   DRC         area (um2)
======  ==========  ==========  ============  =============  ===========  ========  =========  ==========  =====================
p01     bmrx_port   (6 taps)    placement     +20.0 (core)   0            n/a       0 (trial)  n/a         6,073 synth, TAPS 6
p02     bmrx_port   69c299e     placement     +78.1 (core)   0            n/a       n/a        n/a         5,458 placed, TAPS 4
t01     bmrx_top    468d1d0     placement     -301.2 (core)  -16,100      n/a       0 (trial)  n/a         9,073 synth with SRAMs
p03     bmrx_port   fa93095     routed        +51.9          0            +9.2      0          0           5,571 cells, 70.2% util
======  ==========  ==========  ============  =============  ===========  ========  =========  ==========  =====================

Records: p02_taps.rst, t01_top_placement.rst, p03_port_routed.rst.
