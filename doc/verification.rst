Verification
============

The block is verified against a reference model written from the specification. For every scenario the model gives
each output word and tag of each port, each report and each context that the host can read. A generator writes the
scenario and the model's results as vector files, and the self-checking testbench ``bmrx_tb`` drives the vectors into
``bmrx_top`` and compares what the block delivers. The partition is handed off as a hard block, so it has a testbench
of its own at its pins, ``bmrx_port_tb``, which is its sign-off bench (Partition testbench).

Reference model
---------------

``model/bmrx_model.py`` works in receive words. The receive side of a partition (``PortPath``) is bit exact:
interpolator, equalizer, slicer and tags, correlator, both engines with their pipeline rule, arbiter, burst control,
statistics, seed merge and reports. The top (``TopPort`` and ``System``) is exact at the level of transactions: grant
queue, seeds with every write-back forwarded until delivery, valid flops, invalidated flags, marking of delivered
grants, write-back, counters and host context reads.

The specification leaves some timing open, and the model takes it as delays in words (``Timing``): report latency,
seed delivery, grant acceptance, configuration and host accesses, and the word at which a window opens, from 3 words
early to 9 words late. The generator runs every scenario with four sets of delays and writes it only when all four give
the same words, reports and host reads. The tag of a word of silent samples from a window's earliest opening up to the
next burst's first sample is the only difference allowed, and such a word is marked to match idle or preamble. Its data
must still agree, which matters for the word after a payload, where the equalizer drains the last samples. The seed
freshness rules are therefore checked on every scenario, not assumed. An access placed after the last word of a
scenario acts on the final state.

The grant timing that the interface specifies is not one of these open delays. The model holds its two numbers
(``SLOT_FREE_EDGES``, 2 receive edges from the first word of acquisition to the free slot, and ``GRANT_TAKEN_EDGES``,
4 clk_core edges from there to the transfer of a waiting grant) and marks each grant that waits on two held grants
when a burst start frees the pending slot, in all four sets of delays. The generator keeps a marked grant only where
the older reports were taken at least four words before the burst ended, no host context command or reset falls
near it, and the head seed's ONU differs from that of the burst that has just ended, whose write-back would make the
top read the seed again. It writes the last payload word before the freeing start with the grant.

``tests/test_model.py`` checks the model against itself: the interpolator and the cold equalizer, the context layout,
the correlator at all 32 offsets, the engine pipeline rule, gating, the taps reaching both limits on silence, a burst
right behind a payload, a host read after the last word, and random sequences of bursts of three ONUs (without a
delimiter, with neither engine locked, and ordinary ones) in which the seed of every burst must be its ONU's newest
state and statistics under three sets of delays. It also checks that a payload ending with the delimiter sets no
boundary in the next burst's first word of acquisition, that a pending window ends an acquisition without a
delimiter and starts the next one in the same word at any window delay, that statistics count over bursts that
write no state and restart at the core reset and at an invalidate, and that a ``MAX_ACQ`` lowered below the words
already spent ends the acquisition in the word where it applies. It runs with ``python3 tests/test_model.py``.

Channel
~~~~~~~

``model/channel.py`` forms the samples. Each ONU of each port has its own line, drawn from the scenario's seed.

=======================  ===========================================================
parameter                value
=======================  ===========================================================
bit 1, bit 0             +A, -A, with A from 17 to 23
pre-cursor               -2 to 2 times the next symbol
post-cursor              -3 to 3 times the previous symbol
noise                    uniform, at most 1 or 2
weak payload samples     one sample in 12, 16 or 24 of the payload has amplitude 1 to 6
silence                  exactly 0
=======================  ===========================================================

The hard decisions of the preamble are always clean. The weak payload samples make the sliced bits and the margin
count depend on the equalizer state, so a wrong seed shows in the payload and in the reports. With these lines engine
B locks in almost every ordinary burst, and engine A, when it starts from a seed, locks in about two bursts of three,
so both choices of the arbiter occur in every run. Special bursts have a preamble of 2 words (neither engine locks),
no delimiter, a delimiter with 2 or 3 flipped bits (either side of ``DELIM_THR``), or a strong line (A from 24 to 31)
with a preamble of 36 words, on which the engines lock late, after 13 to 34 words.

Some bursts replace the preamble to reach states that a training pattern does not:

=======================  ==========================================================================================
preamble                 purpose
=======================  ==========================================================================================
decoys                   copies of the delimiter with 3 flipped bits, 2 of them in one odd nibble, which must not
                         hit; they check the correlator's partial counts at each offset
one sample a word        a single positive sample at lane 0, which gives a small error in every word once the
                         engines settle, so that a run of 15 is reached
phase ramp               lane 31 at 20 and every other lane at 10, on which the phase detector steps up in every
                         word, so that the phase reaches 3 and saturates there
none                     a burst right behind a payload, with no guard, whose acquisition starts in the word after
                         that payload ends; it has no preamble behind a boundary offset of 0 and one word
                         otherwise, because a delimiter that ends in the first word of acquisition is not found
=======================  ==========================================================================================

A burst right behind a payload starts in a known word, so its training may begin at once. Every other burst follows
silence, which the engines gate out or, with ``SIG_THR`` of 0, run through into a state that no longer changes, so no
result depends on the word at which acquisition starts.

Testbench
---------

============================  ==============================================================================
file                          contents
============================  ==============================================================================
``tb/bmrx_tb.sv``             clocks, resets, the block as ``dut``, grant and time-load sequencing, AHB-Lite
                              master, action list, capture and checks
``tb/bmrx_tb_rx.sv``          one receive port: its clock, which the bench can pause, and its sample stream
``tb/models/ICGx1_*.sv``      behavioral clock gate for runs outside sign-off, which supplies the kit cell
============================  ==============================================================================

Every receive clock runs at 1280 ps with its own phase, drawn from ``+seed``. clk_fabric runs at 2500 ps and clk_core
at ``+period_ns``. All domains start in reset with their clocks running, and after 30 ns every reset is released.
The design and the bench start from a random state, which each run draws from a seed of its own
(``+verilator+rand+reset+2`` with ``+verilator+seed+101`` to ``+verilator+seed+112`` in the order of the table
below), so that a flop left uncleared by the resets can show at the outputs.
Every port starts its sample stream at 100 ns, so word k of every port reaches the pins within one receive cycle of
the others. Inputs are driven and outputs sampled on the falling edge of their clock. Nothing is judged before the
core reset has been released, and every comparison counts an unknown value as a mismatch.

The bench tracks PON time from its own loads through ``ptm_*``, or from the rise of ``ptm_ready`` when no load has
been made since the core reset. The start time of a grant is the bench's PON time at the moment the window word of
its vector reaches the pins. Grants of a port are offered in order as soon as the queue takes them, and from the
first core cycle after a reset. A time load waits until no grant is offered, and no grant is offered in the three
cycles after it, so the bench always knows which offset converts a grant.

Vectors
~~~~~~~

