Aracaju-BMRX specification
==========================

Aracaju-BMRX is the upstream burst-mode receive equalizer of an eight-port 50G-PON OLT, built in the ASAP7 kit.
Each PON port has its own partition, ``bmrx_port``, which turns 32 six-bit samples per receive cycle into one equalized
32-bit word per receive cycle. The top level, ``bmrx_top``, places eight copies of the partition (``u_port0`` to
``u_port7``) in one row and holds the context memory (16 ``fakeregfile_128x64`` macros), the grant sequencer, the
output pipelines, the PON time counter and the AHB-Lite registers.

This document is the specification. Port and register tables are in the interface description, and what the chip must
provide is in the integration notes. Numbers that verification needs are given here once.

Notation
--------

Samples are 6-bit two's complement numbers, -32 to 31. Sample ``x(n)`` is the n-th sample of a port since its receive
reset, and sample ``n`` belongs to word ``w = n div 32`` at lane ``j = n mod 32``. In ``rx_data``, lane ``j`` occupies
bits ``6j+5`` to ``6j``, and lane 0 is the earliest in time. Output bit ``j`` of a word belongs to lane ``j``.

``s(v)`` is +1 when ``v >= 0`` and -1 otherwise. ``sat_N(v)`` clamps ``v`` to the range of an N-bit signed number. Samples before word 0 of a port (after its receive
reset) read as 0.
Division by a power of two is an arithmetic right shift (rounds toward minus infinity).

Burst format
------------

An upstream burst at the sample pins is a guard, a preamble, a delimiter and a payload, one bit per sample:

* The guard is at least 64 bit times of silence, in which the samples are 0.
* The preamble is at least 16 words of a training pattern with transitions at every spacing (the testbench uses a
  PRBS-7 sequence). The engines acquire on it. A purely alternating pattern would show the engines, which take one
  sample a word at an even lane, the same input vector every time, so the taps would not converge.
* The delimiter is the 32-bit pattern ``DELIM`` of the configuration, bit 0 first. Its default is ``0xB2C50FA1``.
* The payload is ``len`` words of 32 bits, ``len`` being the grant's length. It starts on the bit after the
  delimiter, which can be any lane.

A bit of value 1 is sent as a positive sample and a 0 as a negative sample. Bursts of one port follow each other at the
guard time, so the preamble of the next burst arrives two words after the last payload bit of the previous one.

Data path of the partition
--------------------------

Interpolator
~~~~~~~~~~~~

The four-step interpolator forms, for a phase ``p`` from 0 to 3::

    xi_p(n) = ((4 - p) * x(n) + p * x(n+1)) / 4

The result lies in -32 to 31.

Equalizer
~~~~~~~~~

A state is a set of ``TAPS`` coefficients ``c(0)`` to ``c(TAPS-1)`` (6-bit signed), a gain ``g`` (6-bit unsigned) and a
phase ``p`` (2-bit). ``TAPS`` is the sizing parameter, from 3 to 7. This build uses 4, which gives about 36,000 cells a partition at the
first synthesis (6 gave 47,900 and 3 gave 30,700). Tap 0 is the pre-cursor and
tap 1 the main cursor::

    y(n) = sum over k of c(k) * xi_p(n + 1 - k)

``y`` is a 14-bit signed number. The payload equalizer (``port_ffe``) applies the state loaded at the last boundary to
every sample. It does not adapt.

The cold state has ``c(1) = 16``, all other taps 0, ``g = 16`` and ``p = 0``. The payload equalizer starts from the
cold state after reset.

Slicer and tags
~~~~~~~~~~~~~~~

The output bit of sample ``n`` is 1 when ``y(n) >= 0`` and 0 otherwise, so silence gives words of all ones. Every word
carries a 7-bit tag: the word kind in bits 6:5 and the boundary offset in bits 4:0.

==========  ======  ==================================================  ===============
kind        value   word                                                offset field
==========  ======  ==================================================  ===============
idle        0       outside every burst window                          0
preamble    1       in acquisition (window open, boundary not found)    0
payload     2       later word of a payload                             boundary offset
first       3       the word that holds the boundary                    boundary offset
==========  ======  ==================================================  ===============

Output words keep the lane alignment of the input words: the first payload bit sits at lane ``o`` of the first
payload word, ``o`` being the boundary offset. With ``o = 0`` the payload occupies words ``w`` to ``w+len-1``;
otherwise it occupies words ``w`` to ``w+len``, and only lanes 0 to ``o-1`` of the last of them are payload. Every
word of that range is tagged first or payload.

Delimiter correlator
~~~~~~~~~~~~~~~~~~~~

The hard decision of a sample is ``h(n) = 1`` when ``x(n) >= 0``. For word ``w`` and each offset ``o`` from 0 to 31
the correlator compares ``DELIM`` bit ``i`` with ``h(32(w-1) + o + i)`` for ``i`` from 0 to 31, so a delimiter that
ends at lane ``o-1`` of word ``w`` (or at lane 31 of word ``w-1`` for ``o = 0``) is found at offset ``o``. Offset ``o``
hits when the number of mismatches is at most ``DELIM_THR``. A hit counts only in a word in acquisition other than
its first, because every offset of the first word compares samples from the word before the window. The boundary is
the lowest offset that hits, and each lane's select is the prefix OR of the hit vector: lanes at or above the boundary
use the new state and lanes below it the old one.

Acquisition engines
~~~~~~~~~~~~~~~~~~~

