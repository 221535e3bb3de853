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
freshness rules are therefore checked on every scenario, not assumed.

``tests/test_model.py`` checks the model against itself: the interpolator and the cold equalizer, the context layout,
the correlator at all 32 offsets, the engine pipeline rule, gating, and random sequences of bursts of three ONUs
(without a delimiter, with neither engine locked, and ordinary ones) in which the seed of every burst must be its
ONU's newest state and statistics under three sets of delays. It runs with ``python3 tests/test_model.py``.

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

Testbench
---------

============================  ==============================================================================
file                          contents
============================  ==============================================================================
``tb/bmrx_tb.sv``             clocks, resets, the block as ``dut``, grant and time-load sequencing, AHB-Lite
                              master, action list, capture and checks
``tb/bmrx_tb_rx.sv``          one receive port: its clock and its sample stream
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
                       data, mask and response, time loads, PON time reads
``params.hex``         words, actions, throughput window, initial load and its value, grants and reports a port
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
  access within 64 wait cycles. ``ptm_ready`` rises within 12 cycles of a core reset release and stays low after a
  load (every run is shorter than 32768 counts). ``gnt_ready`` and ``ptm_ready`` are low from the 13th core cycle of
  a core reset, and ``gnt_ready[N]`` from the 13th core cycle of a receive reset of port N. The control outputs are
  never unknown after the reset.

Runs
----

The sign-off runs each entry below from the repository root, with ``+period_ns`` added.

==========================  =========================================================================  ============
plusargs                    checks                                                                     review cases
==========================  =========================================================================  ============
``+test=workload +seed=1``  back-to-back bursts at the 64-bit guard on all ports for 1400 words, 137    R10, R1
                            bursts of three ONUs a port (one payload of 600 words, every fourth
                            delimiter with 2 bit errors), every word and report, throughput over words
                            100 to 1100, PON time wrapping through zero, a context of every port read
                            during traffic, final counters
``+test=workload +seed=2``  the same with other clock phases                                           R10
``+test=offsets +seed=1``   all 32 boundary offsets (4 a port, back to back with shifted guards), a     R2
                            one-word and a three-word payload, the latency bound
``+test=seed +seed=1``      one ONU back to back, X,Y,X, X,Y,Z,X and other orders, a context of every  R1, S1
                            port read at the end
``+test=fresh +seed=1``     grants for never-written ONUs, an invalidate while X runs with X pending   R4, S4
                            and X queued, an invalidate followed by a later grant, an invalidate with
                            a seed queued, discarded write-backs counted
``+test=nodelim +seed=1``   no delimiter and neither engine locked, on written and never-written ONUs, S3
                            read back and followed by the next burst from the partition and from SRAM;
                            delimiters with 2 and 3 bit errors; late locks on strong lines; on every
                            port a seeded engine A that does not lock while B locks late
``+test=resets +seed=1``    each receive reset alone in mid-payload with grants queued, status read    R3, R4, R5,
                            during it, a grant in the first cycle after it; core reset in mid-payload  S2
                            with an access during it and in its first cycle, cold seeds after it;
                            ``hresetn`` in mid-traffic with an access in its first cycle
``+test=resets +seed=2``    the same with other clock phases                                           R3
``+test=ahb +seed=1``       every register read and written, refused sizes and addresses, a new        R5
                            delimiter and acquisition setting used by traffic, core reset with
                            accesses during it and a time load in its first cycle, ``hresetn``
``+test=time +seed=1``      no initial load; simultaneous bursts on all ports, a load between the      R6, S5
                            reports of one group, groups after it and after the count wraps
``+test=reports +seed=1``   reports of all ports in one cycle, one-word acquisitions without a         R13
                            delimiter as fast as the report path allows (``MAX_ACQ`` of 1)
==========================  =========================================================================  ============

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
All eleven runs take about 1.5 s on the RTL.

Not covered
-----------

The bench leaves these to other checks or leaves them open:

* scan shift, which has its own simulation;
* the end of the 32768-count hold of ``ptm_ready`` (93 us), the saturation of the statistics and counters, and
  payloads longer than 600 words;
* interpolation phase 3, which the alternating preamble does not reach, and tap saturation;
* the values of ``pay_*``, ``rpt_*`` and ``hrdata`` in cycles without a valid word, report or read, which the
  specification does not give;
* a partition with two finished reports waiting for the top, which no run here produces.
