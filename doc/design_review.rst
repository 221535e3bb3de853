Design review
=============

The plan was reviewed before design work by reading it against the requirements, working concrete cases through it,
and recomputing its budgets. A second round of cases on seed freshness, resets, valid flops and PON time followed. Each
finding below was fixed in the specification (doc/plan.rst), and each high or medium finding is covered by a test or a
run. No requirement was eased.

First round
-----------

====  ========  =======================================================  ======================================================  ==========================================
id    severity  failing case                                             fix                                                     covered by
====  ========  =======================================================  ======================================================  ==========================================
R1    high      Bursts k and k+1 of one ONU: k's state leaves the        Top forwards write-backs into queued seeds until        bench run ``seed``: one ONU back to back,
                partition after k+1's preamble has begun, so engine A    delivery; the partition merges its seed with its two    X,Y,X and X,Y,Z,X, payload and reports
                starts from the state before k. X,Y,X fails alike.       latest finished bursts of the same ONU.                  checked against the model
R2    high      Eight stages end at the slicer on edge 8; realigning     Output words keep lane alignment and the first          RTL assertion (8 edges); bench run
                the first payload word needs word N+1, so most offsets   payload word's tag carries the offset; per-lane select  ``offsets`` (all 32 offsets); placed timing
                take 9 cycles.                                           is the prefix OR of the hit vector.                     of the rx_clk domain
R3    high      rx_rst3_n alone mid-traffic clears the write pointer     Reset states cross through synchronizers; the receive   bench run ``resets``: each reset alone in
                (three Gray bits at once); the core side reads stale     side stops writing at once and clears pointers and      mid-traffic, an access in the first cycle
                words. A torn report is written as a context.            held buses four cycles later; interfaces refuse         after each
                                                                         transfers while in reset.
R4    high      The valid bit in the SRAM word is never cleared: the     128 valid flops a port, cleared by core reset and       bench run ``fresh``: grants for never-
                first grant of a never-written ONU seeds engine A from   invalidate; SRAM writes blocked while ``scan_en`` is    written ONUs; four-state reset check
                unknown data.                                            high.
R5    high      A synchronized ``hresetn`` loses an access in the first  ``hresetn`` used as delivered and timed as a            bench run ``ahb``: access in the first
                cycle after release; the time load had no ready.         clk_fabric input; ``ptm_ready`` added.                   cycle after ``hresetn``; time load after
                                                                                                                                 core reset
R6    high      A PON time load changes many Gray bits at once, so a     The raw count is never loaded; a load sets a binary     bench run ``time``; Gray bus skew report
                port can stamp a torn value.                             offset on clk_core.
R7    high      Partition area from an old cell area: the outline        Outline sized from kit areas at 68% and redone from     synthesis count; placed utilization check
                would place at 30 to 40%.                                the first synthesis.                                    in CI
R8    high      Sparse bumps read about 4% of drop at the top; free-     Bumps on a 50 um grid a rail; drop split 0.5% and       signoff ir at both levels
                running SRAM clocks cost 7.6 mW each.                    2.5%; SRAM clocks gated by their enables.
R9    medium    The register file at the west end reaches port 7,        Configuration, host commands, read data and counter     placed timing of the top
                1,000 um away, in one cycle.                             pulses pass a register stage in each slice.
R10   medium    Throughput as delivered over offered cannot see a        A window of receive cycles, words compared with the     workload run, goals ``bench_throughput_gbps``
                missed delimiter.                                        model in order; ``words_lost``.                         and ``bench_words_lost``
R11   medium    The scan flop keeps D checks with SE high, so crossings  scan_shift keeps each crossing's max delay without a     scan shift simulation; signoff timing in
                become hold paths in scan shift.                         hold check; reset synchronizers are plain flops.        scan_shift
R12   medium    Port registers must sit within 35 ps of their mean       The top's port registers hang on balanced leaves of     signoff clocks check at the top
                arrival, spread over 785 um.                             the clk_core tree.
R13   medium    Eight reports in one cycle onto one ``rpt_*`` stream.    Two-entry queue a port, round robin, order specified.   bench run ``reports``
====  ========  =======================================================  ======================================================  ==========================================

Second round
------------

====  ========  =======================================================  ======================================================  ==========================================
id    severity  failing case                                             fix                                                     covered by
====  ========  =======================================================  ======================================================  ==========================================
S1    high      Holding a seed back for a write-back still inside the    A grant is never held for a write-back inside the       bench run ``seed``: X,X back to back and
                partition misses the next burst; holding it only for     partition. The partition takes a grant only with its    X,Y,Z,X
                write-backs at the top gives D of X,Y,Z,X a stale seed.  pending slot empty and every report older than its
                                                                         latest finished burst taken by the top two cycles
                                                                         before; the merge covers its two latest bursts.
S2    high      A core reset alone leaves a pending grant from the old   A core reset resets each partition entirely; the        bench run ``resets`` (core reset in
                timebase, and the receive side can sample the Gray       receive side stays in reset four cycles after it sees   mid-traffic, then a burst)
                count torn by the clear.                                 the release.
S3    high      A burst without a delimiter sets the valid flop, so      Only a state write-back sets the valid flop; a          bench run ``nodelim``: host read and the
                the next grant seeds engine A from unwritten taps.       statistics-only write-back writes the statistics half   next burst of the ONU
                                                                         only.
S4    high      After a host invalidate, the partition's saved state of  The first seed after an invalidate carries              bench run ``fresh``: invalidate between
                the ONU is used again.                                   ``seed_inval``, which makes the saved bursts of the     two bursts of one ONU
                                                                         ONU not reusable; write-backs of grants delivered
                                                                         before the invalidate write nothing.
S5    high      A time load between the reports of two simultaneous      The top keeps the previous offset and the raw count of  bench run ``time``: load between the
                bursts gives stamps 500 counts apart.                    the load, and converts each stamp with the offset in    reports of simultaneous bursts
                                                                         force at its raw count; a second load waits 32768
                                                                         counts.
====  ========  =======================================================  ======================================================  ==========================================

Lesser points settled in the specification: the elastic buffer depth against the pointer round trip, equal
synchronizer depth for stamps, keeping the eight Gray registers and the equal reset pipelines apart in synthesis, payload
end counted from the boundary, statistics latched at the boundary, host reads and invalidates against prefetches and
write-backs, and the split of the ``ptm_gray`` bound between the levels.
