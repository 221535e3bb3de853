Run v01: hand-off views of both levels and their read-back
==========================================================

``make views VIEWS_BUILD=build/h_views`` on the routed databases of s03 (partition) and s04 (top), at commit f07111b
with the views target added, and with ``VIEWS_CONSTRAINTS`` pointed at a copy of the constraints of that commit,
because the working tree's constraints were being changed at the time. The whole target took 1 minute 56 seconds from
an empty folder at 4 threads. ``make views-bad`` was run after it.

Views
-----

Both levels get the same set of sixteen files. The partition's GDS, abstract and timing views are the ones that its
own flow wrote for the top and are copied. The top's timing views are written one session a corner from the routed
database and its SPEF, on the partition's view of the same corner, from the functional SDC with its driving cells
left out, and the SS session writes the abstract. The top's GDS is merged again from the routed DEF with the SRAMs'
abstracts, since build/bmrx_top/final.gds holds the 16 ``fakeregfile_128x64`` instances as empty cells (the kit ships
no layout for them). The abstract in this GDS is the macro's LEF drawn in, with its 298 pin shapes on the metal and
the pin purpose, and its obstructions on M1 to M4 on the kit's blockage datatype (4), because the M4 obstruction
overlaps the macro's supply pins.

===================  ==========================================  ==========================================
view                 bmrx_port                                   bmrx_top
===================  ==========================================  ==========================================
GDS                  51.3 MB, as signed off                      188.7 MB, 16 SRAM abstracts with 813 shapes
abstract             82.188 x 102.06 um, pins on M5,             736.128 x 153.63 um, pins on M4 and M5,
                     VDD and VSS on M6, blocked M1 to M6          VDD and VSS on M9, blocked M1 to M9
timing views         SS, TT, FF, 1,272 port arcs each             SS, TT, FF, 5,060 port arcs each
netlists             126,620 instances, 689 ports (691 with       810,304 instances, 2,567 ports (2,569 with
                     supplies)                                    supplies)
SPEF                 41.6 MB, as signed off                       88.2 MB, as signed off
===================  ==========================================  ==========================================

The partition's abstract met the hand-off needs as written (pins on their edges, supply pins on the M6 straps,
obstructions over the whole outline up to M6), so flow/bmrx_port/views.tcl was left as it is. Every session that
wrote a top view warned that write_timing_model leaves out exceptions with ``-through`` or ``-to``. The top's only
such exception in functional mode is the false path to ``scan_out``, whose arcs therefore stand in the view.

Read-back
---------

Every view was read back once and compared with another view of the same layout::

    abstract bmrx_port: 82.188 x 102.06 um, 689 signal pins (495 north M5, 194 south M5), supplies VDD, VSS
    abstract bmrx_port: obstructions on M1, M2, M3, M4, M5, M6; 727 pin shapes against 727 in .../bmrx_port.gds
    abstract bmrx_top: 736.128 x 153.63 um, 2567 signal pins (883 north M5, 1552 south M5, 132 west M4), supplies VDD, VSS
    abstract bmrx_top: obstructions on M1, M2, M3, M4, M5, M6, M7, M8, M9; 2655 pin shapes against 2655 in .../bmrx_top.gds
    netlist bmrx_port: 126620 instances in both netlists and the DEF, 689 ports, 691 with VDD and VSS
    netlist bmrx_port: SPEF read onto the netlist, 10 drivers without parasitics, 0 of them with loads
    netlist bmrx_top: 810304 instances in both netlists and the DEF, 2567 ports, 2569 with VDD and VSS
    netlist bmrx_top: SPEF read onto the netlist, 8 drivers without parasitics, 0 of them with loads
    views: 16 views in build/h_views, 10 read-backs passed

All ten read-backs passed. The drivers without parasitics are adder outputs whose nets have no load.

Timing views against flat timing
--------------------------------

