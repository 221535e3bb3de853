diff --git a/model/bmrx_model.py b/model/bmrx_model.py
index e8903a8..98a403f 100644
--- a/model/bmrx_model.py
+++ b/model/bmrx_model.py
@@ -471,6 +471,21 @@ class TopPort:
         ctx = self.sram[onu]
         return self.valid[onu], ctx.state, ctx.stats
 
+    def clear(self, word, data):
+        # write-one-to-clear: bit 0 clears the low counter and bit 16 the high one, other bits are ignored
+        low = bool(data & 1)
+        high = bool(data & (1 << 16))
+        if word == 'a':
+            if low:
+                self.count_reported = 0
+            if high:
+                self.count_state = 0
+        else:
+            if low:
+                self.count_no_delim = 0
+            if high:
+                self.count_discarded = 0
+
     def count_a(self):
         return self.count_reported | (self.count_state << 16)
 
@@ -516,6 +531,7 @@ class System:
         self.finished = [[] for _ in range(PORTS)]
         self.pending_cfg = []
         self.starts = [dict() for _ in range(PORTS)]
+        self.core_in_reset = False
         action_index = 0
 
         for word in range(words):
@@ -625,6 +641,7 @@ class System:
     def do_action(self, act, word):
         op = act['op']
         if op == 'core_reset':
+            self.core_in_reset = True
             for p in range(PORTS):
                 self.reset_port(p, word, True)
             self.cfg = Config()
@@ -632,6 +649,7 @@ class System:
             for path in self.paths:
                 path.cfg = self.cfg
         elif op == 'core_release':
+            self.core_in_reset = False
             for p in range(PORTS):
                 self.release_port(p, word)
         elif op == 'rx_reset':
@@ -640,7 +658,13 @@ class System:
             self.release_port(act['port'], word)
         elif op == 'invalidate':
             self.tops[act['port']].invalidate(act['onu'])
+        elif op == 'clear':
+            # refused with ERROR during the core reset, which clears the counters anyway
+            if not self.core_in_reset:
+                self.tops[act['port']].clear(act['which'], act['data'])
         elif op == 'host_read':