Engine A starts each burst from the seed (the ONU's stored context) when the seed holds a state (Seed freshness), and
from the cold state otherwise. Engine B always starts from the cold state. Each engine also holds a lock flag, a run
counter (4 bits), a phase accumulator (3-bit signed) and an acquisition counter (8 bits), all cleared at the start of a
burst.

An engine uses one decimated sample a word, the one at lane 0, ``n = 32v`` for word ``v``. With its own phase ``p`` it
forms ``xe(i) = xi_p(32v + i)`` for ``i`` from ``2 - TAPS`` to 1. The word is gated, and changes nothing, when
``|xe(0)| < SIG_THR``. A gated-in word gives these directions:

* Output and error: ``ye = sum over k of c(k) * xe(1-k)``, target ``t = 16 g``, and
  ``e = ye - t`` when ``ye >= 0``, ``e = ye + t`` otherwise.
* Taps (sign-sign LMS): tap ``k`` steps by ``-s(e) * s(xe(1-k))``.
* Gain: +1 when ``|xe(0)| > g``, -1 when ``|xe(0)| < g``, 0 otherwise.
* Phase detector: ``z = s(xe(0)) * xe(-1) - s(xe(-1)) * xe(0)``; the accumulator steps by +1 when ``z > 0`` and -1
  when ``z < 0``.
* Error small: ``|e| < t / 2``.

Applying a word's directions to a state: each tap is ``sat_6(c(k) + step)``; the gain is clamped to 0 to 63; the
accumulator moves by its step, and on reaching +4 it returns to 0 and the phase rises by one (at most 3), while on
reaching -4 it returns to 0 and the phase falls by one (at least 0); the run counter becomes ``min(run + 1, 15)`` when
the error was small and 0 otherwise; the lock flag is set, and stays set for the burst, once the new run counter is at
least ``LOCK_CNT``; and the acquisition counter rises by one (at most 255) while the lock flag was clear before the
word.

Pipeline timing of the engines is part of the function. Let ``a`` be the first word of acquisition and ``S(v)`` the
state with which word ``v`` is processed. Then ``S(a) = S(a+1) = S(a+2)`` is the starting state, and
``S(v+1)`` is ``S(v)`` with the directions of word ``v-2`` applied (when that word was gated in), so that a word's
directions reach the state three words later. Directions are always computed from the word's own state ``S(v)``.

Arbiter
~~~~~~~

At a boundary in word ``w`` the new state is taken from ``S_A(w)`` when engine A's lock flag is set in it, else from
``S_B(w)``. The burst is locked when either flag is set. Flag bit 3 of the report (B selected) is set whenever the delimiter was
found and A was not locked, even when B was not locked either. The arbiter keeps this choice, and the interpolated samples
for both engines' phases, ready every cycle, so that only a mux is left at the boundary. From word ``w+1`` on the
payload equalizer uses the new state on every lane.

Burst control
~~~~~~~~~~~~~

A partition holds one pending grant (ONU, start time, length and seed) and runs one burst at a time. It has three
states: idle, acquisition and payload.

* A burst starts at the first word at which the state is idle, a grant is pending, and its window is open: the receive
  side's PON count has reached the grant's start time (``(now - start) mod 2^32 < 2^31``). That word is the burst's
  first word of acquisition, and the grant leaves the pending slot.
* Acquisition ends at a boundary, which starts the payload. Without one, it ends the burst without a delimiter after
  ``MAX_ACQ`` words (0 means 256, and with 1 no delimiter can be found), or at the first word at which the pending
  grant's window has been open for one count (``(now - start) mod 2^32`` from 1 to ``2^31 - 1``), whichever comes
  first. A boundary in that word wins.
* The payload lasts ``len`` words when the boundary offset is 0 and ``len + 1`` otherwise (``len`` is at least 1). The
  burst ends with its last payload word, and its report is sent when that word has left the slicer.
* A new burst can start at the word after the last payload word, so the next burst's acquisition overlaps the drain of
  the previous payload through the pipeline.

The window is opened by a count that crosses from the core clock. When the grant is pending and the state idle before
the window opens, the PON count at which the burst's first word of acquisition was at the sample pins is one count after
the grant's start time (as a raw count), and at most two counts after when a synchronizer resolves late. When the grant
is pending before its window opens and the window ends a burst still in acquisition, it is two counts after, and at most
three. A window opens only once the payload before has begun, so an acquisition still running a count later belongs to a
burst that never came. The margin of one count keeps a burst whose next window opened with its first payload word,
because a count lasts more than two words and can reach burst control before that word's boundary does. The function
does not depend on the first word of acquisition while the samples before the preamble are silent (engines gate out zero
samples), which is how the upstream line behaves. Only the tags of the silent words at the start of a window can be idle
or preamble.

The stamp of a burst is the receive side's PON count (raw, without the offset) in the cycle in which the boundary is
found. Every port uses the same synchronizer depth and pipeline, so bursts whose delimiters reach all ports at one
instant are stamped within one count. The stamp lies between one count before and three counts after the PON count at
which the word holding the end of the delimiter was at the sample pins.

Context word and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A context is 128 bits, held as two 64-bit halves in the two macros of a port: the state half (macro 0) and the
statistics half (macro 1).

=====  ==========  ===============================================================
half   bits        field
=====  ==========  ===============================================================
state  6k+5:6k     tap k, k from 0 to 6 (taps above ``TAPS-1`` are 0)
state  47:42       gain
state  49:48       phase
state  62:50       0
state  63          state mark, written by the top (0 in a report)
stats  15:0        bursts seen (saturating)
stats  31:16       bursts that wrote a state (saturating)
stats  39:32       bursts without a delimiter (saturating)
stats  47:40       acquisition counter of the last locked burst
stats  63:48       low-margin count of the last burst
=====  ==========  ===============================================================

The low-margin count is the number of words tagged first or payload whose lane-31 output has ``|y| < 8 g``, ``g``
being the new state's gain; it saturates at 65535.

At the end of every burst the partition sends a report: the ONU, the raw stamp (0 without a delimiter), the flags (bit 0
delimiter found, bit 1 A locked, bit 2 B locked, bit 3 B selected), a state-valid bit and the 128-bit context. The state is written back only when the delimiter
was found and the burst was locked (state-valid). The report's state half is then the new state, and 0 otherwise. The statistics half is always written. The new statistics are the
burst's seed statistics with bursts increased by one, state bursts increased when state-valid, bursts without a
delimiter increased when no delimiter was found, the acquisition counter replaced by the selected engine's when
state-valid, and the low-margin count replaced (0 without a delimiter). Without a delimiter the flags show no lock.

Seed freshness
~~~~~~~~~~~~~~

A seed is always its ONU's newest state. Three rules together give that:

1. The top forwards every write-back into queued seeds of the same ONU, from the SRAM read until the seed is taken by
   the partition. A seed therefore carries the context as the SRAM holds it and the ONU's valid flop as its valid bit.
2. The partition takes a new grant (``seed_ready``) only when its pending slot is empty and the top has taken, at least
   two clk_core cycles before, the report of every grant that the partition has taken except the two latest. Every
   grant taken becomes one burst with one report, and its burst starts only after the burst of the grant before has
   ended. When it starts, the two grants that the rule leaves out are therefore its two latest finished bursts, which
   rule 3 merges, and rule 1 has brought the write-backs of every earlier grant into its seed. The partition counts
   grants and reports on its core side, from the transfers at its pins.
3. When a burst starts, the partition merges its seed with those of its two latest finished bursts that have the same
   ONU and are still reusable: the statistics come from the newest of these, and the state from the newest that wrote a
   state. Without such a burst the statistics come from the seed when its valid bit is set and are 0 otherwise.
   Without one that wrote a state, the state comes from the seed when its valid bit and bit 63 of its state half are
   both set, and engine A starts cold otherwise.

A seed that arrives with ``seed_inval`` set makes every saved burst of its ONU, and the running burst if it has the same
ONU, not reusable. The top sets ``seed_inval`` on the first seed of an ONU delivered after a host invalidate.

The top and the host
~~~~~~~~~~~~~~~~~~~~

* Each port has 128 valid flops, cleared by the core reset and by a host invalidate, and set by every write-back that
  writes, statistics-only ones included. A set flop means that the context holds statistics counted since the last
  clear. Neither clear reaches the SRAM, so the words of a context whose flop is clear are old.
* Bit 63 of the state half marks a state. A state write-back writes it as 1 with the state. A statistics-only
  write-back into an ONU whose flop is clear also writes the state half, which is 0 in its report, so bit 63 is 0. One
  into an ONU whose flop is set leaves the state half unchanged. A context holds a state when its flop and bit 63 are
  both set.
* A host invalidate of ONU ``u`` of port ``p`` clears the valid flop and the valid bit of every seed of ``u`` queued in
  the top, sets the ONU's invalidated flag, and marks every grant of ``u`` that was delivered to the partition and has
  not yet reported. The write-back of a marked grant writes nothing, and is still reported to the MAC. A grant
  delivered before the invalidate keeps the context it was sent with.
* A host context read is performed by the port's read port in a cycle in which no seed is read, and returns the
  context as it is after every write-back accepted up to and including that cycle. Its valid bit is set when the
  context holds a state, bit 63 reads 0, and the statistics half reads 0 when the valid flop is clear in that cycle.
* A seed read and a write-back of one ONU in one cycle: the sequencer reads the array again, so the seed carries the
  written context.
* A host invalidate and a write-back of the same ONU in one cycle: the write-back belongs to a grant delivered before
  the invalidate, so it writes nothing.

PON time
~~~~~~~~

The raw PON count is a free-running 32-bit count that advances every fourth clk_core cycle (2.837 ns) from the release
of the core reset. It is never loaded. A load from the MAC (``ptm_valid`` with ``ptm_ready``) sets
``offset = ptm_time - raw`` in the cycle of the load, keeps the previous offset, and records the raw count of the load.
Grant start times are converted to raw counts with the offset in force when the grant is accepted. A report's stamp is
converted back with the new offset when the raw stamp is at or after the load's raw count, and with the previous
offset otherwise. ``ptm_ready`` is low during the core reset and for 32768 counts after a load, which is longer than
the longest burst (65535 words, 29,600 counts), so every stamp meets at most one load.

Report stream
~~~~~~~~~~~~~

The top queues up to two reports a port and sends one report a clk_core cycle on ``rpt_*`` by round robin: after port
``p`` is sent, the search starts at port ``p+1``. Reports of one port leave in the order of their bursts. There is no
ready on the stream.

Clocking and crossings
----------------------

===============  =========  ========================================================
clock            period     contents
===============  =========  ========================================================
clk_core         709 ps     top logic, SRAMs, each partition's core side
rx_clk0 to 7     1280 ps    each partition's data path (``rx_clk`` at the partition)
clk_fabric       2500 ps    AHB-Lite slave and the fabric side of its bridge
scan_clk         5000 ps    every scan flop, in scan shift only
===============  =========  ========================================================

Every pair of functional clocks is asynchronous. No data bus is sampled across domains: buses cross as a Gray pointer
or as a held bus behind a synchronized single-bit toggle request with a toggle acknowledge.

=============================  ==================  ===================================================
crossing                       from, to            scheme
=============================  ==================  ===================================================
``ptm_gray``                   clk_core to rx      Gray count, two-flop synchronizer, then binary
elastic buffer pointers        rx to core, back    Gray pointers (4 bits, 8 entries)
seed and grant                 core to rx          held bus, toggle request, toggle acknowledge
configuration                  core to rx          held bus, toggle request, toggle acknowledge
report                         rx to core          held bus, toggle request, toggle acknowledge
AHB bridge                     fabric to core      held bus, toggle request, toggle acknowledge
reset states                   each to the others  two-flop synchronizer
=============================  ==================  ===================================================

Each crossing is constrained by ``set_max_delay -ignore_clock_latency`` at 600 ps or less with
``set_false_path -hold``, never a false path, and each bus also has a bus skew bound (Port budgets and constraints, Bus
skew). The elastic buffer words are read under the synchronized write pointer.
Its depth of 8 covers the round trip: a write reaches the core side after at most three core cycles (2.1 ns), the read
returns to the receive side after at most three receive cycles (3.8 ns), which is under five words in flight.

Resets
~~~~~~

Each domain has its own active-low reset. Every flop resets synchronously (the ASAP7 scan flop has no reset pin).
``core_rst_n``, each ``rx_rstN_n`` and (only for the reset-state synchronizers of the bridge) the core's reset state
enter plain two-flop synchronizers, and each domain's clock must run while its reset is asserted. ``hresetn`` is used as
delivered, released on a clk_fabric edge.

* Core reset: resets the whole top except the AHB slave, and each partition entirely. A partition's receive side learns
  it through a synchronizer and stays in reset for four receive cycles after it sees the release, so input word 0 is the
  word registered at the seventh rising edge of rx_clk after the clk_core edge on which the partition's core side clears
  its reset state. That edge is the seventh after the first edge that samples the release at the block's ``core_rst_n``,
  or up to two edges later after a reset of four or five cycles, so at the rated clocks word 0 is registered at the 10th
  to 12th rising edge of rx_clkN after that first edge, later when a synchronizer resolves late. The receive side's time
  synchronizer is cleared with it and shows 0 for three cycles after the release, and a grant needs about five receive
  cycles to reach the receive side, so no window can open on a count from before the reset. Until the receive side sees
  the core reset (at most three receive cycles) it can see a seed or configuration bus already cleared by the core side.
  That state never leaves the partition, because the receive reset follows before any report or word could be formed
  from it. The AHB slave ends every access with an ERROR response while the core is in reset, including the cycles until
  the release has been seen (up to three clk_fabric cycles).
* Receive reset of port N: the receive side sees the pin through its two-flop synchronizer and stays in reset four
  receive cycles after it sees the release, so input word 0 is the word registered at the seventh rising edge of
  rx_clk after the pin is released. The core side also sees the pin through a synchronizer of its own and holds its
  halves of the crossings in reset from then until the receive side's reset state has crossed back, so ``rx_active``
  falls within the shortest legal pulse. The receive side stops writing the elastic buffer and requesting at once, and clears its pointers and
  held buses four receive cycles later, after the core side has stopped reading them. The top then shows ``rx_active``
  low for that port, holds ``gnt_ready`` low, and drops the port's queued grants and its delivered-grant list. Reports
  that the top has already taken are still sent, and the partition drops the reports that it still holds. A burst still
  inside the partition therefore loses its report and every word that the core side has not read from the elastic
  buffer by the time it sees the reset. Other ports are not affected.
* hresetn: resets the AHB slave and the fabric half of the bridge; the core half follows through a synchronizer. An
  access in the first cycle after the release is taken and completes normally.

Both halves of every elastic buffer and handshake are held in reset while either side is, and leave it together, so the
core side never sees a pointer or held bus torn. A partition holds its core reset until its receive side has been seen
in reset, so even a one-cycle pulse on the partition's ``core_rst_n``, which the top's synchronizer drives, reaches it,
and a receive pin reset is stretched to four receive cycles for the same reason. The block's ``core_rst_n`` must still
stay asserted for four clk_core cycles (Integration notes, Resets).
After a receive reset the configuration returns to its defaults until the top sends it again, which it does when the
port's ``rx_active`` rises. An interface refuses transfers while the logic behind it is in reset:
``gnt_ready`` and ``ptm_ready`` are low, and the AHB slave answers ERROR. The top's reset pipes reset the grant
sequencers and PON time on the fifth clk_core edge after the first edge that samples ``core_rst_n`` low, so both ready
registers fall two edges earlier, on the third, and the AHB bridge performs an access on the second at the latest. A
transfer taken up to then is lost in the reset, and none is taken after it until its ready register rises again.

Latency budget
--------------

The budget from the sample pin to the first word equalized with the new state is 8 receive cycles, counted in rising
edges of ``rx_clk`` from the edge that registers the boundary word at the pins to the edge that writes it, equalized,
into the slicer's output register.

=====  ========================================================================
edge   stage
=====  ========================================================================
1      input register (word ``w``)
2      correlator, mismatch counts; word ``w+1`` registered (look-ahead)
3      correlator, hit vector
4      per-lane select (prefix OR); interpolated samples for the current phase
       and both engines' phases; arbiter's choice
5      coefficient and sample mux per lane, products
6      partial sums
7      sums ``y``
8      slicer, tags and word register
=====  ========================================================================

The look-ahead of the pre-cursor tap and the interpolator (lane 31 needs lanes 0 and 1 of word ``w+1``) is absorbed at
edge 2. The bench asserts the latency at every offset.

Size
----

The block was estimated at 36,000 cells a partition and 30,000 at the top, about 320,000 in all. In the release run
s16 the partition synthesizes to 34,277 cells (4,649 um2) at ``TAPS`` = 4 and the top to 42,392, as the sign-off
counts them (``synth_cells``). The block is therefore 316,608 standard cells (8 x 34,277 + 42,392) with the 16 SRAMs
besides, so it stays at the size the requirements give. The sign-off's own total for the block (``all_levels_cells``)
is 316,565, which is 43 lower because it leaves out buffers and ties (3 in each partition and 19 at the top).
Release 1.1 had 35,194 cells a partition and 41,138 at the top (run s09). The top is 38% over its own estimate, for
the reasons below.

The top's cells by unit are below. The count is the synthesis count (42,416), which takes the 16 SRAMs and the eight
partition instances as cells and is therefore 24 over ``synth_cells``. Synthesis leaves some cells at the top level
without a unit's name. A cell that drives only registers of one unit, such as a synchronous reset or load gate, is
given to that unit. Any other, mostly an inverter on the output of a flop that has only QN, is given to the unit that
drives it, or else to one that it drives. Both kinds are counted in the unit's "joined" column.

.. table:: Cells of the top by unit in run s16 (make top-units)

   ==============================================  ======  =========  ======  ======
   unit                                            cells   registers  joined  share
   ==============================================  ======  =========  ======  ======
   grant sequencers (8)                             7,139      2,240     518   16.8%
   context memory wrappers (8, with the 16 SRAMs)  15,034      2,488       2   35.4%
   write-back (8)                                   5,094      1,944   1,157   12.0%
   slice stages (8)                                 3,798      1,420     565    9.0%
   output pipelines (8)                             1,600        640     320    3.8%
   lane and credit pipes of the outer slices          560        276     280    1.3%
   reset pipes and core reset synchronizer            132         32      81    0.3%
   report stream                                    2,923      1,110      71    6.9%
   PON time                                         2,588        946     262    6.1%
   AHB-Lite statistics counters (32)                2,060        512       0    4.9%
   AHB-Lite unit, the rest                          1,477        458      66    3.5%
   partitions (8 instances)                             8          0       0    0.0%
   top-level glue                                       3          0       0    0.0%
   total                                           42,416     12,066   3,322  100.0%
   ==============================================  ======  =========  ======  ======

Most of the excess lies in the state that the top keeps for each port's 128 ONUs and queued grants. The context
memory wrappers hold a valid flag and an invalidated flag for every ONU of their port (2,048 of their 2,488
registers), with the one-hot updates and the 128-way selects that read them in one cycle, besides the read and write
steering of their two SRAMs. The grant sequencers hold the grant queue, the list of delivered grants and the start
time arithmetic, and the write-back units hold each port's waiting report, its copy of the partition's report and the
statistics updates. The slice stages, output pipelines and the outer slices' pipes are the registers that carry
configuration, grants, payload and reports along the 736 um strip within a clk_core cycle. The AHB-Lite unit with its
32 statistics counters, the report stream and the PON time counter make up the rest. The write-one-to-clear counters
were added to release 1.1 by ECO. Release 2.0 synthesizes them with the rest and puts clock gates in place of their
enable multiplexers, so the 32 counters take 2,080 cells against 2,281 in release 1.1's netlist before the ECO (the
same target on the build of release 1.1's commit).

Floorplan
---------

The die is about 5:1, with the partitions in one row along the south edge and the top's logic and SRAMs in a strip
along the north edge. Samples and receive clocks enter from the south, payload and grant ports face north, and AHB-Lite
is on the west edge. Inside a partition the rows from south to north hold the input registers and correlator, the
engines and arbiter, the equalizer lanes in lane order, the slicer, the elastic buffer and the core-side logic. Each
port's two SRAMs stand upright above its partition (R0 and MY) with their pins toward the slice logic between them. The
clk_core pin and the PON time counter are in the centre, between slices 3 and 4.

Partitions route on M1 to M6 with supply pins on M6 straps. The top routes signals on M1 to M7, and its grid adds M7
straps onto the partitions' M6 pins and M8 and M9 straps fed at the bumps, each rail on a 50 um grid, the two rails
offset by half a pitch. The 3% static drop is split 0.5% inside a partition and 2.5% from the bumps to the partition
pins, with 1.5 mW for each SRAM.

The top's grid, from the bumps down:

* M9 and M8: 1.6 um straps of each rail every 16.7 um (a third of the bump pitch), VDD and VSS alternating. Only
  every third strap of a rail lies under its bumps; the others make a mesh that spreads a bump's current, since the
  top's signals stop at M7. With straps at the bumps alone, M7 carried current for up to 25 um between M8 straps and
  M8 for up to 25 um between M9 straps, which gave most of the 10 to 20 mV across the strip.
* M7: 0.544 um straps at 11.3 um, a pitch that divides the partition pitch, clear of the partition edges, landing
  on the partitions' M6 pins.
* M6 and M5: 0.288 um and 0.12 um straps of each rail every 10.8 um. In the west column, which holds the AHB unit,
  its port buffers and the leaf buffers of its clk_core tree, M5 straps of each rail stand every 3.6 um, because
  those cells draw several times the strip's current per row and the rails between straps 10.8 um apart dropped
  up to 35 mV there.
* M5 at the SRAMs' pin sides: the strip's rails stop at the halo of each SRAM's pin side, where the slice's leaf
  clock buffer for that SRAM sits, and the M5 straps that fall on an SRAM are cut, so a rail end could lie up to 10.5
  um from its nearest strap of that rail (16.5 mV on VSS at one such end). Where a rail's nearest strap is more than
  half the strap pitch from the halo, one more strap of that rail stands a quarter pitch (2.7 um) out from it, moved
  on out where another strap is nearer than 0.6 um: 15 straps. They are added once the cells are placed, so that the
  placement is the one the grid without them gives; pairs drawn at the pin sides before placement moved the
  placement and ended global route 98 ps short.
* M2 and M1: rails on every row.

The outline follows the synthesized area. Release 2.0's partition has 4,651 um2 of cells (4,721 um2 before the
gates). Sized for 68% at placement (runs s10 to s12), its die was 81.27 x 100.98 um (8,207 um2), and the tree, the
hold and repair buffers and the gates' trees took the routed partition from 68.3% to 71.6%, over the target of
68 +- 3%. A partition routed at 68% would need about 8,640 um2, over the die goal of 8,400 um2, so the outline is now
sized for 66.5% at placement (``FP_UTILIZATION``): its core is 80.0 x 99.9 um with scan and taps (1,481 sites, 370
rows) and its die 82.134 x 102.06 um (8,382.6 um2, against 8,349 um2 in release 1.1), placed at 66.8% and routed at
70.4% (39,905 cells, run s13). Eight of them at a pitch of 90.3 um with 8.2 um channels make a die of 736.1 x 153.6 um (4.8:1,
113,091 um2 against the goal of 113,400), with four rows under the partitions for
the buffers of the south pins. The strip is 48 um high, set by the 33.6 um
upright SRAMs and an 8.6 um band of rows below them for the horizontal trunks, so its rows are only about a quarter
used. Each port's SRAMs stand at the two ends of its slice, the state half to the west, so neighbouring slices put their
SRAMs back to back across a channel.