Each run reads ``tests/cases/<test>/``. The files are written by ``python3 model/gen_vectors.py`` and kept with it.

=====================  ============================================================================================
file                   one line holds
=====================  ============================================================================================
``samples_pN.hex``     the 192-bit sample word of port N for one receive word; silent words are left out
``expect_pN.hex``      the model's word: data 31:0, tag 38:32, and flags for idle-or-preamble (40), anchor (41),
                       judged (42) and throughput window (43)
``grants_pN.hex``      a grant: length 15:0, ONU 22:16, window word 59:40, first word of offering 79:60,
                       segment 87:80 (a grant of an earlier segment is dropped by a reset), timed 88, last
                       payload word before the start that lets it in 108:89
``reports_pN.hex``     a report: ONU 6:0, flags 19:16, acquisition count 27:20, margin 43:28, word holding the end
                       of the delimiter 63:44, group of simultaneous bursts 71:64, stamp checked 72
``actions.hex``        an action at a word of port 0: resets, resets of an exact number of cycles that the bench
                       releases itself, AHB-Lite reads, writes and polls with the expected
                       data, mask and response, time loads, PON time reads, the wait for the end of the
                       ``ptm_ready`` hold
``params.hex``         words, actions, throughput window, initial load and its value, grants and reports a port,
                       the word of the last action, whether the run waits for the end of the ``ptm_ready`` hold,
                       and the model's two edge counts of the grant timing
=====================  ============================================================================================

Checks
~~~~~~

* Words are compared in order for each port. Alignment is made at the first non-silent word of each segment (the run
  start, or the release of a reset of that port). Before it, the block may deliver further words of the previous
  segment in order, and silent words (idle or preamble tag with offset 0, data all ones). Any other word fails, which
  catches stale or torn words after a reset.
* The pin-to-pin latency of every matched word, from the edge that registers it at the pins to the clk_core edge that
  delivers it, is at most 20 ns. That is the 8-cycle budget (10.24 ns) plus the elastic buffer and the output
  pipeline. The 8-cycle budget itself is asserted in the RTL.
* Reports are compared in order for each port: ONU, flags, acquisition count and margin exactly. Without a delimiter
  the stamp is 0. Otherwise the stamp minus the bench's PON time at the word holding the end of the delimiter lies in
  -1 to +4. The specification allows -1 to +3, and the bench's own estimate can be one count early because it cannot
  see the phase of the count within its four core cycles. Before the first load after a core reset the window is -2
  to +4. The stamps of a group of simultaneous bursts lie within one count.
* Registers are compared under a mask, with the response (OKAY, ERROR, or either in the first cycles after a core
  reset). A context read polls ``CTX_STATUS`` and then compares the valid bit and all four data words. The state half
  of a context that was never written is not compared. The statistics half of an ONU with no write-back since the
  core reset or its last invalidate must read 0.
* The first grant after any reset is taken within 40 core cycles, a time load within 64 cycles and every AHB-Lite
  access within 64 wait cycles. ``ptm_ready`` rises within 12 cycles of a core reset release. It stays low for
  32768 counts (131072 core cycles) after every load, and where a run waits for the end of that hold it must be high
  again within 16 cycles. ``gnt_ready`` and ``ptm_ready`` are low from the 13th core cycle of a core reset, and
  ``gnt_ready[N]`` from the 13th core cycle of a receive reset of port N. The control outputs are never unknown
  after the reset.
* Neither ``ptm_ready`` nor ``gnt_ready`` is high on the five clk_core edges that follow the first edge that samples
  a core reset release, and ``ptm_ready`` is high after the fifth. ``gnt_ready`` stays low for ten edges after a core
  reset release, and ``gnt_ready[N]`` for ten cycles after a receive reset release of port N, because the receive
  side needs at least that long to leave reset and raise ``rx_active``. Grants and loads are offered from the first
  cycle after every release.
* After a receive reset of port N the port delivers exactly one word for every receive cycle from the seventh rising
  edge of ``rx_clkN`` after the release: the synchronizer takes two edges and the receive side stays in reset for
  four cycles. The words delivered before the first non-silent word of the segment are counted against that edge.
* Every timed grant is taken after the pending slot frees and no later than the fourth clk_core edge after it, and it
  must have been offered before. The bench finds the freeing start in what the block delivered: the first word after
  the given payload word whose tag is preamble or first payload is the first word of acquisition, and the slot frees
  two receive edges after the edge that registered it at the pins. A marked grant whose burst never starts, or that
  was not waiting, fails.
* In every clk_core cycle, ``pay_data`` and ``pay_tag`` of a port without a word equal its last word, and from the
  13th cycle of a core reset or of the port's receive reset they and ``pay_valid`` are 0, until the next word. A
  shorter reset may clear them up to 16 clk_core cycles after a core reset release or 24 after a receive one. Every
  ``rpt_*`` output is 0 while ``rpt_valid`` is low. In every clk_fabric cycle ``hrdata`` holds the data of the last
  read that ended with OKAY (0 after ``hresetn``) and changes only where the next one ends.

Runs
----

The sign-off runs each entry below from the repository root, with ``+period_ns`` added.

==========================  =========================================================================  ============
plusargs                    checks                                                                     review cases
==========================  =========================================================================  ============
``+test=workload +seed=1``  back-to-back bursts at the 64-bit guard on all ports for 1400 words, 137   R10, R1
                            bursts of three ONUs a port (one payload of 600 words, every fourth
                            delimiter with 2 bit errors), every word and report, throughput over
                            words 100 to 1100, PON time wrapping through zero, a context of every
                            port read during traffic, final counters
``+test=workload +seed=2``  the same with other clock phases                                           R10
``+test=offsets +seed=1``   every boundary offset on every port, back to back with shifted guards,     R2
                            each delimiter with 2 errors in one nibble, four decoys in every
                            preamble, a one-word and a three-word payload, the latency bound
``+test=seed +seed=1``      one ONU back to back, X,Y,X, X,Y,Z,X and other orders, a context of every  R1, S1
                            port read at the end
``+test=fresh +seed=1``     grants for never-written ONUs, an invalidate while X runs with X pending   R4, S4
                            and X queued, an invalidate followed by a later grant, an invalidate with
                            a seed queued, discarded write-backs counted; on ports 0, 3, 5 and 7
                            every ONU of one group of 16 and ONU 7 of every other group invalidated
                            while a burst of it runs and granted again right behind it (92 ONUs)
``+test=nodelim +seed=1``   no delimiter and neither engine locked, on written and never-written       S3
                            ONUs, read back and followed by the next burst from the partition and
                            from SRAM; delimiters with 2 and 3 bit errors; late locks on strong
                            lines; on every port a seeded engine A that does not lock while B locks
                            late; then payload tails, silent grants, statistics without a state and
                            ``MAX_ACQ`` lowered during an acquisition (below)