+            if act.get('clear') is not None:
+                self.do_action(dict(act['clear'], op='clear'), word)
             top = self.tops[act['port']]
             valid, state, stats = top.host_read(act['onu'])
             self.host.append({'word': word, 'port': act['port'], 'onu': act['onu'], 'valid': valid,
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index d97037a..57559b5 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -27,6 +27,8 @@ OP_PON_READ = 0x14
 OP_LOAD = 0x20
 OP_LOAD_ON_REPORT = 0x21
 OP_HOLD_END = 0x22
+OP_MEET = 0x23
+OP_FLOOD = 0x24
 OP_END = 0xFF
 
 RESP_OKAY = 0
@@ -165,11 +167,14 @@ class Case:
     def pon_read(self, word):
         self.bench(word, OP_PON_READ, a=REG_PON_TIME)
 
-    def ctx_read(self, word, port, onu, tag=None):
-        self.act(word, 'host_read', port=port, onu=onu, tag=tag)
+    def ctx_read(self, word, port, onu, tag=None, clear=None):
+        self.act(word, 'host_read', port=port, onu=onu, tag=tag, clear=clear)
 
-    def counters(self, word, tag=None, ports=range(PORTS)):
-        self.act(word, 'counters', tag=tag, ports=list(ports))
+    def counters(self, word, tag=None, ports=range(PORTS), which='ab'):
+        self.act(word, 'counters', tag=tag, ports=list(ports), which=which)
+
+    def clear(self, word, port, which, data, resp=RESP_OKAY):
+        self.act(word, 'clear', port=port, which=which, data=data, resp=resp)
 
     def invalidate(self, word, port, onu):
         self.act(word, 'invalidate', port=port, onu=onu)
@@ -187,11 +192,16 @@ def ahb_read(word, addr, value=0, mask=ALL_ONES, resp=RESP_OKAY, size=0):
     return dict(op='bench', word=word, code=OP_READ, port=resp | (size << 2), a=addr, b=value & mask, c=mask)
 
 
+def clear_write(word, clear):
+    base = REG_COUNT_A if clear['which'] == 'a' else REG_COUNT_B
+    return ahb_write(word, base + 4 * clear['port'], clear['data'], clear.get('resp', RESP_OKAY))
+
+
 def host_delayed(actions, delay):
     shifted = []
     for act in actions:
         act = dict(act)
-        if act['op'] in ('host_read', 'counters', 'invalidate'):
+        if act['op'] in ('host_read', 'counters', 'invalidate', 'clear'):
             act['word'] += delay
         shifted.append(act)
     return shifted
@@ -357,6 +367,9 @@ def host_expectations(case, base):
             h = next(x for x in base.host if x.get('tag') == act.get('tag') and x['port'] == act['port']
                      and x['onu'] == act['onu'] and x['word'] >= word)
             actions.append(ahb_write(word, REG_CTX_CMD, act['onu'] | (act['port'] << 8) | (1 << 17), timed=True))
+            # a clear in the first cycle after the command's response, while the read may still be pending
+            if act.get('clear') is not None:
+                actions.append(clear_write(word, act['clear']))
             # poll until bit 0 clears, then check the valid bit of the same read
             valid = 2 if h['valid'] else 0
             actions.append(dict(op='bench', word=word, code=OP_POLL, port=0, a=REG_CTX_STATUS, b=valid << 16,
@@ -373,8 +386,12 @@ def host_expectations(case, base):
         elif act['op'] == 'counters':
             h = next(x for x in base.host if 'count_a' in x and x.get('tag') == act.get('tag'))
             for p in act.get('ports', range(PORTS)):
-                actions.append(ahb_read(word, REG_COUNT_A + 4 * p, h['count_a'][p]))
-                actions.append(ahb_read(word, REG_COUNT_B + 4 * p, h['count_b'][p]))
+                if 'a' in act.get('which', 'ab'):
+                    actions.append(ahb_read(word, REG_COUNT_A + 4 * p, h['count_a'][p]))
+                if 'b' in act.get('which', 'ab'):
+                    actions.append(ahb_read(word, REG_COUNT_B + 4 * p, h['count_b'][p]))
+        elif act['op'] == 'clear':
+            actions.append(clear_write(word, act))
         elif act['op'] == 'core_reset':
             actions.append(dict(op='bench', word=word, code=OP_CORE_RST, timed=True))
         elif act['op'] == 'core_release':
@@ -395,7 +412,11 @@ def host_expectations(case, base):
 # upper bounds of the bench's own time for each operation, in receive words
 DURATION = {OP_CORE_RST: 4, OP_CORE_REL: 1, OP_RX_RST: 4, OP_RX_REL: 3, OP_HRST: 2, OP_HREL: 2,
             OP_WRITE: 9, OP_READ: 9, OP_POLL: 36, OP_PON_READ: 9, OP_LOAD: 2, OP_LOAD_ON_REPORT: 0, OP_HOLD_END: 0,
-            OP_END: 0}
+            OP_MEET: 0, OP_FLOOD: 0, OP_END: 0}
+
+
+# words that a host access takes when accesses follow back to back
+ACCESS_WORDS = 12
 
 
 def check_schedule(case, actions):
@@ -648,6 +669,8 @@ def case_fresh():
         word += 85
     case.counters(word, tag='final', ports=range(4))
     case.end_word = case.words - 40
+    # port 1 is quiet by then; the bench takes ONUs from 10 up for its own grants
+    case.bench(case.end_word, OP_MEET, port=1, a=10)
     return case
 
 
@@ -749,13 +772,17 @@ def case_resets():
         case.act(cut, 'rx_reset', port=p)
         if p < PORTS - 1:
             case.read(cut + 10, REG_STATUS, 0, mask=1 << p)
-            case.act(cut + 20, 'rx_release', port=p)
+            release = cut + 20
         else:
             # the configuration is written again while the port is in reset, so that its slice holds the offer
             # until the port is back
             case.config(cut + 4, DELIM_DEFAULT, ACQ_DEFAULT)
             case.read(cut + 24, REG_STATUS, 0, mask=1 << p)
-            case.act(cut + 40, 'rx_release', port=p)
+            release = cut + 40
+        case.act(release, 'rx_release', port=p)
+        # a clear in the first cycle after the release, of one half or both
+        case.clear(release, p, 'a', (0x00000001, 0x00010000, 0x00010001)[p % 3])
+        case.counters(release, tag=f'rx_release{p}', ports=[p], which='a')
         plan.cut(cut)
         plan.burst(onus[p][0], 30, 18, at=(cut + 60) * LANES + rng.randrange(LANES), offer=cut + 20)
         plan.burst(onus[p][1], 30, 18)
@@ -786,8 +813,10 @@ def case_resets():
     hreset = core + 330
     case.bench(hreset, OP_HRST)
     case.bench(hreset + 6, OP_HREL)
+    case.clear(hreset + 6, 2, 'a', 0x00010001)
     case.read(hreset + 6, REG_DELIM, DELIM_DEFAULT)
     case.read(hreset + 6, REG_ACQ, ACQ_DEFAULT)
+    case.counters(hreset + 6, tag='hreset', ports=[2], which='a')
     case.end_word = case.words - 40
     return case
 
@@ -796,8 +825,91 @@ def quiet_after(case, gap=30):
     return max(plan.last()['end_sample'] for plan in case.ports if plan.bursts) // LANES + gap
 
 
+def counter_traffic(case, start, onus, rng):
+    # every counter of every port nonzero: bursts reported, with a state, without a delimiter, and one whose
+    # write-back is discarded because its ONU is invalidated in mid-payload
+    for p, plan in enumerate(case.ports):
+        normal, other, nodelim, dropped = onus[p]
+        at = (start + 12 * p) * LANES + rng.randrange(LANES)
+        plan.burst(normal, 20, 18, at=at)
+        plan.burst(nodelim, 30, 16, kind='nodelim', data_words=12)
+        long = plan.burst(dropped, 70, 18, guard=30 * LANES)
+        case.invalidate(long['payload_word'] + 20, p, dropped)
+        for _ in range(1 + p % 3):
+            plan.burst(other, 16, 18)
+
+
+def clear_phase(case, rng, used):
+    onus = [rng.sample([onu for onu in range(128) if onu not in used[p]], 4) for p in range(PORTS)]
+    counter_traffic(case, quiet_after(case, 40), onus, rng)
+
+    # one half at a time, with a write that clears nothing first; odd ports set the other bits of hwdata
+    word = quiet_after(case, 30)
+    for p in range(PORTS):
+        for which in 'ab':
+            none = 0 if (p + (which == 'b')) % 2 == 0 else 0xFFFEFFFE
+            low = 0x00000001 if p % 2 == 0 else (0xFFFE0001 if which == 'a' else 0x7FFE0001)
+            case.clear(word, p, which, none)
+            case.counters(word + ACCESS_WORDS, tag=f'none{p}{which}', ports=[p], which=which)
+            case.clear(word + 2 * ACCESS_WORDS, p, which, low)
+            case.counters(word + 3 * ACCESS_WORDS, tag=f'low{p}{which}', ports=[p], which=which)
+            word += 4 * ACCESS_WORDS
+    case.counters(word, tag='round1')
+
+    # refilled, then the high half or both halves
+    counter_traffic(case, word + ACCESS_WORDS * 2 * PORTS + 20, onus, rng)
+    word = quiet_after(case, 30)
+    for p in range(PORTS):
+        for which in 'ab':
+            if p % 2 == 0:
+                data = 0x00010000 if which == 'a' else 0x00010001
+            else:
+                data = 0xFFFFFFFF if which == 'a' else 0x8001FFFE
+            case.clear(word, p, which, data)
+            case.counters(word + ACCESS_WORDS, tag=f'high{p}{which}', ports=[p], which=which)
+            word += 2 * ACCESS_WORDS
+    case.counters(word, tag='round2')
+    word += ACCESS_WORDS * 2 * PORTS
+
+    # a clear right after a context read command, of the same port and of another
+    case.ctx_read(word, 3, onus[3][0], tag='pending3', clear=dict(port=3, which='b', data=0x00000001))
+    word += 10 * ACCESS_WORDS
+    case.ctx_read(word, 2, onus[2][1], tag='pending2', clear=dict(port=6, which='a', data=0x00000001))
+    word += 10 * ACCESS_WORDS
+    case.counters(word, tag='pending')
+    word += ACCESS_WORDS * 2 * PORTS
+
+    # core reset: a clear during it is refused, and from its first cycle a clear may be refused until the fabric
+    # side sees the release
+    core = word
+    case.act(core, 'core_reset')
+    case.clear(core + 5, 4, 'a', 0x00010001, resp=RESP_ERROR)
+    case.act(core + 20, 'core_release')
+    case.clear(core + 20, 4, 'b', 0x00010001, resp=RESP_EITHER)
+    case.clear(core + 20, 4, 'a', 0x00010001, resp=RESP_EITHER)
+    case.counters(core + 20, tag='core_release', ports=[4])
+    for p, plan in enumerate(case.ports):
+        plan.cut(core)
+        normal, other, nodelim, dropped = onus[p]
+        plan.burst(normal, 20, 18, at=(core + 70 + p) * LANES + rng.randrange(LANES), offer=core + 20)
+        plan.burst(nodelim, 30, 16, kind='nodelim', data_words=12)
+    # a burst without a delimiter reports only at the end of MAX_ACQ words
+    word = quiet_after(case, 90)
+    case.counters(word, tag='final_clear')
+    word += ACCESS_WORDS * 2 * PORTS
+
+    # a receive reset with a clear during it and in its first cycle
+    case.act(word, 'rx_reset', port=5)
+    case.clear(word + 5, 5, 'a', 0x00000001)
+    case.act(word + 20, 'rx_release', port=5)
+    case.clear(word + 20, 5, 'a', 0x00010000)
+    case.counters(word + 20, tag='rx_reset5', ports=[5])
+    case.ports[5].cut(word)
+    return word + 60
+
+
 def case_ahb():
-    case = Case('ahb', words=1130, seed=71, load=0x12345678)
+    case = Case('ahb', words=5000, seed=71, load=0x12345678)
     rng = random.Random(71)
     # registers after reset, the counters before the first report
     for p in range(PORTS):
@@ -875,7 +987,10 @@ def case_ahb():
     case.read(hreset + 4, REG_DELIM, DELIM_DEFAULT)
     case.pon_read(hreset + 4)
     case.counters(quiet_after(case, 30), tag='final', ports=(0, 3))
-    case.end_word = case.words - 40
+
+    end = clear_phase(case, random.Random(72), onus)
+    case.words = end + 40
+    case.end_word = end
     return case
 
 
@@ -1035,6 +1150,9 @@ def case_hold():
     case.bench(word, OP_HOLD_END)
     case.bench(word, OP_LOAD, a=0x7FFFFF00)
     case.pon_read(word)
+    # 65,542 one-word bursts without a delimiter of an ONU that port 5 has not seen
+    unused = [onu for onu in range(128) if final.tops[5].sram[onu].stats is None]
+    case.bench(word, OP_FLOOD, port=5, a=unused[-1])
     case.end_word = word + 20
     return case
 
diff --git a/tb/bmrx_tb.sv b/tb/bmrx_tb.sv
index ebeda4b..61bb05e 100644
--- a/tb/bmrx_tb.sv
+++ b/tb/bmrx_tb.sv
@@ -5,7 +5,7 @@ module bmrx_tb;
 
   import bmrx_pkg::*;
 
-  localparam int MAX_WORDS = 4096;
+  localparam int MAX_WORDS = 8192;
   localparam int MAX_GRANTS = 256;
   localparam int MAX_REPORTS = 256;
   localparam int MAX_ACTIONS = 1024;
@@ -31,8 +31,17 @@ module bmrx_tb;
   localparam logic [7:0] OP_LOAD = 8'h20;
   localparam logic [7:0] OP_LOAD_ON_REPORT = 8'h21;
   localparam logic [7:0] OP_HOLD_END = 8'h22;
+  localparam logic [7:0] OP_MEET = 8'h23;
+  localparam logic [7:0] OP_FLOOD = 8'h24;
   localparam logic [7:0] OP_END = 8'hFF;
 
+  localparam logic [11:0] REG_ACQ = 12'h014;
+  localparam logic [11:0] REG_CTX_CMD = 12'h020;
+  localparam logic [11:0] REG_CTX_STATUS = 12'h024;
+  localparam logic [11:0] REG_CTX_DATA = 12'h030;
+  localparam logic [11:0] REG_COUNT_A = 12'h040;
+  localparam logic [11:0] REG_COUNT_B = 12'h060;
+
   // run settings
   string test;
   string folder;
@@ -52,6 +61,7 @@ module bmrx_tb;
   logic hresetn;
   logic rx_enable = 1'b0;
   logic rx_pause = 1'b0;
+  logic [PORTS-1:0] rx_hold = '0;
   int phase_ps [PORTS];
   longint start_ps = 0;
   longint first_edge_ps [PORTS];
@@ -159,6 +169,26 @@ module bmrx_tb;
   bit fabric_reset_edge;
   bit read_phase;
 
+  // the bench's own grants, each a burst without a delimiter on silence, and their reports
+  bit own_on [PORTS];
+  int own_limit [PORTS];
+  int own_offered [PORTS];
+  int own_taken [PORTS];
+  int own_reports [PORTS];
+  logic [6:0] own_onu [PORTS];
+  logic [6:0] own_onu_of [PORTS][256];
+  longint own_taken_ps [PORTS];
+  longint own_report_ps [PORTS];
+
+  // clk_fabric locked to clk_core: two fabric cycles to seven core cycles, so that every even fabric edge stands
+  // in the same place between core edges
+  bit fabric_lock;
+  bit fabric_locked;
+  longint lock_origin_ps;
+  longint core_origin_ps;
+  longint address_ps;
+  longint deadline_ps;
+
   // reset releases, for the word count after a receive reset
   localparam int MAX_RELEASES = 16;
   longint rx_release_ps [PORTS][MAX_RELEASES];
@@ -242,7 +272,7 @@ module bmrx_tb;
       .MAX_WORDS (MAX_WORDS)
     ) u_rx (
       .enable   (rx_enable),
-      .pause    (rx_pause),
+      .pause    (rx_pause || rx_hold[p]),
       .phase_ps (phase_ps[p]),
       .start_ps (start_ps),
       .clk      (rx_clk[p]),
@@ -341,6 +371,18 @@ module bmrx_tb;
     if (load_pending || ptm_valid || cycles_since_load < 3 || start_ps == 0) begin
       return;
     end
+    if (own_on[p]) begin
+      // the window opened 16 counts ago
+      if (own_offered[p] < own_limit[p]) begin
+        gnt_valid[p] = 1'b1;
+        gnt_onu[p*ONU_W +: ONU_W] = own_onu[p];
+        gnt_len[p*LEN_W +: LEN_W] = 16'd1;
+        gnt_start[p*TIME_W +: TIME_W] = pon_at(now_ps()) - 32'd16;
+        own_onu_of[p][own_offered[p] % 256] = own_onu[p];
+        own_offered[p]++;
+      end
+      return;
+    end
     while (grant_index[p] < grant_count[p] && int'(grant_mem[p*MAX_GRANTS + grant_index[p]][87:80]) < segment[p]) begin
       grant_index[p]++;
     end
@@ -376,12 +418,19 @@ module bmrx_tb;
 
   always @(posedge clk_core) begin
     last_core_edge_ps = now_ps();
+    if (core_origin_ps < 0) begin
+      core_origin_ps = last_core_edge_ps;
+    end
   end
 
   always @(negedge clk_core) begin
     // transfers at the rising edge just passed
     for (int p = 0; p < PORTS; p++) begin
-      if (gnt_valid[p] && ready_prev[p]) begin
+      if (gnt_valid[p] && ready_prev[p] && own_on[p]) begin
+        gnt_valid[p] = 1'b0;
+        own_taken_ps[p] = last_core_edge_ps;
+        own_taken[p]++;
+      end else if (gnt_valid[p] && ready_prev[p]) begin
         if (grant_first[p]) begin
           if (grant_wait[p] > grant_wait_max) begin
             grant_wait_max = grant_wait[p];
@@ -515,6 +564,10 @@ module bmrx_tb;
     int p;
     int n;
     p = int'(rpt_port);
+    if (own_on[p]) begin
+      own_report(p);
+      return;
+    end
     n = rpt_got_count[p];
     if (n >= MAX_REPORTS) begin
       return;
@@ -533,6 +586,21 @@ module bmrx_tb;
     end
   endfunction
 
+  // an own burst has no delimiter, so its report carries only the ONU
+  function automatic void own_report(int p);
+    logic [6:0] onu;
+    onu = own_onu_of[p][own_reports[p] % 256];
+    if (rpt_onu !== onu || rpt_flags !== '0 || rpt_acq !== '0 || rpt_margin !== '0 || rpt_stamp !== '0) begin
+      fail($sformatf("port %0d own report %0d: onu %0d flags %0h acq %0d margin %0d stamp 0x%08h, expected onu %0d and 0",
+                     p, own_reports[p], rpt_onu, rpt_flags, rpt_acq, rpt_margin, rpt_stamp, onu));
+    end
+    if (own_reports[p] >= own_taken[p]) begin
+      fail($sformatf("port %0d: own report %0d without a grant taken", p, own_reports[p]));
+    end
+    own_report_ps[p] = last_core_edge_ps;
+    own_reports[p]++;
+  endfunction
+
   // clocks
 
   initial begin
@@ -547,12 +615,35 @@ module bmrx_tb;
   end
 
   initial begin
+    longint pair_ps;
+    longint t;
+    longint high_ps [4];
     clk_fabric = 1'b0;
     wait (rx_enable);
     #((mix(seed * 31 + 977) % 2500) * 0.001);
-    forever begin
+    while (!fabric_lock) begin
+      #1.25;
+      clk_fabric = 1'b1;
       #1.25;
-      clk_fabric = ~clk_fabric;
+      clk_fabric = 1'b0;
+    end
+
+    // the low phase stretches to the first locked edge, a quarter of a core cycle after a core edge
+    pair_ps = 7 * core_ps;
+    high_ps[0] = pair_ps / 4;
+    high_ps[1] = pair_ps / 2 - high_ps[0];
+    high_ps[2] = (pair_ps - pair_ps / 2) / 2;
+    high_ps[3] = pair_ps - pair_ps / 2 - high_ps[2];
+    t = now_ps() + 1250;
+    t += (core_ps - (t - core_origin_ps - core_ps / 4) % core_ps) % core_ps;
+    #((t - now_ps()) * 0.001);
+    lock_origin_ps = t;
+    fabric_locked = 1'b1;
+    forever begin
+      for (int i = 0; i < 4; i++) begin
+        clk_fabric = ~clk_fabric;
+        #(high_ps[i] * 0.001);
+      end
     end
   end
 
@@ -590,6 +681,8 @@ module bmrx_tb;
     haddr = addr;
     hwrite = write;
     hsize = size;
+    @(posedge clk_fabric);
+    address_ps = now_ps();
     @(negedge clk_fabric);
     hsel = 1'b0;
     htrans = 2'b00;
@@ -759,6 +852,9 @@ module bmrx_tb;
         done = 1'b0;
         for (int i = 0; i < 32 && !done; i++) begin
           ahb_access(1'b0, a[11:0], '0, 3'd2, rdata, resp);
+          if ($test$plusargs("trace")) begin
+            $display("POLL %03h %08h %0d", a[11:0], rdata, resp);
+          end
           done = resp === 1'b0 && (rdata[15:0] & c[15:0]) === (b[15:0] & c[15:0]);
         end
         if (!done) begin
@@ -801,11 +897,376 @@ module bmrx_tb;
         end
         rx_pause = 1'b0;
       end
+      OP_MEET: begin
+        meet_phase(p, int'(a[6:0]));
+      end
+      OP_FLOOD: begin
+        flood_phase(p, a[6:0]);
+      end
       default: begin
       end
     endcase
   endtask
 
+  // phases that the bench checks by its own rules
+
+  function automatic longint core_index(longint t);
+    return (t - core_origin_ps) / core_ps;
+  endfunction
+
+  task automatic host_write(logic [11:0] addr, logic [31:0] data);
+    logic [31:0] rdata;
+    logic resp;
+    ahb_access(1'b1, addr, data, 3'd2, rdata, resp);
+    if (resp !== 1'b0) begin
+      fail($sformatf("write 0x%03h: ERROR response", addr));
+    end
+  endtask
+
+  task automatic host_read(logic [11:0] addr, output logic [31:0] rdata);
+    logic resp;
+    ahb_access(1'b0, addr, '0, 3'd2, rdata, resp);
+    if (resp !== 1'b0) begin
+      fail($sformatf("read 0x%03h: ERROR response", addr));
+    end
+  endtask
+
+  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what);
+    logic [31:0] rdata;
+    host_read(addr, rdata);
+    if (rdata !== value) begin
+      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, rdata, value));
+    end
+  endtask
+
+  // lets count more own grants of port p go and waits until their reports have left and been counted
+  task automatic own_bursts(int p, int count);
+    int target;
+    int idle;
+    target = own_reports[p] + count;
+    own_limit[p] += count;
+    idle = 0;
+    while (own_reports[p] < target && idle < 4000) begin
+      int seen;
+      seen = own_reports[p];
+      @(negedge clk_core);
+      idle = own_reports[p] == seen ? idle + 1 : 0;
+    end
+    if (own_reports[p] < target) begin
+      fail($sformatf("port %0d: %0d of %0d own reports, none for 4000 cycles", p, own_reports[p], target));
+      own_limit[p] = own_offered[p];
+    end
+    repeat (40) @(negedge clk_core);
+  endtask
+
+  // sweep of a host write across the write-back of an own burst
+  localparam int MEET_STEPS = 40;
+  localparam int MEET_KINDS = 3;
+  localparam longint LOCK_PAIR_CYCLES = 7;
+  int meet_steps [MEET_KINDS];
+  int meet_n [MEET_KINDS][MEET_STEPS];
+  int meet_low [MEET_KINDS][MEET_STEPS];
+  int meet_high [MEET_KINDS][MEET_STEPS];
+  int meet_delay;
+  int meet_bias;
+  logic [31:0] meet_a;
+
+  // kind 0 reads COUNT_A, kind 1 clears both halves of COUNT_B, whose events are the report of a burst without a
+  // delimiter and the discard of its write-back, and kind 2 clears the low half of COUNT_A; target is the wanted
+  // number of core edges from the access's address edge to the report at the pins
+  task automatic meet_step(int p, int kind, int target, int onu);
+    longint f_ps;
+    longint take_index;
+    longint offer_ps;
+    longint m;
+    int taken;
+    int reports;
+    int n;
+    logic [31:0] rdata;
+    logic [11:0] addr;
+    logic [31:0] data;
+    bit valid;
+    if (meet_steps[kind] >= MEET_STEPS) begin
+      return;
+    end
+    valid = 1'b1;
+
+    // two bursts first, so that a clear lost to the event would read 3 or more
+    if (kind != 0) begin
+      own_bursts(p, 2);
+      host_read(REG_COUNT_A + 12'(4 * p), meet_a);
+    end
+
+    // the first even fabric edge that leaves time to offer the grant
+    m = (now_ps() - lock_origin_ps) / (LOCK_PAIR_CYCLES * core_ps) + 1;
+    f_ps = lock_origin_ps + m * LOCK_PAIR_CYCLES * core_ps;
+    while (core_index(f_ps) + target - meet_delay < core_index(now_ps()) + 4) begin
+      f_ps += LOCK_PAIR_CYCLES * core_ps;
+    end
+    take_index = core_index(f_ps) + target - meet_delay;
+
+    // offered on the falling edge before the edge that should take it
+    taken = own_taken[p];
+    reports = own_reports[p];
+    own_onu[p] = 7'(onu);
+    offer_ps = core_origin_ps + take_index * core_ps - core_ps / 2;
+    #((offer_ps - 100 - now_ps()) * 0.001);
+    own_limit[p]++;
+    wait (own_taken[p] > taken);
+
+    if (kind == 1) begin
+      repeat (3) @(negedge clk_core);
+      fabric_aligned = 1'b0;
+      host_write(REG_CTX_CMD, {15'd0, 1'b1, 5'd0, 3'(p), 1'b0, 7'(onu)});
+    end
+    if (now_ps() > f_ps - 1741) begin
+      valid = 1'b0;
+    end else begin
+      #((f_ps - 1741 - now_ps()) * 0.001);
+    end
+    case (kind)
+      0: begin
+        addr = REG_COUNT_A + 12'(4 * p);
+        data = '0;
+      end
+      1: begin
+        addr = REG_COUNT_B + 12'(4 * p);
+        data = 32'h0001_0001;
+      end
+      default: begin
+        addr = REG_COUNT_A + 12'(4 * p);
+        data = 32'h0000_0001;
+      end
+    endcase
+    fabric_aligned = 1'b0;
+    if (kind == 0) begin
+      host_read(addr, rdata);
+    end else begin
+      host_write(addr, data);
+    end
+    if (address_ps != f_ps) begin
+      valid = 1'b0;
+    end
+    wait (own_reports[p] > reports);
+    repeat (40) @(negedge clk_core);
+    n = int'(core_index(own_report_ps[p]) - core_index(f_ps));
+    meet_bias = n - target;
+
+    // the outcome: for a read 1 where it came before the event, for a clear what the counter holds after both
+    if (kind == 0) begin
+      rdata[15:0] = rdata === meet_a ? 16'd1 : (rdata === meet_a + 32'd1 ? 16'd0 : 16'd2);
+      meet_a = meet_a + 32'd1;
+    end else if (kind == 2) begin
+      host_read(REG_COUNT_A + 12'(4 * p), rdata);
+      if (rdata[31:16] !== meet_a[31:16]) begin
+        fail($sformatf("port %0d: COUNT_A 0x%08h after a clear of the low half, high half was 0x%04h", p, rdata,
+                       meet_a[31:16]));
+      end
+      meet_a = rdata;
+    end else begin
+      host_read(REG_COUNT_B + 12'(4 * p), rdata);
+    end
+    if (kind != 0 && (rdata[15:0] > 16'd1 || rdata[31:16] > 16'd1 && kind == 1)) begin
+      fail($sformatf("port %0d: 0x%08h after a clear near the event, from at least 2; a clear was lost", p, rdata));
+    end
+    if ($test$plusargs("dump")) begin
+      $display("MEET %0d %0d %0d %0d %08h %0d", kind, target, n, valid, rdata, core_index(own_taken_ps[p]));
+    end
+    if (valid) begin
+      meet_n[kind][meet_steps[kind]] = n;
+      meet_low[kind][meet_steps[kind]] = int'(rdata[15:0]);
+      meet_high[kind][meet_steps[kind]] = int'(rdata[31:16]);
+      meet_steps[kind]++;
+    end
+  endtask
+
+  // the outcome of one half over a sweep: 0 below an edge, 1 from it on; 0 and 1 must both be seen next to it
+  function automatic int meet_edge(int kind, bit high, output bit located);
+    int below;
+    int above;
+    bit clean;
+    below = -1000;
+    above = 1000;
+    clean = 1'b1;
+    for (int i = 0; i < meet_steps[kind]; i++) begin
+      int v;
+      v = high ? meet_high[kind][i] : meet_low[kind][i];
+      if (v == 0 && meet_n[kind][i] > below) begin
+        below = meet_n[kind][i];
+      end else if (v == 1 && meet_n[kind][i] < above) begin
+        above = meet_n[kind][i];
+      end else if (v != 0 && v != 1) begin
+        clean = 1'b0;
+      end
+    end
+    located = clean && below + 1 == above;
+    return above;
+  endfunction
+
+  // coarse steps, then steps aimed at either side of each edge that is not yet located
+  task automatic meet_sweep(int p, int kind, bit [1:0] halves, inout int onu);
+    for (int target = 4; target <= 58; target += 6) begin
+      meet_step(p, kind, target, onu);
+      onu++;
+    end
+    for (int tries = 0; tries < 24; tries++) begin
+      int edge_n;
+      int below;
+      int target;
+      bit located;
+      bit high;
+      high = 1'b0;
+      edge_n = 0;
+      located = 1'b1;
+      for (int h = 0; h < 2 && located; h++) begin
+        if (halves[h]) begin
+          high = h == 1;
+          edge_n = meet_edge(kind, high, located);
+        end
+      end
+      if (located) begin
+        break;
+      end
+      below = -1000;
+      for (int i = 0; i < meet_steps[kind]; i++) begin
+        if ((high ? meet_high[kind][i] : meet_low[kind][i]) == 0 && meet_n[kind][i] > below) begin
+          below = meet_n[kind][i];
+        end
+      end
+      // aimed through the last step's miss, and one edge either side of that in turn
+      target = (tries % 2 == 0 ? below + 1 : edge_n - 1) - meet_bias + (tries / 2) % 3 - 1;
+      target = target < -6 ? -6 : (target > 64 ? 64 : target);
+      meet_step(p, kind, target, onu);
+      onu++;
+    end
+  endtask
+
+  task automatic meet_phase(int p, int first_onu);
+    int onu;
+    int taken;
+    int reports;
+    int edges [4];
+    bit located [4];
+    string names [4];
+    deadline_ps += 100000000;
+    wait_word(longint'(words) + 30);
+    rx_hold = ~(PORTS'(1) << p);
+    for (int k = 0; k < MEET_KINDS; k++) begin
+      meet_steps[k] = 0;
+    end
+
+    // MAX_ACQ of 40 leaves room for an invalidate between the seed's delivery and the write-back
+    host_write(REG_ACQ, 32'h0028_0442);
+    #(20 * RX_PS * 0.001);
+    fabric_lock = 1'b1;
+    wait (fabric_locked);
+
+    // one burst alone gives the delay from the grant's transfer to its report at the pins
+    onu = first_onu;
+    own_onu[p] = 7'(onu);
+    own_on[p] = 1'b1;
+    taken = own_taken[p];
+    reports = own_reports[p];
+    own_limit[p]++;
+    wait (own_reports[p] > reports);
+    meet_delay = int'(core_index(own_report_ps[p]) - core_index(own_taken_ps[p]));
+    meet_bias = 0;
+    repeat (40) @(negedge clk_core);
+    host_read(REG_COUNT_A + 12'(4 * p), meet_a);
+    onu++;
+
+    meet_sweep(p, 0, 2'b01, onu);
+    meet_sweep(p, 2, 2'b01, onu);
+    meet_sweep(p, 1, 2'b11, onu);
+    own_on[p] = 1'b0;
+    rx_hold = '0;
+
+    // a read in the event's cycle still sees the old count, so its edge marks that cycle, and a clear from the same
+    // address edge must lose the event there: the clear's edge lies one core edge above
+    edges[0] = meet_edge(0, 1'b0, located[0]);
+    edges[1] = meet_edge(2, 1'b0, located[1]);
+    edges[2] = meet_edge(1, 1'b0, located[2]);
+    edges[3] = meet_edge(1, 1'b1, located[3]);
+    names = '{"COUNT_A read, report", "COUNT_A clear, report", "COUNT_B clear, no delimiter",
+              "COUNT_B clear, discard"};
+    for (int k = 0; k < 4; k++) begin
+      $display("meet: %s: edge at %0d core edges before the report", names[k], edges[k]);
+      if (!located[k]) begin
+        fail($sformatf("meet: %s: no single edge between outcomes 0 and 1 over the sweep", names[k]));
+      end
+    end
+    if (located[0] && located[1] && edges[1] != edges[0] + 1) begin
+      fail($sformatf("meet: the clear's edge at %0d, the read's at %0d; a clear in the event's cycle must win",
+                     edges[1], edges[0]));
+    end
+    $display("meet: %0d, %0d and %0d steps, %0d core edges from grant to report", meet_steps[0], meet_steps[1],
+             meet_steps[2], meet_delay);
+  endtask
+
+  // saturation on one-word bursts without a delimiter (MAX_ACQ of 1), which is as fast as the report path allows;
+  // the quiet ports keep their clocks stopped
+  task automatic flood_phase(int p, logic [6:0] onu);
+    logic [11:0] word_a;
+    logic [11:0] word_b;
+    logic [31:0] a0;
+    logic [31:0] b0;
+    logic [31:0] status;
+    int polls;
+    word_a = REG_COUNT_A + 12'(4 * p);
+    word_b = REG_COUNT_B + 12'(4 * p);
+    deadline_ps += 65600 * 30000 + 100000000;
+    wait_word(longint'(words) + 30);
+    rx_hold = ~(PORTS'(1) << p);
+    host_write(REG_ACQ, 32'h0001_0442);
+    #(20 * RX_PS * 0.001);
+
+    // the high halves stand as the scenario left them
+    host_read(word_a, a0);
+    host_read(word_b, b0);
+    host_write(word_a, 32'h0000_0001);
+    host_write(word_b, 32'h0000_0001);
+    expect_read(word_a, {a0[31:16], 16'd0}, "low halves cleared");
+    expect_read(word_b, {b0[31:16], 16'd0}, "low halves cleared");
+
+    own_onu[p] = onu;
+    own_on[p] = 1'b1;
+    own_bursts(p, 65534);
+    expect_read(word_a, {a0[31:16], 16'd65534}, "65,534 bursts");
+    expect_read(word_b, {b0[31:16], 16'd65534}, "65,534 bursts");
+    own_bursts(p, 1);
+    expect_read(word_a, {a0[31:16], 16'd65535}, "65,535 bursts");
+    expect_read(word_b, {b0[31:16], 16'd65535}, "65,535 bursts");
+    own_bursts(p, 4);
+    expect_read(word_a, {a0[31:16], 16'd65535}, "saturated");
+    expect_read(word_b, {b0[31:16], 16'd65535}, "saturated");
+
+    // a clear of a saturated counter, then of the other word with the other bits set
+    host_write(word_a, 32'h0000_0001);
+    expect_read(word_a, {a0[31:16], 16'd0}, "saturated counter cleared");
+    expect_read(word_b, {b0[31:16], 16'd65535}, "other word after a clear");
+    host_write(word_b, 32'hFFFE_0001);
+    expect_read(word_b, {b0[31:16], 16'd0}, "saturated counter cleared");
+    own_bursts(p, 3);
+    expect_read(word_a, {a0[31:16], 16'd3}, "counting again after the clear");
+    expect_read(word_b, {b0[31:16], 16'd3}, "counting again after the clear");
+
+    // the ONU's own statistics saturate too: bursts at 65,535 and bursts without a delimiter at 255
+    host_write(REG_CTX_CMD, {14'd0, 1'b1, 1'b0, 5'd0, 3'(p), 1'b0, onu});
+    polls = 0;
+    do begin
+      host_read(REG_CTX_STATUS, status);
+      polls++;
+    end while (status[0] !== 1'b0 && polls < 32);
+    if (status[1:0] !== 2'b00) begin
+      fail($sformatf("port %0d onu %0d: CTX_STATUS 0x%08h after the read, expected valid 0", p, onu, status));
+    end
+    expect_read(REG_CTX_DATA + 12'd8, 32'h0000_FFFF, "statistics of the flooded ONU");
+    expect_read(REG_CTX_DATA + 12'd12, 32'h0000_00FF, "statistics of the flooded ONU");
+    $display("flood: port %0d, %0d own bursts, last report at %0d ps", p, own_reports[p], own_report_ps[p]);
+    own_on[p] = 1'b0;
+    rx_hold = '0;
+  endtask
+
   // checks at the end of the run
 
   int matched_window;
@@ -1084,8 +1545,12 @@ module bmrx_tb;
   // main sequence
 
   initial begin
-    longint limit_ps;
     errors = 0;
+    core_origin_ps = -1;
+    rx_hold = '0;
+    fabric_lock = 1'b0;
+    fabric_locked = 1'b0;
+    address_ps = 0;
     core_ps = 0;
     start_ps = 0;
     rx_enable = 1'b0;
@@ -1138,6 +1603,14 @@ module bmrx_tb;
       cap_count[p] = 0;
       rpt_got_count[p] = 0;
       pay_held[p] = '0;
+      own_on[p] = 1'b0;
+      own_limit[p] = 0;
+      own_offered[p] = 0;
+      own_taken[p] = 0;
+      own_reports[p] = 0;
+      own_onu[p] = '0;
+      own_taken_ps[p] = 0;
+      own_report_ps[p] = 0;
     end
     for (int i = 0; i < PORTS*MAX_GRANTS; i++) begin
       grant_offer_ps[i] = 0;
@@ -1198,14 +1671,16 @@ module bmrx_tb;
     rx_enable = 1'b1;
     $display("test %s seed %0d clk_core %0d ps", test, seed, core_ps);
 
-    // a run that waits out the ptm_ready hold gets its length on top
-    limit_ps = START_PS + longint'((int'(params[22]) > words ? int'(params[22]) : words) + 700) * RX_PS + 4000000;
+    // a run that waits out the ptm_ready hold gets its length on top, and each phase adds its own
+    deadline_ps = START_PS + longint'((int'(params[22]) > words ? int'(params[22]) : words) + 700) * RX_PS + 4000000;
     if (params[23] != 0) begin
-      limit_ps += longint'(HOLD_CYCLES) * core_ps;
+      deadline_ps += longint'(HOLD_CYCLES) * core_ps;
     end
     fork
       begin
-        #(limit_ps * 0.001);
+        while (now_ps() < deadline_ps) begin
+          #((deadline_ps - now_ps()) * 0.001);
+        end
         $display("ERROR: watchdog at %0t", $realtime);
         $display("BENCH FAIL");
         $finish;
diff --git a/tests/test_model.py b/tests/test_model.py
index 89e1120..d85874a 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -5,7 +5,7 @@ import sys
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))
 
 from bmrx_model import (COLD, LANES, PORTS, TAPS, Config, Engine, EqState, Grant, Stats, System,
-                        Timing, ZERO_STATS, correlate, engine_apply, engine_directions, equalize, interp)
+                        Timing, TopPort, ZERO_STATS, correlate, engine_apply, engine_directions, equalize, interp)
 from channel import delimiter_bits, line_for, preamble_bits, random_bits, render
 
 
@@ -198,6 +198,75 @@ def test_access_after_the_last_word():
     assert read['stats'] == system.reports[0][-1].stats
 
 
+def test_counters_clear_by_halves():
+    top = TopPort(0)
+    top.count_reported, top.count_state, top.count_no_delim, top.count_discarded = 7, 5, 3, 2
+    top.clear('a', 0xFFFEFFFE)
+    top.clear('b', 0)
+    assert (top.count_a(), top.count_b()) == (0x00050007, 0x00020003)
+    top.clear('a', 0x00000001)
+    assert top.count_a() == 0x00050000 and top.count_b() == 0x00020003
+    top.clear('b', 0x8001FFFE)
+    assert top.count_b() == 0x00000003 and top.count_a() == 0x00050000
+    top.clear('a', 0xFFFFFFFF)
+    top.clear('b', 0x00010001)
+    assert (top.count_a(), top.count_b()) == (0, 0)
+
+
+def test_saturated_counter_clears_and_counts_again():
+    x, grants = random_port(4, count=3)
+    report = one_port(grants, x, Timing()).reports[0][-1]
+    top = TopPort(0)
+    top.count_reported = 0xFFFF
+
+    def counted():
+        top.delivered[report.grant_id] = {'onu': report.onu, 'marked': False}
+        top.write_back(report)
+
+    counted()
+    assert top.count_reported == 0xFFFF
+    top.clear('a', 1)
+    assert top.count_reported == 0
+    counted()
+    assert top.count_reported == 1
+
+
+def test_clears_against_resets():
+    # refused during the core reset, taken during a receive reset and in the first word after either release
+    x, grants = random_port(6, count=3)
+    words = len(x) // LANES - 8
+    last = words + 100
+    actions = [
+        {'word': last, 'op': 'counters', 'tag': 'before'},
+        {'word': last + 1, 'op': 'rx_reset', 'port': 0},
+        {'word': last + 2, 'op': 'clear', 'port': 0, 'which': 'a', 'data': 0x00010000},
+        {'word': last + 3, 'op': 'rx_release', 'port': 0},
+        {'word': last + 3, 'op': 'counters', 'tag': 'rx'},
+        {'word': last + 4, 'op': 'core_reset'},
+        {'word': last + 5, 'op': 'clear', 'port': 0, 'which': 'a', 'data': 0x00010001},
+        {'word': last + 6, 'op': 'core_release'},
+        {'word': last + 6, 'op': 'clear', 'port': 0, 'which': 'b', 'data': 0x00010001},
+        {'word': last + 7, 'op': 'counters', 'tag': 'core'},
+    ]
+    host = {h['tag']: h for h in one_port(grants, x, Timing(), actions).host}
+    reported = host['before']['count_a'][0] & 0xFFFF
+    assert reported == 3 and host['before']['count_a'][0] >> 16 > 0
+    assert host['rx']['count_a'][0] == reported
+    assert host['core']['count_a'][0] == 0 and host['core']['count_b'][0] == 0
+
+
+def test_clear_with_a_pending_read():
+    x, grants = random_port(3, count=3)
+    words = len(x) // LANES - 8
+    onu = grants[-1].onu
+    clear = {'port': 0, 'which': 'a', 'data': 1}
+    plain = one_port(grants, x, Timing(), [{'word': words + 10, 'op': 'host_read', 'port': 0, 'onu': onu}])
+    both = one_port(grants, x, Timing(), [{'word': words + 10, 'op': 'host_read', 'port': 0, 'onu': onu,
+                                           'clear': clear}])
+    assert both.host[0]['stats'] == plain.host[0]['stats'] and both.host[0]['state'] == plain.host[0]['state']
+    assert both.tops[0].count_reported == 0 and plain.tops[0].count_reported == 3
+
+
 if __name__ == '__main__':
     tests = [value for name, value in sorted(globals().items()) if name.startswith('test_')]
     for test in tests:
