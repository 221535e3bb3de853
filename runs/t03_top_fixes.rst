Run t03: the top's sign-off failures of s02
===========================================

Three faults of the top's back end were behind most of s02's failures.

* The H-tree named each buffer and its output net alike, so the written netlist could not be read back. The nets are
  now named ``<buffer>_clock``, and the final stage stops if any net or port shares an instance's name.
* The placement repair built the scan_en tree by fanout alone, because the timer sees no slew on a net under case
  analysis, and left branches up to 480 um long (1.12 ns of slew at 50 SE pins). The repair stage now removes that
  tree, lifts the case analysis, rebuilds the tree from the true slews (341 buffers) and keeps it.
* No port had a buffer. Four rows now run under the partitions, which moved up one 2.16 um step (die 736.1 x
  153.6 um), and every port but the receive clocks gets a BUFx2 within 1.34 um of its pin.

==================================  ======================  ==========================
check (sign-off, --only run)        s02                     t03
==================================  ======================  ==========================
structure                           error                   8 unread AHB inputs, since listed
rtl, parasitics, power              error or fail           pass (power 53.97 mW)
electrical                          fail                    pass, worst SE slew 0.146 ns
slack                               pass, +71.2 / +20.7 ps  pass, +87.9 / +21.1 ps (SS)
clocks                              pass                    pass
ir                                  error                   fail: VDD 4.03%, VSS 5.54%
==================================  ======================  ==========================

The IR drop was already over the top's 2.5% before these changes (3.12% and 4.67% when the old layout was rebuilt and
checked alone). The worst points are in the west column, where one M5 strap feeds each row under the AHB unit, and VDD
is over the limit across the middle of the strip. Two quick tries, half the rail-strap pitch and an extra strap pair
over the trunk band, cost 479 ps of setup at global route or missed the route gate, so the grid needs a proper plan and
the item stays open. Cells rose from 60,846 to 62,443 and SLVT from 19.6% to 23.1%; the worst setup at global route is
-6.8 ps against the -10 ps gate.
