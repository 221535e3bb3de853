Run t01: first placement of the top
===================================

The top was placed with the partition's placed views (82.2 x 102.6 um) and the first constraints. The die is
736.1 x 151.5 um (4.86:1), the partitions sit in one row with 8.1 um channels, and each port's two SRAMs stand upright
at the ends of its slice with their pins toward the slice logic. The strip is 47.8 um high, set by the 33.6 um SRAMs
and an 8.6 um band of trunk rows, so its rows are only 21% used. A trial global route showed no overflow (worst layers
M4 and M6 at 21%).

clk_core missed by 301 ps at SS (268 endpoints, TNS -16.1 ns); every rx clock and clk_fabric met. The failing groups:

======================================================  ==========  ==========================================
path                                                    slack (ps)  cause
======================================================  ==========  ==========================================
partition ``scan_out`` to top ``scan_out``              -301        functional-mode output delay on a scan pin
                                                                    across the die
slice ``onu_q`` to ``seed_ctx_valid``, ``seed_inval``   -160        lookup of 128 flags not registered before
                                                                    the partition pin
partition ``rpt_stamp`` to slice ``report_q``           -150        partition clock-to-output plus logic
``u_report_arb`` to ``sel_report_q``                    -128        round-robin select
``gnt_start`` to ``start_q``                            -97         input budget plus a 32-bit subtract
``ptm_time`` to ``offset_q``                            -83         input budget plus logic
======================================================  ==========  ==========================================

The fixes are in the RTL (registers at every pin, the flag lookup and the round-robin select pipelined) and in the
constraints (the scan pins are timed in scan shift only). A run with stand-in partition views without boundary arcs
met clk_core by 13.5 ps, which shows the floorplan itself is not the limit. Hold, the clock tree and IR drop were not
run.
