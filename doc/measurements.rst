Measurements
============

The sign-off command times each level on its own and takes the partition into the top through its Liberty view. The
targets that need both levels at once, and a few that the command does not judge at all, are measured by the
project's own scripts in ``scripts/``. Each is run by a make target of ``flow/common/measure.mk``, names the files
it read, prints its figures, and ends with one line that says PASS or FAIL. A script that cannot run (a missing
file, a report it cannot read, a crash of the timing session, a time-out) prints FAIL with the cause and exits 1.

=======================  ============================  ==============================================================
target                   script                        measures
=======================  ============================  ==============================================================
``measure-timing``       ``measure_timing.py``         setup and hold slack of the whole die, by clock, mode and
                                                       corner
``measure-clocks``       ``measure_clocks.py``         clock skew by domain and insertion delay, flat
``measure-gray``         ``measure_gray.py``           spread and arrival of every Gray bus at its first
                                                       synchronizer stage, flat
``measure-floorplan``    ``measure_floorplan.py``      partition utilization, channels between the partitions and
                                                       the SLVT share of each level
``measure-clocks-port``  ``measure_clocks.py``         the partition's own skew and rx_clk insertion, before the top
                                                       is routed
``measure-gray-port``    ``measure_gray.py``           the partition's elastic buffer pointers, before the top is
                                                       routed
=======================  ============================  ==============================================================

``make measure`` runs the four flat measurements and fails if any of them fails. None of the targets starts the
flow: they read what the flow has written and fail if it is not there.

Limits
------

==================================================  =================================  =====================
figure                                              limit                              corners
==================================================  =================================  =====================
setup and hold slack of every clock and mode        not negative                       SS and FF
skew of rx_clk and of clk_core inside a partition   60 ps                              SS and FF
skew of clk_core over the top and all partitions    120 ps                             SS and FF
rx_clk insertion from the partition pin             380 ps                             SS and FF
clk_core insertion from the top pin                 650 ps                             SS and FF
Gray bus spread at the first synchronizer stage     150 ps                             SS and FF
Gray bus arrival at the first synchronizer stage    600 ps (``max_delay_ns``)          SS and FF
partition utilization                               68%, within 3 points               placed and final DEF
channel between neighbouring partitions             at most 12 um, and no cell in it   top DEF
SLVT share of the cells of each level               at most 32%                        partition and top DEF
==================================================  =================================  =====================

SS is 0.63 V and 100 C, FF the fast corner. Every cell and net carries the 5% derates of ``bmrx_common.sdc``. The
Gray bus arrival limit is read from the locked ``max_delay_ns`` of the top, in ``signoff/bmrx_top.limits.toml``.

Inputs
------

The timing scripts read each level's routed netlist and SPEF, ``final.v`` and ``final.spef`` in its build folder.
Where the flow has not written them, or they are older than the level's ``final.odb``, they are written from that
database into ``build/measure/levels/`` with the kit's extraction rules (``scripts/write_parasitics.tcl``). The kit
has one set of rules, so one SPEF serves both corners.

The libraries are the slow and fast corners of the three threshold flavours of the kit, with the
``fakeregfile_128x64`` view for both corners. The partition's Liberty view is not read: the top's netlist links to the
partition's own netlist, so every partition register is timed as a register of the die.

``measure-floorplan`` reads ``build/bmrx_port/placed.def``, ``build/bmrx_port/final.def`` and
``build/bmrx_top/final.def``, with the kit's LEF, the SRAM's LEF and the partition's LEF. ``MEASURE_PORT_DEFS`` and
``MEASURE_TOP_DEF`` take other DEFs, for example the top's ``placed.def`` before the top is routed.

Timing sessions
---------------

Each timing script writes its settings to a Tcl file and runs ``scripts/measure_load.tcl`` and its own measurement
script in one session of the router's timer (``PNR_RUN`` of ``tools/tools.mk``, at ``MEASURE_THREADS`` threads, 3 by
default). The session defines one scene for each mode and corner, reads the netlists and links the top, reads the
top's SPEF and each partition's SPEF with ``-path u_portN``, and then reads the top's SDC of each mode with
``clock_tree_built`` set, so that the port delays follow the built tree. Clocks are propagated. The router's own
sign-off forecast is not applied, so delays are the libraries' with the SDC's derates. That reading is the closer
one: on the routed partition it gave 38.4 ps of setup slack at SS where the sign-off command gave 51.9 ps and the
forecast 12.5 ps.

