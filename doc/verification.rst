Verification
============

The block is verified against a reference model written from the specification. For every scenario the model gives
each output word and tag of each port, each report and each context that the host can read. A generator writes the
scenario and the model's results as vector files, and the self-checking testbench ``bmrx_tb`` drives the vectors into
``bmrx_top`` and compares what the block delivers.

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
the same words, reports and host reads. The tag of a silent word from a window's earliest opening up to the next
burst's first sample is the only difference allowed, and such a word is marked to match idle or preamble. The seed
freshness rules are therefore checked on every scenario, not assumed. An access placed after the last word of a
scenario acts on the final state.

``tests/test_model.py`` checks the model against itself: the interpolator and the cold equalizer, the context layout,
the correlator at all 32 offsets, the engine pipeline rule, gating, the taps reaching both limits on silence, a burst
right behind a payload, a host read after the last word, and random sequences of bursts of three ONUs (without a
delimiter, with neither engine locked, and ordinary ones) in which the seed of every burst must be its ONU's newest
state and statistics under three sets of delays. It runs with ``python3 tests/test_model.py``.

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
none                     a burst right behind a payload, with no guard and no preamble, whose acquisition starts
                         in the word after that payload ends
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
                       segment 87:80 (a grant of an earlier segment is dropped by a reset)
``reports_pN.hex``     a report: ONU 6:0, flags 19:16, acquisition count 27:20, margin 43:28, word holding the end
                       of the delimiter 63:44, group of simultaneous bursts 71:64, stamp checked 72
``actions.hex``        an action at a word of port 0: resets, AHB-Lite reads, writes and polls with the expected
                       data, mask and response, time loads, PON time reads, the wait for the end of the
                       ``ptm_ready`` hold
``params.hex``         words, actions, throughput window, initial load and its value, grants and reports a port,
                       the word of the last action, and whether the run waits for the end of the ``ptm_ready`` hold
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
  of a context that was never written is not compared.
* The first grant after any reset is taken within 40 core cycles, a time load within 64 cycles and every AHB-Lite
  access within 64 wait cycles. ``ptm_ready`` rises within 12 cycles of a core reset release. It stays low for
  32768 counts (131072 core cycles) after every load, and where a run waits for the end of that hold it must be high
  again within 16 cycles. ``gnt_ready`` and ``ptm_ready`` are low from the 13th core cycle of a core reset, and
  ``gnt_ready[N]`` from the 13th core cycle of a receive reset of port N. The control outputs are never unknown
  after the reset.
* After a receive reset of port N the port delivers exactly one word for every receive cycle from the seventh rising
  edge of ``rx_clkN`` after the release: the synchronizer takes two edges and the receive side stays in reset for
  four cycles. The words delivered before the first non-silent word of the segment are counted against that edge.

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
                            a seed queued, discarded write-backs counted
``+test=nodelim +seed=1``   no delimiter and neither engine locked, on written and never-written       S3
                            ONUs, read back and followed by the next burst from the partition and
                            from SRAM; delimiters with 2 and 3 bit errors; late locks on strong
                            lines; on every port a seeded engine A that does not lock while B locks
                            late
``+test=resets +seed=1``    each receive reset alone in mid-payload with grants queued, status read    R3, R4, R5,
                            during it, the configuration written during one, a grant in the first      S2
                            cycle after it, the word count after it; core reset in mid-payload with
                            an access during it and in its first cycle, cold seeds after it;
                            ``hresetn`` in mid-traffic with an access in its first cycle
``+test=resets +seed=2``    the same with other clock phases                                           R3
``+test=ahb +seed=1``       every register read and written, refused sizes and addresses, a new        R5
                            delimiter and acquisition setting used by traffic, core reset with
                            accesses during it and a time load in its first cycle, ``hresetn``
``+test=time +seed=1``      no initial load; simultaneous bursts on all ports, a load between the      R6, S5
                            reports of one group, groups after it and after the count wraps
``+test=reports +seed=1``   reports of all ports in one cycle, a one-word burst right behind a         R13
                            payload on every port (two reports waiting in each partition), one-word
                            acquisitions without a delimiter as fast as the report path allows
                            (``MAX_ACQ`` of 1)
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

Running outside sign-off
------------------------