``+test=resets +seed=1``    each receive reset alone in mid-payload with grants queued, status read    R3, R4, R5,
                            during it, the configuration written during one, a grant in the first      S2
                            cycle after it, the word count after it; core reset in mid-payload with
                            an access during it and in its first cycle, cold seeds after it;
                            ``hresetn`` in mid-traffic with an access in its first cycle; a new
                            delimiter and acquisition setting written while ports 3 and 6 are in
                            reset, over one with ``MAX_ACQ`` of 1, the other ports' traffic on it
                            while theirs is still offered, their first bursts granted from the
                            release, a delimiter with one bit error refused by ``DELIM_THR`` of 0;
                            then four-cycle core resets and short resets at burst starts (below)
``+test=resets +seed=2``    the same with other clock phases                                           R3
``+test=ahb +seed=1``       every register read and written, refused sizes and addresses, a new        R5
                            delimiter and acquisition setting used by traffic, core reset with
                            accesses during it and a time load in its first cycle, ``hresetn``
``+test=time +seed=1``      no initial load; simultaneous bursts on all ports, a load between the      R6, S5
                            reports of one group, groups after it and after the count wraps
``+test=reports +seed=1``   reports of all ports in one cycle, a one-word burst right behind a         R13
                            payload on every port (two reports waiting in each partition), one-word
                            acquisitions without a delimiter as fast as the report path allows
                            (``MAX_ACQ`` of 1); on every port seven windows that open four words
                            into the payload before or from one word before to four words after
                            its last payload word, each with three grants queued behind it, on
                            which the grant timing is checked while the report before is at the
                            slicer or on its way
``+test=hold +seed=1``      contexts written in every group of 16 ONUs on every port; phase 3 in the   R4, R5
                            payload; ``LOCK_CNT`` of 15, with engine A or engine B selected;
                            ``SIG_THR`` of 0 with ``MAX_ACQ`` of 256, on which the taps reach both
                            limits; every port's contexts read back with the valid bit changing
                            between reads; the end of the ``ptm_ready`` hold and a second load
==========================  =========================================================================  ============

The hold run waits 93 us for the end of the hold after its reads. The receive clocks are paused for that time,
because nothing is received then and they would take most of the simulation time.

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. The runs print these figures:

==========================  ============================================================================
figure                      meaning
==========================  ============================================================================
``throughput_gbps``         32 bits times the matching words of the window over the window's length,
                            summed over the ports (workload only)
``words_lost``              words of the window that are missing or wrong (workload only)
``latency_ns``              largest pin-to-pin latency of a matched word
``grant_wait_cycles``       longest wait of the first grant after a reset
``report_run_max``          longest run of reports in consecutive cycles
==========================  ============================================================================

Invalidated flags
~~~~~~~~~~~~~~~~~

The top keeps one invalidated flag per ONU, in groups of 16 that load together, and sets ``seed_inval`` on the
first seed of an ONU after a host invalidate. In the ``fresh`` run ports 0, 3, 5 and 7 each take every ONU of one
group (6, 2, 4 and 0) and ONU 7 of the other seven groups. For each ONU a burst of 40 payload words runs, the ONU is
invalidated two words after the burst's first sample, and a second grant of it is offered 24 words later. The
first burst is then one of the partition's two latest finished bursts, which the partition would merge into the
second burst's seed without ``seed_inval``.

Both bursts of an ONU use a line with a pre-cursor of 1 or 2 and a post-cursor of 2 or 3 in magnitude, on which a
cold engine seldom reaches the shortest lock. The generator runs the model again with the flags of these ONUs lost
(``lost_flags``) and requires the report of every second burst to differ in its flags, acquisition count or
low-margin count. Where it does not, the ONU's line is drawn again. A flag of these 92 ONUs that never sets
therefore changes a report at the pins.

Configuration offered during a receive reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice holds the configuration word that it offers until the partition takes it, and offers the newest word
again after a write that arrives meanwhile and after a rise of ``rx_active``. In the ``resets`` run ``ACQ`` is
first written with ``MAX_ACQ`` of 1. Ports 3 and 6 are then reset, and ``DELIM`` (0x4E1D3B69) and ``ACQ``
(``DELIM_THR`` 0, ``LOCK_CNT`` 6, ``SIG_THR`` 6, ``MAX_ACQ`` 48) are written during the reset, so that the slices
hold the word of the ``DELIM`` write when the ``ACQ`` write arrives. The partition applies that word for four
receive cycles after ``rx_active`` rises, then the newest one. The held ports are granted from their release with
the window open, so their first burst starts as early as the interface allows, and a burst that started on the
held word would end after one word of acquisition. In both seeds the first burst starts one receive edge after the
newest word is applied. Every port then receives a delimiter with one flipped bit, which ``DELIM_THR`` of 0 must
refuse. The 1 to 2 receive cycles between the newest word and the first burst hold for synchronizers that resolve
at once; with one that resolves late, the first burst could start on the held word, which zero-delay simulation
cannot show.

Payload tails and silent grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second half of the ``nodelim`` run holds four phases.

In the first, every port receives a burst whose payload ends with the delimiter or with its first bits, followed by
a burst at the guard time whose window opened during that payload. Its first word of acquisition is the guard word,
where one offset compares the end of the payload and the guard's silence (hard decision 1) against ``DELIM``:

====  ========================  ==================  ==========================
port  offset of the burst       bits of ``DELIM``   offset that compares
      before                    ending the payload  within ``DELIM_THR``
====  ========================  ==================  ==========================
0     0                         32                  0
1     0                         31                  1
2     0                         30                  2
3     0                         28                  4
4     0                         27                  5
5     31                        31                  0
6     29                        29                  0
7     30                        27                  3
====  ========================  ==================  ==========================

A hit there would tag the guard word first payload and lose the burst's own delimiter, which shows in its words and
its report.

In the second, ONU 102 is granted on every port (8 to 12 words) and sends nothing. ONU 103's window opens where
102's payload would begin, and 103's preamble follows at the guard time after 102's payload. The window ends 102's
acquisition, which reports no delimiter, and 103's burst is found under its own grant. The model opens a window up
to nine words late, and an acquisition must start on silence to give one result, so 102's length is at least 8.
The context of ONU 102 is read on ports 1 and 5 (valid bit 0, one burst without a delimiter).

In the third, ports 0 and 4 receive five bursts of ONU 104 without a delimiter, each followed by bursts of ONUs 105
and 106, so that every seed of 104 comes from SRAM with its valid bit clear. Its context must then read five bursts
and five bursts without a delimiter.

In the last, every port has a grant whose burst never comes, with ``MAX_ACQ`` of 200. ``ACQ`` is written with
``MAX_ACQ`` of 18 forty words into the acquisition, and ``COUNT_B`` of every port is read 230 words after the
window. The old limit ends the acquisition at word 200 and the new one where it applies, so either counts the burst,
but an acquisition that runs on until its 8-bit count wraps (274 words) has not yet reported.

Short resets
~~~~~~~~~~~~

