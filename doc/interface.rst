Interface
=========

Both levels are described here as a user of the block sees them: ports, handshakes, registers, and the outcome
wherever requests meet on one address or resource. Bus bits of port ``p`` sit at ``[W*p + W-1 : W*p]``.

Top level ``bmrx_top``
----------------------

Clocks, resets and samples
~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ======  =====  ==========  ====================================================
port                 dir     width  clock       function
===================  ======  =====  ==========  ====================================================
``clk_core``         in      1                  core clock, 709 ps
``core_rst_n``       in      1      async       core reset, active low
``rx_clk0..7``       in      1                  receive clock of port N, 1280 ps
``rx_rst0_n..7``     in      1      async       receive reset of port N, active low
``rx_data0..7``      in      192    rx_clkN     32 samples, lane j at bits 6j+5:6j, lane 0 first
``clk_fabric``       in      1                  AHB-Lite clock, 2500 ps
``hresetn``          in      1      clk_fabric  AHB-Lite reset, active low, released on a clock edge
===================  ======  =====  ==========  ====================================================

Grants
~~~~~~

===============  ===  =====  =====================================================================
port             dir  width  function
===============  ===  =====  =====================================================================
``gnt_valid``    in   8      a grant for port p is offered
``gnt_ready``    out  8      port p takes the grant in this cycle
``gnt_onu``      in   56     ONU of the grant, 7 bits a port
``gnt_start``    in   256    start time in PON time (with the loaded offset), 32 bits a port
``gnt_len``      in   128    payload length in 32-bit words, 16 bits a port, 1 or more
===============  ===  =====  =====================================================================

A grant is taken when ``gnt_valid`` and ``gnt_ready`` are both high at a clk_core edge. Each port holds two grants,
counted from their transfer until they are delivered to the partition. ``gnt_ready`` is a register: it is low while two
grants are held, while the core is in reset, and in the cycle after the port's ``rx_active`` falls. It stays high in the
cycle after a grant is taken into a port that held none, so a second grant can be taken on the next edge, and with one
grant held and none delivered it then alternates, high every other cycle. A grant taken in the cycle in which
``rx_active`` falls is dropped with the rest of the port's queue. Grants of a port must be given in the order of their
bursts, and a grant's window must open before its preamble arrives and not before the previous burst's payload has
begun. A burst that is still in acquisition at the first word at which the pending grant's window has been open for
one PON count is taken for one that never came, and ends with that word without a delimiter, as after ``MAX_ACQ``
words, unless that word holds its boundary.

Behind the two held grants the partition keeps one pending grant, whose slot frees when its burst starts. The burst's
first word of acquisition is the word after the last word of the burst before when the window is already open by
then, else the first word in which it is open. The last word of a burst is its last payload word, or its last word of
acquisition when it ends without a delimiter. ``pay_tag`` later marks the first word of acquisition as the first
preamble or first payload word after the burst before. A delimiter is found at the earliest in the second word of
acquisition. Delivery of the next held grant and ``gnt_ready`` follow at fixed edges, counted from the rx_clkN edge
that registers the first word of acquisition at ``rx_dataN``:

=================================================  ==================================================
event                                              edge
=================================================  ==================================================
first word of acquisition registered at the pins   rx_clkN edge 0
pending slot free                                  rx_clkN edge 2
``seed_ready`` of the partition high               second clk_core edge after the slot frees
next held grant delivered, ``gnt_ready[N]`` high   third clk_core edge after the slot frees
a grant waiting on ``gnt_*`` taken                 fourth clk_core edge after the slot frees
=================================================  ==================================================

A synchronizer that resolves late adds one clk_core cycle to the last three rows. With two grants held, ``gnt_ready[N]``
never rises earlier. The table holds while the top has taken the reports of all bursts before the one that has just
ended and no host context command for the port is being performed. The report of the burst that has just ended does not
hold the grant back, whether it is still at the slicer or on its way to the top. Its write-back holds the grant back
when the next held grant has the same ONU and the write-back reaches the top between that grant's seed read and its
delivery, because the top then reads the context again. In that case the last two rows come up to two clk_core cycles
later. The earliest case is a window that opens with the payload of the burst before: the slot then frees two rx_clkN
edges after the word that follows that payload reaches the pins, and a grant that the MAC already offers is taken on the
fourth clk_core edge after that. A grant may be offered in any cycle, so offering it at the burst end loses no cycle.

