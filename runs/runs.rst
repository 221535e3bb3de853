Runs
====

Each row is one run of the flow at full size. Slack is at the SS corner with 5% derates and the SDC's uncertainties,
worst over the level's clocks (ideal clocks before the tree). Area is standard-cell area with taps.

======  ==========  ==========  ============  =============  ===========  ========  =========  ==========  =====================
run     level       commit      stage         WNS (ps)       TNS (ps)     hold      overflow   DRC         area (um2)
======  ==========  ==========  ============  =============  ===========  ========  =========  ==========  =====================
p01     bmrx_port   (6 taps)    placement     +20.0 (core)   0            n/a       0 (trial)  n/a         6,073 synth, TAPS 6
p02     bmrx_port   69c299e     placement     +78.1 (core)   0            n/a       n/a        n/a         5,458 placed, TAPS 4
======  ==========  ==========  ============  =============  ===========  ========  =========  ==========  =====================

Records: p02_taps.rst.