The second half of both ``resets`` runs uses resets of an exact length, which the bench releases itself.

A core reset of four clk_core cycles is made with every port idle and ``gnt_ready`` high, and each port is offered a
grant from the first cycle after the release whose window opens at the first count. The grant may be refused until
the receive side is up, or taken and kept, but its burst must run and report.

Core resets of 4 to 11 cycles and then three rounds of receive resets of 4 to 10 cycles follow, one reset for
every port and round. Each port runs two short bursts at the guard time, then has a pending grant whose burst never
comes and two more queued behind it. Each reset falls from four words before to seven words after that pending
grant's window, which spreads its first cycle over the word in which burst control takes the grant. No report is on
its way to the top when a reset starts, so the model is exact. The RTL's assertions must not fire, and every check of
the bench holds. A burst on every port follows the last round.

A last core reset of four cycles carries a time load from the first cycle after the release. The load is taken only
once ``ptm_ready`` rises on the fifth edge, ``PON_TIME`` then reads the loaded value and one burst on every port is
stamped with it.

Running outside sign-off
------------------------

The runs build with Verilator from the repository root::

    verilator --binary --timing -Wno-fatal -j 3 --timescale 1ns/1ps --top-module bmrx_tb -Mdir build/verif/obj \
        rtl/bmrx_pkg.sv rtl/common/*.sv rtl/models/*.sv rtl/port/*.sv rtl/top/*.sv \
        rtl/bmrx_port.sv rtl/bmrx_top.sv tb/models/*.sv tb/bmrx_tb_rx.sv tb/bmrx_tb.sv
    build/verif/obj/Vbmrx_tb +test=workload +seed=1 +period_ns=0.709

The same file list runs in the four-state simulator, whose command ``tools/`` gives. ``+cases=DIR`` reads the vectors
from another folder, ``+dump`` prints every captured word and report and the timing of every timed grant, and
``+trace`` prints every register read. On a quiet machine the hold run takes about 21 s and the other runs under
1 s each; the sign-off's ``rtl_simulation_s`` at the top was 33.6 s (run b04, against 40 s).


Partition testbench
-------------------

The partition is signed off with its own testbench, ``bmrx_port_tb``, in which ``bmrx_port`` is the ``dut`` and
every input pin is driven by the bench. Ten runs replay port 0 of the top's runs at the partition's pins, cycle for
cycle, and two directed runs build the cases that the top never makes: reports that wait in the partition, stamps at
high PON counts, seed freshness and configuration at the pins. The replays keep the partition's power figure and
its coverage of ordinary traffic, and the directed runs are judged against the reference model. A third directed
run, ``directed_xing``, is run outside the sign-off with a model of the crossings (Crossing runs).

==============================  ==========================================================================
file                            contents
==============================  ==========================================================================
``tb/port/bmrx_port_tb.sv``     clocks and resets, the partition as ``dut``, replay of the input streams,
                                seed, configuration and ``rpt_ready`` drivers of the directed runs, checks
``tb/port/port_record.sv``      recording wrapper around ``bmrx_tb``, compiled by the recorder alone
``tb/port/record_port.py``      runs the top's bench with the wrapper in the simulator and writes the replays
``tb/port/gen_directed.py``     builds the directed cases and their expected reports with ``PortPath``
``tb/port/xing/bmrx_sync.sv``   crossing model of the synchronizer, compiled by ``port-xing`` alone
``tb/port/port_bench.mk``       ``port-record``, ``port-directed``, ``port-vectors``, ``port-bench`` and
                                ``port-xing``
==============================  ==========================================================================

Replays
~~~~~~~

The recorder runs the top's bench with ``+period_ns=0.709`` and samples the pins of ``dut.u_port0`` (the top's
port 0). The top's registers change the core-side inputs (``core_rst_n``, ``seed_*``, ``cfg_*``, ``rpt_ready``,
``ptm_gray``) only at clk_core edges, so they are kept by clk_core edge, and the samples by ``rx_clk`` edge. The
PON count is kept as runs of a count that steps every fourth clk_core edge. ``rx_clk`` is kept as runs of regular
edges, so that the receive clocks that the top's bench pauses keep their recorded phase, and ``rx_rst_n`` by its
time. The recorder fails a run if an input changes away from its clock edge, if clk_core is not regular, or if the
top's run does not pass. The outputs are recorded half a clk_core cycle after each edge.

The bench replays every input at its recorded time. From the clk_core edge that releases the core reset to the end
of the run it compares, in every clk_core cycle, ``rx_active``, ``seed_ready``, ``cfg_ready``, ``rpt_valid``,
``pay_valid``, ``pay_data`` and ``pay_tag``, and the other ``rpt_*`` outputs while ``rpt_valid`` is high.
``scan_out`` is not compared. The run ends at the recorded end of the top's run, so the workload replay has port
0's activity of the top's workload run. ``+period_ns`` must equal the recorded clk_core period.

==================  ============================  =======================================================
run                 recorded from                 what reaches the partition
==================  ============================  =======================================================
``test=workload``   ``+test=workload +seed=1``    back-to-back bursts of three ONUs, a 600-word payload,
                                                  the power workload
``test=offsets``    ``+test=offsets +seed=1``     every boundary offset, decoys, short payloads
``test=seed``       ``+test=seed +seed=1``        one ONU back to back and the orders of the seed merge
``test=fresh``      ``+test=fresh +seed=1``       ``seed_inval`` and never-written ONUs
``test=nodelim``    ``+test=nodelim +seed=1``     bursts without a delimiter, late locks, engine A unlocked
``test=resets``     ``+test=resets +seed=1``      a receive reset in mid-payload, a core reset in mid-payload
``test=ahb``        ``+test=ahb +seed=1``         a new configuration used by traffic, a core reset
``test=time``       ``+test=time +seed=1``        the PON count without a load, simultaneous bursts
``test=reports``    ``+test=reports +seed=1``     one-word bursts behind a payload, two reports waiting,
                                                  windows at the end of the payload before
``test=hold``       ``+test=hold +seed=1``        contexts of many ONUs, phase 3, ``LOCK_CNT`` of 15,
                                                  ``SIG_THR`` of 0, 597 us with ``rx_clk`` paused
==================  ============================  =======================================================

``make port-record`` records all ten again (7 s), and ``make port-record PORT_RUNS="fresh resets"`` the named
ones, after a change to the top's bench or its vectors.

Directed runs
~~~~~~~~~~~~~

``gen_directed.py`` writes the samples of each burst with ``model/channel.py`` and runs ``PortPath`` word by word
to give each report: ONU, flags, state-valid, the 128-bit context, and the receive edge that registers the word
holding the end of the delimiter. A run is a list of segments, each started by a core reset and a receive reset of
16 clk_core cycles, with the PON count starting at a value of the segment's own. Every burst follows at least 20
silent words, and its window opens 20 words before its preamble, so the result does not depend on the word at which
acquisition starts.

The bench offers the seeds in order, each from its own clk_core edge and until it is taken, and the
configurations likewise. ``rpt_ready`` follows a schedule: high, low, high every other cycle, or high one cycle in
40.

A seed is driven as the top delivers it. ``seed_ctx_valid`` is set when the ONU's context has been written since the
core reset or the ONU's last invalidate, and bit 63 of ``seed_ctx`` is set when the state half holds a state. The
expected reports take the seed's statistics only with ``seed_ctx_valid`` set, and its state only when bit 63 is set
as well. A seed with ``seed_ctx_valid`` clear can still hold a state and statistics, because the SRAM keeps its
words across a reset or an invalidate, and some directed seeds carry them to show that the partition ignores them.

==========================  ====================================================================================
run                         cases
==========================  ====================================================================================
``test=directed_reports``   two segments in which ``rpt_ready`` is held low from the first burst's preamble for
                            1800 words (about 3300 clk_core cycles) while three bursts end, so three reports
                            wait in the partition, then taken one in 40 cycles in the first segment and every
                            other cycle in the second; a fourth seed offered while they wait; four segments
                            whose PON count passes 2^29, 2^30, 2^31 and 2^32 between the delimiters of two
                            bursts, with a burst without a delimiter in each
``test=directed_seeds``     one ONU with a seed that holds a state, then a burst without a delimiter and an
                            unwritten seed (state from the first, statistics from the second of the two latest
                            bursts), a second ONU's written seed with statistics and no state, ``seed_inval``
                            on a written seed and on an unwritten one that holds an old state, after bursts
                            of the same ONU, a seed whose context the top changes while it waits, and one
                            whose ``seed_valid`` falls for four cycles when ``seed_ready`` rises and which
                            then carries another context; two configurations offered back to back, so the
                            second waits on ``cfg_ready``, a receive reset of 12 words in mid-payload with the
                            next seed pending, a configuration offered during that reset, and an unwritten
                            seed after it that holds an old state and statistics; seeds whose statistics are
                            at their limits (65,535 bursts and state bursts, 255 bursts without a delimiter)
==========================  ====================================================================================

Checks of the directed runs:

* Reports are compared in order: ONU, flags, state-valid and the whole context exactly. Without a delimiter the
  stamp is 0. Otherwise the stamp minus the PON count driven at the receive edge that registered the word holding
  the end of the delimiter lies in -1 to +3. A report that the model does not give, or one that is missing at the
  end of the run, fails, as does a burst cut by the receive reset that still reports.
* While ``rpt_valid`` is high and the report is not taken, ``rpt_*`` hold their values.
* ``seed_ready`` keeps the interface's rule (Partition ``bmrx_port``). Whenever it is high, the top has taken the
  report of every grant that the partition has taken except the two latest, each on a clk_core edge at least two
  edges before the one that a seed would transfer on. Grants and reports are counted at the pins from the last
  cycle in which ``rx_active`` was low, because a receive reset drops the grants that have not reported.
* A seed that waits on a report is taken no later than the second clk_core edge after that report's transfer.
  With the check above, that is exactly the second edge.
* A forwarded seed must be taken after its context changed. ``seed_ready`` and ``cfg_ready`` are low while
  ``rx_active`` is low. Every seed and configuration is taken by the end of the run.

The runs print ``FIGURE stamp_offset_min``, ``FIGURE stamp_offset_max`` (the stamp minus the PON count, 0 and 1
in both runs) and ``FIGURE seed_wait_max_cycles``.

In each three-reports segment of ``directed_reports`` the fourth seed is offered while the three reports wait.
Three grants have been taken, so it waits on the first report, and the partition takes it on the second clk_core
edge after that report's transfer (``seed 3 taken 2 core edges after report 0``, and the same for seed 8 after
report 5).

Crossing runs
~~~~~~~~~~~~~

In a zero-delay simulation every synchronizer passes its input on in exactly two edges, so two bits that change on
one ``rx_clk`` edge always reach the core side on the same clk_core edge, and a decision that reads both can't go
wrong. ``make port-xing`` builds the bench with ``tb/port/xing/bmrx_sync.sv`` in place of the RTL's synchronizer.
Each instance sees its input after a delay of its own between 0 and 600 ps, the constraints' maximum for these
paths, and a bit that changes in the 20 ps before an edge may resolve either way. Both are drawn from
``+xing_seed``, so a run is repeatable. ``+xing_ps_<parent>.<instance>=PS`` sets one delay (for example
``+xing_ps_u_seed_xfer.u_ack_sync=50``), and the bench's ``+core_shift_ps`` delays clk_core against the receive
side.

``directed_xing`` ends a burst in the receive cycle that starts the pending grant, while the report of the burst
before waits and the next grant is offered, so the pending slot frees in the cycle in which a second report starts
to wait. The target runs each of the three directed runs at 13 phases of clk_core, in steps of 709/13 ps, with the
seed transfer's synchronizers of the free slot's acknowledge (``u_ack_sync``) and of ``allow`` (``u_allow_sync``) at
50 and 350 ps, and then with 65 draws of every delay (``PORT_XING_DRAWS``), each at the next phase. It fails if any
run fails, and takes about 16 s, 15 of them to build the bench. The checks are those of the directed runs.

====================  =====================  ========================  ==========
run                   RTL                    50 and 350 ps, 13 phases  65 draws
====================  =====================  ========================  ==========
``directed_xing``     release 2.0.1          6 fail                    5 fail
``directed_xing``     mended seed transfer   all pass                  all pass
``directed_reports``  release 2.0.1          13 fail                   65 fail
``directed_reports``  mended seed transfer   all pass                  all pass
``directed_seeds``    both                   all pass                  all pass
====================  =====================  ========================  ==========

On the RTL of release 2.0.1 every failing ``directed_xing`` run stops at ``seed_ready high after 3 grants with 0 of
their reports taken two cycles before``. The free slot's acknowledge reaches the core side a clk_core cycle before
``allow`` falls, and the fourth seed is taken while the first report still waits. With the two delays equal the
run passes at all 13 phases. ``directed_reports`` fails there in every run on the bound of the waiting seed. The
mended seed transfer counts grants against reports on the core side and has no ``allow``, so its setting is unused.

Results
~~~~~~~

The figures below are those of release 2.0.1's RTL and bench: the sign-off's bench, coverage and mutant groups
(``--only lock,design,bench,coverage,mutants -j 3``, run b05) and its gate-level and power groups (runs b06 and
b07), with the bound on the waiting seed relaxed to 10 clk_core edges so that every run passed on that RTL. They
have not been taken on the present RTL and bench. The release run's own power figure is in the record of run s15.

============================  ======================  ======================
figure                        top's bench at port 0   partition testbench
============================  ======================  ======================
power at SS                   8.0702 mW               8.0707 mW
lines covered                 99.0%                   99.7%
branches covered              98.2%                   99.6%
mutants caught, all modules   28 of 30                29 of 30
mutants caught, control       18 of 20                19 of 20
============================  ======================  ======================

The workload replay ends where the top's run ends, and differs from port 0 of that run only in the first three
clk_core cycles, where the top's reset synchronizer starts from a random state. Its power is within 0.01% of the
top's figure. The branch left uncovered is a report sent from slot 2 (``port_burst_ctl``), which no input reaches.

=======  ========================================================  ===========================================
mutant   change                                                    caught by
=======  ========================================================  ===========================================
21       bit 29 of a stamp is stuck at 0                           ``directed_reports``, the stamp window at
                                                                   counts above 2^29
102      the report head counts as done while its request is in    ``directed_reports``, ``seed_ready`` high
         flight                                                    with three reports waiting, and the replay
                                                                   of ``reports``, ``seed_ready`` one cycle
                                                                   early
=======  ========================================================  ===========================================

Each check of the directed runs was seen to fail on a wrong input:

==============================================  ==========================================  ==========================
wrong input                                     first message                               run
==============================================  ==========================================  ==========================
mutant 21                                       ``report 8 (onu 3): stamp 0000017c, count   ``directed_reports``
                                                2000017c at the delimiter's end``
2.0.1's RTL, crossing model at 50 and 350 ps    ``seed_ready high after 3 grants with 0     ``directed_xing``
                                                of their reports taken two cycles before``
release 2.0.1's RTL                             ``seed 3 taken 47 core edges after report   ``directed_reports``
                                                0, allowed 2``
the mended count taking reports an edge early   ``seed_ready high after 3 grants with 0     ``directed_reports``,
                                                of their reports taken two cycles before``  ``directed_xing``
``seed_inval`` held at 0 in the seed bus        ``report 4: onu 33 flags d ...``,           ``directed_seeds``
                                                expected flags 7
``seed_ctx_valid`` held at 1 in the seed bus    ``report 6 (onu 33): context ...``          ``directed_seeds``
the seed's state on ``seed_ctx_valid`` alone    ``report 3: onu 71 flags d ...``,           ``directed_seeds``
                                                expected flags 7
the seed's state on bit 63 alone                ``report 6 (onu 33): context ...``          ``directed_seeds``
seed statistics without ``seed_ctx_valid``      ``report 6 (onu 33): context ...``          ``directed_seeds``
the seed taken on ``seed_ready`` alone          ``report 9 (onu 33): context ...``          both
``cfg_ready`` without the reset terms           ``seed_ready 0 cfg_ready 1 while            both
                                                rx_active is 0``
the report withdrawn without ``rpt_ready``      ``a report changed or was withdrawn         ``directed_reports``
                                                before its transfer``
a bit of an expected context                    ``report 2 (onu 33): context ...``          ``directed_seeds``
a forwarding delay longer than the wait         ``seed 7 taken before the top forwarded     ``directed_seeds``
                                                its context``
the stamp's word 12 receive edges late          ``report 11 (onu 90): stamp 1fffffff,       ``directed_reports``
                                                count 20000004 ..., -5 counts apart``
a bit of a recorded output or report            ``outputs e591759cbbd, expected ...``       ``workload``
==============================================  ==========================================  ==========================

The three rows on the seed's state and statistics change the seed merge in burst control, which takes them from the
seed when no saved burst of the ONU is reused.

Running outside sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

``make port-bench`` builds the bench with Verilator and runs the twelve runs, ``make port-xing`` runs the crossing
runs, and ``make port-vectors`` writes all vectors again. ``+cases=DIR`` reads the vectors from another folder and
``+all_errors`` prints every mismatch rather than the first 20. In the sign-off's bench group the twelve runs took 1.14 s together, 0.82 s of it in the
hold run.

Mutants and coverage
--------------------

The sign-off draws its mutants at each level and runs that level's twelve runs against each of them: the top's bench
at the top and the partition testbench at the partition. The figures below are those of the release run s16 (commit 2186c37), in which every top run starts from a random
state (Testbench). The sign-off proves a mutant equivalent only at the partition's size, where it replaced 6 of the
first draw and 1 of the control draw. At the top every survivor stays in the count.

=========  ==============  ============  ====
level      draw            caught        bar
=========  ==============  ============  ====
top        all modules     28 of 30      26
top        control logic   16 of 20      14
partition  all modules     29 of 30      26
partition  control logic   19 of 20      14
=========  ==============  ============  ====

Each survivor was read against the interface. Where no input that the interface allows changes an output, the reason
below is a property of the interface or of the design under every such input. Top mutant 96 (slot 2's unsent bit of
port 1 loads only during the receive reset) changes the outputs only from a power-up state with that bit set, and
the ``time`` run catches it from its random start. Top mutant 106 can change an output only through the timing of a
crossing.

==========  ======  =======================================================  ==================================================
level       number  change                                                   reason no run catches it
==========  ======  =======================================================  ==================================================
top         18      the elastic buffer writes when full (port 3)             no legal input fills it. With clk_core at
                                                                             1.41 GHz the writer sees under five words in
                                                                             flight (three in every run), and the RTL
                                                                             asserts that it never writes when full. In a
                                                                             core reset the receive side is in reset by the
                                                                             rx_clk edge at which it first sees the cleared
                                                                             read pointer, and in a receive reset words and
                                                                             pointers are cleared before the core side reads
                                                                             again. Only a stopped or slower clk_core, which
                                                                             the interface excludes, would fill it
top         29      the AHB bridge loads its held response on writes too     ``hrdata`` takes the held response only at the
                                                                             end of a read, and each read loads it with its
                                                                             own acknowledge, one access at a time, so
                                                                             ``hrdata`` is unchanged in every cycle (its
                                                                             value outside reads is specified and checked)
top         95      ``seed_ready`` of port 5 is high in the first cycle      the top's seed sequencer returns to its idle
                    after ``core_xing_rst`` falls                            state at every edge at which it sees
                                                                             ``rx_active`` low. ``core_xing_rst`` is high for
                                                                             more than one cycle (it holds until the core
                                                                             side sees the receive reset end), so
                                                                             ``rx_active`` has been low for a cycle or more,
                                                                             ``seed_valid`` is low in that cycle and no seed
                                                                             can transfer. Nothing else in the top reads
                                                                             ``seed_ready``
top         102     the third report entry of port 3 is written on every     the entry is read only when three reports wait
                    report                                                   and the head is done, and the report count
                                                                             reaches 3 only through a report accepted with
                                                                             two outstanding, which writes the entry in both
                                                                             designs. No report is accepted with fewer than
                                                                             two outstanding until that read, so the entry
                                                                             holds the same report whenever it is read
top         106     the offered configuration word of slice 3 reloads while  it only replaces a word that the host has
                    an earlier word is still offered                         already overwritten. Outside a receive reset
                                                                             each access waits four or more clk_fabric
                                                                             cycles for the core side, so two writes reach
                                                                             the slice at least 10 ns apart, while a word is
                                                                             taken and ``cfg_ready`` rises again within
                                                                             three receive and three clk_core cycles (about
                                                                             6 ns). In a receive reset the replaced word is
                                                                             in force for four receive cycles after the rise
                                                                             of ``rx_active``, and the earliest first burst
                                                                             starts after them, so the ``resets`` runs show
                                                                             no difference. A configuration synchronizer that
                                                                             resolves a cycle late could let that burst start
                                                                             under the replaced word, which zero-delay
                                                                             simulation cannot show
top         109     the host read bit of the register file resets to 1       it is written together with the command bit on
                                                                             every command, and the slices load it only with
                                                                             that bit
partition   17      a burst end never marks slot 2 unsent                    a grant reaches the pending slot at least six
                                                                             receive cycles after the previous start, so no
                                                                             third burst ends within the four receive cycles
                                                                             that a report takes to the slicer. It survives
                                                                             the three reports waiting of
                                                                             ``directed_reports`` too
partition   103     the slots' stamps are not reset                          a report is sent only from a slot that a burst
                                                                             end has written since the reset
==========  ======  =======================================================  ==================================================

Before the random start, top mutant 96 survived (run b08, every flop starting at 1). On a scratch copy of the RTL
with the mutant on port 1 alone, 4 of the 12 runs failed from their random starts (``workload`` with seed 2,
``nodelim``, ``time`` and ``reports``). In run s16's mutant check, on the flattened netlist, ``time`` caught it.

Coverage in run s16 is 99.68% of lines (1,565 of 1,570) and 99.61% of branches (513 of 515) at the top, and
99.75% (811 of 813) and 99.57% (233 of 234) at the partition. From the random start some points are reached for a
cycle or two before the resets take effect, which is no evidence of operation: run b08, with every flop starting at
1, left 13 lines and 6 branches at the top. Each point was read against the interface:

====================================  =========  ==============================================================
place                                 level      reading
====================================  =========  ==============================================================
``port_burst_ctl.sv`` 239 and 240     both       a report sent from slot 2, which no legal input leads to, as
                                                 for partition mutant 17
``port_burst_ctl.sv`` 192, 194, 195   top        the last arm of the payload length, taken only by a grant of
                                                 length 0, which the interface does not allow
``port_report_xfer.sv`` 58, 59, 61,   top        three reports waiting in one partition (queue entry 1 and the
62                                               shift into the head's place). The write-back drops
                                                 ``rpt_ready`` only while its own two places for the port are in
                                                 use, and the report stream serves each port within eight
                                                 cycles, so the top never makes it. The partition testbench
                                                 reaches it
``port_sample_in.sv`` 35              top        interpolation at phase step 0, which the design never asks for,
                                                 because the engines' points are taken at steps 1 to 3
``top_ahb_slave.sv`` 114 to 116       top        a core reset that arrives while an access waits for its
                                                 acknowledge. The interface allows it and answers it with ERROR.
                                                 No run makes it, so this response is unchecked
``top_grant_seq.sv`` 250 and 251      top        the unused state code of the seed sequencer
====================================  =========  ==============================================================

Statistics counter clears
-------------------------

In release 1.1 each 16-bit counter of ``COUNT_A[p]`` and ``COUNT_B[p]`` is cleared by a host write with a one in
its bit (bit 0 for the low counter, bit 16 for the high one). Release 1.1 made the model, generator and testbench
changes as a patch beside its ECO; since release 2.0 they are in the main tree. The reference model clears its counters in
``TopPort.clear`` and ignores a clear during the core reset, which answers it with ERROR. The generator writes a
clear as a host write and shifts it with the other host accesses in the four sets of delays, so a clear that
could meet an event stops the generator. A context read may carry a clear, which the bench writes in the first
cycle after the command's response. Host accesses that follow back to back are spaced 12 receive words apart.

No case of release 1.0 writes to a ``COUNT`` word, so no expectation of release 1.0 changes. The vectors of the
``ahb``, ``resets``, ``fresh`` and ``hold`` cases are written again with
``python3 model/gen_vectors.py ahb resets fresh hold`` (22 s). The other
six cases give the same files as before.

Runs
~~~~

The sign-off allows twelve runs, which the list already holds, so the new checks are added to four existing runs
and the run list is unchanged.

======================  =====================================================================================
run                     added checks
======================  =====================================================================================
``+test=ahb``           every counter made nonzero on every port (reports, states, bursts without a
                        delimiter, and a write-back discarded by an invalidate); on every port and word a
                        write with neither bit set (0 or 0xFFFEFFFE), a clear of the low half and a clear of
                        the high half or of both, with the other bits of ``hwdata`` clear on even ports and
                        set on odd ones, each word read before and after, and all 16 words read after each
                        round; two clears written right after a context read command, of the same port and
                        of another, with the context compared; a receive reset with a clear during it and
                        in its first cycle; a core reset with a clear during it (ERROR) and two from its
                        first cycle (ERROR or OKAY), then counting from 0
``+test=resets``        a clear in the first cycle after each receive reset, of the low half, the high half
                        or both in turn, read at once; a clear as the first access after ``hresetn``
``+test=fresh``         a read and clears swept across the event on port 1 (below)
``+test=hold``          saturation on port 5 (below)
======================  =====================================================================================

Sweep across the event
~~~~~~~~~~~~~~~~~~~~~~

The interface gives neither the clk_core cycle of a counter's event nor that of a host write, so the bench places
both by the reports at the pins. It sends its own grants on port 1 (one ONU a burst, ``MAX_ACQ`` of 40, no
samples), whose bursts end without a delimiter. While it does, clk_fabric runs locked to clk_core, two fabric
cycles (4963 ps) to seven core cycles, and every access starts at an even fabric edge, a quarter of a core cycle
after a core edge. A step counts the core edges ``n`` from the fabric edge that samples the access's address to
the edge that carries the burst's report on ``rpt_*``, and aims ``n`` first at 4 to 58 in steps of 6 and then at
either side of the edge found.

======================  ===================================================  ==========================
access                  outcome                                              event
======================  ===================================================  ==========================
read of ``COUNT_A``     1 when it returns the count before the event         burst reported
clear of ``COUNT_A``    low half after the step, from at least 2             burst reported
(``0x00000001``)
clear of ``COUNT_B``    each half after the step; the low half from at       burst without a delimiter,
(``0x00010001``)        least 2, the high half from 0 or 1                   write-back discarded (the
                                                                             ONU is invalidated first)
======================  ===================================================  ==========================

Each half must read 0 below one value of ``n`` and 1 from it on, with steps on both sides of that edge. A clear
that is lost to the event leaves 3 or more and fails at once. The read in the event's own cycle still sees the old
count, so its edge marks that cycle. The clear's edge must lie one core edge above, where a clear in the event's
cycle reads 0 and one in the cycle before reads 1. This relies on a read and a write that start at the same
fabric edge being performed in the same clk_core cycle, which the interface implies for writes only.

On the patched RTL the read's edge is at 12 core edges before the report and every clear's at 13, over 59 steps.

Saturation
~~~~~~~~~~

The bench sends 65,542 grants of one ONU on port 5 with ``MAX_ACQ`` of 1, each a one-word burst without a
delimiter, with the seven other receive clocks stopped. Per-word vectors would run to some 45 MB, so the bench
judges this part by its own rules. Every report must carry the ONU and zero flags, acquisition count, margin and
stamp. ``COUNT_A[5]`` and ``COUNT_B[5]`` (low halves cleared first, high halves kept) must read 65,534, 65,535 and
still 65,535 after four more bursts. A clear of the saturated low half of ``COUNT_A``, then one of ``COUNT_B``
with ``0xFFFE0001``, must read 0 while the other word holds, and three more bursts must read 3. A context read of
the ONU must then give a clear valid bit and the statistics half 0x000000FF_0000FFFF (bursts and bursts without a
delimiter saturated). The run simulates 597 us and takes 14 s.

Bad inputs
~~~~~~~~~~

Each new check was seen to fail on a wrong copy of the patched RTL. The 1.0 RTL, which ignores the writes,
fails ``fresh``, both ``resets`` runs, ``ahb`` and ``hold``, and passes the other seven.

==========================================  ==================================  =============================================
change                                      runs that fail                      first message
==========================================  ==================================  =============================================
the increment wins over the clear           ``fresh``                           ``0x00030004 after a clear near the event,
                                                                                from at least 2; a clear was lost``
the clear wins and the event still counts   ``fresh``                           ``the clear's edge at 12, the read's at 12``
bit 16 clears ``COUNT_A``'s low counter     ``ahb``, ``resets`` (both),         ``read 0x040: 0x00050007, expected
                                            ``fresh``, ``hold``                 0x00050000``
the clears go to port p XOR 1               ``ahb``, ``resets`` (both),         ``read 0x040: 0x00050007, expected
                                            ``fresh``, ``hold``                 0x00050000``
a saturated counter is not cleared          ``hold``                            ``saturated counter cleared: 0x054 reads
                                                                                0x000cffff, expected 0x000c0000``
==========================================  ==================================  =============================================

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

In release 1.1, the sign-off's mutant run with the top's configuration on a copy of the sources with both patches
applied (``--only design,bench,mutants,coverage -j 4``) caught 26 of 30 mutants over all modules and 17 of 20 in control logic (bars 26 and 14), in 750 s. The survivors are top
mutants 16, 20, 27, 29, 94, 100 and 106, the seven of release 1.0. Mutant 109 holds the count-write decode of the new clear logic at 1 and is caught by ``fresh``. Coverage is
99.3% of lines and 98.9% of branches. The saturation of the statistics, of the low-margin count and of the bursts
without a delimiter is now reached. The points left are those of release 1.0 apart from the saturation.

Open points
~~~~~~~~~~~

* A clear during the core reset is checked only for its ERROR response. The reset clears every counter, so
  "clears nothing" cannot be seen, nor can the first accepted write after the release clear anything, because no
  event can arrive before the fabric side sees the release.
* A context read completes within about one host access of its command, so a clear written right after the
  command's response may find it finished. The bench checks that both are performed, but cannot show at the
  pins that the read was still pending. In the ``hold`` run the first poll after the command still found the
  read pending in 17 of 72 reads.
* An invalidate and a clear that start at the same fabric edge act 4 to 5 clk_core cycles apart (edges at 17
  and 13), so the cycle of a host invalidate in "a host invalidate and a write-back of the same ONU in one
  cycle" is not the cycle in which the bridge performs the write.
* No access is made while ``hresetn`` is low.
* The high half of ``COUNT_A`` is not swept, because the bench's own bursts write no state.
* The ``hold`` run passes on the synthesized and routed netlists of the top in the sign-off's gate-level check.

Not covered
-----------

The bench leaves these to other checks or leaves them open:

* scan shift, which has its own simulation;
* payloads longer than 600 words at the top (the partition testbench's seeds carry saturated statistics);
* three reports waiting in one partition, which the top never makes; the partition testbench reaches it.

Layout checks
-------------

The scan shift simulation (``make check-scan``) reads the netlist of each level's routed database, the one that is
handed off, and the placed database only while a level has not been routed. It shifts a 256-bit pattern through
every chain with ``scan_en`` high and the shift clock on every clock pin, and fails on a chain that is cut, forks or
has the wrong parity, on a flop or register clock gate whose SE is not on ``scan_en``, on a flop that takes D and on
a flop that sees an unknown clock. Clock gates of every drive strength run on the project's own gate model. The
SRAM gates have no registers behind them and keep their own test enable. ``make check-scan-bad`` writes three bad
netlists from the partition's database (chain 0 cut in its middle, one flop's SE tied low, one gate's SE tied low)
and passes only if each is refused for its reason.

``make check-floorplan`` holds the partition's placed DEF and the top's placed and routed DEFs to the floorplan.
The top's checks are below. The pin groups and layers are those of the Integration notes (Pins).

===============  =================================================================================================
check            rule
===============  =================================================================================================
macros           SRAMs in R0 and MY pairs, partitions in R0 in one row, channels at most 12 um, signals up to M7
pins             every signal pin on its group's edge and layer, each port's samples, clock and reset under its
                 partition, its grant and payload bits over it, ``clk_core`` over the channel between ``u_port3``
                 and ``u_port4``, supplies on M9
chains           chain 16 on clk_core and chain 17 on clk_fabric from ``scan_in`` to ``scan_out``, every scan flop
                 of the top on one of them, no chain ending on a synchronizer's first stage
keep-outs        no cell within ``TOP_MACRO_HALO`` (1.08 um) of an SRAM or a partition
SLVT             at most 32% of the cells
===============  =================================================================================================

``make check-floorplan-bad`` runs the check on ``tests/cases/floorplan/bad_pins.def`` (the partition's sample pins
on the wrong edge and out of lane order) and on four copies of the top's placed DEF that
``tests/cases/floorplan/bad_top.py`` writes: pins on the wrong edge, partition, channel and layer with one receive
clock renamed, chain 16 cut and one flop of chain 17 on clk_core, a buffer under an SRAM and one under a partition,
and every cell in SLVT. It passes only if each is refused with the expected findings.

On the layout of commit f2e6ebe:

=======================  ==========================================================================================
check                    result
=======================  ==========================================================================================
scan shift, partition    routed: 2 chains, 6,535 scan flops, 2,119 behind 97 gates, every pattern intact (5 s)
scan shift, top          routed: 18 chains, 64,346 scan flops, 25,332 behind 1,069 register gates, every pattern
                         intact, no capture of D (simulation 377 s, against 138 s for the placed databases)
floorplan, top           placed and routed pass: 2,567 signal pins on their edges, chains of 11,980 and 86 flops,
                         no cell in a keep-out, SLVT 10.0% placed and 5.3% routed
=======================  ==========================================================================================