Payload
~~~~~~~

===============  ===  =====  ===================================================
port             dir  width  function
===============  ===  =====  ===================================================
``pay_valid``    out  8      a word of port p is delivered in this cycle
``pay_data``     out  256    the word, bit j is lane j, 32 bits a port
``pay_tag``      out  56     kind in bits 6:5, boundary offset in bits 4:0
===============  ===  =====  ===================================================

Every receive cycle of a port produces one word, whether or not a burst is present, so ``pay_valid`` of a port is high
in about 55% of clk_core cycles. There is no ready: the MAC takes every word. A word leaves on ``pay_*`` on the fifth
clk_core edge after the rx_clkN edge that writes it into the elastic buffer, which is the eighth rx_clkN edge after the
one that registers it at ``rx_dataN``, or one clk_core edge later when the write pointer's synchronizer resolves late.
At the rated clocks that is 13.08 to 13.79 ns from pin to pin, and at most 14.49 ns with the late synchronizer.

While ``pay_valid[p]`` is low, ``pay_data`` and ``pay_tag`` of port p hold the last word delivered. A core reset, or a
receive reset of port p, sets them and ``pay_valid[p]`` to 0 by the 13th clk_core cycle of the reset, and they stay 0
until the next word. The first word after the reset is that of input word 0, the first word that the port registers at
``rx_dataN`` once its receive side has left reset.

Reports
~~~~~~~

================  ===  =====  ==================================================================
port              dir  width  function
================  ===  =====  ==================================================================
``rpt_valid``     out  1      a report is sent in this cycle
``rpt_port``      out  3      port of the burst
``rpt_onu``       out  7      ONU of the burst
``rpt_stamp``     out  32     PON time of the delimiter (0 without one)
``rpt_flags``     out  4      bit 0 delimiter found, 1 A locked, 2 B locked, 3 B selected
``rpt_acq``       out  8      selected engine's acquisition counter (0 when not locked)
``rpt_margin``    out  16     low-margin count of the burst
================  ===  =====  ==================================================================

In every cycle in which ``rpt_valid`` is low, all other ``rpt_*`` outputs are 0. Reports from several ports in one
cycle are queued (two a port) and sent one a cycle by round robin. With no other
report waiting, a report leaves eight clk_core cycles after the partition hands it over (nine for ports 0, 1, 6
and 7). Reports of one
port keep the order of its bursts. The order across ports is free.

PON time
~~~~~~~~

===============  ===  =====  =====================================================
port             dir  width  function
===============  ===  =====  =====================================================
``ptm_valid``    in   1      a PON time load is offered
``ptm_ready``    out  1      the load is taken in this cycle
``ptm_time``     in   32     PON time that holds from the cycle of the load
===============  ===  =====  =====================================================

A load changes only the offset between the raw count and PON time. ``ptm_ready`` is a register and is high at most
every other cycle. A grant taken in the cycle of a load or in the two
cycles after it is converted with the old offset. ``ptm_ready`` is low during the core reset and for 32768 counts after each load.

AHB-Lite
~~~~~~~~

``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
``hwdata[31:0]`` and ``hready`` are inputs; ``hreadyout``, ``hresp`` and ``hrdata[31:0]`` are outputs. Only 32-bit
accesses (``hsize`` 2) to word addresses in the map below are accepted; any other access, and every access while the
core is in reset, ends with a two-cycle ERROR response. ``hburst``, ``hprot`` and ``htrans[0]`` are not used (SEQ is
taken as NONSEQ). Every accepted access waits (``hreadyout`` low) until the core side has performed it, which takes
four or five clk_fabric cycles (six when both synchronizers resolve late). Writes to read-only words are accepted and
ignored, ``CTX_CMD`` reads as 0, and a ``CTX_CMD`` write with neither bit 16 nor 17 set does nothing. ``hrdata``
changes only at the end of a read with an OKAY response and holds that data until the next one, through writes, ERROR
responses and idle cycles. ``hresetn`` sets it to 0. The read part of a
``CTX_CMD`` write while a read is pending is dropped, so the host waits for ``CTX_STATUS`` bit 0 to fall first.

