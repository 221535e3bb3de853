Design review
=============

The plan was reviewed before design work by reading it against the requirements, working concrete cases through it,
and recomputing its budgets. A second round of cases on seed freshness, resets, valid flops and PON time followed, and a third, after the first full pass, read what had landed: the interface against the mutants that survived, the constraints against the crossing rules, and the flat timing against its own warnings. A fourth round read the
write-one-to-clear counters of release 1.1 against the interface and the AHB bridge before their patch was written. Each
finding below was fixed in the specification, and each high or medium finding is covered by a test or a
run. No requirement was eased.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Bursts k and k+1 of one ONU: k's state leaves the partition after k+1's preamble has begun, so engine A starts from the state before k. X,Y,X fails alike.
     - Top forwards write-backs into queued seeds until delivery; the partition merges its seed with its two latest finished bursts of the same ONU.
     - bench run ``seed``: one ONU back to back, X,Y,X and X,Y,Z,X, payload and reports checked against the model
   * - R2
     - high
     - Eight stages end at the slicer on edge 8; realigning the first payload word needs word N+1, so most offsets take 9 cycles.
     - Output words keep lane alignment and the first payload word's tag carries the offset; per-lane select is the prefix OR of the hit vector.
     - RTL assertion (8 edges); bench run ``offsets`` (all 32 offsets); placed timing of the rx_clk domain
   * - R3
     - high
     - rx_rst3_n alone mid-traffic clears the write pointer (three Gray bits at once); the core side reads stale words. A torn report is written as a context.
     - Reset states cross through synchronizers; the receive side stops writing at once and clears pointers and held buses four cycles later; interfaces refuse transfers while in reset.
     - bench run ``resets``: each reset alone in mid-traffic, an access in the first cycle after each
   * - R4
     - high
     - The valid bit in the SRAM word is never cleared: the first grant of a never-written ONU seeds engine A from unknown data.
     - 128 valid flops a port, cleared by core reset and invalidate; SRAM writes blocked while ``scan_en`` is high.
     - bench run ``fresh``: grants for never- written ONUs; four-state reset check
   * - R5
     - high
     - A synchronized ``hresetn`` loses an access in the first cycle after release; the time load had no ready.
     - ``hresetn`` used as delivered and timed as a clk_fabric input; ``ptm_ready`` added.
     - bench run ``ahb``: access in the first cycle after ``hresetn``; time load after core reset
   * - R6
     - high
     - A PON time load changes many Gray bits at once, so a port can stamp a torn value.
     - The raw count is never loaded; a load sets a binary offset on clk_core.
     - bench run ``time``; Gray bus skew report
   * - R7
     - high
     - Partition area from an old cell area: the outline would place at 30 to 40%.
     - Outline sized from kit areas at 68% and redone from the first synthesis.
     - synthesis count; placed utilization check in CI
   * - R8
     - high
     - Sparse bumps read about 4% of drop at the top; free- running SRAM clocks cost 7.6 mW each.
     - Bumps on a 50 um grid a rail; drop split 0.5% and 2.5%; SRAM clocks gated by their enables.
     - signoff ir at both levels
   * - R9
     - medium
     - The register file at the west end reaches port 7, 1,000 um away, in one cycle.
     - Configuration, host commands, read data and counter pulses pass a register stage in each slice.
     - placed timing of the top
   * - R10
     - medium
     - Throughput as delivered over offered cannot see a missed delimiter.
     - A window of receive cycles, words compared with the model in order; ``words_lost``.
     - workload run, goals ``bench_throughput_gbps`` and ``bench_words_lost``
   * - R11
     - medium
     - The scan flop keeps D checks with SE high, so crossings become hold paths in scan shift.
     - scan_shift keeps each crossing's max delay without a hold check; reset synchronizers are plain flops.
     - scan shift simulation; signoff timing in scan_shift
   * - R12
     - medium
     - Port registers must sit within 35 ps of their mean arrival, spread over 785 um.
     - The top's port registers hang on balanced leaves of the clk_core tree.
     - signoff clocks check at the top
   * - R13
     - medium
     - Eight reports in one cycle onto one ``rpt_*`` stream.
     - Two-entry queue a port, round robin, order specified.
     - bench run ``reports``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Holding a seed back for a write-back still inside the partition misses the next burst; holding it only for write-backs at the top gives D of X,Y,Z,X a stale seed.
     - A grant is never held for a write-back inside the partition. The partition takes a grant only with its pending slot empty and every report older than its latest finished burst taken by the top two cycles before; the merge covers its two latest bursts.
     - bench run ``seed``: X,X back to back and X,Y,Z,X
   * - S2
     - high
     - A core reset alone leaves a pending grant from the old timebase, and the receive side can sample the Gray count torn by the clear.
     - A core reset resets each partition entirely; the receive side stays in reset four cycles after it sees the release.
     - bench run ``resets`` (core reset in mid-traffic, then a burst)
   * - S3
     - high
     - A burst without a delimiter sets the valid flop, so the next grant seeds engine A from unwritten taps.
     - Only a state write-back sets the valid flop; a statistics-only write-back writes the statistics half only.
     - bench run ``nodelim``: host read and the next burst of the ONU
   * - S4
     - high
     - After a host invalidate, the partition's saved state of the ONU is used again.
     - The first seed after an invalidate carries ``seed_inval``, which makes the saved bursts of the ONU not reusable; write-backs of grants delivered before the invalidate write nothing.
     - bench run ``fresh``: invalidate between two bursts of one ONU
   * - S5
     - high
     - A time load between the reports of two simultaneous bursts gives stamps 500 counts apart.
     - The top keeps the previous offset and the raw count of the load, and converts each stamp with the offset in force at its raw count; a second load waits 32768 counts.
     - bench run ``time``: load between the reports of simultaneous bursts