Each timing view was read into a session of its own and timed at its ports, with every input and output at zero
delay against every clock and 5 fF on each output. The same was done on the flat netlists and SPEF of the layout at
the same corner (the top with its eight partitions), with the clocks, case analysis and derates of the functional
SDC and none of its exceptions. The figures are the view's setup or hold requirement, or its clock to output, less
the flat one, taken positive where the view is the safer. A negative figure is a view that promises more than the
layout gives. The scan outputs, which are not timed in functional mode, are counted apart.

==================================  ===================  ===================  ===================  ===================
arc class (by clock)                top SS, max / min    top FF, max / min    partition SS         partition FF
==================================  ===================  ===================  ===================  ===================
input setup, clk_core               +48.0 / +21.7        +17.9 / +6.1         +49.0 / +13.0        +22.7 / +7.0
input setup, rx_clk                 +33.6 / -10.0        +15.1 / +3.9         +30.1 / -13.3        +13.8 / +2.5
input setup, clk_fabric             +183.3 / +76.8       +90.1 / +40.3        n/a                  n/a
input hold, clk_core                +38.9 / +13.0        +19.1 / +8.2         +71.5 / +17.3        +30.7 / +8.1
input hold, rx_clk                  +115.8 / +27.4       +52.8 / +14.9        +105.0 / +9.8        +46.8 / +4.4
input hold, clk_fabric              +118.1 / +31.2       +57.2 / +16.8        n/a                  n/a
clock to output max, clk_core       +39.1 / -9.0         +12.8 / -10.1        +58.5 / -0.6         +21.4 / -0.2
clock to output min, clk_core       +33.2 / -9.4         +19.8 / -3.6         +65.1 / +4.7         +29.9 / +1.7
clock to output max, clk_fabric     +181.7 / +68.3       +86.1 / +36.0        n/a                  n/a
clock to output min, clk_fabric     +156.2 / +73.9       +70.9 / +35.8        n/a                  n/a
scan outputs, clock to output       up to +977.4         up to +418.2         +10.1 to +23.0       +4.5 to +10.1
==================================  ===================  ===================  ===================  ===================

The top's rx_clk rows cover rx_clk0 to rx_clk7 (1,544 arcs each for setup and hold). The views ask more than the
layout needs on nearly every arc, by up to 183 ps at SS, and most on the long AHB and scan wires. They promise up to
13.3 ps more than the layout gives on a few sample inputs of the partition (``rx_data[13]`` setup at SS, 366.1 ps in
the view against 379.4 ps flat), which the top inherits (``rx_data0[13]`` to ``rx_data7[13]``, 10.0 ps), and up to
10.1 ps on the clock to output of some payload outputs of the top (``pay_data[19]`` at FF, 273.0 ps against
283.1 ps). The check allows 20 ps of such optimism (the smallest setup uncertainty, that of clk_core), so all six
views pass. At FF, where hold is judged, the top's minimum clock to output is at most 3.6 ps optimistic.

Bad inputs
----------

``make views-bad`` passed, with each check refusing its input: a partition abstract with ``rx_data[0]`` moved 1 um
off the south edge (4 differences, among them "does not reach the outline" and "no pin shape in the layout"), the SS
view with that pin's arcs taken out (its setup and hold "in flat timing, not in the view"), the FF view timed
against SS (604 arcs optimistic, up to 258.2 ps on ``rx_data[30]`` setup), and the netlist with supplies with one
instance left without ``VSS``.

Not checked
-----------

* The top's GDS with the SRAM abstracts had no DRC or LVS run. It differs from the signed-off GDS only in the 16 SRAM
  cells, which were empty there.
* The SRAM has one typical Liberty model, which the top's views use at all three corners under the SDC's derates of
  0.9 and 1.1, so the SRAM arcs of the top's views are estimates.
* The views cover functional mode only. No scan-shift timing view was written.
* The flat sessions leave out every exception, so their figures are not those of the project's flat timing check.
  Where the view writer's pessimism and its optimism of up to 13.3 ps come from was not found.
* A run of the target on the working tree's changed constraints gave the same figures for the views of both levels,
  but those constraints were not final then.