In a flat die the top's exceptions that end on partition pins match no path, and the partition's own exceptions are
not in the top's SDC. The session therefore reads the partition's crossing file once below each instance
(``u_port0`` to ``u_port7``): its register names resolve inside the instance, and a crossing that enters at a
partition pin (``ptm_gray`` and ``rx_rst_n``) is bounded from its launch in the top through that pin, at the sum of
the two levels' shares. That sum is the 600 ps of ``max_delay_ns``.

Every net of the die must carry parasitics. A net with no load gets no wire from the router, so the extractor writes
no network for it: the session gives each such net an empty network in the scope of the SPEF that covers it, and lists
the adder outputs that drive no net at all. The timer joins the two halves of a net that crosses a partition pin, but
counts such a net as annotated when either half is read, so the script compares the two files itself: every
partition pin named in the top's SPEF must be a port of the partition's SPEF, and the reverse, for each copy. A
driver without parasitics, or a pin with parasitics on one side only, fails the run (run m03).

Flat timing
~~~~~~~~~~~

``measure_timing.py`` times both modes (``func`` and ``scan_shift``) at both corners. For each path group (one for
each clock, and ``path delay`` for the crossings) it prints the number of endpoints, the worst slack, the total
negative slack and the number of failing endpoints, for setup and for hold. The endpoints of all groups must add up to
the endpoints of the whole die, or the script fails. The five worst endpoints and the worst full path of each scene
are written to ``build/measure/timing/MODE_CORNER.rpt``.

Clock skew and insertion
~~~~~~~~~~~~~~~~~~~~~~~~

``measure_clocks.py`` takes the functional mode at both corners. The sinks of a clock are the clock pins of the
registers that its rising edge triggers, without macros and clock gates. A register is gated if its clock passes a
clock gate: the script follows each gate's output through buffers, inverters and further gates to the register and
macro clock pins behind it, and reports the gated and the free sinks of every domain in rows of their own beside the
row of all sinks. The limits are judged on all sinks of a domain together, so every gated sink counts. A gate that
reaches no register and no macro, or a gated register without an arrival, fails the script, and ``gates.rpt`` lists
each gate with its sinks. ``make measure-clocks-bad`` deletes the 30 registers behind one gate of the partition
(``tests/cases/measure/drop_gate.py``) and must see the script fail. The latency of a sink is taken midway
between its early and late arrival, as the sign-off's own clock figures are. Skew is the latest latency less the
earliest over a set of sinks, and insertion is the latest latency less the arrival at the pin of the level.

==================  ==============================================  ===========================================
clock               sinks                                           insertion from
==================  ==============================================  ===========================================
clk_core            every clk_core register of the top and of the   top pin ``clk_core``
                    eight partitions
clk_core            the registers of one partition                  partition pin ``u_portN/clk_core`` (shown)
rx_clkN             the registers of partition N                    partition pin ``u_portN/rx_clk``
clk_fabric          the registers of the top                        top pin (shown)
==================  ==============================================  ===========================================

With ``--level port`` the partition is timed alone from its own SDC, whose clocks are defined at its pins.

Gray buses
~~~~~~~~~~

``measure_gray.py`` measures every Gray bus from the clock pins of its launching registers to the D pins of its first
synchronizer stage:

* ``ptm_grayN``: ``u_pon_time.g_port[N].gray_q`` in the top through ``u_portN/ptm_gray`` to
  ``u_portN/u_time_sync.u_time_sync.stage1``, 32 bits.
* ``wr_grayN``: ``u_portN/u_elastic_buf.wr_gray`` to ``u_portN/u_elastic_buf.u_wr_sync.stage1``, 4 bits.
* ``rd_grayN``: ``u_portN/u_elastic_buf.rd_gray`` to ``u_portN/u_elastic_buf.u_rd_sync.stage1``, 4 bits.

These are all the Gray buses of the RTL: the PON count and the two pointers of each elastic buffer.