The runs build with Verilator from the repository root::

    verilator --binary --timing -j 3 --timescale 1ns/1ps --top-module bmrx_tb -Mdir build/verif/obj \
        rtl/bmrx_pkg.sv rtl/common/*.sv rtl/models/*.sv rtl/port/*.sv rtl/top/*.sv \
        rtl/bmrx_port.sv rtl/bmrx_top.sv tb/models/*.sv tb/bmrx_tb_rx.sv tb/bmrx_tb.sv
    build/verif/obj/Vbmrx_tb +test=workload +seed=1 +period_ns=0.709

The same file list runs in the four-state simulator, whose command ``tools/`` gives. ``+cases=DIR`` reads the vectors
from another folder, ``+dump`` prints every captured word and report, and ``+trace`` prints every register read.
The twelve runs take about 3.6 s on the RTL, 2.6 s of it in the hold run.

Mutants and coverage
--------------------

The sign-off draws its mutants at each level and runs the twelve runs against each of them. The check took 828 s at
the top and 284 s at the partition on 4 cores.

=========  ==============  ==================  ==================  ====
level      draw            caught (before)     caught              bar
=========  ==============  ==================  ==================  ====
top        all modules     21 of 30            25 of 30            26
top        control logic   15 of 20            17 of 20            14
partition  all modules     19 of 30            26 of 30            26
partition  control logic   18 of 20            18 of 20            14
=========  ==============  ==================  ==================  ====

The top's draw over all modules fails by one mutant, because the sign-off does not try to prove a survivor equivalent
at that size. The top's whole run s04, on the final back end, drew the same mutants and left the same five survivors. Apart from partition mutants 21 and 102, which need a longer run or a slower top than any run gives, no
survivor changes an output that the specification defines.

==========  ======  =======================================================  ==================================================
level       number  change                                                   reason no run catches it
==========  ======  =======================================================  ==================================================
top         6       burst control counts slot 0 instead of slot 1 among      slot 1 is unsent only while slot 0 is, so the
                    the unsent reports                                       count is one too high only in the four cycles
                                                                             after a burst end; that holds a grant back, and
                                                                             the specification leaves the time at which a
                                                                             grant is taken open
top         16      the elastic buffer writes when full                      the buffer fills only if the core side falls
                                                                             eight words behind, which the specified clocks
                                                                             never allow while it runs (the RTL asserts
                                                                             this); words written during a core reset are
                                                                             cleared before the core side reads again
top         20      slice 0's invalidate bit resets to 1                     it travels east beside the command bit, which is
                                                                             0 whenever it holds its reset value, and every
                                                                             slice leaves reset on the same edge
top         27      a statistics macro's read clock gate is always enabled   the macro reads only when its read enable is
                                                                             high, and that is the same signal
top         29      the AHB bridge loads its held response on writes too     ``hrdata`` takes the held response only at the
                                                                             end of a read, which loaded it in the cycle of
                                                                             its acknowledge
top         94      slot 2's unsent bit is written only in reset             slot 2 never holds an unsent report: a grant
                                                                             reaches the pending slot at least six receive
                                                                             cycles after the previous start, so no third
                                                                             burst ends within the four cycles that a report
                                                                             takes to the slicer
top         100     the third report entry is written on every report        it is read only when three reports wait, and the
                                                                             report that makes three writes it
top         106     the host read bit of the register file resets to 1       it is written with the command bit on every
                                                                             command and read only with it
partition   1       ``pay_data`` is not cleared when the core side enters    the difference shows only while ``pay_valid`` is
                    reset                                                    low, where the specification gives no value
partition   17      a burst end never marks slot 2 unsent                    as for top 94
partition   21      bit 29 of a stamp is stuck at 0                          the raw count reaches bit 29 only 2^29 counts
                                                                             (1.52 s) after a core reset
partition   34      bit 0 of the unsent count is inverted                    for four cycles after a burst end a grant is
                                                                             held back, or taken while the latest report
                                                                             waits for the slicer and one older report is
                                                                             outstanding; the seed merge covers both bursts,
                                                                             and the time of taking a grant is left open
partition   102     the report head counts as done while its request is in   the next report is requested at least two words
                    flight                                                   later, after the core side has copied the
                                                                             first, so reports still arrive in order; it
                                                                             would show only with three reports waiting
partition   103     the slots' stamps are not reset                          a report is sent only from a slot that a burst
                                                                             end has written since the reset
==========  ======  =======================================================  ==================================================

Coverage over the twelve runs is 99.3% of lines and 98.5% of branches at the top, and 99.0% and 97.4% at the
partition. These points are not reached:

* the 16-bit saturation of the statistics and of the low-margin count, and the 8-bit saturation of the bursts without
  a delimiter;
* three reports waiting in one partition (``port_report_xfer``, queue entry 1);
* the last arm of the payload length, taken only by a grant of length 0, which the interface does not allow;
* a report sent from slot 2, which no input leads to, as for top mutant 94;
* the unused state code of the seed sequencer.

Not covered
-----------

The bench leaves these to other checks or leaves them open:

* scan shift, which has its own simulation;
* the saturation of the statistics and counters, which takes 255 bursts of one ONU without a delimiter or 65535
  bursts or low-margin words, and payloads longer than 600 words;
* the values of ``pay_*``, ``rpt_*`` and ``hrdata`` in cycles without a valid word, report or read, which the
  specification does not give;
* three reports waiting in one partition, which needs the top to hold one of them for about 18 core cycles while
  two more bursts end.