Third round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - medium
     - A grant offered behind a burst end is taken up to four receive cycles late when burst control counts a report slot twice (top mutant 6, partition mutant 34). The interface gave no bound on when a grant is taken, so the bench could not tell.
     - The interface gives the edges: pending slot free on rx_clkN edge 2 after the first acquisition word is registered, ``seed_ready`` on the second, ``gnt_ready`` on the third and a waiting grant taken on the fourth clk_core edge after it. The reference model carries the two edge counts.
     - bench check of every timed grant (665 in the twelve runs), with the ``reports`` run opening windows from the previous payload to four words after it; both mutants caught
   * - T2
     - low
     - ``pay_data`` and ``pay_tag`` were specified to hold between words and clear in a reset, but never compared, so a buffer that kept the old word through a core reset passed (partition mutant 1). ``hrdata`` outside a read and ``rpt_*`` outside ``rpt_valid`` were not specified.
     - ``hrdata`` holds the last read that ended OKAY and ``hresetn`` clears it; ``rpt_*`` are 0 while ``rpt_valid`` is low.
     - bench compares ``pay_*``, ``rpt_*`` and ``hrdata`` in every cycle; each check failed on a changed copy of the RTL
   * - T3
     - none
     - Top mutants 16, 20, 27 and 29 (write into a full elastic buffer, a reset value used only with a zero command bit, an always-enabled read clock gate, a response held on writes too).
     - None. Each changes no output under any input that the interface allows; the reasons are in the verification notes.
     - every top output compared in every clk_core and clk_fabric cycle of the twelve runs, mutated against plain
   * - T4
     - major
     - The crossings carried max delays only, so nothing held a bus's bits together and the 150 ps Gray spread was only measured afterwards. A data check at a synchronizer's D pin is dropped, because the crossing's max delay ends on the same pin.
     - A data check between the bits of every Gray bus and from each request toggle to its held bus, ending one gate before the synchronizer on pins that only the bus reaches; ``ptm_gray`` split 120 ps at the top and 30 ps in the partition, which the flat report holds. Repair acts on the checks.
     - sign-off timing of both levels; a 5 ps bound on the read pointer fails as it should; Gray bus skew report (run m04)
   * - T5
     - major
     - The flat timing warned of 88 drivers without parasitics and passed. Half of a net that crosses a partition pin could also go missing unseen, since the timer counts such a net as annotated when either half is read.
     - The 88 are unused adder outputs on nets without a wire; each such net gets an empty network, and the session fails on any other driver without parasitics and on a partition pin with parasitics on one side only.
     - run m03; ``make measure-timing-bad`` with one net and one half boundary net taken out of the top's SPEF
   * - T6
     - minor
     - The flow's routed clk_fabric slack (+54.4 ps at SS) was 230 ps below the flat figure (+284.9 ps), with no cause given.
     - None needed: the flow's routed figures carry the router's sign-off forecast (coupling and a late-data factor); without it the flow session gives the flat figure to 0.1 ps. The table of runs says so.
     - run m03

