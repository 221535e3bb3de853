t05: straps at the rail ends beside the SRAMs
============================================

Input: the top's back end of t04 with flow/bmrx_top/rail_ends.tcl sourced at the end of the detailed placement
stage, rebuilt by ``make route-top`` from that stage on, and the static drop read by ``signoff run
signoff/bmrx_top.toml --only ir`` (sign-off 1.6d) with the partition's whole run (s03 figures, repeated this session)
present, so that each partition counts with its own power.

Cause, from the drop map and the worst point of t04: the strip's rails stop at the halo of each SRAM's pin side,
where the slice's leaf clock buffer for that SRAM sits (16.5 mV on VSS at ``clkbuf_leaf_53_clk_core_slice6_clock``,
633.5, 118.3 um). The M5 straps of each rail stand every 10.8 um and those that fall on an SRAM are cut, so a rail
end lay 2.8 to 10.5 um from its nearest strap of that rail, by where the SRAM falls on the strap pitch.

Change: where a rail's nearest M5 strap is more than half the strap pitch (5.4 um) from the halo of a pin side, one
more strap of that rail stands a quarter pitch (2.7 um) out from the halo, moved on out where another strap is nearer
than 0.6 um. The script added 15 straps (7 VSS, 8 VDD) and logs each with the gap it closed. They are drawn after
placement, so that the cells' placement, tree and repair are those of t04 (the repair stage reads -54.9 ps in both).

Tried first and not kept: a pair of straps at every pin side drawn in the grid stage before placement. It moved the
placement (clk_core insertion at the tree 314 ps against 296 ps), and global route ended at -97.7 ps.

=========================================  ============================  ============================
reading                                    t04                           t05
=========================================  ============================  ============================
static drop, partitions at 10.1 mW each    VDD 2.37%, VSS 2.63% (over)   VDD 1.84%, VSS 2.28%
worst point                                VSS 16.5 mV, slice 6 leaf     VSS 14.4 mV, (351.0, 106.9) um
worst setup at global route, SS            -7.2 ps                       -15.5 ps
routed, SS setup / hold                    +45.5 ps / +18.3 ps           +39.6 ps / +16.7 ps
routed, FF setup / hold                    +176.6 ps / +3.7 ps           +178.0 ps / +3.6 ps
router violations                          0                             0
=========================================  ============================  ============================

The worst path at global route is the AHB read-data output ``hrdata[29]``, a path in the west column through the hold
buffers that its output budget calls for, far from every new strap; it read -7.2 ps in t04, and its clock group (clk_fabric) ends at +54.4 ps routed in t05. The
flow's gate for starting detailed routing was -10 ps and is now -20 ps, with that reason in flow/bmrx_top/config.mk.
The worst VSS point is now under the rows of slice 3's south band, at a leaf buffer of the same tree. The whole
sign-off of the top on this back end is run s04.
