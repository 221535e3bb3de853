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
     - A grant is never held for a write-back inside the partition. The partition takes a grant only with its pending slot empty and the report of every grant it has taken but the two latest taken by the top two cycles before, counted on its core side; the merge covers its two latest bursts.
     - bench run ``seed``: X,X back to back and X,Y,Z,X
   * - S2
     - high
     - A core reset alone leaves a pending grant from the old timebase, and the receive side can sample the Gray count torn by the clear.
     - A core reset resets each partition entirely; the receive side stays in reset four cycles after it sees the release.
     - bench run ``resets`` (core reset in mid-traffic, then a burst)
   * - S3
     - high
     - A valid flop set by a burst without a delimiter lets the next grant seed engine A from unwritten taps.
     - Every write-back sets the valid flop, so statistics count across bursts that write no state. Bit 63 of the state half marks a state. A state write-back writes it as 1, and a statistics-only write-back into an ONU whose flop is clear writes the state half with it at 0. Engine A starts from the seed's state only when the valid flop and bit 63 are both set.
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
     - A clear while the core is in reset, and in the first cycles after. From two edges before ``ahb_rst`` rises until
       it falls, ``access_valid`` is low, and while ``ahb_rst`` is high the counters hold 0. The write ends with ERROR
       in IDLE, LAUNCH or WAIT_ACK. A write performed before then can still end with ERROR, which the reset hides. After
       the release the counters run from the edge at which ``ahb_rst`` falls, at least one edge before
       ``core_rst_state_n`` rises, so the first write that the fabric side accepts clears as any other. The core half
       leaves reset within 2.13 ns of ``fabric_rst_state_n`` rising, before the launch 2.5 ns later.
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

Fifth round
-----------