Scan
~~~~

``scan_en``, ``scan_in[17:0]`` and ``scan_out[17:0]`` are used in scan shift only. Chain ``2p`` is port p's receive
chain and chain ``2p+1`` its core chain; chain 16 is the top's clk_core chain and chain 17 its clk_fabric chain.
``scan_en`` must be low in functional mode. SRAM writes are blocked while it is high.

Registers
---------

========  ==============  ======  ==========================================================================
address   name            access  fields
========  ==============  ======  ==========================================================================
0x000     ``ID``          RO      0x424D5258
0x004     ``STATUS``      RO      7:0 ``rx_active`` of each port, 8 ``ptm_ready``
0x008     ``PON_TIME``    RO      current PON time (raw count plus offset)
0x010     ``DELIM``       RW      delimiter pattern, bit 0 first; reset 0xB2C50FA1
0x014     ``ACQ``         RW      2:0 ``DELIM_THR`` (2), 7:4 ``LOCK_CNT`` (4), 12:8 ``SIG_THR`` (4),
                                  23:16 ``MAX_ACQ`` (64); other bits read 0
0x020     ``CTX_CMD``     WO      6:0 ONU, 10:8 port, 16 invalidate, 17 read
0x024     ``CTX_STATUS``  RO      0 read pending, 1 the context read last holds a state written since the core
                                  reset or the ONU's last invalidate (0 after the core reset until a read
                                  completes)
0x030     ``CTX_DATA0``   RO      context bits 31:0 of the last read (state half 31:0), 0 after the core reset
                                  until a read completes, as are the three words below
0x034     ``CTX_DATA1``   RO      context bits 63:32, bit 31 reading 0; the state half means nothing while
                                  ``CTX_STATUS`` bit 1 is 0
0x038     ``CTX_DATA2``   RO      context bits 95:64 (statistics half 31:0), the statistics half reading 0 until
                                  a write-back writes it after the core reset or the ONU's last invalidate
0x03C     ``CTX_DATA3``   RO      context bits 127:96
0x040+4p  ``COUNT_A[p]``  RW1C    15:0 bursts reported by port p, 31:16 bursts that wrote a state
0x060+4p  ``COUNT_B[p]``  RW1C    15:0 bursts without a delimiter, 31:16 write-backs discarded
========  ==============  ======  ==========================================================================

A write to ``DELIM`` or ``ACQ`` sends the whole configuration to every port, and may be made while bursts are in
progress. Each port switches to the new configuration at one word boundary within eight receive cycles. Burst control
reads ``MAX_ACQ`` one word ahead. If the first word to see a new value is word k of an acquisition (counted from 1), a
new ``MAX_ACQ`` of k or less ends the acquisition with word k+1, without a delimiter, and a higher one (0 counts as
256) ends it after ``MAX_ACQ`` words, unless the old value already made word k the last.

Statistics counters
~~~~~~~~~~~~~~~~~~~

Each ``COUNT_A[p]`` and ``COUNT_B[p]`` word holds two 16-bit counters. A counter adds one for each event of its port
and stops at 65,535. The core reset clears every counter. The host clears a counter by writing 1 to its bit of the
word: a write to ``COUNT_A[p]`` or ``COUNT_B[p]`` clears the low counter when ``hwdata`` bit 0 is 1 and the high
counter when bit 16 is 1, so one write may clear both. The other bits are ignored, and a write with both bits 0
changes nothing. Reads have no side effect.

The events of a burst are counted on one clk_core edge, p+2 edges after the top takes its partition's report, as
the count passes one register in each slice between the port and the AHB unit. With no other report waiting, the
report leaves on ``rpt_*`` 8 or 9 cycles after the handover (see Reports), so the count leads it by up to seven
cycles (port 0) and trails it by at most one cycle (port 7). A report that waits in the queue leaves later still. A write is performed on one clk_core edge, as the bridge performs every
write, and from that edge on the counter holds the events counted after it. The write's ``hreadyout`` rises only
after that edge, so a read that follows the write's response never returns the count from before the clear. Where
a clear meets another request, the outcome is:

* A clear and an event of the same counter on the same clk_core edge: the clear wins and that event is not counted,
  so the counter reads 0. An event on the next edge counts 1. The clear sits beside the core reset, off the
  counter's carry path.
* A report that leaves on ``rpt_*`` shortly after a clear's response may have been counted before the clear, as its
  counting edge leads it. Likewise every event counted between a read of a counter and a later clear of it is lost,
  so a host that needs exact totals reads, clears and accepts that loss, or reads without clearing and takes
  differences below the saturation limit.
* A clear of a saturated counter: it reads 0 and counts again from the next event.
* A clear while the core is in reset: the access gets the ERROR response and clears nothing; the reset clears the
  counters anyway. A clear already on its way through the bridge when ``core_rst_n`` falls may still be performed,
  up to the second clk_core edge after the first one that samples it low, and may end with OKAY or ERROR. The
  counters read 0 after the reset either way. In the first cycles after the core reset ends, a write gets ERROR
  until the fabric side sees the release (the resets table below), and the first write that is accepted clears as
  any other.
* A clear whose response ``hresetn`` cuts off: the clear may or may not have been performed, so the host repeats it
  after the release.
* A clear while a context read is pending: both are performed. The clear takes the bridge's one access slot for its
  cycle, ``CTX_STATUS`` bit 0 stays high until the read completes, and the read returns the same context as without
  the clear.
* A clear of one counter leaves the other counter of the word, and every counter of the other ports, as it was.

The write-one-to-clear counters are new in release 1.1; in release 1.0 the counter words were read-only and writes to
them were ignored.

``CTX_CMD`` with bit 16 set invalidates the context at once. With bit 17 set it starts a read, which completes within
40 clk_core cycles of the write; ``CTX_STATUS`` bit 0 is high until then. A write with both bits set invalidates
and then reads. The outcome against the port's other requests:

* A host read and a seed read of the port in one cycle: the seed read goes first, and the host read is performed in
  the next cycle without a seed read.
* A host read and a write-back of the same ONU in one cycle: the read returns the written context.
* A host invalidate and a write-back of the same ONU in one cycle: the write-back writes nothing.
* A host invalidate and seeds of the same ONU queued in the top: the first of them is sent with ``seed_ctx_valid`` low
  and ``seed_inval`` set, so the partition uses neither its state nor its statistics. A later one is sent with
  ``seed_ctx_valid`` low unless a write-back of the ONU has written the context by then.
* A host invalidate and a grant of the same ONU already delivered to the partition: that burst uses the context it was
  sent with, its write-back writes nothing, and its report is sent.

Resets seen at the ports
------------------------

=============  ==========================================================  ==============================================
reset alone    what it does                                                first cycle after its release
=============  ==========================================================  ==============================================
core_rst_n     every partition and the top's core logic return to reset;   ``ptm_ready`` rises five clk_core edges after
               counters, queues, valid flops and PON time clear, so every  the first edge that samples the release, and
               context reads without a state and with statistics of 0      ``gnt_ready[N]`` on the edge after
               until written again; ``gnt_ready`` and ``ptm_ready`` fall   ``rx_active[N]``, which at the rated clocks is
               three clk_core edges after the first edge that samples the  the 21st to 24th edge after that first edge
               reset, and a transfer taken up to then is lost; the AHB     (later when a synchronizer resolves late); an
               bridge performs an access at the latest on the second edge  AHB access gets ERROR until the fabric side
               after that first edge, and the slave answers ERROR          sees it (three to six clk_fabric edges)
