t04: the top's power grid
=========================

Input: the top's back end at commit f363730 with a new grid plan in flow/bmrx_top/pdn.tcl, rebuilt by ``make
route-top``, with the static drop read by ``signoff run signoff/bmrx_top.toml --only ir`` (sign-off 1.6d).

The drop map of the old grid (from the check's ir/NET.voltage.csv, binned in 20 x 5 um cells) showed two causes:

* 10 to 20 mV across the whole strip: M7 carried current for up to 25 um between M8 straps, and M8 for up to 25 um
  between M9 straps, since each rail had M8 and M9 straps only at its bumps (50 um).
* 35 mV on VSS and 25 mV on VDD in the west column at y 62 um, where the AHB unit's port buffers and 15 leaf
  buffers of its clk_core tree (about 270 uW in two rows) hang on rails fed by one M5 strap of each rail.

Changes: each rail gets 1.6 um M8 and M9 straps every 16.7 um (a third of the bump pitch), the bumps still on every
third; the west column gets M5 straps of each rail every 3.6 um.

===========================================  =============================  =============================
reading                                      old grid                       new grid
===========================================  =============================  =============================
drop, partitions' power left out             VDD 4.03%, VSS 5.54%           VDD 2.23%, VSS 2.44%
drop, partitions at 10.1 mW each             not read                       VDD 2.37%, VSS 2.63% (over)
worst setup at global route, SS              -6.8 ps                        -7.2 ps
router violations                            0                              0
===========================================  =============================  =============================

The check adds the partitions' power only when the partition's own whole run is in build/signoff; without it
they count 0 W, which is how the old figures (also in t03) were read. With them the worst VSS point, 16.5 mV, is at
(633.5, 118.3) um: the strip's rails end at the halo of an SRAM's pin side, up to 10 um from the last M5 strap,
with a leaf buffer at the open end. Two further tries were not kept: M5 strap pairs just outside each SRAM's open
side, together with a mesh every 10 um, ended global route at -34.8 ps (AHB column paths from slice 0), and the
finer mesh alone at -150.8 ps; both above the -10 ps gate. The item stays open in signoff/pending. The whole
sign-off of the top was not repeated on this grid in this run; drc and lvs on the new straps have not been read.