The session bounds each bus with ``set_max_delay -ignore_clock_latency`` and ``set_min_delay -ignore_clock_latency``
on exactly these paths, in place of the crossing exceptions, whose ``set_false_path -hold`` would leave no early
arrival to read. Every bit must have a late and an early path. The arrival is the latest late arrival of the bus, and
the spread is that arrival less the earliest early arrival of any bit, both at the same corner. The spread therefore
holds the derates' difference between late and early as well as the difference between the bits. With
``--level port`` only the partition's two pointers are measured.

For each bus and corner the script names the bit with the earliest early arrival and the bit with the latest late
arrival. With ``--table`` it also writes the results as a reStructuredText table whose title gives the run
(``MEASURE_RUN`` of make) and the commit. ``make measure-gray`` writes it to ``build/measure/gray/gray_skew.rst``, and
the table below is that file.

The report and the bus skew checks of the constraints (Specification, Bus skew) measure slightly different things.
The report starts at the launching clock pins, so it leaves out the clock skew between the launching registers, and
it counts a bit's own difference between late and early. The data checks take the skew between the launches, less
the common part of their clock paths, and compare each bit only with the others. The report ends on the synchronizer
D pins, the data checks one gate earlier.

Run s16, the release run, measured the routed levels of its clean build of commit 2186c37 (``make measure
MEASURE_RUN=s16`` in its checkout at commit 117fc7c, whose changes after 2186c37 touch the measurement scripts only,
wrote the table). Every bus passes at both corners. The widest spread and the latest arrival are both ``ptm_gray7``
at SS, 60.0 ps (bits 9 and 5) and 173.2 ps (bit 5). The eight partitions give the same pointer figures because they
share one layout. The limits are 150 ps of spread and 600 ps of arrival. Release 2.0's run s14 had 52.2 ps and
173.4 ps.

.. table:: Gray bus skew at the first synchronizer stage, run s16, commit 117fc7c

   =========  ======  ====  =============  ===========  ======  ======
   bus        corner  bits  earliest, bit  latest, bit  spread  result
   =========  ======  ====  =============  ===========  ======  ======
   ptm_gray0  SS      32    116.3, 21      155.6, 1     39.3    pass
   ptm_gray0  FF      32    61.2, 21       81.4, 1      20.2    pass
   wr_gray0   SS      4     89.9, 3        115.8, 0     25.9    pass
   wr_gray0   FF      4     43.9, 3        53.2, 0      9.3     pass
   rd_gray0   SS      4     110.9, 2       143.9, 0     33.0    pass
   rd_gray0   FF      4     54.0, 2        67.4, 0      13.4    pass
   ptm_gray1  SS      32    108.4, 30      130.8, 31    22.4    pass
   ptm_gray1  FF      32    56.6, 14       67.3, 31     10.6    pass
   wr_gray1   SS      4     89.9, 3        115.8, 0     25.9    pass
   wr_gray1   FF      4     43.9, 3        53.2, 0      9.3     pass
   rd_gray1   SS      4     110.9, 2       143.9, 0     33.0    pass
   rd_gray1   FF      4     54.0, 2        67.4, 0      13.4    pass
   ptm_gray2  SS      32    109.7, 27      141.7, 12    32.0    pass
   ptm_gray2  FF      32    57.5, 27       71.1, 12     13.6    pass
   wr_gray2   SS      4     89.9, 3        115.8, 0     25.9    pass
   wr_gray2   FF      4     43.9, 3        53.2, 0      9.3     pass
   rd_gray2   SS      4     110.9, 2       143.9, 0     33.0    pass
   rd_gray2   FF      4     54.0, 2        67.4, 0      13.4    pass
   ptm_gray3  SS      32    110.4, 29      134.3, 5     23.9    pass
   ptm_gray3  FF      32    57.7, 29       68.6, 5      10.9    pass
   wr_gray3   SS      4     89.9, 3        115.8, 0     25.9    pass
   wr_gray3   FF      4     43.9, 3        53.2, 0      9.3     pass
   rd_gray3   SS      4     110.9, 2       143.9, 0     33.0    pass
   rd_gray3   FF      4     54.0, 2        67.4, 0      13.4    pass
   ptm_gray4  SS      32    110.4, 28      132.3, 14    21.8    pass
   ptm_gray4  FF      32    57.9, 28       67.6, 0      9.7     pass
   wr_gray4   SS      4     89.9, 3        115.8, 0     25.9    pass
   wr_gray4   FF      4     43.9, 3        53.2, 0      9.3     pass
   rd_gray4   SS      4     110.9, 2       143.9, 0     33.0    pass
   rd_gray4   FF      4     54.0, 2        67.4, 0      13.4    pass
   ptm_gray5  SS      32    109.4, 17      130.9, 14    21.5    pass
   ptm_gray5  FF      32    57.3, 17       67.1, 14     9.8     pass
   wr_gray5   SS      4     89.9, 3        115.8, 0     25.9    pass
   wr_gray5   FF      4     43.9, 3        53.2, 0      9.3     pass
   rd_gray5   SS      4     110.9, 2       143.9, 0     33.0    pass
   rd_gray5   FF      4     54.0, 2        67.4, 0      13.4    pass
   ptm_gray6  SS      32    109.9, 17      132.8, 8     22.9    pass
   ptm_gray6  FF      32    57.6, 18       67.7, 8      10.1    pass
   wr_gray6   SS      4     89.9, 3        115.8, 0     25.9    pass
   wr_gray6   FF      4     43.9, 3        53.2, 0      9.3     pass
   rd_gray6   SS      4     110.9, 2       143.9, 0     33.0    pass
   rd_gray6   FF      4     54.0, 2        67.4, 0      13.4    pass
   ptm_gray7  SS      32    113.2, 9       173.2, 5     60.0    pass
   ptm_gray7  FF      32    59.1, 9        87.3, 5      28.2    pass
   wr_gray7   SS      4     89.9, 3        115.8, 0     25.9    pass
   wr_gray7   FF      4     43.9, 3        53.2, 0      9.3     pass
   rd_gray7   SS      4     110.9, 2       143.9, 0     33.0    pass
   rd_gray7   FF      4     54.0, 2        67.4, 0      13.4    pass
   =========  ======  ====  =============  ===========  ======  ======