rx_rstN_n      port N's receive side and crossings reset;                  ``gnt_ready[N]`` rises on the clk_core edge
               ``rx_active[N]`` falls on the third clk_core edge and       after ``rx_active[N]``, which rises four or
               ``gnt_ready[N]`` on the fourth after the first edge whose   five clk_core edges after the receive side
               synchronizer samples the reset (one edge later when it      leaves reset
               resolves late), 2.1 to 4.3 ns after the pin at the
               partition, so within the shortest pulse; a grant taken up
               to then is dropped with the queued grants; reports that
               the top has taken are still sent, and the partition drops
               those it still holds; its words stop, and a burst still
               inside the partition loses its report and every word that
               the core side has not read from the elastic buffer when it
               sees the reset; other ports are unaffected
hresetn        AHB slave and bridge reset; an access whose response it     an access in the first cycle is taken
               cuts off may or may not have been performed; no other
               effect
=============  ==========================================================  ==============================================

Partition ``bmrx_port``
-----------------------

All north ports are synchronous to ``clk_core``, except ``ptm_gray``, which is a Gray count launched on clk_core and
synchronized inside the partition.

====================  ===  =====  ==================================================================
port                  dir  width  function
====================  ===  =====  ==================================================================
``rx_clk``            in   1      receive clock (south)
``rx_rst_n``          in   1      receive reset, raw, active low (south)
``rx_data``           in   192    samples (south)
``clk_core``          in   1      core clock
``core_rst_n``        in   1      core reset, already synchronized to clk_core by the top
``rx_active``         out  1      receive side and crossings out of reset, as seen on clk_core
``seed_valid``        in   1      a grant with its seed is offered
``seed_ready``        out  1      the partition takes it in this cycle
``seed_onu``          in   7      ONU
``seed_start``        in   32     start time, raw PON count
``seed_len``          in   16     payload words
``seed_ctx_valid``    in   1      the context has been written since the core reset or the ONU's last
                                  invalidate, so its statistics half is used
``seed_inval``        in   1      first seed of the ONU after a host invalidate
``seed_ctx``          in   128    context as stored, state half in 63:0, which is used only when
                                  ``seed_ctx_valid`` and bit 63 are both 1
``cfg_valid``         in   1      a configuration is offered
``cfg_ready``         out  1      the partition takes it in this cycle
``cfg_data``          in   52     31:0 DELIM, 34:32 DELIM_THR, 38:35 LOCK_CNT, 43:39 SIG_THR, 51:44 MAX_ACQ
``rpt_valid``         out  1      a report is offered
``rpt_ready``         in   1      the top takes it in this cycle
``rpt_onu``           out  7      ONU
``rpt_stamp``         out  32     raw stamp
``rpt_flags``         out  4      as at the top
``rpt_state_valid``   out  1      the state half is to be written
``rpt_ctx``           out  128    context to write back
``pay_valid``         out  1      a word is delivered
``pay_data``          out  32     word
``pay_tag``           out  7      tag
``ptm_gray``          in   32     raw PON count in Gray code
``scan_en``           in   1      scan shift enable
``scan_in``           in   2      chain 0 receive side, chain 1 core side
``scan_out``          out  2      chain outputs
====================  ===  =====  ==================================================================

``seed_*``, ``cfg_*`` and ``rpt_*`` transfer when valid and ready are both high at a clk_core edge. The partition
holds ``rpt_*`` stable from valid until the transfer. The top may change the seed's context while ``seed_valid`` is
high (forwarding), and may drop ``seed_valid`` for a few cycles without a transfer while it reads the context again.
``seed_ready`` and ``cfg_ready`` are low while ``rx_active`` is low.

``seed_ready`` is high while the pending slot is free and the top has taken, at least two clk_core cycles before, the
report of every grant that the partition has taken except the two latest. A seed that waits on a report alone is
taken on the second clk_core edge after that report's transfer. When the slot frees behind a burst start,
``seed_ready`` rises on the second clk_core edge after the rx_clk edge that frees it, as the table under Grants gives.