Clock trees
-----------

Each partition builds its own rx_clk tree from the south pin, with the root buffer beside the pin and the trunk on M5
and M6, and its own clk_core tree from the north pin. The limits are 380 ps of insertion from the partition pin and
60 ps of skew for each domain. The tree builder is bounded to 30 ps of skew, half the limit.

The top's clk_core tree is a one-dimensional H-tree: a root buffer at the pin, then three branching levels (1 to 2 to
4 to 8) placed by computed coordinates in the trunk band, with one leaf for each partition's clk_core pin and one tap
for each slice's local tree. The logic of the AHB column and of the centre hangs on the nearest slice. The partition
leaves are delayed until the partition's pin arrival plus its internal latency (from its timing view) matches its
slice's mean, so the skew across the hierarchy stays within 120 ps and insertion within 650 ps. The trunk is drawn at
the least width with double spacing on M6 and M7, because this kit has no double-width wire with vias on those layers.
The SRAM clock pins stay behind their clock gates, which hang on the slice trees and are sized up in the flow (ICGx4)
to drive the macro pin. The top has no rx_clk register, so each rx_clkN passes from its south pin to its partition.

Release 2.0 puts clock gates on the trees. The partition's trees start at the clock sources, so that the tree builder
builds a tree behind every gate and balances each gated branch against the free registers of its domain. At the
top, the trees behind the gates are built first and the slices' trees after them, so that each gate's tree counts as
the gate's insertion delay when a slice is balanced; built in one pass with the slices, the gated branches were not
balanced and the top's skew was 151 ps. The 32 registers of each port's PON count get a leaf buffer of their own
(``BUFx8_ASAP7_75t_SL``), hung from the parent net of the slice leaf that held most of them so that it arrives with
that leaf, and take the fastest scan flop (``SDFHx4_ASAP7_75t_SL``), because their Gray bus may spread by only 120 ps
up to the partition and most of that is the registers' own clock to output time. The registers are padded four sites
apart on each side. In run s10 they were moved onto that slice leaf itself, which then drove up to 52 sinks spread
over up to 77 um: 75 ps of clock slew at TT against 60, and a ground drop of 2.544% against 2.5% at port 4's count,
where 32 strong registers and the leaf buffer drew their current from a few rail segments. With their own leaf and
the padding (trial s11a, the same layout otherwise) the slew and drop checks of the sign-off pass, the drop at
2.252%.