That the burst stamps of all ports agree within one count is checked by the testbench (``+test=time``), not by
these scripts.

Utilization, channels and SLVT share
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``measure_floorplan.py`` reads the COMPONENTS and ROW statements of the DEFs. Fillers, decaps and taps are not
counted as cells. Utilization is the area of the cells and taps over the area of the rows. A channel is the gap
between the east edge of one partition and the west edge of the next, over the height of the row of partitions, and
must hold no cell. The SLVT share is the number of cells whose name ends in ``_SL`` over all cells of the level,
partitions and SRAMs left out at the top.

Failing cases
-------------

``make measure-bad`` shows that each script refuses a bad input. The timing cases use a stand-in top
(``tests/cases/measure/stand_in.py``) that instantiates the routed partition eight times, wires its pins straight to
pins of its own, and has the 256 Gray registers of the real top under their real names. Its SPEF annotates only
``clk_core``, and its SDC (``tests/cases/measure/stand_in.func.sdc``, ``stand_in.scan_shift.sdc``) defines clk_core
and rx_clk0 to rx_clk7 as the top's does and reads ``bmrx_common.sdc``.

=========================  ==========================================================================================
target                     bad input and the line it must fail on
=========================  ==========================================================================================
``measure-timing-bad``     the stand-in with clk_core at 350 ps (``fast_core.func.sdc``), refused for setup of
                           clk_core in ``func`` at SS; and the routed die with two nets taken out of the top's SPEF
                           (``drop_net.py``), refused for one driver without parasitics and one partition pin with
                           parasitics on one side only
``measure-clocks-bad``     the stand-in with eight buffers before the clk_core pin of ``u_port5``, refused for the
                           clk_core skew of the whole die at SS
``measure-gray-bad``       the stand-in with twelve buffers on bit 7 of ``ptm_gray2``, refused for the spread of
                           ``ptm_gray2`` at SS with bit 7 named as the latest
``measure-floorplan-bad``  the partition's placed DEF with every cell in its SLVT flavour, and the top's placed DEF
                           with ``u_port7`` moved 10 um east (``tests/cases/measure/bad_floorplan.py``), refused for
                           the SLVT share and for the channel west of ``u_port7``
=========================  ==========================================================================================

A missing level fails every flat script at once, naming the file that is missing.

Limitations
-----------

* The scripts run in the router's timer only. OpenSTA 3.1.0 (``sta``) stopped with a segmentation fault when it read
  the SDC after the scenes had been defined, so it does not stand in.