Fourth round
------------

The write-one-to-clear counters of release 1.1 were reviewed by reading the new text under Statistics counters,
AHB-Lite and Resets seen at the ports against the 1.0 AHB slave, bridge, register file, counter, synchronizers and
count chain, with the planned clear worked into them, and by measuring the count-to-report lead in five bench runs.
It was held before the patch was written. The fixes of F1, F2, F4 and F5 are in the interface's Statistics counters
section and resets table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - medium
     - A burst of port p is counted p+2 clk_core edges after the partition hands over its report, through one
       register a slice. The edge that samples its ``rpt_valid`` comes 0 to 7 edges after the counting edge when
       nothing waits, and 12 edges after it in the ``reports`` run (port 1). A clear of ``COUNT_A[1]`` performed on
       the edge after the count gets its ``hreadyout`` 7 to 11 edges after that, so in most clock phases the MAC
       sees the report after the response and no later read counts it. The text speaks of "an event" without
       giving its edge, so the same-cycle rule cannot be checked at the pins.
     - Give the counting edge (p+2 edges after the handover, never later than the edge that samples the report's
       ``rpt_valid``) and the largest lead over ``rpt_*``, derived from the report queue. Say that reports leaving in
       that many edges after a clear's response may fall on either side of the clear. Keep the same-cycle rule,
       stated at the counting edge.
     - bench run ``fresh``: a read and clears of ``COUNT_A[1]`` and ``COUNT_B[1]`` swept across the event, the
       clear's edge one core edge after the read's; the 1.0 RTL and an increment that wins fail it
   * - F2
     - low
     - A host that reads a counter and then clears it loses every burst counted between the two, because the clear
       is performed at least 12.1 ns (17 clk_core cycles) after the read. Any burst counted in that window is
       lost. "This loses at most one event a clear" reads as a bound on the read and clear together.
     - State that the bound holds for the clear alone and that events counted between a read and the following
       clear are lost. If software must keep exact totals, clear-on-read is the design change to make, not part of
       1.1.
     - specification only; bench run ``ahb`` reads each word before and after its clear
   * - F3
     - low
     - The clear of a saturated counter needs 65,535 bursts of one port, which the verification notes already
       leave uncovered, so the new rule would ship unchecked.
     - The bench saturates the counters by a run of the shortest bursts that the interface allows, with no value
       forced into the design, then clears and sends one more burst.
     - bench run ``hold``: 65,542 one-word bursts on port 5 with no value forced, reads of 65,534 and 65,535, 0
       after the clear and 3 after three more bursts
   * - F4
     - low
     - A clear launched on clk_fabric edge L, with ``hresetn`` sampled low on edge L+1, is performed 2.1 to 2.8 ns
       after L, before the bridge's core half sees the reset (3.9 ns at the earliest). The master gets no
       response, yet the counter is cleared. Sampled low on edge L, the same write is never launched. The resets
       table gives ``hresetn`` no other effect and says nothing of an access it cuts.
     - Add to the ``hresetn`` row that an access whose response it cuts off may or may not have been performed, so
       a clear cut this way is repeated after the release.
     - not covered: no access is made while ``hresetn`` is low (verification notes, open points)
   * - F5
     - low
     - "The host clears them one at a time" is contradicted by a write with both bits set, which clears two
       counters on one edge. "The counter reads 0 from the next edge" fails when a burst is counted on that edge,
       and no read can be performed within 12 ns of it anyway.
     - Write that the host clears a counter by writing 1 to its bit (0 or 16) and may clear both counters of a
       word in one write, and that from the next edge the counter holds the bursts counted since the clear.
     - bench run ``ahb``: writes with neither bit, either bit and both bits, with the other bits of ``hwdata`` set
       on odd ports
   * - F6
     - none
     - A clear and an increment of one counter on one edge. The flop takes ``rst || clear`` first, so the count is
       0 after that edge and 1 after an increment on the next. At most one event is lost a counter and a clear.
       Agrees with the text at the register file (F1 covers the pins).
     - None.
     - bench run ``fresh`` (as F1)
   * - F7
     - none
     - A clear of a counter at 65,535 gives 0, and the next increment gives 1 because the hold compares with
       0xFFFF only.
     - None.
     - bench run ``hold`` (as F3)
   * - F8
     - none
     - A clear while the core is in reset, and in the first cycles after. While ``ahb_rst`` is high,
       ``access_valid`` is low and the counters hold 0, and the write ends with ERROR in IDLE, LAUNCH or
       WAIT_ACK. A write performed before ``ahb_rst`` rises can still end with ERROR, which the reset hides. After
       the release the counters run from the edge at which ``ahb_rst`` falls, at least one edge before
       ``core_rst_state_n`` rises, so the first write that the fabric side accepts clears as any other. The core
       half leaves reset within 2.13 ns of ``fabric_rst_state_n`` rising, before the launch 2.5 ns later.
     - None.
     - bench run ``ahb``: a core reset with a clear during it (ERROR) and two from its first cycle, then counting
       from 0
   * - F9
     - none
     - A clear while a context read is pending. The clear touches no context register. In the cycle in which
       ``host_read_done`` arrives, ``ctx_pending`` falls and the context is loaded on the same edge as the clear.
     - None.
     - bench run ``ahb``: two clears written right after a context read command, the context compared with the
       model; that the read was still pending is not shown at the pins
   * - F10
     - none
     - A clear while ``hresetn`` is low is never launched and the counters run on. A clear in the first cycle after
       the release launches on the second clk_fabric edge and is performed, because the core half is out of reset
       by then.
     - None.
     - bench run ``resets``: a clear as the first access after ``hresetn``
   * - F11
     - none
     - Back-to-back writes are performed on their own clk_core edges at least four clk_fabric cycles apart, each
       with the ``hwdata`` taken at its launch in the data phase.
     - None.
     - bench run ``ahb``: clears of both words of a port and all 16 words read after each round
   * - F12
     - none
     - Only bits 0 and 16 are decoded. 0xFFFF_FFFF clears both counters, while 0 and 0xFFFE_FFFE change nothing.
     - None.
     - bench run ``ahb`` (as F5)
   * - F13
     - none
     - A clear of one port against the other counters and registers. The port is decoded from ``access_word[2:0]``
       and the word from ``access_word[3]``. ``DELIM``, ``ACQ`` and ``CTX_CMD`` decode whole words below 0x10, and
       ``rsp_held`` and ``hrdata`` change on reads only.
     - None.
     - bench run ``ahb``: each of the 32 counters cleared in turn with all 16 words read after each round
   * - F14
     - none
     - The order between the clear and its response. ``ack_toggle`` changes on the edge that clears, and
       ``hreadyout`` rises on the third clk_fabric edge after it (5.0 to 7.5 ns, 10 ns with late synchronizers). A
       read that follows the response is therefore performed after the clear and never returns the old count.
     - None.
     - bench runs ``ahb`` and ``resets``: every clear followed by a read of its word

Lesser points settled in the specification: the elastic buffer depth against the pointer round trip, equal
synchronizer depth for stamps, keeping the eight Gray registers and the equal reset pipelines apart in synthesis, payload
end counted from the boundary, statistics latched at the boundary, host reads and invalidates against prefetches and
write-backs, and the split of the ``ptm_gray`` bound between the levels.