The trunk is priced on its own layers while the tree is built, but where the band is crowded the router takes
stretches of it down to M4 (75 um of the level 1 net in one trial), and one half of the H-tree then arrived 30 ps
after the other at global route, with setup 100 to 220 ps short. The global route stage therefore levels the leaves
again on the global routes, by the same rule as after the tree (``flow/bmrx_top/balance.tcl``), and routes the added
buffers and the repair after them incrementally, so that the trunk keeps the routes that were measured. Repair on
global routes keeps the hold cells (``HB*``) for hold alone: in one trial it had buffered the AHB column's context
read data, a net across half the die, with an ``HB1xp67`` at 450 ps. With release 2.0's RTL change (about 300 register
gates) two more changes were needed (trials g1 to g7 of run s12's record): the repair after the tree also keeps the
hold cells for hold (it had buffered a PON count bit with an ``HB1xp67``, and that port's Gray bus check missed by
66 ps at global route), and on global routes the leaves are levelled before any repair, since a repair on the tree
as it came took some 7,600 buffers and thousands of ends missed again once the leaves were levelled. The clk_fabric
tree gets buffers at its root until the AHB registers clock with the core registers (within half a balancing step at
SS). In scan shift every
register is on one clock and the AHB outputs' hold counts from the mean of the whole tree, so a short clk_fabric tree
gave every ``hrdata`` output a chain of hold buffers that functional setup then missed by 60 to 70 ps.

The insertion and skew of every domain are measured at both corners by the project's own script, which the
Measurements document describes. It reports the registers behind gates and the free ones apart.

Clock gating
------------

Release 2.0 gates register clocks at both levels. Synthesis turns the enables that the RTL codes into
``ICGx1_ASAP7_75t_R`` gates, with 4 to 32 register bits behind a gate. A register that loads every cycle keeps a free
clock. A register with a synchronous reset gets a gate whose enable includes the reset, so it still takes its reset
value on the next edge. Each gate's test enable is taken to ``scan_en`` when the flops are swapped for scan flops,
so that shift clocks every register. The SRAMs' clock gates of the RTL keep their test enable low, because shift must
never clock the arrays. During synthesis the clocks are asynchronous groups in place of the crossings' maximum
delays, because the gate inference takes no enable at all beside such exceptions. The layout and the sign-off read the
crossings in full.

The partition's registers by unit are below, from the synthesized netlist, the synthesis register record and the
sign-off of the release run s16 (the workload's activity, replayed at the partition's pins, and the power by
instance at SS). A register is gated when
the record puts it behind a clock gate. The duty is the share of clocks in which a gate's enable is high, weighted by
the bits behind each gate. Cells that synthesis left without a unit's name are given to units as in the size table,
the clock tree's buffers are found by their names, and the cells that the layout added are other cells. The total is
the sign-off's power figure. The gates are counted in their units, so the clock tree row is 0.04 mW under the
sign-off's clock power (1.65 mW). Release 1.1's partition drew 10.14 mW on the same workload, 2.16 mW of it clock
power (run s09, in the record of run s10).

.. table:: Registers of the partition by unit in run s16 (make gating-units)

   ==============  =========  =====  =====  =====  =====  ===============================================
   unit            registers  gated  gates  duty   mW     free registers and why
   ==============  =========  =====  =====  =====  =====  ===============================================
   u_ffe               2,737     32      1  0.029  3.467  samples, products, partial sums and the output
                                                          load every receive cycle
   u_burst_ctl           715    687     28  0.065  0.074  slot fields and flags with enables under 4 bits
   u_report_xfer         697    689     24  0.022  0.062  synchronizer stages
   u_sample_in           661      0      0     \-  0.905  the input pipeline loads every cycle
   u_elastic_buf         384    367     19  0.212  0.193  pointer synchronizers and the output valid
   u_arbiter             371      0      0     \-  0.381  selects, new state and samples load every cycle
   u_delim_corr          225      0      0     \-  0.498  the correlator window loads every cycle
   u_engine_a, _b        298    102     16  0.190  0.326  products and accumulators load every cycle
   u_seed_xfer           148    139      5  0.025  0.021  synchronizer stages
   u_cfg_xfer            111    105      4  0.020  0.012  synchronizer stages
   other units           196      0      0     \-  0.165  u_time_sync, u_slicer and u_reset_ctl:
                                                          synchronizers, the local count and the slicer's
                                                          output
   clock tree                                      1.611  the trees' buffers, by name
   other cells                                     0.362  port buffers, repair and hold cells of the
                                                          layout
   total               6,543  2,121     97  0.077  8.076
   ==============  =========  =====  =====  =====  =====  ===============================================

At the top, release 2.0 began with 110 gates on 2,408 of the 12,056 registers (runs s10 and s11): the 32 statistics
counters at 16 bits a gate, the report stream's queue (536 bits), the write-back units' waiting reports (536), the
context memory wrappers' read and write registers (248), the AHB-Lite unit (336), the PON time counter's offset
registers (144) and the read gather (96), with enables high on 1.5% to 10% of clocks. The grant sequencers, the slice
stages and output pipelines, and the context memory wrappers' valid and invalidated flags stayed free: their RTL
loaded them every cycle, or gave them enables that read a partition pin, which has no timing in synthesis, so that
synthesis put no gate on them. After run s11 the RTL gained load enables on those registers and RTL gates
(``bmrx_clk_gate``) where synthesis infers none (Design review, RTL change after the freeze). Synthesis now puts 8,380
of the top's 12,066 registers behind 293 gates: 189 inferred in the flat top, 9 in each of the eight context memory
wrappers (an RTL gate for each group of 16 ONUs' 32 flags, and one inferred for the host read registers), and four RTL gates a slice (the grant
queue, the delivered list, the offered configuration word and the read beat). Still free: the PON counts' Gray
registers and the binary count, the payload pipelines (their outputs are the block's pins, and the payload is valid on
54% of core cycles), the count pulses, the report stream's pipeline, the write-back units' copy of the partition's
report and the partitions' status bits.

The gates cut the partition from 10.14 to 8.53 mW and the top's own logic from 26.7 to 24.8 mW (run s10). The
release's target is a fifth below release 1.1 (8.1 mW and 107.7 mW). About two thirds of the partition's power is in
units that load every receive cycle, with the equalizer alone at 3.47 mW in the release run, and the workload keeps
the receive path busy on about 97% of cycles (payload words on 54% of core cycles), so a gate on burst activity would
save little. Each attempt was measured by the sign-off's power check:

1. Gates inferred on the enables that the RTL codes (above): partition 8.53 mW, die 119.85 mW (run s10).
2. Synthesis weighted for power (``synthesize -power 1``) with the workload's port activity read from a dump of the
   RTL bench, which lets it share gates among small sets, gate counts on their carry and gate words whose data do not
   change. It gated no further register: the partition got 81 gates for 2,062 bits (97 for 2,119 without the
   weight) and its rx_clk estimate fell 149 ps short, the top 345 gates for the same 2,191 bits. It was not laid out.
3. Threshold recovery on the routed database (``vt_recover.tcl``): SLVT cells with setup slack to spare become LVT,
   and in the partition LVT cells with 90 ps to spare become RVT, each swap being taken back where a path falls
   below 20 ps; the receive and core trees, the gates and (since run s12) the registers keep their cells. An LVT
   buffer or gate takes about a third less internal power per edge than its SLVT twin. SLVT cells fell from 12.3% to
   0.9% of the partition and from 27.7% to about 5% of the top; the partition came to 8.12 mW and the die to
   115.62 mW (run s11).
4. The top's RTL change above, and the partition's receive tree in LVT (run s12). The top's registers went from 14.0
   to 7.4 mW and its clock tree from 8.7 to 7.4 mW (trial g7, on the workload at SS). In the partition the rx_clk
   tree is swapped to LVT right after it is built, ahead of repair, while the clk_core tree keeps SLVT so that the
   latency the top is balanced against stays: 7.94 mW (trial p8). In trial p3 both trees in LVT had lengthened the
   partition's clk_core latency by 17 ps and the top missed by 100 ps at global route. The receive tree alone still
   costs the top something: it moves the mean register arrival that scan shift's port budgets count from by about
   30 ps, so the partition's clk_core outputs take that much more hold delay, which the top's paths from
   ``seed_ready`` and the other outputs then carry (seed_ready's second arc 359-504 ps before, 409-608 ps after).
   Run s12 signed both levels off with the goals met: the partition at 7.94 mW and the die at 106.11 mW (8 x 7.94 mW
   partitions, 24 mW of SRAMs by ``macro_mw``, 18.6 mW of top cells). The larger outline of run s13 (Floorplan)
   cost 0.13 mW a partition, most of it in the receive tree over the wider area, and 0.27 mW of top cells: the
   release run s14 signed off 8.07 mW against 8.1 and 107.38 mW against 107.7 (8 x 8.07 mW partitions, 24 mW of
   SRAMs, 18.8 mW of top cells), with 0.4% and 0.3% to spare.

Release 2.1's mends add little logic, but its first layout (run l01) took 0.55 mW more at the top than release 2.0's
RTL laid out on the same machine, most of it in the clk_core tree's leaf buffers, and the die read 107.98 mW.
Threshold recovery at the top now also turns LVT cells with 90 ps to spare into RVT, as in the partition (0.09 mW),
and each context memory wrapper's flag groups have one RTL gate each, because synthesis had split two of the eight
groups over two inferred gates once the valid flops were also read for the array's write enable. Lowering the
recovery margins gained nothing, since the SLVT cells left sit on paths that a swap takes below the floor. Run s16
signed off 8.08 mW a partition and 107.42 mW for the die (run record s16).

An enable on the write-back units' copy of the partition's report (1,376 flops, about 1.7 mW) was tried and taken
out: its gate's enable is the partition pin ``rpt_valid``, which reaches the gate too late for its setup (-133 ps at
global route, trial g3). With 300 gates the top also needed two changes of its flow to close (Clock trees).

Port budgets and constraints
----------------------------

Each level is constrained in two modes, ``func`` and ``scan_shift``, by one SDC file a mode in ``constraints/``. The
files are in ps and fF. Both levels share ``bmrx_common.sdc``, which holds the derates, the drivers and loads at the
ports, and the procedures that find crossing registers, and each level keeps its crossing exceptions in a file of its
own that both of its modes read. Port delays count from the mean clock arrival at the level's registers
(``at_mean_arrival``), so that they stay right once the clock tree is built. The samples are the exception at both
levels (Partition budgets).

Clocks and modes
~~~~~~~~~~~~~~~~

==================  ==========  ================================  ======  ========================
clock               mode        pins                              period  setup / hold uncertainty
==================  ==========  ================================  ======  ========================
clk_core            func        ``clk_core``                      709     20 / 8
rx_clk              func        ``rx_clk`` (partition)            1280    35 / 8
rx_clk0 to rx_clk7  func        ``rx_clk0`` to ``rx_clk7`` (top)  1280    35 / 8
clk_fabric          func        ``clk_fabric`` (top)              2500    60 / 8
scan_clk            scan_shift  every clock pin of the level      5000    60 / 8
==================  ==========  ================================  ======  ========================

In ``func``, ``scan_en`` and ``scan_in`` are held at 0 by case analysis. The scan inputs reach only the SI pins of
scan flops, which capture nothing while ``scan_en`` is low. In ``scan_shift``, ``scan_en`` is held at 1 and one clock,
``scan_clk``, is defined on all clock pins together, because the chip's test controller drives the shift clock onto
them and the block has no scan clock pin or clock mux.

Every cell and net is derated by 5% early and late. The ``fakeregfile_128x64`` macros have a typical view only and are
derated by 10%. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

Top-level budgets
~~~~~~~~~~~~~~~~~

The top's pins take the budgets of the integration notes. ``hresetn`` is released on a clk_fabric edge and is timed
with the AHB-Lite inputs at 1250 ps. The raw resets ``core_rst_n`` and ``rx_rst0_n`` to ``rx_rst7_n`` have no budget.
Each is bounded by a maximum delay into its synchronizer, as the crossings below are. In ``func`` the scan outputs
carry no data, and every path to them is cut by a false path, because the chip samples them only in scan shift. In
``scan_shift`` every port other than the clocks, ``scan_en`` and the raw resets has 1000 ps each way against
``scan_clk``.

Partition budgets
~~~~~~~~~~~~~~~~~

``rx_data`` keeps the top's 576 ps, because the top takes ``rx_dataN`` from its south pins straight to the partition's
south pins, which lie above them. At both levels the 576 ps counts from the rx_clk pin edge, not from a mean arrival,
because the top has no rx_clk register to take one from. The north ports are clk_core ports, registered on the top side
in the port's slice of the strip. Their budgets are derived from the terms in the table, at the slow corner with the 5%
derate.

======================================================================  =====  ======
term                                                                    input  output
======================================================================  =====  ======
clock offset between a slice register and the partition's mean arrival  60     60
clock to output of the slice register (SDFHx1, about 5 fF)              115
gate behind the slice register (ready terms, inverted reset)            40
strip wire and one buffer between the slice and the north pin           45     45
logic behind the pin in the slice (queues, handshakes)                         150
setup of the slice register                                                    45
budget outside the partition                                            260    300
left inside the partition, after the 20 ps setup margin                 429    389
======================================================================  =====  ======

The clock offset is half of the 120 ps clk_core skew allowed across the hierarchy, because the top's tree is balanced
against the mean latency of the partitions' registers from their timing views. Note that the flat timing of the whole
die, not either level alone, shows whether the two halves of a budget add up.

=======================================================================================  ========  =====  ======
ports                                                                                    clock     input  output
=======================================================================================  ========  =====  ======
``rx_data``                                                                              rx_clk    576
``core_rst_n``, ``seed_*``, ``cfg_valid``, ``cfg_data``, ``rpt_ready``                   clk_core  260
``rx_active``, ``seed_ready``, ``cfg_ready``, ``rpt_*`` outputs, ``pay_*``               clk_core         300
``scan_out[0]`` in ``func``                                                              rx_clk           300
``scan_out[1]`` in ``func``                                                              clk_core         300
every port in ``scan_shift`` but the clocks, ``scan_en``, ``rx_rst_n`` and ``ptm_gray``  scan_clk  1000   1000
=======================================================================================  ========  =====  ======

The two asynchronous inputs share their 600 ps between the levels. ``ptm_gray`` has 250 ps at the top, from the slice's
Gray register to the partition pin, and 350 ps inside, from the pin to the first synchronizer stage. ``rx_rst_n`` is
split the same way from the top's ``rx_rstN_n`` pin. The 150 ps spread of ``ptm_gray`` is shared too, 120 ps at the
top and 30 ps inside (Bus skew below).

Crossing exceptions
~~~~~~~~~~~~~~~~~~~

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` from the launching register's clock pin to the
capturing register's D pin, and its hold check is removed by ``set_false_path -hold`` on the same path. In layout and
sign-off no crossing is cut by a false path or a clock group. Synthesis alone sees the clocks as asynchronous groups
in place of these bounds and the bus skew checks (``SDC_CROSSINGS_AS_GROUPS``), because its clock gating takes no
enable beside them, and the crossings are short enough for the layout's repair to meet. Registers are named by their RTL path. Synthesis reads the constraints while it
keeps the modules apart, so ``rtl_registers`` tries the path with dots (the flat netlist) and then with slashes. A
renamed register then makes the early sign-off run fail on a name that matches nothing.

=========  =============================================  =======================================================  ===
level      launched by                                    captured by                                              ps
=========  =============================================  =======================================================  ===
partition  pin ``rx_rst_n``                               ``u_reset_ctl.u_pin_rst_sync.stage1_n``                  350
partition  pin ``rx_rst_n``                               ``u_reset_ctl.u_pin_core_sync.stage1_n``                 350
partition  pin ``ptm_gray``                               ``u_time_sync.u_time_sync.stage1``                       350
partition  ``u_reset_ctl.core_rst_state``                 ``u_reset_ctl.u_core_state_sync.stage1``                 600
partition  ``u_reset_ctl.rx_rst_state``                   ``u_reset_ctl.u_rx_state_sync.stage1``                   600
partition  ``u_elastic_buf.wr_gray``                      ``u_elastic_buf.u_wr_sync.stage1``                       600
partition  ``u_elastic_buf.rd_gray``                      ``u_elastic_buf.u_rd_sync.stage1``                       600
partition  ``u_elastic_buf.word_held``                    ``u_elastic_buf.pay_data``, ``u_elastic_buf.pay_tag``    600
partition  ``u_seed_xfer.req_toggle``                     ``u_seed_xfer.u_req_sync.stage1``                        600
partition  ``u_seed_xfer.ack_toggle``                     ``u_seed_xfer.u_ack_sync.stage1``                        600
partition  ``u_seed_xfer.seed_held``                      ``u_burst_ctl.grant_*``                                  600
partition  ``u_cfg_xfer.req_toggle``                      ``u_cfg_xfer.u_req_sync.stage1``                         600
partition  ``u_cfg_xfer.ack_toggle``                      ``u_cfg_xfer.u_ack_sync.stage1``                         600
partition  ``u_cfg_xfer.cfg_held``                        ``u_cfg_xfer.cfg_rx``                                    600
partition  ``u_report_xfer.req_toggle``                   ``u_report_xfer.u_req_sync.stage1``                      600
partition  ``u_report_xfer.ack_toggle``                   ``u_report_xfer.u_ack_sync.stage1``                      600
partition  ``u_report_xfer.report_held``                  ``u_report_xfer.rpt_bus``                                600
top        pin ``core_rst_n``                             ``u_core_rst_sync.stage1_n``                             600
top        pins ``rx_rst0_n`` to ``rx_rst7_n``            partition pins ``rx_rst_n``                              250
top        ``u_pon_time.g_port[p].gray_q``                partition pins ``ptm_gray``                              250
top        ``u_ahb_regs.u_slave.fabric_rst_state_n``      ``u_ahb_regs.u_bridge_core.u_fabric_rst_sync.stage1_n``  600
top        ``u_ahb_regs.u_bridge_core.core_rst_state_n``  ``u_ahb_regs.u_slave.u_core_rst_sync.stage1_n``          600
top        ``u_ahb_regs.u_slave.req_toggle``              ``u_ahb_regs.u_bridge_core.u_req_sync.stage1``           600
top        ``u_ahb_regs.u_bridge_core.ack_toggle``        ``u_ahb_regs.u_slave.u_ack_sync.stage1``                 600
top        ``u_ahb_regs.u_slave.req_held_*``              ``u_ahb_regs.u_bridge_core.access_w*``                   600
top        ``u_ahb_regs.u_bridge_core.rsp_held``          ``u_ahb_regs.u_slave.hrdata``                            600
=========  =============================================  =======================================================  ===

Sign-off's crossing check takes the pointers, toggles and reset states as synchronizers, which the reset controller
of each level may clear, and the held buses and elastic buffer words as data qualified by them. At the top, the
receive resets and the Gray count end on synchronizers inside the partitions, which only the partition's own run can
see.

Bus skew
~~~~~~~~

Every bus that crosses, Gray coded or held, also has a bus skew bound, written as data checks
(``set_data_check -setup``) between pins of the bus in the crossing files of both levels. A data check compares two
data arrivals launched on the same clock edge, with no cycle between them: the latest arrival at its ``-to`` pin must
come no later than its margin after the earliest arrival at its ``-from`` pin, so a negative margin is an allowed lag.
The timer takes the launching clock's setup uncertainty off that margin and credits the clock reconvergence pessimism
of the two launches. The hold form of the check is taken against the next launch and is not used.

The timer drops a data check whose end pin is also the end of a ``set_max_delay`` or ``set_false_path``, so no check
can end on the synchronizer D pins where the crossing bounds end. ``bus_check_pins`` therefore ends each check at the
pins nearest that end which only the bus reaches: the data input of the reset gate in front of each first-stage flop,
the data input of the enable mux in front of a held register, and at the top the driver of each partition pin. Each
lies one gate or a few microns before the end.

A Gray bus is checked from every bit to every other bit (``bound_gray_skew``). Its margin is the limit plus the setup
uncertainty of the launching clock, given back because all bits leave on one edge. The mode files keep that
uncertainty by side in ``setup_uncertainty``, so each check has the same slack in ``func`` and in ``scan_shift``.

==============================  =========  ==================================================  =====
Gray bus                        level      pins checked                                        limit
==============================  =========  ==================================================  =====
``ptm_gray`` of port p          top        drivers of the pins ``u_portp/ptm_gray``            120
``ptm_gray``                    partition  none, the pins carry no clock                       30
``u_elastic_buf.wr_gray``       partition  reset gate inputs before ``u_wr_sync.stage1``       150
``u_elastic_buf.rd_gray``       partition  reset gate inputs before ``u_rd_sync.stage1``       150
==============================  =========  ==================================================  =====

The 150 ps of ``ptm_gray`` is split as its 600 ps is. The top takes 120 ps because nearly all of the spread is the
clock-to-output time of the slice registers, a falling bit against a rising one, and the partition keeps 30 ps for its
pin buffers and reset gates. The partition's share has no check in its own constraints: a data check needs clocked
arrivals at the ports, and the sign-off command keeps the hold check of a clocked port, which this asynchronous input
must not have. The Gray bus skew report (Measurements, Gray buses) holds the whole 150 ps on the flat die.

A held bus is launched on the same edge as its request toggle and held until the acknowledge returns. The first
synchronizer stage catches the toggle at the first capture edge after it arrives, the second stage passes it one
capture period T later, and the data register loads one period after that. The data may therefore arrive up to 2T
after the toggle, less a setup time, the capture skew and uncertainty, and the settling time of a first stage that
caught the toggle on its edge. Its bound is one capture period, which leaves the second period for those terms.
``bound_held_skew`` checks every data bit against the toggle with that margin, without giving the uncertainty back.

============================  ===============================  ===============================  =====
held bus                      request                          loaded into                      bound
============================  ===============================  ===============================  =====
elastic buffer words          ``u_elastic_buf.wr_gray``        ``pay_data``, ``pay_tag``        709
seed and grant                ``u_seed_xfer.req_toggle``       ``u_burst_ctl.grant_*``          1280
configuration                 ``u_cfg_xfer.req_toggle``        ``u_cfg_xfer.cfg_rx``            1280
report                        ``u_report_xfer.req_toggle``     ``u_report_xfer.rpt_bus``        709
AHB access                    ``u_slave.req_toggle``           ``u_bridge_core.access_*``       709
AHB read response             ``u_bridge_core.ack_toggle``     ``u_slave.hrdata``               2500
============================  ===============================  ===============================  =====

The elastic buffer's request is its write pointer, which moves on the edge that writes the word. Every data bit is
also bound to 600 ps from its launching clock pin, so these checks hold with most of a period to spare. They state
what the handshake needs, which a change to the maximum delays must keep.

The router's timing repair takes the end of a data check as a setup end, so the flow repairs these bounds as it does
any other setup check, and the sign-off command counts them with the setup checks of their launching clock.

Scan shift
~~~~~~~~~~

With one clock on every pin, each functional crossing becomes a path inside ``scan_clk`` between trees that are not
balanced against each other. The ASAP7 scan flop keeps its D setup and hold checks while SE is high, so these paths
would fail hold for no reason. The ``scan_shift`` files therefore read the same crossing exceptions, each keeping its
maximum delay without a hold check, because no scan flop captures D while ``scan_en`` is high. The scan shift
simulation asserts that. The bus skew checks stay as they are, with the setup uncertainty of ``scan_clk`` given back.
The shift paths themselves end on SI pins and keep every check.
