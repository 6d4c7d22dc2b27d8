--- a/tb/aob_tb_pkg.sv
+++ b/tb/aob_tb_pkg.sv
@@ -59,6 +59,9 @@
   bit          own_done;
   longint      own_cycle;
   longint      own_deadline;
+  longint      own_first;           // first cycle on fab_own
+  longint      wait_lo;             // cycles held as the head atomic, bounds from the ports
+  longint      wait_hi;
 
   function new();
     bad_last_beat = -1;
--- a/tb/hekla_aob_tb.sv
+++ b/tb/hekla_aob_tb.sv
@@ -283,7 +283,7 @@
   bit [31:0]   m_ctrl;
   bit [31:0]   m_ctrl_prev;
   longint      ctrl_change_cycle;
-  bit [2:0]    m_status;
+  bit [3:0]    m_status;
   int          m_page_count;
   int          m_stray_count;
   int          m_hdr_count;
@@ -295,8 +295,42 @@
   bit          counts_uncertain;
   longint      cfg_release_cycle;
 
+  // ANTI-STARVATION RULE MODEL
+  // The rule is active once the head atomic has been held for 512 cycles, and STATUS.starve records it. The bench sees
+  // neither the head register nor the issue, so it keeps bounds on both from the ports. A head enters the register at
+  // the later of its header handshake plus 3 and the cycle after the previous atomic issued. It issues in the cycle
+  // before its ownership request appears, or earlier when a stalled request held it in the skid register. STATUS.starve
+  // is compared only where the bounds agree. While a head still waits, the bit may be set two cycles either side of
+  // the bench's reckoning, because the answer on the ring and the set are not aligned to the cycle.
+  localparam int STARVE_WAIT = 512;
+  localparam int STARVE_SLACK = 2;
+  longint      own_issue_lo;         // issue cycle of the last atomic seen on fab_own, bounds
+  longint      own_issue_hi;
+  bit          own_issue_known;
+  longint      own_stall_start;      // first cycle of the running fab_own stall, else -1
+  longint      own_stall_last_start; // the last stall that ended
+  longint      own_stall_last_end;
+  bit          starve_unknown;       // STATUS.starve undecided until written with 1
+  bit          starve_maybe;         // the head may be past the threshold in this cycle
+  bit          starve_sure;          // the rule is active in this cycle
+  longint      starve_sure_from;
+  int          starve_moves;         // fab_req transfers since starve_sure_from
+  aob_txn      starve_head;          // the head that the bounds are about
+  longint      starve_head_lo;
+  longint      starve_head_hi;
+  int          starve_long;          // heads held past the threshold, with certainty
+  int          starve_undecided;
+  longint      starve_longest;
+  int          starve_checked_starts; // write starts judged while the rule was active
+  bit          starve_measure;        // count throughput while the rule is active
+  longint      starve_in_could;
+  longint      starve_in_did;
+  longint      starve_out_could;
+  longint      starve_out_did;
+
   function automatic void counters_reset();
     m_status = 0;
+    starve_unknown = 0;
     m_page_count = 0;
     m_stray_count = 0;
     m_hdr_count = 0;
@@ -356,15 +390,17 @@
     recent = (now - last_count_event) < 12;
     case (addr)
       0: begin
