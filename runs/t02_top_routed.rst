Run t02: the top routed
=======================

The top was taken through its clock tree, repair, routing, fill and GDS with the partition's views from its routed
database (run p04). clk_core runs as an H-tree of three branching levels from the pin at the north edge centre, with a
leaf for each partition pin and a tap for each slice. Each partition leaf is delayed until the partition's pin arrival
plus its view's internal latency matches its slice.

The first routed attempt missed hold on all 1,536 ``rx_data`` inputs by about 68 ps at every corner. The top has no
rx_clk register, so its input budget counts from the pin, while the partition's budget counted from the mean arrival
of its own tree (160 ps at SS). The partition's sample budget now counts from its rx_clk pin, so the partition's hold
repair covers its own tree latency (about 950 delay cells), and the paths passed.

======================================  ===========  ===========
figure (flow's own timing)              SS           FF
======================================  ===========  ===========
setup WNS clk_core                      +25.8 ps     +224.8 ps
hold WNS clk_core                       +16.1 ps     +2.6 ps
hold WNS rx_data into the partitions    +122.5 ps    +32.4 ps
setup WNS clk_fabric                    +175.3 ps    +726.7 ps
clk_core insertion (with partitions)    342.9 ps     240.2 ps
clk_core skew across the hierarchy      27.9 ps      29.6 ps
======================================  ===========  ===========

Global route ended with no overflow and the router with no violations or wiring faults. The top holds 60,846 cells,
19.6% of them SLVT. Two earlier problems were fixed in the stage scripts: the R0 SRAMs' pin columns sit on one M5 track,
which left 2,646 violations until M5 was blocked over them at global route, and slew repair on global routes added
12,000 buffers against crosstalk, which no limit asks for, until it was run once after the tree only.

The flow reads clock latency about half again higher than the sign-off does. The whole sign-off of this database is
recorded separately.