The register clock gating of release 2.0 was reviewed before any layout of it was judged. The RTL, the constraints,
the flow and check scripts as changed for the release, and the two synthesized netlists with their register records
were read against the specification, the interface and the verification notes. A short script traced every gate of
both netlists (97 in the partition, 110 register gates and 32 SRAM gates at the top): its clock, its test enable, the
registers behind it and the registers and ports in its enable cone, and for every gated bit whether each reset
register in its data cone is also in its gate's enable cone. Two small cases were tried on the installed tools: the
timer on two registers, one behind a gate whose test enable was held at 0, held at 1 or left free, and the
equivalence checker on a four-bit register written with an enable against the same register behind two gates, once
with a gate that lacks the reset term. No flow, check or sign-off was run, so every "covered by" below names a run
still to be made.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - none
     - Scan shift timing of every gated register. Both ``scan_shift`` files hold ``scan_en`` at 1 by case analysis on
       the port, and the scan swap puts every register gate's test enable on that net. The two-register case gave no
       path to the register behind a gate whose test enable was held at 1. OpenSTA with the kit's Liberty does the
       same, because the gate's clock arcs carry a condition on its enables, but the flow's timer and the sign-off
       pass the edge. On run s14's layout with ``scan_en`` held at 1, the flow's own session clocks every register by
       ``scan_clk`` at SS and FF (6,535 in the partition with 2,119 behind 97 gates, 12,066 in the top with 8,380
       behind 293 gates), every gated register has shift setup and hold checks at SI, and the sign-off lists the same
       registers as ``scan_clk`` sinks. Holding ``scan_en`` at 1 also keeps the functional D checks of the scan flops,
       whose Liberty has a D check without condition beside the two that need SE low, so both timers check 6,502 D
       pins of the partition and 12,063 of the top in shift. At the top it closes only the 16 SRAM write gates.
     - None to the constraints. The flow's stages keep ``scan_en`` free in shift, which times the same registers and
       checks and, at the top, the SRAM write pins as well. The final reports hold it at 1 as the sign-off does.
     - ``make scan-shift-timing`` on run s14's layout; sign-off hold in ``scan_shift`` at FF (run s14: +5.4 ps in the
       partition, +7.3 ps at the top)
   * - G2
     - medium
     - A gate samples its enable at its own clock pin, which is earlier than its registers by the gate and the tree
       behind it. Synthesis timed the enables with ideal clocks, so it did not see that loss. Deep enables on
       clk_core: the report stream's queue entries (24 gates of ``u_report_arb``), the register file and read
       gather, the partition's ``rpt_bus`` (``u_report_xfer.clockgate$_1`` to ``$_6``) and the elastic buffer's read
       side (``u_elastic_buf.clockgate$_1`` and ``$_2``, a compare of ``rd_gray`` with the synchronized pointer). The
       top closed at +41.0 ps in run s06. The partition inputs ``seed_valid`` and ``cfg_valid`` now end on gate
       enables (``u_seed_xfer.clockgate$_1`` to ``$_5``, ``u_cfg_xfer.clockgate$_1`` and ``$_2``), while their 429 ps
       inside budget is counted from the registers' mean arrival.
     - No change is needed to make the check exist, because the gate's enable setup is a library check that the
       sign-off times with propagated clocks. The specification's Partition budgets section must note that these two
       inputs end on gate enables, earlier than the mean arrival by the gate's branch. If the routed top misses, the
       entry enables of the report stream are the first to register.
     - sign-off slack at SS on both levels, and the flat timing; not run
   * - G3
     - medium
     - Gated and free sinks of one domain. The partition builds every tree in one call from the clock sources, saying
       that this balances gate branches against free registers. The top builds the gated nets first in a separate
       call, saying that a net built in the same call is not balanced against the free registers, and then builds the
       taps with gate copying allowed, after the gated nets already have their trees. Both claims are about the same
       tree builder, so one of them is wrong, and a gate copied in the top's second call may drive a net whose tree
       was built before the copy. A gated register that lands 60 ps late against its free neighbours also costs the
       hold of every free-to-gated path (G4).
     - Settle the order from measurements, not from either comment: run ``make measure-clocks`` on both levels at SS
       and FF, compare the gated and free rows of every domain with the 60 ps, 120 ps, 380 ps and 650 ps limits, and
       use the order that meets them at both levels. Keep the result in a run record.
     - ``make measure-clocks`` (gated and free sinks apart, and a gate without registers refused by its bad input);
       sign-off clocks; not run
   * - G4
     - low
     - Hold behind gates at FF. A register behind a gate that the tree has not fully balanced captures late, so paths
       from free to gated registers lose hold by the difference, and gated-to-free paths gain it. Each scan chain
       mixes gated and free flops by location, so the same holds for the QN-to-SI hops of shift. The crossings keep
       no hold check and are not affected.
     - None beyond G3. Functional hold and the shift hold into gated registers are timed and repaired as before
       (G1).
     - sign-off hold at FF in both modes; ``make check-scan``; not run
   * - G5
     - low
     - Gray and held launches. No synchronizer stage, reset state, acknowledge toggle or top ``gray_q`` is gated.
       Gated launches are ``u_elastic_buf.wr_gray`` (``clockgate$_19``, with ``wr_ptr``),
       ``rd_gray`` (``clockgate$_2``), the request toggles of the seed, configuration and report transfers
       (``clockgate$_5``, ``$_2`` and ``$_12`` of their units, each with part of its held bus) and the AHB slave's
       ``req_toggle`` (``u_slave.clockgate$_2``). All bits of each Gray pointer share one gate, so the gate's delay is
       common, and the data checks take clock arrivals into account, so a copied gate would be measured. The 600 ps
       maximum delays start at the register's clock pin without latency and do not change. The held registers are
       held by their closed gates exactly as by the former enable muxes. Those muxes are gone, and the held-bus
       checks now end at the reset gate in front of each capture register (NOR2 in front of ``grant_*``, ``rpt_bus``,
       ``access_w*`` and ``hrdata``, NAND2 or NOR2 in front of ``cfg_rx``, OR4 in front of ``pay_data`` and
       ``pay_tag``), which the end search still finds.
     - The specification's Bus skew section and the comment of the crossing files must name the reset gate, not
       the enable mux, as the end of a held-bus check.
     - sign-off timing (data checks); the Gray bus skew report; not run
   * - G6
     - low
     - Synthesis now reads the clocks as asynchronous groups, contrary to "no crossing is cut by a false path or a
       clock group". It no longer sees the crossings' bounds or bus checks, which took the partition from 36,260 to
       35,194 cells in run s05, so the netlist that layout starts from has its crossings untimed.
     - The specification's Crossing exceptions section must give the synthesis-only groups and their reason, and say
       that the layout and the sign-off read the bounds in full. The cell and endpoint counts of the next sign-off
       record will move from run s09's.
     - sign-off crossings and record; the early sign-off run on the synthesized netlist
   * - G7
     - none
     - Synchronous reset of gated registers. For every gated bit of both netlists, every reset register in its data
       cone is in its gate's enable cone, and no gate enable starts on another clock. Receive-side gates take
       ``rx_rst`` or ``rx_xing_rst`` from ``u_reset_ctl`` (pin synchronizer, ``core_rst_seen``, ``rx_rst_state``,
       ``xing_delay``), core-side gates ``core_xing_rst``, the top's gates its reset pipes, and the AHB slave's four
       gates ``hresetn`` as delivered on clk_fabric. Where reset and enable come from different terms (for example
       ``rx_xing_rst`` and ``~rx_rst & send_head`` in ``port_report_xfer``) both are registers of the gate's own clock,
       so the gate opens on the first edge that sees the reset, as the enable mux did. The domain's clock must run
       during reset, as before.
     - None.
     - ``make check-reset`` (every gated register against its RTL reset value, and a gate whose enable never opens
       refused); ``make equiv``; the bench run ``resets`` on netlists (sign-off gatesim)
   * - G8
     - none
     - Scan shift through every gate. In both netlists every register gate drives only flops (4 to 32) and its test
       enable sits on a tie cell, which the scan swap replaces by ``scan_en``, finding the gate by a scan flop on its
       output net. The SRAM gates drive one macro each and keep the RTL's tie, which at the top one register gate of
       each ``u_ctx_mem`` also used, so that tie stays for the SRAM gates. The swap runs before the tree builder, as
       it must, because the gates' output nets drive buffers afterwards. Capture with ``scan_en`` low clocks a gated
       register only when its enable is true.
     - None.
     - ``make check-scan`` (every chain, and a gate with its test enable tied low refused)
   * - G9
     - none
     - Elastic buffer words. Write side: ``word_held[i]`` behind two gates a word (``clockgate$_3`` to ``$_18``),
       enable ``rx_xing_rst | write & wr_ptr == i``, and ``wr_ptr`` with ``wr_gray`` behind ``clockgate$_19``, enable
       ``rx_xing_rst | write``. Read side: ``rd_ptr``, ``rd_gray``, ``pay_data`` and ``pay_tag`` behind
       ``clockgate$_1`` and ``$_2``, enable ``core_xing_rst | ~empty``, with ``pay_valid`` free. A word is still
       written on the edge that moves the pointer and read two core cycles after the pointer can first be caught. A
       late capture clock only adds to the 709 ps margin.
     - None.
     - bench runs ``workload`` and ``resets`` on netlists; Gray bus skew report
   * - G10
     - none
     - Coefficient load at the boundary. Only ``u_ffe.cur_tap``, ``cur_gain`` and ``cur_phase`` are gated (one gate,
       32 bits), enabled by the registered ``u_arbiter.state_load`` or the receive reset. The arbiter's per-lane select
       registers and the lane muxes load every cycle and have no gate, so the select fanout and the eight-edge
       latency are as before.
     - None.
     - bench run ``offsets`` and the RTL latency assertion; sign-off slack of rx_clk
   * - G11
     - low
     - Power. The sign-off runs the workload on the final netlist with ``scan_en`` held at 0 and needs activity on 95%
       of pins, clock pins included, so a gated register's clock pin toggles only when its gate opens and the figure
       will fall. The share is bounded: 32% of the partition's bits and 18% of the top's are gated, and the data path
       that loads every cycle is not. The gates and the buffers behind them add power of their own, and the static
       drop follows the same figure.
     - None. The targets table and the run records must take the new figures from the next sign-off.
     - sign-off power and ir at both levels; not run
   * - G12
     - none
     - Equivalence with gates. The checker proves gates from their cells, and takes nothing from the hints. On the
       small case it proved two gates that share one enable equal to the enable form, and found the gate without the
       reset term, naming it. The flow's netlists hold ``scan_en`` at 0, so every test enable is 0. Glitches on the
       gated clocks are not checked there (``control_rule`` off), and need none, because the gate's latch holds its
       enable while the clock is high if the enable meets its setup and hold (G2, G4).
     - None.
     - ``make equiv`` (and its bad input with one gate's enable tied high); not run at full size
   * - G13
     - low
     - Partition mutant 102 and the third report entry. The partition's interface lets the top hold ``rpt_ready``
       low without bound and lets a grant in while the latest burst's report is untaken, so three reports can wait
       in ``port_report_xfer``. As the top's write-back is written, it never holds a report that long, so the bench,
       which drives the top, cannot reach it (verification notes, Mutants and coverage).
     - None for this release, because the testbench is locked. It stays an open point of the partition's
       verification.
     - not covered

Outcome in run s10
~~~~~~~~~~~~~~~~~~

Run s10 (the first sign-off of release 2.0) settled the open rows as follows. G1: the sign-off's scan shift setup,
hold and constrained items passed at both levels with ``scan_en`` held at 1 on the port, so the sign-off times the
registers behind the gates in shift, and the constraint change was not made; the flow keeps ``scan_en`` free in its
own shift mode. G2: setup at SS passed at both levels (+92.2 ps and +66.7 ps). G3: the partition, built from the
sources in one call, has 11.7 ps of rx_clk skew with its gated and free sinks at 11.7 and 9.0 ps apart; the top,
with its gated nets built first, has 53.7 ps of clk_core skew across the die (gated 51.2, free 39.2), within the
120 ps limit. In the trials after s10 the top's skew grew from 34 to 40 ps after repair to 57 to 99 ps at global
route, which the next run must explain. G12: equivalence proved both routed netlists and refused both bad ones. G13
stays open.

RTL change after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's RTL was frozen at the fold of release 1.1. After run s11 the die's power goal was 7.9 mW short, and the
sign-off's ``power/instances.tsv`` (the s11 layout rebuilt, trial b00) put 14.0 of the top's own 26.7 mW in its
12,056 flops, 9,648 of them on free clocks. The synthesis register record gave the reasons: registers that load
every cycle although their value is used only under a valid bit, and enables that synthesis did not gate because they
read a partition pin, which has no timing in synthesis (``seed_ready``, ``cfg_ready``, ``rx_active``). These
reports are the reason for the change (commit "RTL: load enables on the top's per-ONU flags ..."). Each change
and the case that makes it safe, worked through on the RTL by the project (not by a reviewer outside it):

==========================================  ==================================================================
change                                      why the outputs are unchanged
==========================================  ==================================================================
``top_ctx_mem``: the 256 valid and          a flag's next state equals its state unless a write-back, an
invalidated flags load by groups of 16      invalidate or a delivery names its ONU; the group enable is a
ONUs                                        superset of these (any transfer, invalidate or offered seed of the
                                            group), so the flags hold the same values in every cycle
``top_grant_seq``: grant copy with          the copy is read only when ``in_valid_q`` is high, the conversion
``gnt_valid``, conversion with ``take``     only in the cycle after ``take``; both load in exactly those cycles
``top_grant_seq``: queue and list ONUs      the RTL gate (``bmrx_clk_gate``) opens on a superset of the cycles in
behind RTL gates                            which they change (push or ``seed_valid``; ``seed_valid`` or
                                            ``report_pop``), and on the reset; the logic behind it is unchanged
``top_slice_stage``: command fields with    the fields are read only with ``cmd_q``, here and to the east
a command
``top_slice_stage``: configuration word     the register file changes ``cfg_data`` only with a ``cfg_send`` pulse
with its send pulse                         that comes with the new value, and the slices and the register file
                                            leave reset on the same edge (reset pipes of one depth from one pin)
``top_slice_stage``: offered word and read  gated on a superset of their load conditions (send, again or no
beat behind RTL gates                       receive activity; a local or an east beat); first, valid and data of
                                            a beat are read only with its beat bit
``top_pon_time``: time copy with            the time is read only with ``in_valid_q``; the offset changes only on a
``ptm_valid``, offset copies one and two    load, and its copies follow one and two cycles later, reset with it
cycles after a load
``bmrx_top``: the far slices' report stage  the centre's queue takes a report only with its valid bit
with its valid bit
==========================================  ==================================================================

Checks made on the changed RTL: the twelve bench runs pass (trial b03), mutants 27 of 30 and 16 of 20 with two
survivors in the new code (Verification notes), equivalence of the routed top with the RTL, scan shift through all
25,332 registers behind 1,069 gates of the die and the reset check at the top pass (trial g7). An enable on the
write-back unit's copy of the partition's report (1,376 flops, about 1.7 mW) was tried and taken out: its gate's
enable is the partition pin ``rpt_valid``, which reaches the gate too late for the gate's setup (-133 ps at global
route in trial g3).