-        value = {12'h0, 9'(range_entries), cfg_id, 8'ha0};
+        value = {12'h0, 9'(range_entries), cfg_id, 8'hb0};
         if (!range_known)
           mask[19:11] = 0;
       end
       1: value = m_ctrl;
       2: begin
-        value = {29'h0, m_status};
+        value = {28'h0, m_status};
         if ((now - last_status_event) < 12)
           mask = 0;
+        if (starve_unknown || (starve_maybe && !starve_sure))
+          mask[3] = 0;
       end
       3: value = 32'(sat16(m_page_count));
       4: value = 32'(sat16(m_stray_count));
@@ -420,6 +456,10 @@
         ring_words_checked++;
         if (cfg_out_sop !== ring_exp_sop)
           fail($sformatf("cfg_out_sop %b, expected %b", cfg_out_sop, ring_exp_sop));
+        if (ring_exp_read == 2 && ((cfg_out_data ^ ring_exp_data) & ring_exp_mask & 32'h8) != 0)
+          fail($sformatf("STATUS.starve reads %b, expected %b: since it was last cleared %s", cfg_out_data[3],
+                         ring_exp_data[3], ring_exp_data[3] ? "a head atomic was held past 512 cycles" :
+                         $sformatf("no head atomic was held %0d cycles", STARVE_WAIT)));
         if (((cfg_out_data ^ ring_exp_data) & ring_exp_mask) != 0)
           fail($sformatf("cfg_out_data %08h, expected %08h (mask %08h)%s", cfg_out_data, ring_exp_data, ring_exp_mask,
                          (ring_exp_read >= 0) ? $sformatf(", answer for register %0d", ring_exp_read) : ""));
@@ -488,7 +528,9 @@
         case (ring_pend_addr)
           1: ctrl_set(word);
           2: begin
-            m_status = m_status & ~word[2:0];
+            m_status = m_status & ~word[3:0];
+            if (word[3])
+              starve_unknown = starve_maybe && !starve_sure;
             if ((now - last_status_event) < 8)
               last_status_event = now;
           end
@@ -539,6 +581,14 @@
     fab_mask.delete();
     line_last.delete();
     last_occ_event = cycle;
+    if (starve_maybe && !starve_sure)
+      starve_unknown = 1;
+    starve_maybe = 0;
+    starve_sure = 0;
+    own_issue_known = 0;
+    own_stall_start = -1;
+    own_stall_last_start = -10;
+    own_stall_last_end = -10;
   endtask
 
   // Class handles are tested only in plain if statements: in compound
@@ -579,6 +629,100 @@
     return id_busy[id].ack_held;
   endfunction
 
+  // ANTI-STARVATION RULE
+
+  function automatic bit status_settled(longint now);
+    return cfg_rst_n && (now - cfg_release_cycle) >= 8;
+  endfunction
+
+  function automatic void head_entry(aob_txn a, output longint lo, output longint hi);
+    lo = a.hdr_cycle + 3;
+    hi = a.hdr_cycle + 3;
+    if (own_issue_known) begin
+      if (own_issue_lo + 1 > lo)
+        lo = own_issue_lo + 1;
+      if (own_issue_hi + 1 > hi)
+        hi = own_issue_hi + 1;
+    end
+  endfunction
+
+  // At the first sight of an ownership request its atomic has issued, so its wait as the head is bounded. A request
+  // that follows a stall may have waited in the skid register since the stall began, and no atomic issues before the
+  // cycle in which the previous request left the skid.
+  function automatic void starve_resolve(aob_txn a, longint now);
+    longint h_lo;
+    longint h_hi;
+    longint i_lo;
+    longint i_hi;
+    head_entry(a, h_lo, h_hi);
+    i_hi = now - 1;
+    i_lo = now - 1;
+    if (own_stall_last_end == now - 2)
+      i_lo = own_stall_last_start;
+    if (own_issue_known && i_lo < own_issue_hi + 1)
+      i_lo = own_issue_hi + 1;
+    if (i_lo < h_lo)
+      i_lo = h_lo;
+    a.wait_lo = (i_lo > h_hi) ? i_lo - h_hi : 0;
+    a.wait_hi = (i_hi > h_lo) ? i_hi - h_lo : 0;
+    if (a.wait_lo >= STARVE_WAIT) begin
+      starve_long++;
+      if (a.wait_lo > starve_longest)
+        starve_longest = a.wait_lo;
+      if (status_settled(now))
+        m_status[3] = 1;
+      else
+        starve_unknown = 1;
+    end else if (a.wait_hi >= STARVE_WAIT) begin
+      starve_undecided++;
+      starve_unknown = 1;
+    end
+    own_issue_lo = i_lo;
+    own_issue_hi = i_hi;
+    own_issue_known = 1;
+  endfunction
+
+  // The head is the oldest atomic without an ownership request. It has certainly been held up to the cycle before this
+  // one, or up to the start of a running fab_own stall, behind which it may already have issued.
+  task automatic starve_track(longint now);
+    aob_txn a;
+    longint h_lo;
+    longint h_hi;
+    longint held_to;
+    bit     sure;
+    a = null;
+    foreach (atom_q[i])
+      if (!atom_q[i].own_seen) begin
+        a = atom_q[i];
+        break;
+      end
+    starve_maybe = 0;
+    sure = 0;
+    if (a != null) begin
+      head_entry(a, h_lo, h_hi);
+      held_to = (own_stall_start >= 0) ? own_stall_start - 1 : now - 1;
+      starve_maybe = (now - h_lo + 1) >= STARVE_WAIT - STARVE_SLACK;
+      sure = (held_to - h_hi + 1) >= STARVE_WAIT + STARVE_SLACK;
+      starve_head = a;
+      starve_head_lo = h_lo;
+      starve_head_hi = h_hi;
+    end
+    if (sure) begin
+      if (!starve_sure) begin
+        starve_sure_from = now;
+        starve_moves = 0;
+      end
+      if (status_settled(now))
+        m_status[3] = 1;
+      else
+        starve_unknown = 1;
+    end else if (starve_maybe && !status_settled(now))
+      starve_unknown = 1;
+    starve_sure = sure;
+    if (sure && fab_req_valid && fab_req_ready)
+      starve_moves++;
+  endtask
+
   // MONITOR: fab_own
 
   task automatic own_monitor(longint now);
@@ -598,6 +742,8 @@
                      fab_own_id, fab_own_addr, a.num, a.slot, a.addr[45:4]));
     if (!a.own_seen) begin
       a.own_seen = 1;
+      a.own_first = now;
+      starve_resolve(a, now);
       if (a.hdr_cycle >= now)
         fail("fab_own before the atomic's header handshake");
       foreach (unacked_w[i]) begin
@@ -674,6 +820,15 @@
                          w.num, unsent_w[j].num, w.page_tag, w.start_line, w.end_line,
                          unsent_w[j].start_line, unsent_w[j].end_line));
 
+      // O11: while the anti-starvation rule is active only the oldest unstarted write starts. A write chosen before the
+      // rule turned on may still be behind two beats in the output buffer, so starts are judged from the fourth transfer.
+      if (starve_sure && starve_moves >= 4 && now - starve_sure_from >= 4) begin
+        starve_checked_starts++;
+        if (idx > 0)
+          fail($sformatf("write #%0d starts ahead of write #%0d while the anti-starvation rule is active (O11, atomic #%0d head from cycle %0d to %0d)",
+                         w.num, unsent_w[0].num, starve_head.num, starve_head_lo, starve_head_hi));
+      end
+
       // O8: window of four, and the beats of younger started writes within the pass limit
       if (idx > 0) begin
         if (!ooo_enable_any())
@@ -950,23 +1105,36 @@
     bit could;
     bit did;
     bit atomic_on_req;
-    if (!measure_on)
+    bit in_could_now;
+    bit in_did_now;
+    bit starve_on;
+    starve_on = starve_measure && starve_sure;
+    if (!measure_on && !starve_on)
       return;
-    if (source_has_beat(now)) begin
-      in_could++;
-      if (tl_dat_valid && tl_dat_ready)
-        in_did++;
-    end
+    in_could_now = source_has_beat(now);
+    in_did_now = in_could_now && tl_dat_valid && tl_dat_ready;
     if (cur == null)
       atomic_on_req = fab_req_valid && fab_req_hdr[1:0] != 2'd0;
     else
       atomic_on_req = fab_req_valid && cur.atomic;
     could = fab_req_ready && beat_waiting(now) && !atomic_on_req;
     did = fab_req_valid && fab_req_ready && !atomic_on_req;
-    if (could || did)
-      out_could++;
-    if (did)
-      out_did++;
+    if (measure_on) begin
+      in_could += longint'(in_could_now);
+      in_did += longint'(in_did_now);
+      if (could || did)
+        out_could++;
+      if (did)
+        out_did++;
+    end
+    if (starve_on) begin
+      starve_in_could += longint'(in_could_now);
+      starve_in_did += longint'(in_did_now);
+      if (could || did)
+        starve_out_could++;
+      if (did)
+        starve_out_did++;
+    end
   endtask
 
   function automatic int figure();
@@ -1081,6 +1249,7 @@
     measure(now);
     ack_monitor(now);
     own_monitor(now);
+    starve_track(now);
     req_monitor(now);
     if (tl_hdr_valid && tl_hdr_ready)
       hdr_accept(now);
@@ -1104,6 +1273,14 @@
     prev_own_ready = fab_own_ready;
     prev_own_addr = fab_own_addr;
     prev_own_id = fab_own_id;
+    if (fab_own_valid && !fab_own_ready) begin
+      if (own_stall_start < 0)
+        own_stall_start = now;
+    end else if (own_stall_start >= 0) begin
+      own_stall_last_start = own_stall_start;
+      own_stall_last_end = now - 1;
+      own_stall_start = -1;
+    end
   endtask
 
   always @(posedge clk) begin
@@ -2112,6 +2289,8 @@
     $display("INFO late operands: atomic on fab_req at most %0d cycles after its operand beat", late_operand_worst);
     profile_default();
 
+    starvation();
+
     // atomics in a stream with overlapping writes
     for (int i = 0; i < 300; i++)
       if (chance(50))
@@ -2444,6 +2623,161 @@
       fail($sformatf("OCCUPANCY %h, expected %0d entries and %0d atomics", value, entries, atomics));
   endtask
 
+  // ANTI-STARVATION
+  // A head atomic that overlaps a slowly acknowledged write waits far past 512 cycles while younger writes keep
+  // arriving at the measured pace. The rule must turn on and show in STATUS.starve, pause no write and change no
+  // order, and end when the atomic issues, so that the next head starts from zero.
+
+  task automatic starve_status(bit expect_set, string what);
+    bit [31:0] value;
+    if (starve_unknown || (starve_maybe && !starve_sure) || m_status[3] != expect_set)
+      fail($sformatf("stimulus: the bench expects STATUS.starve %0d %s but its model holds %0d (%s)", expect_set, what,
+                     m_status[3], (starve_unknown || starve_maybe) ? "undecided" : "decided"));
+    cfg_read(2, value);
+    if (value[3] !== expect_set)
+      fail($sformatf("STATUS.starve reads %b %s", value[3], what));
+  endtask
+
+  task automatic paced_stream(int total_beats);
+    aob_txn t;
+    int     beats;
+    beats = 0;
+    while (beats < total_beats) begin
+      t = rand_write(4, 16, 63);
+      push_paced(t);
+      beats += t.beats;
+    end
+  endtask
+
+  task automatic wait_own(aob_txn a);
+    while (!a.own_seen)
+      @(posedge clk);
+  endtask
+
+  task automatic ack_at(aob_txn w, longint due);
+    bit found;
+    while (!w.sent)
+      @(posedge clk);
+    found = 0;
+    foreach (ack_q[i])
+      if (ack_q[i].id == w.id) begin
+        ack_q[i].due = due;
+        found = 1;
+      end
+    if (!found)
+      fail($sformatf("stimulus: write #%0d has no acknowledgment to move", w.num));
+  endtask
+
+  task automatic starvation();
+    aob_txn slow;
+    aob_txn head;
+    aob_txn issued;
+    aob_txn second;
+    aob_txn next_head;
+    aob_txn late;
+    int     long_before;
+    int     checked_before;
+    longint lag;
+    longint window_from;
+    int     in_fig;
+    int     out_fig;
+
+    gen.new_pages(0);
+    profile_measured();
+    gen.slow_pct = 0;
+    own_ready_pct = 100;
+    wait_quiet();
+    cfg_write(2, 32'h8);
+    starve_status(0, "once cleared with no atomic waiting");
+    starve_measure = 1;
+
+    // one head atomic behind a write acknowledged 1500 cycles after its send
+    long_before = starve_long;
+    checked_before = starve_checked_starts;
+    slow = make_write_lines(gen.pages[4], 5, 1);
+    slow.ack_delay = 1500;
+    push_paced(slow);
+    head = rand_atomic(gen.pages[4], 5);
+    push_paced(head);
+    paced_stream(1700);
+    wait_quiet();
+    if (starve_long != long_before + 1 || head.wait_lo < STARVE_WAIT)
+      fail($sformatf("stimulus: atomic #%0d waited %0d to %0d cycles as the head", head.num, head.wait_lo, head.wait_hi));
+    if (starve_checked_starts - checked_before < 50)
+      fail($sformatf("only %0d writes started while the rule was active, with writes arriving throughout",
+                     starve_checked_starts - checked_before));
+    lag = head.own_first - 1 - slow.ack_cycle;
+    $display("INFO anti-starvation: atomic #%0d held %0d cycles, issued %0d cycles after the acknowledgment, %0d write starts judged while the rule was active",
+             head.num, head.wait_lo, lag, starve_checked_starts - checked_before);
+    starve_status(1, $sformatf("after atomic #%0d was held %0d cycles", head.num, head.wait_lo));
+
+    // An issued atomic completes while the next head is starved, and the head after that starts from zero: STATUS.starve
+    // is cleared once the starved head has issued, and must stay clear while its successor waits about 350 cycles.
+    cfg_write(2, 32'h8);
+    starve_status(0, "once cleared");
+    slow = make_write_lines(gen.pages[5], 9, 2);
+    slow.ack_delay = 900;
+    push_paced(slow);
+    issued = rand_atomic(gen.pages[6], 3);
+    push_paced(issued);
+    slow = make_write_lines(gen.pages[7], 20, 1);
+    slow.ack_delay = 1600;
+    push_paced(slow);
+    head = rand_atomic(gen.pages[7], 20);
+    push_paced(head);
+    slow = make_write_lines(gen.pages[5], 40, 1);
+    slow.ack_delay = 1950;
+    push_paced(slow);
+    next_head = rand_atomic(gen.pages[5], 40);
+    push_paced(next_head);
+    paced_stream(1800);
+    wait_own(head);
+    cfg_write(2, 32'h8);
+    wait_own(next_head);
+    if (head.wait_lo < STARVE_WAIT || next_head.wait_hi >= STARVE_WAIT)
+      fail($sformatf("stimulus: atomics #%0d and #%0d waited %0d and %0d cycles", head.num, next_head.num, head.wait_lo,
+                     next_head.wait_hi));
+    starve_status(0, $sformatf("after atomic #%0d issued and atomic #%0d waited %0d cycles behind it", head.num,
+                               next_head.num, next_head.wait_hi));
+    wait_quiet();
+    window_from = head.own_first - 1 - head.wait_lo + STARVE_WAIT;
+    if (!issued.sent || issued.sent_cycle <= window_from || issued.sent_cycle >= head.own_first)
+      fail($sformatf("stimulus: issued atomic #%0d sent in cycle %0d, outside the rule's cycles %0d to %0d", issued.num,
+                     issued.sent_cycle, window_from, head.own_first - 1));
+    $display("INFO anti-starvation: atomic #%0d sent in cycle %0d while atomic #%0d was held %0d cycles, atomic #%0d then held %0d",
+             issued.num, issued.sent_cycle, head.num, head.wait_lo, next_head.num, next_head.wait_hi);
+
+    // the threshold: a head held 511 cycles leaves STATUS.starve clear, one held 512 cycles sets it
+    for (int round = 0; round < 2; round++) begin
+      longint target;
+      target = STARVE_WAIT - 1 + round;
+      cfg_write(2, 32'h8);
+      late = make_write_lines(gen.pages[6], 50, 1);
+      late.ack_delay = 5000;
+      push(late);
+      head = rand_atomic(gen.pages[6], 50);
+      push(head);
+      wait_tl_idle();
+      ack_at(late, head.hdr_cycle + 3 + target - lag);
+      wait_quiet();
+      if (head.wait_lo != head.wait_hi || head.wait_lo != target)
+        fail($sformatf("stimulus: atomic #%0d held %0d to %0d cycles, %0d planned", head.num, head.wait_lo, head.wait_hi,
+                       target));
+      starve_status(round, $sformatf("after atomic #%0d was held %0d cycles", head.num, head.wait_lo));
+      $display("INFO anti-starvation: atomic #%0d held %0d cycles, STATUS.starve %0d", head.num, head.wait_lo, round);
+    end
+
+    starve_measure = 0;
+    in_fig = (starve_in_could == 0) ? 0 : int'((1000 * starve_in_did) / starve_in_could);
+    out_fig = (starve_out_could == 0) ? 0 : int'((1000 * starve_out_did) / starve_out_could);
+    $display("INFO anti-starvation: while the rule was active ingress moved %0d of %0d, egress %0d of %0d", starve_in_did,
+             starve_in_could, starve_out_did, starve_out_could);
+    $display("FIGURE starve_beats_per_kcycle %0d", (in_fig < out_fig) ? in_fig : out_fig);
+    if (in_fig < 1000 || out_fig < 1000)
+      fail("writes were held back while the anti-starvation rule was active");
+    profile_default();
+  endtask
+
   task automatic test_acks();
     aob_txn t;
     bit [31:0] value;
@@ -2822,6 +3156,20 @@
     out_did = 0;
     max_passed = 0;
     entries_max = 0;
+    starve_unknown = 0;
+    starve_maybe = 0;
+    starve_sure = 0;
+    starve_sure_from = 0;
+    starve_moves = 0;
+    starve_long = 0;
+    starve_undecided = 0;
+    starve_longest = 0;
+    starve_checked_starts = 0;
+    starve_measure = 0;
+    starve_in_could = 0;
+    starve_in_did = 0;
+    starve_out_could = 0;
+    starve_out_did = 0;
     last_progress = 0;
     last_status_event = -100;
     last_count_event = -100;
@@ -2864,9 +3212,15 @@
       "reset_cfg":   test_reset_cfg();
       "reset_both":  test_reset_both();
       "soak":        test_soak();
+      "starvation":  begin
+        starvation();
+        finish_checks();
+      end
       default:       fail({"unknown test ", test_name});
     endcase
 
+    $display("INFO anti-starvation: %0d heads held %0d cycles or more (longest %0d), %0d undecided from the ports, %0d write starts judged while the rule was active",
+             starve_long, STARVE_WAIT, starve_longest, starve_undecided, starve_checked_starts);
     $display("INFO %0d cycles, %0d ring words checked, %0d register answers", cycle, ring_words_checked, ring_answers);
     $display("FIGURE cycles %0d", cycle);
     if (!failed)
