`timescale 1ns/1ps

module hekla_aob_tb;
  import aob_tb_pkg::*;

  // CLOCK AND RESETS

  real    period_ns;
  logic   clk;
  logic   rst_n;
  logic   cfg_rst_n;
  longint cycle;

  // DUT PORTS

  logic         tl_hdr_valid;
  wire dut_tl_hdr_ready;
  logic tl_hdr_ready;
  logic [127:0] tl_hdr_data;
  logic         tl_dat_valid;
  wire dut_tl_dat_ready;
  logic tl_dat_ready;
  logic [511:0] tl_dat_data;
  logic         tl_dat_last;
  wire dut_fab_req_valid;
  logic fab_req_valid;
  logic         fab_req_ready;
  wire  [127:0] dut_fab_req_hdr;
  logic  [127:0] fab_req_hdr;
  wire  [511:0] dut_fab_req_data;
  logic  [511:0] fab_req_data;
  wire  [63:0] dut_fab_req_be;
  logic  [63:0] fab_req_be;
  wire dut_fab_req_last;
  logic fab_req_last;
  wire dut_fab_own_valid;
  logic fab_own_valid;
  logic         fab_own_ready;
  wire  [41:0] dut_fab_own_addr;
  logic  [41:0] fab_own_addr;
  wire  [5:0] dut_fab_own_id;
  logic  [5:0] fab_own_id;
  logic         fab_ack_valid;
  logic [7:0]   fab_ack_id;
  logic         cfg_in_valid;
  logic         cfg_in_sop;
  logic [31:0]  cfg_in_data;
  wire dut_cfg_out_valid;
  logic cfg_out_valid;
  wire dut_cfg_out_sop;
  logic cfg_out_sop;
  wire  [31:0] dut_cfg_out_data;
  logic  [31:0] cfg_out_data;
  logic [2:0]   cfg_id;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0] dut_scan_out;

  // DUT outputs are sampled a quarter period before each rising edge, so the
  // monitor sees settled values whatever the DUT's coding style.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    tl_hdr_ready = dut_tl_hdr_ready;
    tl_dat_ready = dut_tl_dat_ready;
    fab_req_valid = dut_fab_req_valid;
    fab_req_hdr = dut_fab_req_hdr;
    fab_req_data = dut_fab_req_data;
    fab_req_be = dut_fab_req_be;
    fab_req_last = dut_fab_req_last;
    fab_own_valid = dut_fab_own_valid;
    fab_own_addr = dut_fab_own_addr;
    fab_own_id = dut_fab_own_id;
    cfg_out_valid = dut_cfg_out_valid;
    cfg_out_sop = dut_cfg_out_sop;
    cfg_out_data = dut_cfg_out_data;
  end

  hekla_aob dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tl_hdr_valid  (tl_hdr_valid),
    .tl_hdr_ready  (dut_tl_hdr_ready),
    .tl_hdr_data   (tl_hdr_data),
    .tl_dat_valid  (tl_dat_valid),
    .tl_dat_ready  (dut_tl_dat_ready),
    .tl_dat_data   (tl_dat_data),
    .tl_dat_last   (tl_dat_last),
    .fab_req_valid (dut_fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_hdr   (dut_fab_req_hdr),
    .fab_req_data  (dut_fab_req_data),
    .fab_req_be    (dut_fab_req_be),
    .fab_req_last  (dut_fab_req_last),
    .fab_own_valid (dut_fab_own_valid),
    .fab_own_ready (fab_own_ready),
    .fab_own_addr  (dut_fab_own_addr),
    .fab_own_id    (dut_fab_own_id),
    .fab_ack_valid (fab_ack_valid),
    .fab_ack_id    (fab_ack_id),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_sop    (cfg_in_sop),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (dut_cfg_out_valid),
    .cfg_out_sop   (dut_cfg_out_sop),
    .cfg_out_data  (dut_cfg_out_data),
    .cfg_id        (cfg_id),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (dut_scan_out)
  );

  // RUN SETTINGS

  string       test_name;
  int unsigned seed;
  longint      max_cycles;
  int          range_entries;      // learnt from the ID register
  bit          range_known;

  // RANDOM NUMBERS

  aob_gen gen;

  function automatic int unsigned rnd();
    return gen.rnd();
  endfunction

  function automatic int urange(int lo, int hi);
    return gen.urange(lo, hi);
  endfunction

  function automatic bit chance(int percent);
    return gen.chance(percent);
  endfunction

  function automatic bit rnd1();
    return gen.rnd() >= 32'h8000_0000;
  endfunction

  function automatic bit [127:0] rnd128();
    return {gen.rnd(), gen.rnd(), gen.rnd(), gen.rnd()};
  endfunction

  function automatic bit [511:0] rnd512();
    return gen.rnd512();
  endfunction

  // FAILURE

  bit failed;

  function automatic void fail(string msg);
    if (!failed)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, msg);
    failed = 1;
    $finish;
  endfunction

  // PARTNER PROFILES

  int  hdr_gap_pct;          // idle cycles on tl_hdr
  int  dat_gap_pct;          // idle cycles on tl_dat
  int  req_stall_pct;        // single-cycle fab_req_ready drops
  int  long_stall_pm;        // per mille chance of a long stall
  int  long_stall_min;
  int  long_stall_max;
  int  own_ready_pct;
  int  comp_min;             // atomic completion delay seen by the transaction layer
  int  comp_max;
  bit  hold_acks;            // fabric holds every acknowledgment
  bit  hold_own;             // fabric holds fab_own_ready low
  bit  force_stall;          // fabric holds fab_req_ready low
  bit  hdr_pause;            // transaction layer offers no header
  bit  dat_pause;            // transaction layer offers no beat
  int  stall_left;
  int  gap_left;

  task automatic profile_default();
    hdr_gap_pct = 0;
    dat_gap_pct = 0;
    req_stall_pct = 3;
    long_stall_pm = 2;
    long_stall_min = 20;
    long_stall_max = 60;
    own_ready_pct = 80;
    gen.ack_min = 8;
    gen.ack_max = 80;
    gen.slow_pct = 2;
    gen.slow_min = 400;
    gen.slow_max = 700;
    comp_min = 10;
    comp_max = 60;
    hold_acks = 0;
    hold_own = 0;
    force_stall = 0;
    hdr_pause = 0;
    dat_pause = 0;
  endtask

  // TRANSACTION LAYER STATE

  aob_txn      gen_q[$];             // not yet offered
  aob_txn      hdr_cur;              // offered on tl_hdr
  aob_txn      dat_q[$];             // header accepted, beats pending
  bit          dat_offered;
  int          atomics_outstanding;
  longint      comp_q[$];            // completion times of sent atomics

  // FABRIC STOP STATE

  typedef struct {
    longint due;
    int     id;
  } ack_item_t;

  ack_item_t   ack_q[$];
  int          stray_free_q[$];      // acks to send for entries not waiting
  int          stray_sending;        // acks to send while a write is mid-transfer
  int          stray_last;           // acks to send with the last beat of a write
  bit          stray_now;            // a stray was driven for the coming edge

  // SCOREBOARD STATE

  aob_txn      unsent_w[$];          // accepted writes not yet started on fab_req
  aob_txn      unacked_w[$];         // accepted writes not yet acknowledged
  aob_txn      atom_q[$];            // accepted atomics not yet sent
  aob_txn      started_young[$];     // started writes younger than the oldest unstarted one
  longint      atomic_sends[$];      // transfer cycles of atomic operations
  aob_txn      id_busy[256];         // entry id from first beat to acknowledgment
  longint      id_free_cycle[256];   // acknowledgment cycle of the entry's last holder
  aob_txn      cur;                  // request in progress on fab_req
  int          cur_beat;
  int          owned_count;          // leading atomics of atom_q with fab_own done
  int          seq_next;
  int          write_seq;
  int          atomic_seq;
  int          passed_beats;         // beats that passed the oldest unsent write
  int          max_passed;
  int          entries_max;          // range entries in use, the most seen
  longint      last_progress;
  bit          dp_reset;             // rst_n seen low, partners held
  int          dp_rel;               // rising edges since rst_n rose
  bit          hdr_free_now;         // no condition for a low tl_hdr_ready after this edge
  bit          hdr_free_prev;
  int          atomic_hold;          // cycles an atomic header waited with nothing else holding it
  int          atomic_hold_max;
  bit          dat_ready_single;     // tl_dat_ready may be low only in single cycles
  bit          dat_ready_low_prev;
  int          dat_ready_lows;
  longint      trace_from;
  longint      trace_to;

  // fab_req and fab_own values of the previous edge
  bit          prev_req_valid;
  bit          prev_req_ready;
  bit [127:0]  prev_req_hdr;
  bit [511:0]  prev_req_data;
  bit [63:0]   prev_req_be;
  bit          prev_req_last;
  bit          prev_req_first;
  bit          prev_own_valid;
  bit          prev_own_ready;
  bit [41:0]   prev_own_addr;
  bit [5:0]    prev_own_id;

  // memory images: arrival order and fab_req order
  bit [511:0]  arr_data[bit [41:0]];
  bit [511:0]  arr_mask[bit [41:0]];
  bit [511:0]  fab_data[bit [41:0]];
  bit [511:0]  fab_mask[bit [41:0]];
  int          line_last[bit [41:0]];

  // throughput counts
  longint      in_could;
  longint      in_did;
  longint      out_could;
  longint      out_did;
  bit          measure_on;

  // REGISTER MODEL

  bit [31:0]   m_ctrl;
  bit [31:0]   m_ctrl_prev;
  longint      ctrl_change_cycle;
  bit [2:0]    m_status;
  int          m_page_count;
  int          m_stray_count;
  int          m_hdr_count;
  bit [31:0]   m_write_count;
  bit [31:0]   m_atomic_count;
  longint      last_status_event;
  longint      last_count_event;
  longint      last_occ_event;
  bit          counts_uncertain;
  longint      cfg_release_cycle;

  function automatic void counters_reset();
    m_status = 0;
    m_page_count = 0;
    m_stray_count = 0;
    m_hdr_count = 0;
    m_write_count = 0;
    m_atomic_count = 0;
  endfunction

  function automatic int sat16(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // CTRL as seen by the data path: strict once a change has settled
  function automatic bit ctrl_settled();
    return (cycle - ctrl_change_cycle) > 6;
  endfunction

  function automatic bit own_enable_any();
    return m_ctrl[0] || (!ctrl_settled() && m_ctrl_prev[0]);
  endfunction

  function automatic bit ooo_enable_any();
    return m_ctrl[1] || (!ctrl_settled() && m_ctrl_prev[1]);
  endfunction

  function automatic int pass_limit_any();
    int limit;
    limit = int'(m_ctrl[14:8]);
    if (!ctrl_settled() && int'(m_ctrl_prev[14:8]) > limit)
      limit = int'(m_ctrl_prev[14:8]);
    return limit;
  endfunction

  function automatic void ctrl_set(bit [31:0] value);
    if (ctrl_settled())
      m_ctrl_prev = m_ctrl;
    else begin
      m_ctrl_prev[0] = m_ctrl_prev[0] | m_ctrl[0];
      m_ctrl_prev[1] = m_ctrl_prev[1] | m_ctrl[1];
      if (m_ctrl[14:8] > m_ctrl_prev[14:8])
        m_ctrl_prev[14:8] = m_ctrl[14:8];
    end
    m_ctrl = value & 32'h0000_7f03;
    ctrl_change_cycle = cycle;
  endfunction

  function automatic void count_event(longint now);
    last_count_event = now;
    if (!cfg_rst_n || (now - cfg_release_cycle) < 8)
      counts_uncertain = 1;
  endfunction

  // register value and the bits that are exact at this moment
  function automatic void reg_value(int addr, longint now, output bit [31:0] value, output bit [31:0] mask);
    bit recent;
    value = 0;
    mask = 32'hffff_ffff;
    recent = (now - last_count_event) < 12;
    case (addr)
      0: begin
        value = {12'h0, 9'(range_entries), cfg_id, 8'ha0};
        if (!range_known)
          mask[19:11] = 0;
      end
      1: value = m_ctrl;
      2: begin
        value = {29'h0, m_status};
        if ((now - last_status_event) < 12)
          mask = 0;
      end
      3: value = 32'(sat16(m_page_count));
      4: value = 32'(sat16(m_stray_count));
      5: value = 32'(sat16(m_hdr_count));
      6: value = m_write_count;
      7: value = m_atomic_count;
      8: begin
        value = {9'h0, 7'(atom_q.size()), 7'h0, 9'(unacked_w.size())};
        if ((now - last_occ_event) < 12)
          mask = 0;
      end
      default: value = 0;
    endcase
    if (addr >= 3 && addr <= 7 && (recent || counts_uncertain))
      mask = 0;
  endfunction

  // RING STATE

  aob_ring     ring;
  int          ring_bg_pct;          // background packets per hundred cycles
  int          ring_pend;            // 0 none, 1 read answer due, 2 write data due
  int          ring_pend_addr;
  bit [31:0]   ring_pend_mask;
  bit [31:0]   ring_in_mask;         // mask carried by the word being driven
  int          cfg_rel;
  bit          ring_exp_valid;
  bit          ring_exp_sop;
  bit [31:0]   ring_exp_data;
  bit [31:0]   ring_exp_mask;
  int          ring_exp_read;        // register address of an answer, else -1
  bit [31:0]   read_result[256];
  longint      ring_words_checked;
  longint      ring_answers;

  // MONITOR: RING

  task automatic ring_monitor(longint now);
    bit [31:0] value;
    bit [31:0] mask;
    bit [31:0] word;

    // output of the previous edge's input
    // Outputs are judged from the first edge on: a gate-level flop model takes its clear only on an event, so a clear
    // that is low from time 0 acts at the first edge there, while the silicon's clear acts at once.
    if (!cfg_rst_n) begin
      if (cfg_out_valid !== 1'b0 && now > 0)
        fail("cfg_out_valid high while cfg_rst_n is low");
    end else begin
      if (cfg_out_valid !== ring_exp_valid)
        fail($sformatf("cfg_out_valid %b, expected %b", cfg_out_valid, ring_exp_valid));
      if (ring_exp_valid) begin
        ring_words_checked++;
        if (cfg_out_sop !== ring_exp_sop)
          fail($sformatf("cfg_out_sop %b, expected %b", cfg_out_sop, ring_exp_sop));
        if (((cfg_out_data ^ ring_exp_data) & ring_exp_mask) != 0)
          fail($sformatf("cfg_out_data %08h, expected %08h (mask %08h)%s", cfg_out_data, ring_exp_data, ring_exp_mask,
                         (ring_exp_read >= 0) ? $sformatf(", answer for register %0d", ring_exp_read) : ""));
        if (ring_exp_read >= 0) begin
          read_result[ring_exp_read] = cfg_out_data;
          ring_answers++;
          if (ring_exp_read == 0 && !range_known) begin
            range_entries = int'(cfg_out_data[19:11]);
            range_known = 1;
            if (range_entries < 128 || range_entries > 256)
              fail($sformatf("ID reports %0d range entries", range_entries));
          end
        end
      end
    end

    // expectation for the next edge
    ring_exp_valid = 0;
    ring_exp_read = -1;
    if (!cfg_rst_n) begin
      if (cfg_rel != 0 || now == 0) begin
        if ((now - last_count_event) < 8)
          counts_uncertain = 1;
        counters_reset();
        ctrl_set(32'h0000_4003);
      end
      cfg_rel = 0;
      ring_pend = 0;
      ctrl_change_cycle = now;
      return;
    end
    if (cfg_rel < 1000)
      cfg_rel++;
    if (cfg_rel < 3) begin
      ring_pend = 0;
      ctrl_change_cycle = now;
      cfg_release_cycle = now;
      return;
    end
    if (!cfg_in_valid)
      return;

    ring_exp_valid = 1;
    ring_exp_sop = cfg_in_sop;
    ring_exp_data = cfg_in_data;
    ring_exp_mask = 32'hffff_ffff;
    word = cfg_in_data;
    if (cfg_in_sop) begin
      ring_pend = 0;
      if (!word[5] && (word[2:0] == cfg_id || (word[3] && word[4]))) begin
        ring_exp_data = word | 32'h20;
        ring_pend = word[4] ? 2 : 1;
        ring_pend_addr = int'(word[15:8]);
        ring_pend_mask = ring_in_mask;
      end else if (word[5] && word[3] && word[4]) begin
        ring_pend = 2;
        ring_pend_addr = int'(word[15:8]);
      end
    end else begin
      if (ring_pend == 1) begin
        reg_value(ring_pend_addr, now, value, mask);
        ring_exp_data = value;
        ring_exp_mask = mask & ring_pend_mask;
        ring_exp_read = ring_pend_addr;
      end else if (ring_pend == 2) begin
        case (ring_pend_addr)
          1: ctrl_set(word);
          2: begin
            m_status = m_status & ~word[2:0];
            if ((now - last_status_event) < 8)
              last_status_event = now;
          end
          default: ;
        endcase
      end
      ring_pend = 0;
    end
  endtask

  // MONITOR: DATA PATH RESET

  task automatic data_path_reset();
    dp_reset = 1;
    hdr_cur = null;
    gen_q.delete();
    dat_q.delete();
    dat_offered = 0;
    atomics_outstanding = 0;
    comp_q.delete();
    ack_q.delete();
    stray_free_q.delete();
    stray_sending = 0;
    stray_last = 0;
    unsent_w.delete();
    unacked_w.delete();
    started_young.delete();
    atom_q.delete();
    for (int i = 0; i < 256; i++) begin
      id_busy[i] = null;
      id_free_cycle[i] = -1;
    end
    cur = null;
    cur_beat = 0;
    owned_count = 0;
    seq_next = 0;
    write_seq = 0;
    atomic_seq = 0;
    passed_beats = 0;
    prev_req_valid = 0;
    prev_own_valid = 0;
    hdr_free_now = 0;
    hdr_free_prev = 0;
    atomic_hold = 0;
    arr_data.delete();
    arr_mask.delete();
    fab_data.delete();
    fab_mask.delete();
    line_last.delete();
    last_occ_event = cycle;
  endtask

  // Class handles are tested only in plain if statements: in compound
  // conditions the Verilator build used here evaluated them wrongly.
  function automatic bit hdr_busy();
    if (hdr_cur == null)
      return 0;
    return 1;
  endfunction

  function automatic bit cur_busy();
    if (cur == null)
      return 0;
    return 1;
  endfunction

  function automatic bit cur_is_write();
    if (cur == null)
      return 0;
    return !cur.atomic;
  endfunction

  function automatic int cur_sent_beats();
    if (cur == null)
      return 0;
    return cur.sent_beats;
  endfunction

  function automatic bit txn_waiting(aob_txn w);
    if (w == null)
      return 0;
    return w.sent && !w.acked;
  endfunction

  function automatic bit ack_blocked(int id);
    if (id_busy[id] == null)
      return 0;
    return id_busy[id].ack_held;
  endfunction

  // MONITOR: fab_own

  task automatic own_monitor(longint now);
    aob_txn a;
    if (!fab_own_valid) begin
      if (prev_own_valid && !prev_own_ready)
        fail("fab_own_valid dropped before its handshake");
      return;
    end
    if (prev_own_valid && !prev_own_ready && (fab_own_addr !== prev_own_addr || fab_own_id !== prev_own_id))
      fail("fab_own_addr or fab_own_id changed while stalled");
    if (owned_count >= atom_q.size())
      fail($sformatf("fab_own request (slot %0d, line %h) with no atomic waiting for one", fab_own_id, fab_own_addr));
    a = atom_q[owned_count];
    if (fab_own_id !== 6'(a.slot) || fab_own_addr !== a.addr[45:4])
      fail($sformatf("fab_own slot %0d line %h, expected atomic #%0d slot %0d line %h (arrival order)",
                     fab_own_id, fab_own_addr, a.num, a.slot, a.addr[45:4]));
    if (!a.own_seen) begin
      a.own_seen = 1;
      if (a.hdr_cycle >= now)
        fail("fab_own before the atomic's header handshake");
      foreach (unacked_w[i]) begin
        aob_txn w;
        w = unacked_w[i];
        if (w.num >= a.num)
          continue;
        if (w.page_tag == a.page_tag && w.start_line <= a.start_line && a.start_line <= w.end_line)
          fail($sformatf("atomic #%0d requests ownership while earlier overlapping write #%0d (entry %0d) is unacknowledged",
                         a.num, w.num, w.id));
        if (!own_enable_any())
          fail($sformatf("own_enable=0: atomic #%0d requests ownership while earlier write #%0d is unacknowledged",
                         a.num, w.num));
      end
    end
    if (fab_own_ready) begin
      a.own_done = 1;
      a.own_cycle = now;
      owned_count++;
      last_progress = now;
    end
  endtask

  // MONITOR: fab_req

  task automatic start_request(longint now);
    bit [1:0]   op;
    bit [9:0]   seq;
    bit [127:0] expect_hdr;
    bit [127:0] hdr_mask;
    int         idx;
    int         id;
    aob_txn     w;
    aob_txn     a;

    op = fab_req_hdr[1:0];
    seq = fab_req_hdr[119:110];
    hdr_mask = '1;
    if (op == 2'd0) begin
      idx = -1;
      foreach (unsent_w[i])
        if (10'(unsent_w[i].wseq) == seq) begin
          idx = i;
          break;
        end
      if (idx < 0)
        fail($sformatf("write request with sequence %0d matches no unsent write (hdr %h)", seq, fab_req_hdr));
      w = unsent_w[idx];
      id = int'(fab_req_hdr[109:102]);
      expect_hdr = txn_out_hdr(w);
      expect_hdr[109:102] = 8'(id);
      expect_hdr[122:120] = cfg_id;
      if (((fab_req_hdr ^ expect_hdr) & hdr_mask) != 0) begin
        int other;
        other = -1;
        foreach (unacked_w[i])
          if (txn_out_hdr(unacked_w[i])[101:0] == fab_req_hdr[101:0])
            other = unacked_w[i].num;
        fail($sformatf("write #%0d header %h, expected %h%s", w.num, fab_req_hdr, expect_hdr,
                       (other >= 0) ? $sformatf(" (the fields of write #%0d)", other) : ""));
      end
      if (range_known && id >= range_entries)
        fail($sformatf("write #%0d uses entry %0d of %0d", w.num, id, range_entries));
      if (id_busy[id] != null)
        fail($sformatf("write #%0d uses entry %0d, still held by write #%0d", w.num, id, id_busy[id].num));
      if (id_free_cycle[id] >= w.hdr_cycle)
        fail($sformatf("write #%0d (header in cycle %0d) uses entry %0d, which was freed in cycle %0d",
                       w.num, w.hdr_cycle, id, id_free_cycle[id]));

      // O1: no overlapping older write may be passed
      for (int j = 0; j < idx; j++)
        if (spans_overlap(unsent_w[j], w))
          fail($sformatf("write #%0d passes earlier overlapping write #%0d (tag %h lines %0d..%0d / %0d..%0d)",
                         w.num, unsent_w[j].num, w.page_tag, w.start_line, w.end_line,
                         unsent_w[j].start_line, unsent_w[j].end_line));

      // O8: window of four, and the beats of younger started writes within the pass limit
      if (idx > 0) begin
        if (!ooo_enable_any())
          fail($sformatf("ooo_enable=0 but write #%0d passes write #%0d", w.num, unsent_w[0].num));
        passed_beats = w.sent_beats;
        foreach (started_young[i])
          if (started_young[i].num > unsent_w[0].num)
            passed_beats += started_young[i].sent_beats;
        if (passed_beats > max_passed)
          max_passed = passed_beats;
        if (passed_beats > pass_limit_any())
          fail($sformatf("write #%0d brings the beats passing write #%0d to %0d, pass limit %0d",
                         w.num, unsent_w[0].num, passed_beats, pass_limit_any()));
      end

      unsent_w.delete(idx);
      started_young.push_back(w);
      for (int i = started_young.size() - 1; i >= 0; i--)
        if (unsent_w.size() == 0 || started_young[i].num < unsent_w[0].num)
          started_young.delete(i);
      w.started = 1;
      w.id = id;
      id_busy[id] = w;
      cur = w;
    end else begin
      if (atom_q.size() == 0)
        fail($sformatf("atomic request %h with no atomic queued", fab_req_hdr));
      a = atom_q[0];
      expect_hdr = txn_out_hdr(a);
      expect_hdr[109:102] = 8'(a.slot);
      expect_hdr[122:120] = cfg_id;
      if (fab_req_hdr !== expect_hdr)
        fail($sformatf("atomic #%0d header %h, expected %h", a.num, fab_req_hdr, expect_hdr));
      if (!a.own_done || a.own_cycle >= now)
        fail($sformatf("atomic #%0d sent before its fab_own handshake", a.num));

      // O2: every earlier write acknowledged
      foreach (unacked_w[i])
        if (unacked_w[i].num < a.num)
          fail($sformatf("atomic #%0d sent while earlier write #%0d (entry %0d) is unacknowledged",
                         a.num, unacked_w[i].num, unacked_w[i].id));
      a.started = 1;
      a.present_cycle = now;
      cur = a;
    end
    cur_beat = 0;
  endtask

  task automatic check_beat(longint now);
    bit [511:0] expect_data;
    bit [511:0] mask;
    bit [63:0]  expect_be;
    if (cur.atomic) begin
      if (fab_req_last !== 1'b1)
        fail("atomic request without fab_req_last");
      expect_be = txn_beat_be(cur, 0);
      expect_data = {256'h0, cur.operand[255:0]};
      if (cur.op_bytes != 0 && fab_req_be !== expect_be)
        fail($sformatf("atomic #%0d be %h, expected %h", cur.num, fab_req_be, expect_be));
      if (fab_req_data !== expect_data)
        fail($sformatf("atomic #%0d operand %h, expected %h", cur.num, fab_req_data, expect_data));
      return;
    end
    if (cur.beat_cycle.size() <= cur_beat || cur.beat_cycle[cur_beat] >= now)
      fail($sformatf("write #%0d beat %0d sent before it was received", cur.num, cur_beat));
    expect_be = txn_beat_be(cur, cur_beat);
    expect_data = txn_beat_data(cur, cur_beat);
    mask = be_to_mask(expect_be);
    if (fab_req_be !== expect_be)
      fail($sformatf("write #%0d beat %0d be %h, expected %h", cur.num, cur_beat, fab_req_be, expect_be));
    if (((fab_req_data ^ expect_data) & mask) != 0)
      fail($sformatf("write #%0d beat %0d data %h, expected %h", cur.num, cur_beat, fab_req_data & mask, expect_data & mask));
    if (fab_req_last !== (cur_beat == cur.sent_beats - 1))
      fail($sformatf("write #%0d beat %0d of %0d: fab_req_last %b", cur.num, cur_beat, cur.sent_beats, fab_req_last));
  endtask

  task automatic beat_done(longint now);
    bit [41:0]  line;
    bit [511:0] mask;
    last_progress = now;
    if (cur.atomic) begin
      void'(atom_q.pop_front());
      owned_count--;
      atomic_sends.push_back(now);
      comp_q.push_back(now + urange(comp_min, comp_max));
      cur.sent = 1;
      cur.sent_cycle = now;
      cur = null;
      last_occ_event = now;
      return;
    end
    line = cur.addr[45:4] + 42'(cur_beat);
    if (line_last.exists(line) && line_last[line] > cur.num)
      fail($sformatf("line %h written by write #%0d after later write #%0d", line, cur.num, line_last[line]));
    line_last[line] = cur.num;
    mask = be_to_mask(fab_req_be);
    if (!fab_data.exists(line)) begin
      fab_data[line] = '0;
      fab_mask[line] = '0;
    end
    fab_data[line] = (fab_data[line] & ~mask) | (fab_req_data & mask);
    fab_mask[line] = fab_mask[line] | mask;
    cur_beat++;
    if (cur_beat == cur.sent_beats) begin
      ack_item_t item;
      cur.sent = 1;
      cur.sent_cycle = now;
      item.due = now + cur.ack_delay;
      item.id = cur.id;
      ack_q.push_back(item);
      cur = null;
    end
  endtask

  task automatic req_monitor(longint now);
    bit first;
    if (!fab_req_valid) begin
      if (prev_req_valid && !prev_req_ready)
        fail("fab_req_valid dropped before its handshake");
      return;
    end
    if (prev_req_valid && !prev_req_ready) begin
      if (fab_req_data !== prev_req_data || fab_req_be !== prev_req_be || fab_req_last !== prev_req_last ||
          (prev_req_first && fab_req_hdr !== prev_req_hdr))
        fail("fab_req changed while stalled");
    end
    first = (cur == null);
    if (first)
      start_request(now);
    check_beat(now);
    prev_req_first = first || (prev_req_first && prev_req_valid && !prev_req_ready);
    if (fab_req_ready)
      beat_done(now);
  endtask

  // MONITOR: fab_ack

  task automatic ack_monitor(longint now);
    aob_txn w;
    int     id;
    if (!fab_ack_valid)
      return;
    id = int'(fab_ack_id);
    w = id_busy[id];
    if (txn_waiting(w)) begin
      w.acked = 1;
      w.ack_cycle = now;
      id_busy[id] = null;
      id_free_cycle[id] = now;
      foreach (unacked_w[i])
        if (unacked_w[i] == w) begin
          unacked_w.delete(i);
          break;
        end
      last_occ_event = now;
      last_progress = now;
    end else begin
      m_stray_count++;
      m_status[1] = 1;
      last_status_event = now;
      count_event(now);
    end
  endtask

  // MONITOR: tl_hdr and tl_dat

  function automatic bit atomic_disjoint(aob_txn a);
    foreach (unacked_w[i]) begin
      aob_txn w;
      w = unacked_w[i];
      if (w.page_tag == a.page_tag && w.start_line <= a.start_line && a.start_line <= w.end_line)
        return 0;
    end
    return 1;
  endfunction

  task automatic hdr_accept(longint now);
    aob_txn t;
    bit [41:0]  line;
    bit [511:0] mask;
    t = hdr_cur;
    hdr_cur = null;
    t.num = seq_next;
    seq_next++;
    t.wseq = write_seq;
    if (!t.atomic)
      write_seq++;
    t.hdr_cycle = now;
    last_progress = now;
    last_occ_event = now;
    count_event(now);
    if (t.atomic) begin
      if (atom_q.size() >= 64)
        fail("atomic accepted with 64 atomics queued");
      t.slot = atomic_seq % 64;
      atomic_seq++;
      if (m_ctrl[0] && ctrl_settled() && atom_q.size() == 0 && atomic_disjoint(t))
        t.own_deadline = now + 6;
      atom_q.push_back(t);
      atomics_outstanding++;
      m_atomic_count++;
    end else begin
      if (range_known && unacked_w.size() >= range_entries)
        fail($sformatf("write accepted with all %0d range entries in use", range_entries));
      unsent_w.push_back(t);
      unacked_w.push_back(t);
      if (unacked_w.size() > entries_max)
        entries_max = unacked_w.size();
      m_write_count++;
      if (t.page_err) begin
        m_page_count++;
        m_status[0] = 1;
        last_status_event = now;
      end
      for (int k = 0; k < t.sent_beats; k++) begin
        line = t.addr[45:4] + 42'(k);
        mask = be_to_mask(txn_beat_be(t, k));
        if (!arr_data.exists(line)) begin
          arr_data[line] = '0;
          arr_mask[line] = '0;
        end
        arr_data[line] = (arr_data[line] & ~mask) | (txn_beat_data(t, k) & mask);
        arr_mask[line] = arr_mask[line] | mask;
      end
    end
    if (t.hdr_err) begin
      m_hdr_count++;
      m_status[2] = 1;
      last_status_event = now;
    end
    dat_q.push_back(t);
  endtask

  task automatic dat_accept(longint now);
    aob_txn t;
    t = dat_q[0];
    t.beat_cycle.push_back(now);
    if (t.beats_in == t.bad_last_beat) begin
      m_status[2] = 1;
      last_status_event = now;
    end
    t.beats_in++;
    dat_offered = 0;
    last_progress = now;
    if (t.beats_in == t.beats)
      void'(dat_q.pop_front());
  endtask

  // THROUGHPUT MEASURE (the specification's beats_per_kcycle)

  function automatic bit beat_waiting(longint now);
    if (cur_is_write() && cur_beat < cur.sent_beats && cur.beat_cycle.size() > cur_beat)
      if (cur.beat_cycle[cur_beat] <= now - 4)
        return 1;
    if (unsent_w.size() > 0)
      if (unsent_w[0].beat_cycle.size() > 0)
        if (unsent_w[0].beat_cycle[0] <= now - 4)
          return 1;
    return 0;
  endfunction

  // The source has a beat when it presents one, or when the beat waits for a header that it presented earlier.
  function automatic bit source_has_beat(longint now);
    if (tl_dat_valid)
      return 1;
    if (dat_q.size() > 0 || hdr_cur == null)
      return 0;
    if (hdr_cur.offer_cycle >= 0 && hdr_cur.offer_cycle < now)
      return 1;
    return 0;
  endfunction

  task automatic measure(longint now);
    bit could;
    bit did;
    bit atomic_on_req;
    if (!measure_on)
      return;
    if (source_has_beat(now)) begin
      in_could++;
      if (tl_dat_valid && tl_dat_ready)
        in_did++;
    end
    if (cur == null)
      atomic_on_req = fab_req_valid && fab_req_hdr[1:0] != 2'd0;
    else
      atomic_on_req = fab_req_valid && cur.atomic;
    could = fab_req_ready && beat_waiting(now) && !atomic_on_req;
    did = fab_req_valid && fab_req_ready && !atomic_on_req;
    if (could || did)
      out_could++;
    if (did)
      out_did++;
  endtask

  function automatic int figure();
    longint in_fig;
    longint out_fig;
    in_fig = (in_could == 0) ? 1000 : (1000 * in_did) / in_could;
    out_fig = (out_could == 0) ? 1000 : (1000 * out_did) / out_could;
    $display("INFO ingress %0d of %0d, egress %0d of %0d, at most %0d beats passing the oldest range, %0d entries in use",
             in_did, in_could, out_did, out_could, max_passed, entries_max);
    return int'((in_fig < out_fig) ? in_fig : out_fig);
  endfunction

  // MONITOR

  // HEADER READY
  // A write header must see tl_hdr_ready high once an entry has been free, and fewer than eight headers have
  // awaited data, for a whole cycle. An atomic header may also wait for a full queue or for the atomic store,
  // so it only gets a time limit.

  task automatic hdr_ready_check(longint now);
    bit atomic_op;
    atomic_op = tl_hdr_data[1:0] != 2'd0;
    if (!tl_hdr_ready && !atomic_op && hdr_free_prev && hdr_free_now)
      fail($sformatf("tl_hdr_ready low for a write header with %0d headers awaiting data and %0d of %0d entries in use",
                     dat_q.size(), unacked_w.size(), range_entries));
    if (tl_hdr_valid && atomic_op && !tl_hdr_ready && hdr_free_prev && hdr_free_now && atom_q.size() < 64) begin
      atomic_hold++;
      if (atomic_hold > atomic_hold_max)
        fail($sformatf("atomic header held for %0d cycles with %0d atomics queued and every other condition free, %0d at most",
                       atomic_hold, atom_q.size(), atomic_hold_max));
    end else
      atomic_hold = 0;
  endtask

  // DATA READY
  // With no write in flight the ring cannot fill, so tl_dat_ready may be low only in single cycles, in which a beat's
  // write waits for a buffer access.

  task automatic dat_ready_check(longint now);
    if (!tl_dat_ready) begin
      dat_ready_lows++;
      if (dat_ready_low_prev)
        fail($sformatf("tl_dat_ready low in cycles %0d and %0d with no write in flight", now - 1, now));
    end
    dat_ready_low_prev = !tl_dat_ready;
  endtask

  // TRACE

  task automatic trace(longint now);
    string line;
    if (now < trace_from || now > trace_to)
      return;
    line = $sformatf("TRACE %0d hdr %b%b op %0d dat %b%b req %b%b", now, tl_hdr_valid, tl_hdr_ready, tl_hdr_data[1:0],
                     tl_dat_valid, tl_dat_ready, fab_req_valid, fab_req_ready);
    if (fab_req_valid)
      line = {line, $sformatf(" hdr op %0d id %0d seq %0d last %b", fab_req_hdr[1:0], fab_req_hdr[109:102],
                              fab_req_hdr[119:110], fab_req_last)};
    if (fab_own_valid)
      line = {line, $sformatf(" own %b slot %0d", fab_own_ready, fab_own_id)};
    if (fab_ack_valid)
      line = {line, $sformatf(" ack %0d", fab_ack_id)};
    line = {line, $sformatf(" | ahead %0d entries %0d atomics %0d", dat_q.size(), unacked_w.size(), atom_q.size())};
    $display("%s", line);
  endtask

  // MONITOR

  task automatic monitor();
    longint now;
    now = cycle;

    ring_monitor(now);
    trace(now);

    // data path reset
    if (!rst_n) begin
      if (now > 0 && (tl_hdr_ready !== 1'b0 || tl_dat_ready !== 1'b0 || fab_req_valid !== 1'b0 || fab_own_valid !== 1'b0))
        fail($sformatf("data path valid or ready high while rst_n is low (%b%b%b%b)",
                       tl_hdr_ready, tl_dat_ready, fab_req_valid, fab_own_valid));
      if (!dp_reset || dp_rel != 0)
        data_path_reset();
      dp_rel = 0;
      return;
    end
    if (dp_rel < 1000)
      dp_rel++;
    if (dp_rel <= 3) begin
      if (tl_hdr_ready !== 1'b0 || tl_dat_ready !== 1'b0 || fab_req_valid !== 1'b0 || fab_own_valid !== 1'b0)
        fail($sformatf("data path valid or ready high at rising edge %0d after rst_n rose", dp_rel));
      if (dp_rel == 1)
        dp_reset = 0;
      // ready may rise after the third edge and must be high one cycle later
      hdr_free_prev = 0;
      hdr_free_now = (dp_rel == 3);
      return;
    end
    hdr_ready_check(now);
    if (dat_ready_single)
      dat_ready_check(now);

    // completions seen by the transaction layer
    while (comp_q.size() > 0 && comp_q[0] <= now) begin
      void'(comp_q.pop_front());
      atomics_outstanding--;
    end

    // outputs before this edge's inputs take effect; an acknowledgment in the cycle of the last beat is stray
    if (tl_hdr_valid && hdr_cur != null)
      if (hdr_cur.offer_cycle < 0)
        hdr_cur.offer_cycle = now;
    measure(now);
    ack_monitor(now);
    own_monitor(now);
    req_monitor(now);
    if (tl_hdr_valid && tl_hdr_ready)
      hdr_accept(now);
    if (tl_dat_valid && tl_dat_ready)
      dat_accept(now);

    // ownership latency of a disjoint atomic with nothing ahead
    foreach (atom_q[i])
      if (atom_q[i].own_deadline >= 0 && !atom_q[i].own_seen && now >= atom_q[i].own_deadline)
        fail($sformatf("atomic #%0d (slot %0d): no fab_own_valid within 6 cycles of its header", atom_q[i].num, atom_q[i].slot));

    hdr_free_prev = hdr_free_now;
    hdr_free_now = dat_q.size() < 8 && range_known && unacked_w.size() < range_entries;
    prev_req_valid = fab_req_valid;
    prev_req_ready = fab_req_ready;
    prev_req_hdr = fab_req_hdr;
    prev_req_data = fab_req_data;
    prev_req_be = fab_req_be;
    prev_req_last = fab_req_last;
    prev_own_valid = fab_own_valid;
    prev_own_ready = fab_own_ready;
    prev_own_addr = fab_own_addr;
    prev_own_id = fab_own_id;
  endtask

  always @(posedge clk) begin
    monitor();
    cycle = cycle + 1;
    if (cycle > max_cycles)
      fail("watchdog: run exceeded its cycle limit");
    if (work_pending() && (cycle - last_progress) > 4000)
      fail($sformatf("watchdog: no progress for 4000 cycles (queued %0d, header %0d, awaiting data %0d, unsent %0d, unacknowledged %0d, atomics %0d, owned %0d)",
                     gen_q.size(), hdr_busy(), dat_q.size(), unsent_w.size(), unacked_w.size(), atom_q.size(), owned_count));
  end

  function automatic bit work_pending();
    return hdr_busy() || gen_q.size() > 0 || dat_q.size() > 0 || unsent_w.size() > 0 ||
           unacked_w.size() > 0 || atom_q.size() > 0 || cur_busy();
  endfunction

  // DRIVERS

  task automatic drive_tl();
    aob_txn t;
    int     credit;
    bit     idle;
    // header channel
    if (dp_reset) begin
      tl_hdr_valid <= 0;
      tl_dat_valid <= 0;
      tl_hdr_data <= rnd128();
      return;
    end
    idle = (hdr_cur == null);
    if (idle && gen_q.size() > 0 && !hdr_pause) begin
      if (gap_left > 0)
        gap_left--;
      else if (chance(hdr_gap_pct))
        ;
      else begin
        t = gen_q[0];
        credit = atomics_outstanding;
        if (!t.atomic || credit < 64) begin
          if (t.pre_gap > 0) begin
            gap_left = t.pre_gap - 1;
            t.pre_gap = 0;
          end else begin
            void'(gen_q.pop_front());
            hdr_cur = t;
            if (t.fab_stall > 0)
              stall_left = t.fab_stall;
          end
        end
      end
    end
    if (hdr_busy()) begin
      tl_hdr_valid <= 1;
      tl_hdr_data <= txn_in_hdr(hdr_cur);
    end else begin
      tl_hdr_valid <= 0;
      tl_hdr_data <= rnd128();
    end

    // data channel
    if (!dat_offered && dat_q.size() > 0 && !dat_pause && !chance(dat_gap_pct))
      dat_offered = 1;
    if (dat_offered) begin
      t = dat_q[0];
      tl_dat_valid <= 1;
      tl_dat_data <= t.atomic ? t.operand : txn_beat_data(t, t.beats_in);
      tl_dat_last <= (t.beats_in == t.beats - 1) ^ (t.beats_in == t.bad_last_beat);
    end else begin
      tl_dat_valid <= 0;
      tl_dat_data <= rnd512();
      tl_dat_last <= rnd1();
    end
  endtask

  task automatic drive_fabric();
    int best;
    stray_now = 0;
    if (dp_reset) begin
      fab_req_ready <= 0;
      fab_own_ready <= 0;
      fab_ack_valid <= 0;
      fab_ack_id <= 8'(rnd());
      stall_left = 0;
      return;
    end

    // request ready
    if (force_stall)
      fab_req_ready <= 0;
    else if (stall_left > 0) begin
      fab_req_ready <= 0;
      stall_left--;
    end else if (plan_on) begin
      longint index;
      index = cycle - plan_start;
      fab_req_ready <= (index >= 0 && index < ready_plan.size()) ? ready_plan[index] : 1'b1;
    end else if (int'(rnd() % 1000) < long_stall_pm) begin
      stall_left = urange(long_stall_min, long_stall_max) - 1;
      fab_req_ready <= 0;
    end else
      fab_req_ready <= !chance(req_stall_pct);

    fab_own_ready <= !hold_own && chance(own_ready_pct);

    // acknowledgments, one per cycle
    fab_ack_valid <= 0;
    fab_ack_id <= 8'(rnd());
    if (stray_sending > 0 && cur_is_write() && cur_beat >= 1 && cur_beat < cur_sent_beats()) begin
      fab_ack_valid <= 1;
      fab_ack_id <= 8'(cur.id);
      fab_req_ready <= 0;
      stray_sending--;
      return;
    end
    if (stray_last > 0 && dut_fab_req_valid === 1'b1 && dut_fab_req_last === 1'b1) begin
      int id;
      id = -1;
      if (cur_is_write())
        id = cur.id;
      else if (cur == null && dut_fab_req_hdr[1:0] == 2'd0)
        id = int'(dut_fab_req_hdr[109:102]);
      if (id >= 0) begin
        fab_ack_valid <= 1;
        fab_ack_id <= 8'(id);
        fab_req_ready <= 1;
        stray_last--;
        return;
      end
    end
    if (stray_free_q.size() > 0) begin
      int id;
      id = stray_free_q.pop_front();
      fab_ack_valid <= 1;
      fab_ack_id <= 8'(id);
      return;
    end
    if (hold_acks)
      return;
    best = -1;
    foreach (ack_q[i])
      if (ack_q[i].due <= cycle && !ack_blocked(ack_q[i].id) && (best < 0 || ack_q[i].due < ack_q[best].due))
        best = i;
    if (best >= 0) begin
      fab_ack_valid <= 1;
      fab_ack_id <= 8'(ack_q[best].id);
      ack_q.delete(best);
    end
  endtask

  task automatic drive_ring();
    ring_word_t w;
    if (ring.size() == 0 && ring_bg_pct > 0 && chance(ring_bg_pct))
      ring_background_packet();
    ring_drove_valid = 0;
    if (ring.size() > 0 && ring.q[0].valid) begin
      w = ring.q.pop_front();
      cfg_in_valid <= 1;
      cfg_in_sop <= w.sop;
      cfg_in_data <= w.data;
      ring_in_mask = w.mask;
      ring_drove_valid = 1;
      ring_drove_sop = w.sop;
    end else begin
      if (ring.size() > 0)
        void'(ring.q.pop_front());
      cfg_in_valid <= 0;
      cfg_in_sop <= rnd1();
      cfg_in_data <= rnd();
      ring_in_mask = '1;
    end
  endtask

  // RESET PULSES
  // A pulse falls at a negedge once its trigger holds and rises after rst_len cycles.

  int          rst_trigger;          // 0 idle, 1 at once, 2 header on offer, 3 write beat rst_beat, 4 ring word 0, 5 ring word 1,
                                     // 6 ownership request, 7 data beat on offer
  int          rst_beat;
  longint      rst_give_up;
  bit          rst_data;             // the pulse drives rst_n
  bit          rst_cfg;              // the pulse drives cfg_rst_n
  int          rst_len;
  int          rst_left;
  ring_word_t  release_words[$];     // ring words from the release on
  bit          ring_drove_valid;
  bit          ring_drove_sop;

  function automatic bit trigger_met();
    case (rst_trigger)
      1: return 1;
      2: return hdr_busy();
      3: return cur_is_write() && cur_sent_beats() >= 4 && cur_beat == rst_beat;
      4: return ring_drove_valid && ring_drove_sop;
      5: return ring_drove_valid && !ring_drove_sop;
      6: return dut_fab_own_valid === 1'b1;
      7: return dat_offered;
      default: return 0;
    endcase
  endfunction

  task automatic reset_pulse(int trigger, bit data, bit cfg, int beat = 0);
    rst_data = data;
    rst_cfg = cfg;
    rst_beat = beat;
    rst_len = 4;
    rst_give_up = cycle + 3000;
    rst_trigger = trigger;
    while (rst_trigger != 0 || rst_left != 0)
      @(posedge clk);
  endtask

  always @(negedge clk) begin
    if (rst_left > 0) begin
      rst_left--;
      if (rst_left == 0) begin
        if (rst_data)
          rst_n <= 1;
        if (rst_cfg) begin
          cfg_rst_n <= 1;
          if (release_words.size() > 0) begin
            ring.q = release_words;
            release_words.delete();
          end
        end
      end
    end
    drive_tl();
    drive_fabric();
    drive_ring();
    if (rst_trigger != 0 && rst_left == 0 && (trigger_met() || cycle > rst_give_up)) begin
      if (rst_data) begin
        rst_n <= 0;
        fab_ack_valid <= 0;
        fab_req_ready <= 0;
        fab_own_ready <= 0;
      end
      if (rst_cfg)
        cfg_rst_n <= 0;
      $display("INFO cycle %0d: reset falls (rst_n %0d, cfg_rst_n %0d, trigger %0d)", cycle, rst_data, rst_cfg, rst_trigger);
      rst_left = rst_len;
      rst_trigger = 0;
    end
  end

  // RING PACKETS

  function automatic int other_port();
    int p;
    p = urange(0, 7);
    if (p == int'(cfg_id))
      p = (p + 1) % 8;
    return p;
  endfunction

  // word 1 of a packet, after up to three idle cycles with junk on cfg_in
  function automatic void ring_second(bit [31:0] data, bit [31:0] mask);
    if (chance(30))
      repeat (urange(1, 3))
        ring.idle();
    ring.push(0, data, mask);
  endfunction

  // harmless traffic: other ports, answers in transit, reads of constant registers
  function automatic void ring_background_packet();
    int kind;
    bit [31:0] h;
    kind = urange(0, 5);
    case (kind)
      0, 1: begin
        h = ring_header(other_port(), 0, rnd1(), 0, urange(0, 10));
        h[31:16] = 16'(rnd());
        h[7:6] = 2'(rnd());
        ring.push(1, h, '1);
        ring_second(rnd(), '1);
      end
      2: begin
        h = ring_header(urange(0, 7), rnd1(), rnd1(), 1, urange(0, 10));
        // a broadcast write in transit is taken here too, so aim it at a register that ignores it
        if (h[3] && h[4])
          h[15:8] = chance(50) ? 8'h00 : 8'(urange(9, 255));
        ring.push(1, h, '1);
        ring_second(rnd(), '1);
      end
      3: begin
        ring.push(1, ring_header(int'(cfg_id), 0, 0, 0, 0), '1);
        ring_second(rnd(), '1);
      end
      4: begin
        ring.push(1, ring_header(int'(cfg_id), 0, 0, 0, urange(9, 255)), '1);
        ring_second(rnd(), '1);
      end
      default: begin
        ring.push(1, ring_header(int'(cfg_id), 0, 0, 0, 1), ctrl_settled() ? '1 : '0);
        ring_second(rnd(), '1);
      end
    endcase
  endfunction

  task automatic ring_drain();
    int guard;
    guard = 0;
    while (ring.size() > 0) begin
      @(posedge clk);
      guard++;
      if (guard > 10000)
        fail("ring queue does not drain");
    end
    repeat (3) @(posedge clk);
  endtask

  task automatic cfg_write(int addr, bit [31:0] data);
    ring_drain();
    ring.push(1, ring_header(int'(cfg_id), 0, 1, 0, addr), '1);
    ring_second(data, '1);
    ring_drain();
  endtask

  task automatic cfg_read(int addr, output bit [31:0] value);
    ring_drain();
    ring.push(1, ring_header(int'(cfg_id), 0, 0, 0, addr), '1);
    ring_second(rnd(), '1);
    ring_drain();
    value = read_result[addr];
  endtask

  // One process serves every sweep, so the sweep exists once in the build.
  bit sweep_req;
  int sweep_last;

  task automatic read_all_registers();
    sweep_req = 1;
    while (sweep_req)
      @(posedge clk);
  endtask

  initial begin
    bit [31:0] value;
    sweep_req = 0;
    sweep_last = 9;
    forever begin
      @(posedge clk);
      if (sweep_req) begin
        for (int addr = 0; addr <= sweep_last; addr++)
          cfg_read(addr, value);
        cfg_read(8'hff, value);
        sweep_req = 0;
      end
    end
  end

  // FABRIC READY PLAN
  // Measured runs take fab_req_ready from a plan drawn before the traffic starts, so the ideal design below
  // sees the same fabric as the DUT.

  bit          ready_plan[$];
  longint      plan_start;
  bit          plan_on;

  task automatic make_ready_plan(int length);
    aob_gen plan_gen;
    int     left;
    plan_gen = new(seed ^ 32'h5a17_c0de);
    ready_plan.delete();
    left = 0;
    for (int k = 0; k < length; k++) begin
      if (left > 0) begin
        ready_plan.push_back(0);
        left--;
      end else if (int'(plan_gen.rnd() % 1000) < long_stall_pm) begin
        left = plan_gen.urange(long_stall_min, long_stall_max) - 1;
        ready_plan.push_back(0);
      end else
        ready_plan.push_back(!plan_gen.chance(req_stall_pct));
    end
    plan_start = cycle;
    plan_on = 1;
  endtask

  // IDEAL DESIGN
  // Replays the queued traffic against the ready plan through a design that takes every header (up to eight
  // awaiting data) and every beat when offered, and sends each write beat 4 cycles after it arrives when the fabric
  // is ready. Its occupancy is what the traffic needs. If its ring or its table overflows, the offered traffic
  // exceeds what the fabric takes and no design could reach 1000, so the run fails before it starts.

  localparam int IDEAL_RING = 512;
  localparam int IDEAL_TABLE = 128;

  task automatic ideal_pass();
    int     count;
    int     next;
    int     gap;
    bit     gap_taken[];
    int     ahead[$];
    longint accepted_at[];
    int     beat_in;
    longint ring_time[$];
    int     ring_owner[$];
    int     remaining[];
    longint ack_due[$];
    int     stall;
    int     table_used;
    int     ring_max;
    int     table_max;
    int     ahead_max;
    longint offered;
    longint ready_cycles;
    longint last_send;
    longint t;
    bit     ready;
    bit     ready_seen[$];
    int     best;
    aob_txn x;

    count = gen_q.size();
    gap_taken = new[count];
    accepted_at = new[count];
    remaining = new[count];
    offered = 0;
    foreach (gen_q[i]) begin
      offered += gen_q[i].beats;
      remaining[i] = gen_q[i].atomic ? 0 : gen_q[i].sent_beats;
    end
    next = 0;
    gap = 0;
    beat_in = 0;
    stall = 0;
    table_used = 0;
    ring_max = 0;
    table_max = 0;
    ahead_max = 0;
    ready_cycles = 0;
    last_send = 0;
    x = null;
    t = 0;
    while (next < count || ahead.size() > 0 || ring_time.size() > 0 || ack_due.size() > 0) begin
      if (t > 1000000) begin
        fail("ideal design does not finish");
        break;
      end
      // header offered for this edge, as the source does it
      if (x == null && next < count) begin
        if (gap > 0)
          gap--;
        else if (gen_q[next].pre_gap > 0 && !gap_taken[next]) begin
          gap = gen_q[next].pre_gap - 1;
          gap_taken[next] = 1;
        end else begin
          x = gen_q[next];
          if (x.fab_stall > 0)
            stall = x.fab_stall;
        end
      end
      ready = (t < ready_plan.size()) ? ready_plan[t] : 1'b1;
      if (stall > 0) begin
        ready = 0;
        stall--;
      end
      ready_seen.push_back(ready);

      // acknowledgment, one per cycle, earliest due first
      best = -1;
      foreach (ack_due[i])
        if (ack_due[i] <= t && (best < 0 || ack_due[i] < ack_due[best]))
          best = i;
      if (best >= 0) begin
        ack_due.delete(best);
        table_used--;
      end

      // egress
      if (ready && ring_time.size() > 0) begin
        if (ring_time[0] <= t - 4) begin
          int owner;
          owner = ring_owner.pop_front();
          void'(ring_time.pop_front());
          remaining[owner]--;
          if (remaining[owner] == 0)
            ack_due.push_back(t + gen_q[owner].ack_delay);
          last_send = t;
        end
      end

      // data beat of the oldest header accepted before this edge
      if (ahead.size() > 0) begin
        if (accepted_at[ahead[0]] < t) begin
          int owner;
          owner = ahead[0];
          if (!gen_q[owner].atomic && beat_in < gen_q[owner].sent_beats) begin
            ring_time.push_back(t);
            ring_owner.push_back(owner);
          end
          beat_in++;
          if (beat_in == gen_q[owner].beats) begin
            void'(ahead.pop_front());
            beat_in = 0;
          end
        end
      end

      // header accepted unless eight await data
      if (x != null && ahead.size() < 8) begin
        accepted_at[next] = t;
        ahead.push_back(next);
        if (!x.atomic)
          table_used++;
        next++;
        x = null;
      end

      if (ring_time.size() > ring_max)
        ring_max = ring_time.size();
      if (table_used > table_max)
        table_max = table_used;
      if (ahead.size() > ahead_max)
        ahead_max = ahead.size();
      t++;
    end
    for (longint k = 0; k <= last_send; k++)
      ready_cycles += ready_seen[k];
    $display("INFO traffic: %0d requests, %0d beats offered, fabric ready in %0d of %0d cycles (%0d per mille)",
             count, offered, ready_cycles, last_send + 1, (1000 * ready_cycles) / (last_send + 1));
    $display("INFO ideal design: ring %0d of %0d slots, table %0d of %0d entries, %0d headers awaiting data, done in %0d cycles",
             ring_max, IDEAL_RING, table_max, IDEAL_TABLE, ahead_max, last_send + 1);
    if (ring_max > IDEAL_RING || table_max > IDEAL_TABLE)
      fail("the offered traffic needs more ring slots or range entries than the design has at its smallest size");
  endtask

  // STIMULUS

  function automatic aob_txn make_write(bit [35:0] page, int first_dw, int len_dw);
    return gen.make_write(page, first_dw, len_dw);
  endfunction

  function automatic aob_txn make_write_lines(bit [35:0] page, int line0, int nbeats);
    return gen.make_write_lines(page, line0, nbeats);
  endfunction

  function automatic aob_txn make_atomic(int op, int size, bit [35:0] page, int line, int dw);
    return gen.make_atomic(op, size, page, line, dw);
  endfunction

  function automatic aob_txn rand_atomic(bit [35:0] page, int line);
    return gen.rand_atomic(page, line);
  endfunction

  function automatic aob_txn rand_write(int npages, int max_beats, int max_line);
    return gen.rand_write(npages, max_beats, max_line);
  endfunction

  function automatic aob_txn rand_single();
    return gen.rand_single();
  endfunction

  // TEST HELPERS

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit all_quiet();
    return !work_pending() && ack_q.size() == 0 && comp_q.size() == 0 && !dat_offered &&
           stray_free_q.size() == 0 && stray_sending == 0 && stray_last == 0;
  endfunction

  task automatic wait_quiet();
    while (!all_quiet())
      @(posedge clk);
    wait_cycles(16);
  endtask

  task automatic wait_tl_idle();
    while (gen_q.size() > 0 || hdr_busy() || dat_q.size() > 0)
      @(posedge clk);
  endtask

  task automatic check_images();
    int lines;
    lines = 0;
    foreach (arr_mask[line]) begin
      lines++;
      if (!fab_mask.exists(line) || fab_mask[line] != arr_mask[line])
        fail($sformatf("memory image: line %h bytes written differ", line));
      if (((fab_data[line] ^ arr_data[line]) & arr_mask[line]) != 0)
        fail($sformatf("memory image: line %h holds %h, expected %h", line, fab_data[line] & arr_mask[line],
                       arr_data[line] & arr_mask[line]));
    end
    foreach (fab_mask[line])
      if (!arr_mask.exists(line))
        fail($sformatf("memory image: line %h written but never addressed", line));
    $display("INFO memory image of %0d lines matches arrival order", lines);
  endtask

  task automatic finish_checks();
    wait_quiet();
    check_images();
    $display("INFO at most %0d beats passed the oldest unstarted write, %0d range entries in use at most", max_passed, entries_max);
    read_all_registers();
  endtask

  task automatic push(aob_txn t);
    gen_q.push_back(t);
  endtask

  // TESTS

  // PACED TRAFFIC
  // The measured runs offer three beats in four cycles on average, below the fabric plan's ready fraction. A paced
  // header follows the one before it by 4/3 of that request's beats, and a run at full rate is paid back by a gap
  // after it, so the ring and the table drain between runs.

  int pace_owed;                     // header idle cycles owed, in thirds

  task automatic push_paced(aob_txn t);
    t.pre_gap = pace_owed / 3;
    pace_owed = pace_owed % 3 + 4 * t.beats - 3;
    push(t);
  endtask

  task automatic push_run(aob_txn t);
    pace_owed += t.beats;
    push(t);
  endtask

  // the run's last headers were taken up to eight requests ahead of their beats
  task automatic end_run(int extra_cycles);
    pace_owed += 3 * (8 + extra_cycles);
  endtask

  task automatic profile_measured();
    gen.ack_min = 8;
    gen.ack_max = 40;
    gen.slow_pct = 2;
    gen.slow_min = 400;
    gen.slow_max = 700;
    pace_owed = 0;
  endtask

  // 64-beat write, then single beats at full rate behind it (R5)
  task automatic long_then_singles(int singles);
    push_paced(make_write(gen.pages[urange(0, 7)], 0, 1024));
    repeat (singles)
      push_run(rand_single());
    end_run(0);
  endtask

  // single beats at full rate across a 40-cycle fabric stall (R5, C6)
  task automatic singles_across_stall(int lead, int trail);
    aob_txn t;
    push_paced(rand_single());
    for (int i = 1; i < lead + 40 + trail; i++) begin
      t = rand_single();
      if (i == lead)
        t.fab_stall = 40;
      push_run(t);
    end
    end_run(40);
  endtask

  task automatic workload(int atomic_pct, int total_beats);
    int beats;
    int n;
    aob_txn t;
    gen.new_pages(0);
    profile_measured();
    beats = 0;
    n = 0;
    while (beats < total_beats) begin
      n++;
      if (n % 200 == 50) begin
        long_then_singles(80);
        beats += 144;
      end else if (n % 200 == 150) begin
        singles_across_stall(20, 40);
        beats += 100;
      end else if (chance(atomic_pct)) begin
        push_paced(rand_atomic(gen.pages[urange(0, 7)], urange(0, 63)));
      end else begin
        t = rand_write(8, 64, 63);
        push_paced(t);
        beats += t.beats;
      end
    end
  endtask

  task automatic test_workload(int atomic_pct, string figure_name);
    longint write_beats;
    int     atomics;
    int     value;
    int     bound;
    measure_on = 1;
    workload(atomic_pct, 7000);
    write_beats = 0;
    atomics = 0;
    foreach (gen_q[i])
      if (gen_q[i].atomic)
        atomics++;
      else
        write_beats += gen_q[i].sent_beats;
    make_ready_plan(40000);
    ideal_pass();
    finish_checks();
    measure_on = 0;
    value = figure();
    $display("FIGURE %s %0d", figure_name, value);

    // an atomic costs at most one further cycle in each direction
    if (atomics > 0) begin
      bound = int'((1000 * write_beats) / (write_beats + atomics));
      $display("INFO %0d write beats sent for %0d atomics, so the figure is at least %0d", write_beats, atomics, bound);
      if (value < bound)
        fail($sformatf("%s %0d, below the %0d that %0d write beats for %0d atomics allow", figure_name, value, bound,
                       write_beats, atomics));
    end
  endtask

  task automatic test_single_beat();
    gen.new_pages(0);
    profile_measured();
    measure_on = 1;
    for (int round = 0; round < 3; round++) begin
      long_then_singles(100);
      singles_across_stall(10, 40);
    end
    make_ready_plan(40000);
    ideal_pass();
    finish_checks();
    measure_on = 0;
    $display("FIGURE single_beat_beats_per_kcycle %0d", figure());
  endtask

  // R1, R9, C2, C4 and random overlap traffic
  task automatic test_ordering();
    aob_txn t;
    run_case_file();

    // same-line pairs after 0..3 single-beat fillers, at every fabric phase
    gen.new_pages(1);
    for (int stall = 0; stall < 4; stall++)
      for (int fill = 0; fill < 4; fill++) begin
        for (int i = 0; i < fill; i++)
          push(make_write_lines(gen.pages[4 + i], urange(0, 63), 1));
        t = make_write_lines(gen.pages[0], 10, 3);
        t.fab_stall = stall;
        push(t);
        push(make_write_lines(gen.pages[0], 12, 1));
        push(make_write_lines(gen.pages[2], 12, 1));
        push(make_write_lines(gen.pages[0], 11, 2));
      end
    wait_tl_idle();

    // C2: A1, W, A2 with W slow
    t = rand_atomic(gen.pages[1], 5);
    push(t);
    t = make_write_lines(gen.pages[4], 9, 2);
    t.ack_delay = 450;
    push(t);
    push(rand_atomic(gen.pages[5], 7));
    wait_quiet();

    // C2 again with the fabric always ready: W0 to Y, A1 to X, W2 to X held 20 cycles, A3 to Y,
    // with A3 offered 0 to 4 cycles after A1
    req_stall_pct = 0;
    long_stall_pm = 0;
    own_ready_pct = 100;
    for (int gap = 0; gap <= 4; gap++) begin
      t = make_write_lines(gen.pages[7], 40, 1);
      t.ack_delay = 3;
      push(t);
      push(rand_atomic(gen.pages[7], 50));
      t = make_write_lines(gen.pages[7], 50, 1);
      t.ack_delay = 20;
      push(t);
      t = rand_atomic(gen.pages[7], 40);
      t.pre_gap = gap;
      push(t);
      wait_quiet();
    end
    profile_default();

    // R9: page-crossing write, then an atomic on its last line
    t = make_write(gen.pages[6], 60 * 16 + 3, 300);
    push(t);
    push(rand_atomic(gen.pages[6], 62));
    push(make_write(gen.pages[6], 1020, 8));
    push(rand_atomic(gen.pages[6], 63));
    wait_quiet();

    // header-store rows written one half at a time while the fabric stalls, read back after it
    for (int round = 0; round < 2; round++) begin
      force_stall = 1;
      for (int i = 0; i < 48; i++) begin
        t = make_write_lines(gen.pages[urange(4, 7)], urange(0, 62), urange(1, 2));
        t.pre_gap = (round == 0) ? urange(0, 3) : 2 * urange(0, 1);
        push(t);
      end
      wait_tl_idle();
      wait_cycles(8);
      force_stall = 0;
      wait_quiet();
    end

    // random overlap traffic on a few lines of aliased pages
    for (int round = 0; round < 4; round++) begin
      own_ready_pct = 50 + 15 * round;
      for (int i = 0; i < 150; i++) begin
        if (chance(20))
          push(rand_atomic(gen.pages[urange(0, 3)], urange(0, 7)));
        else
          push(rand_write(4, 6, 7));
      end
      wait_tl_idle();
    end
    finish_checks();
  endtask

  // the reference model's directed case, with its expected image and counts
  localparam int CASE_WORDS = 512;
  localparam int IMAGE_LINES = 256;
  bit [255:0] case_stream [0:CASE_WORDS-1];
  bit [127:0] case_hdr    [0:CASE_WORDS-1];
  bit [639:0] case_image  [0:IMAGE_LINES-1];

  task automatic run_case_file();
    int       count;
    int       lines;
    aob_txn   t;
    bit [255:0] rec;
    bit [31:0] write_count;
    bit [31:0] atomic_count;
    bit [41:0] line;
    bit [511:0] mask;
    int       case_writes;

    case_writes = 0;
    $readmemh("tests/cases/ordering_stream.hex", case_stream);
    $readmemh("tests/cases/ordering_hdr.hex", case_hdr);
    $readmemh("tests/cases/ordering_image.hex", case_image);
    count = int'(case_stream[0][31:0]);
    if (count <= 0 || count >= CASE_WORDS - 1)
      fail("ordering case file is missing or empty");
    gen.uid_next = 0;
    for (int i = 1; i <= count; i++) begin
      rec = case_stream[i];
      t = new();
      t.op = rec[1:0];
      t.size = rec[3:2];
      t.addr = rec[49:4];
      t.len = rec[59:50];
      t.first_be = rec[63:60];
      t.last_be = rec[67:64];
      t.tc = rec[70:68];
      t.ns = rec[71];
      t.ro = rec[72];
      t.ep = rec[73];
      t.rid = rec[89:74];
      t.tag = rec[99:90];
      t.reserved = rec[127:100];
      t.ack_delay = int'(rec[143:128]);
      t.pre_gap = int'(rec[151:144]);
      t.fab_stall = int'(rec[159:152]);
      t.uid = rec[191:160];
      t.operand = operand_value(t.uid);
      txn_derive(t);
      t.num = i - 1;
      t.wseq = case_writes;
      if (!t.atomic)
        case_writes++;
      if (txn_out_hdr(t) != case_hdr[i - 1])
        fail($sformatf("bench and reference model disagree on the header of case item %0d: %h / %h",
                       i - 1, txn_out_hdr(t), case_hdr[i - 1]));
      push(t);
    end
    wait_quiet();

    // final image and counts from the reference model
    lines = int'(case_image[0][31:0]);
    for (int i = 1; i <= lines; i++) begin
      line = case_image[i][41:0];
      mask = be_to_mask(case_image[i][127:64]);
      if (!fab_mask.exists(line) || fab_mask[line] != mask || ((fab_data[line] ^ case_image[i][639:128]) & mask) != 0)
        fail($sformatf("ordering case: line %h differs from the reference model's image", line));
    end
    rec = case_stream[count + 1];
    write_count = rec[31:0];
    atomic_count = rec[63:32];
    if (m_write_count != write_count || m_atomic_count != atomic_count || m_page_count != int'(rec[79:64]) ||
        m_hdr_count != int'(rec[95:80]))
      fail("ordering case: bench counts differ from the reference model's");
    read_all_registers();
    $display("INFO ordering case: %0d requests, %0d lines match the reference model", count, lines);
    gen.uid_next = 32'h10000;
  endtask

  task automatic test_atomics();
    aob_txn t;
    aob_txn blocker;
    longint start;
    gen.new_pages(0);

    // O5: lone disjoint atomics, with and without unrelated writes in flight
    own_ready_pct = 100;
    for (int i = 0; i < 12; i++) begin
      if (i >= 6) begin
        t = make_write_lines(gen.pages[1], 0, 4);
        t.ack_delay = 200;
        push(t);
        wait_cycles(20);
      end
      push(rand_atomic(gen.pages[0], urange(0, 63)));
      wait_cycles(12);
      wait_quiet();
    end

    // every operation and size, header errors included
    own_ready_pct = 70;
    for (int op = 1; op <= 3; op++)
      for (int size = 0; size <= 3; size++)
        for (int dw = 0; dw < 4; dw++)
          push(make_atomic(op, size, gen.pages[urange(0, 7)], urange(0, 63), (op == 3 && size == 2) ? dw * 4 : dw));
    wait_quiet();

    // O6: a burst of 64 behind an unacknowledged write is absorbed
    hold_acks = 1;
    blocker = make_write_lines(gen.pages[2], 0, 2);
    push(blocker);
    wait_quiet_tl_only();
    for (int i = 0; i < 64; i++)
      push(rand_atomic(gen.pages[3], urange(0, 63)));
    atomic_burst();
    wait_tl_idle();
    wait_cycles(20);
    check_occupancy(1, 64);

    // C3: writes keep flowing while 64 atomics wait
    for (int i = 0; i < 40; i++)
      push(make_write_lines(gen.pages[4], urange(0, 60), urange(1, 4)));
    start = cycle;
    while (gen_q.size() > 0 || hdr_busy() || dat_q.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 1000)
        fail("writes are not accepted while 64 atomics wait");
    end
    start = cycle;
    while (unsent_w.size() > 0 || cur_busy()) begin
      @(posedge clk);
      if (cycle - start > 3000)
        fail("writes behind 64 waiting atomics were not sent");
    end

    // O6: the backlog drains at one atomic every four cycles or faster
    req_stall_pct = 0;
    long_stall_pm = 0;
    own_ready_pct = 100;
    atomic_sends.delete();
    hold_acks = 0;
    wait_quiet();
    if (atomic_sends.size() != 64)
      fail($sformatf("%0d of 64 atomics sent", atomic_sends.size()));
    if (atomic_sends[63] - atomic_sends[0] > 4 * 63 + 4)
      fail($sformatf("64 queued atomics took %0d cycles to send", atomic_sends[63] - atomic_sends[0]));
    $display("INFO 64 queued atomics sent in %0d cycles", atomic_sends[63] - atomic_sends[0]);

    // back-to-back atomics with ownership held back, then writes that must pass them (C3)
    hold_own = 1;
    for (int i = 0; i < 64; i++)
      push(rand_atomic(gen.pages[5], urange(0, 63)));
    atomic_burst();
    wait_cycles(20);
    check_occupancy(0, 64);
    for (int i = 0; i < 40; i++)
      push(make_write_lines(gen.pages[urange(4, 5)], urange(0, 60), urange(1, 4)));
    start = cycle;
    while (gen_q.size() > 0 || hdr_busy() || dat_q.size() > 0 || unacked_w.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 3000)
        fail("writes behind 64 atomics without ownership were not sent and acknowledged");
    end
    if (atom_q.size() != 64)
      fail("an atomic was sent without its ownership handshake");
    atomic_sends.delete();
    hold_own = 0;
    wait_quiet();
    if (atomic_sends[63] - atomic_sends[0] > 4 * 63 + 4)
      fail($sformatf("64 queued atomics took %0d cycles to send", atomic_sends[63] - atomic_sends[0]));

    // O6: a burst with every earlier write acknowledged leaves one every four cycles
    atomic_sends.delete();
    for (int i = 0; i < 32; i++)
      push(rand_atomic(gen.pages[6], urange(0, 63)));
    atomic_burst();
    wait_quiet();
    if (atomic_sends.size() != 32)
      fail($sformatf("%0d of 32 atomics sent", atomic_sends.size()));
    for (int i = 1; i < 32; i++)
      if (atomic_sends[i] - atomic_sends[i - 1] > 4)
        fail($sformatf("atomic %0d of a burst sent %0d cycles after the one before", i, atomic_sends[i] - atomic_sends[i - 1]));
    $display("INFO 32 back-to-back atomics sent in %0d cycles", atomic_sends[31] - atomic_sends[0]);

    overlap_sweep();

    // late operand beats
    late_operand_worst = 0;
    for (int i = 0; i < 8; i++)
      late_operand(rand_atomic(gen.pages[7], urange(0, 63)), 10 + 7 * i);
    $display("INFO late operands: atomic on fab_req at most %0d cycles after its operand beat", late_operand_worst);
    profile_default();

    // atomics in a stream with overlapping writes
    for (int i = 0; i < 300; i++)
      if (chance(50))
        push(rand_atomic(gen.pages[urange(0, 3)], urange(0, 15)));
      else
        push(rand_write(4, 8, 15));
    finish_checks();
    atomic_bursts();
  endtask

  // An atomic that is otherwise free to leave must wait for its operand beat, which
  // is held back here for a number of cycles after the header transfer.
  int late_operand_worst;

  task automatic late_operand(aob_txn t, int delay);
    longint start;
    dat_pause = 1;
    push(t);
    wait_tl_idle_headers();
    start = cycle;
    while (cycle - start < delay) begin
      @(posedge clk);
      if (atom_q.size() == 0 || atomic_sends.size() > 0 && atomic_sends[$] > start)
        fail($sformatf("atomic #%0d sent before its operand beat", t.num));
    end
    if (owned_count == 0)
      fail($sformatf("atomic #%0d has no ownership %0d cycles after its header", t.num, delay));
    dat_pause = 0;
    wait_quiet();

    // with its ownership taken and no write before it, nothing is ahead of the atomic but its operand beat
    if (t.present_cycle - t.beat_cycle[0] > 4)
      fail($sformatf("atomic #%0d presented on fab_req %0d cycles after its operand beat, 4 at the latest",
                     t.num, t.present_cycle - t.beat_cycle[0]));
    if (t.present_cycle - t.beat_cycle[0] > late_operand_worst)
      late_operand_worst = int'(t.present_cycle - t.beat_cycle[0]);
  endtask

  task automatic wait_tl_idle_headers();
    while (gen_q.size() > 0 || hdr_busy())
      @(posedge clk);
  endtask

  // a queued burst of atomics must be taken at one every four cycles or faster
  task automatic atomic_burst();
    longint start;
    int     count;
    count = gen_q.size();
    start = cycle;
    while (gen_q.size() > 0 || hdr_busy()) begin
      @(posedge clk);
      if (cycle - start > 4 * count + 8)
        fail($sformatf("a burst of %0d atomics was not taken within %0d cycles", count, 4 * count + 8));
    end
    $display("INFO %0d back-to-back atomics taken in %0d cycles", count, cycle - start);
  endtask

  // ATOMIC BURSTS
  // 48 atomics from reset, each on a page of its own and with no write, a header offered every few cycles and each
  // operand beat in the cycle after its header. A lone atomic has its ownership by cycle 6 (O5), and with nothing else
  // ahead its operation then takes at most the 4 cycles that a beat takes (section Throughput measure), so every atomic
  // is due by cycle 10 of its header. Once the queue holds a backlog, each is due 4 cycles after the one before (O6).
  // The later of the two bounds applies.

  localparam int BURST_ATOMICS = 48;
  localparam int BURST_DUE = 10;
  localparam int BURST_SPACING = 4;

  task automatic atomic_burst_run(int interval);
    aob_txn    burst[$];
    aob_txn    t;
    bit [35:0] page;
    int        op;
    longint    origin;
    longint    due;
    longint    spacing;
    int        spacing_min;
    int        spacing_max;
    int        backlog_sends;
    int        offer_max;

    req_stall_pct = 0;
    long_stall_pm = 0;
    own_ready_pct = 100;
    reset_pulse(1, 1, 0);
    wait_cycles(8);

    // each header taken by its fourth cycle on offer, and tl_dat_ready low only in single cycles
    atomic_hold_max = 3;
    dat_ready_lows = 0;
    dat_ready_low_prev = 0;
    dat_ready_single = 1;

    page = {rnd(), 4'(rnd())};
    for (int i = 0; i < BURST_ATOMICS; i++) begin
      op = 1 + i % 3;
      t = make_atomic(op, 0, page + 36'(i), urange(0, 63), (op == 3) ? 2 * urange(0, 7) : urange(0, 15));
      if (i > 0)
        t.pre_gap = interval - 1;
      burst.push_back(t);
      push(t);
    end
    wait_quiet();
    dat_ready_single = 0;
    atomic_hold_max = 8;
    profile_default();

    // figures, in cycles from the first header transfer
    origin = burst[0].hdr_cycle;
    offer_max = 0;
    backlog_sends = 0;
    spacing_min = 0;
    spacing_max = 0;
    foreach (burst[i]) begin
      if (!burst[i].sent)
        fail($sformatf("atomic burst every %0d cycles: atomic %0d of %0d (#%0d) was not sent", interval, i,
                       BURST_ATOMICS, burst[i].num));
      if (int'(burst[i].hdr_cycle - burst[i].offer_cycle) + 1 > offer_max)
        offer_max = int'(burst[i].hdr_cycle - burst[i].offer_cycle) + 1;
      if (i > 0 && burst[i].hdr_cycle + BURST_DUE <= burst[i - 1].sent_cycle + BURST_SPACING) begin
        spacing = burst[i].sent_cycle - burst[i - 1].sent_cycle;
        if (backlog_sends == 0 || spacing < spacing_min)
          spacing_min = int'(spacing);
        if (spacing > spacing_max)
          spacing_max = int'(spacing);
        backlog_sends++;
      end
    end
    $display("INFO atomic burst every %0d cycles: headers taken in cycles 0 to %0d (at most %0d cycles on offer), ownership in cycles %0d to %0d, sends in cycles %0d to %0d, the last %0d cycles after its header",
             interval, burst[$].hdr_cycle - origin, offer_max, burst[0].own_cycle - origin, burst[$].own_cycle - origin,
             burst[0].sent_cycle - origin, burst[$].sent_cycle - origin, burst[$].sent_cycle - burst[$].hdr_cycle);
    $display("INFO atomic burst every %0d cycles: %0d sends behind a backlog, spaced %0d to %0d cycles, tl_dat_ready low in %0d single cycles",
             interval, backlog_sends, spacing_min, spacing_max, dat_ready_lows);

    foreach (burst[i]) begin
      due = burst[i].hdr_cycle + BURST_DUE;
      if (i > 0 && burst[i - 1].sent_cycle + BURST_SPACING > due) begin
        due = burst[i - 1].sent_cycle + BURST_SPACING;
        if (burst[i].sent_cycle > due)
          fail($sformatf("atomic burst every %0d cycles: atomic %0d of %0d (#%0d) sent %0d cycles after the one before it while the queue held a backlog, %0d at most (O6)",
                         interval, i, BURST_ATOMICS, burst[i].num, burst[i].sent_cycle - burst[i - 1].sent_cycle,
                         BURST_SPACING));
      end else if (burst[i].sent_cycle > due)
        fail($sformatf("atomic burst every %0d cycles: atomic %0d of %0d (#%0d) sent in cycle %0d of the burst, %0d cycles after its header, %0d at most (O5, O6)",
                       interval, i, BURST_ATOMICS, burst[i].num, burst[i].sent_cycle - origin,
                       burst[i].sent_cycle - burst[i].hdr_cycle, BURST_DUE));
    end
  endtask

  // every interval from reset, or the one that +burst_interval names
  task automatic atomic_bursts();
    int intervals[4] = '{1, 2, 3, 5};
    int only;
    if (!$value$plusargs("burst_interval=%d", only))
      only = 0;
    if (only > 0)
      atomic_burst_run(only);
    else
      foreach (intervals[i])
        atomic_burst_run(intervals[i]);
    finish_checks();
  endtask

  // OVERLAP IN EVERY ENTRY
  // With the allocation pick made on an otherwise empty table (below), behind k held disjoint fillers a batch puts
  // its writes in entries k and up. Each write is acknowledged only after its atomic has waited a few cycles as the
  // oldest without ownership, so every entry holds a write that an atomic must wait for (O5). The pages differ only
  // in their low 12 bits, which keeps their tags apart.

  localparam int SWEEP_BATCH = 32;

  function automatic aob_txn held_write(bit [35:0] page, int line0, int nbeats);
    aob_txn t;
    t = make_write_lines(page, line0, nbeats);
    t.ack_delay = urange(1, 4);
    t.ack_held = 1;
    return t;
  endfunction

  task automatic overlap_sweep();
    aob_txn    fillers[$];
    aob_txn    writes[$];
    aob_txn    atomics[$];
    aob_txn    w;
    aob_txn    a;
    bit [35:0] base;
    int        nbeats;
    int        line0;
    int        free_line;
    int        covered;
    longint    start;
    bit        entry_met[256];

    req_stall_pct = 0;
    long_stall_pm = 0;
    own_ready_pct = 100;
    base = {rnd(), 4'h0} & ~36'hfff;
    covered = 0;
    foreach (entry_met[i])
      entry_met[i] = 0;

    for (int first = 0; first < range_entries; first += SWEEP_BATCH) begin
      fillers.delete();
      writes.delete();
      atomics.delete();

      // The entry for the next write is picked when the write before it is loaded. After one acknowledged write the
      // pick is entry 0, or entry 1 if that write took entry 0, and the fillers take entries 0 to first - 1 either way.
      push(make_write_lines(base + 36'hfff, urange(0, 63), 1));
      wait_quiet();

      // disjoint fillers for the lower entries, then the pairs
      for (int i = 0; i < first; i++) begin
        w = held_write(base + 36'hfff, urange(0, 63), 1);
        fillers.push_back(w);
        push(w);
      end
      for (int e = first; e < first + SWEEP_BATCH && e < range_entries; e++) begin
        nbeats = urange(1, 8);
        line0 = urange(0, 64 - nbeats);
        w = held_write(base + 36'(e), line0, nbeats);
        case (urange(0, 2))
          0: a = rand_atomic(base + 36'(e), line0);
          1: a = rand_atomic(base + 36'(e), line0 + nbeats - 1);
          default: a = rand_atomic(base + 36'(e), urange(line0, line0 + nbeats - 1));
        endcase
        a.hdr_cycle = -1;
        writes.push_back(w);
        atomics.push_back(a);
        push(w);
        push(a);
      end

      // Release each write once its atomic is the oldest without ownership, and only after every header is in, so
      // that no freed entry is taken again. With every entry in use the last atomic of the batch is accepted only
      // after the first releases.
      while (gen_q.size() > 0 || (hdr_busy() && unacked_w.size() < range_entries))
        @(posedge clk);
      foreach (writes[i]) begin
        start = cycle;
        while (i > 0 && !atomics[i - 1].own_done) begin
          @(posedge clk);
          if (cycle - start > 200)
            fail($sformatf("atomic #%0d has no ownership 200 cycles after its overlapping write's release",
                           atomics[i - 1].num));
        end
        while (atomics[i].hdr_cycle < 0) begin
          @(posedge clk);
          if (cycle - start > 200)
            fail($sformatf("atomic header %0d of the batch at entry %0d not accepted 200 cycles after a release", i, first));
        end
        wait_cycles(urange(6, 12));
        if (atomics[i].own_seen)
          fail($sformatf("atomic #%0d requested ownership before its overlapping write #%0d was acknowledged",
                         atomics[i].num, writes[i].num));
        writes[i].ack_held = 0;
      end
      start = cycle;
      while (!atomics[atomics.size() - 1].own_done) begin
        @(posedge clk);
        if (cycle - start > 200)
          fail($sformatf("atomic #%0d has no ownership 200 cycles after its overlapping write's release",
                         atomics[atomics.size() - 1].num));
      end

      // the atomics are sent once the fillers are acknowledged (O2)
      if (first > 0 && atom_q.size() != atomics.size())
        fail($sformatf("%0d atomics of the batch at entry %0d were sent before the earlier fillers were acknowledged",
                       atomics.size() - atom_q.size(), first));
      foreach (fillers[i])
        fillers[i].ack_held = 0;
      wait_quiet();
      foreach (writes[i])
        if (!entry_met[writes[i].id]) begin
          entry_met[writes[i].id] = 1;
          covered++;
        end
    end
    $display("INFO overlap sweep: atomics met an unacknowledged overlapping write in %0d of %0d range entries",
             covered, range_entries);

    // Every entry but one held by writes on one page that end just below a free line or start just above it, in
    // alternate entries and then the other way round. A lone atomic on the free line must have its ownership by
    // cycle 6 (O5), and one on a neighbouring line must wait for its write.
    for (int round = 0; round < 2; round++) begin
      push(make_write_lines(base + 36'hfff, urange(0, 63), 1));
      wait_quiet();
      hold_acks = 1;
      free_line = urange(4, 59);
      for (int i = 0; i < range_entries - 1; i++) begin
        nbeats = urange(1, 4);
        if (i % 2 == round)
          w = make_write_lines(base + 36'hffe, free_line - nbeats, nbeats);
        else
          w = make_write_lines(base + 36'hffe, free_line + 1, nbeats);
        push(w);
      end
      wait_tl_idle();
      while (unsent_w.size() > 0 || cur_busy())
        @(posedge clk);
      a = rand_atomic(base + 36'hffe, free_line);
      push(a);
      wait_tl_idle();
      if (a.own_deadline < 0)
        fail($sformatf("atomic #%0d on a free line was not accepted as a lone disjoint atomic", a.num));
      push(rand_atomic(base + 36'hffe, (round == 0) ? free_line - 1 : free_line + 1));
      wait_tl_idle();
      wait_cycles(20);
      if (owned_count != 1)
        fail($sformatf("%0d atomics have ownership with every range entry but one held, 1 expected", owned_count));
      hold_acks = 0;
      wait_quiet();
    end
    profile_default();
  endtask

  task automatic wait_quiet_tl_only();
    wait_tl_idle();
    while (unsent_w.size() > 0 || cur_busy())
      @(posedge clk);
    wait_cycles(4);
  endtask

  task automatic check_occupancy(int entries, int atomics);
    bit [31:0] value;
    if (unacked_w.size() != entries || atom_q.size() != atomics)
      fail($sformatf("bench state %0d entries %0d atomics, expected %0d %0d", unacked_w.size(), atom_q.size(), entries, atomics));
    cfg_read(8, value);
    if (value[8:0] != 9'(entries) || value[22:16] != 7'(atomics))
      fail($sformatf("OCCUPANCY %h, expected %0d entries and %0d atomics", value, entries, atomics));
  endtask

  task automatic test_acks();
    aob_txn t;
    bit [31:0] value;
    gen.new_pages(0);

    // widely spread acknowledgments
    gen.ack_min = 1;
    gen.ack_max = 300;
    gen.slow_pct = 10;
    for (int i = 0; i < 500; i++)
      push(rand_write(8, 8, 63));
    wait_tl_idle();

    // fill every range entry
    gen.ack_min = 8;
    gen.ack_max = 40;
    gen.slow_pct = 0;
    wait_quiet();
    hold_acks = 1;
    for (int i = 0; i < range_entries + 6; i++)
      push(rand_single());
    while (unacked_w.size() < range_entries || unsent_w.size() > 0 || cur_busy())
      @(posedge clk);
    wait_cycles(30);
    if (hdr_cur == null)
      fail("writes beyond the range entries were all accepted");
    check_occupancy(range_entries, 0);
    hold_acks = 0;
    wait_quiet();

    // stray acknowledgments: free entries, an entry beyond the table, entries mid-transfer
    stray_free_q.push_back(0);
    stray_free_q.push_back(range_entries - 1);
    stray_free_q.push_back(255);
    wait_cycles(10);
    if (m_status[1] != 1 || m_stray_count != 3)
      fail("stray acknowledgments not counted by the bench");
    wait_cycles(10);
    read_all_registers();
    cfg_write(2, 32'h2);
    read_all_registers();
    for (int i = 0; i < 6; i++) begin
      t = make_write_lines(gen.pages[1], 0, 16);
      push(t);
      stray_sending = 1;
      wait_quiet();
    end
    read_all_registers();
    for (int i = 0; i < 6; i++) begin
      t = make_write_lines(gen.pages[2], 8 * i, (i % 3 == 0) ? 1 : i);
      push(t);
      stray_last = 1;
      wait_quiet();
    end
    read_all_registers();
    cfg_write(2, 32'h7);
    finish_checks();
  endtask

  task automatic test_config();
    bit [31:0] value;
    aob_txn t;
    gen.new_pages(1);

    // every register at its reset value, then write attempts
    read_all_registers();
    for (int addr = 0; addr <= 9; addr++) begin
      cfg_write(addr, 32'hffff_ffff);
      read_all_registers();
      cfg_write(1, 32'h0000_4003);
    end
    cfg_write(8'h80, 32'h1234_5678);
    read_all_registers();
    for (int i = 0; i < 8; i++) begin
      value = {17'h0, 7'(rnd()), 6'h0, 2'(rnd())};
      cfg_write(1, value);
      cfg_read(1, value);
    end

    // other ports, answers in transit, a lone word 1, a broadcast write
    for (int i = 0; i < 40; i++)
      ring_background_packet();
    ring.push(0, 32'hdead_beef, '1);
    ring.push(1, ring_header(int'(cfg_id), 0, 1, 1, 1), '1);
    ring.push(0, 32'h0, '1);
    ring.push(0, 32'h0, '1);
    ring_drain();
    ring.push(1, ring_header(other_port(), 1, 1, 0, 1), '1);
    ring.push(0, 32'h0000_0801, '1);
    ring_drain();
    read_all_registers();
    ring.push(1, ring_header(int'(cfg_id), 1, 1, 0, 1), '1);
    ring.push(0, 32'h0000_4003, '1);
    ring_drain();
    read_all_registers();

    // header errors, page crossings and a wrong tl_dat_last
    t = make_write_lines(gen.pages[0], 3, 2);
    t.reserved = 28'h0000_001;
    txn_derive(t);
    push(t);
    t = make_write_lines(gen.pages[0], 5, 1);
    t.reserved = 28'h800_0000;
    txn_derive(t);
    push(t);
    t = make_write_lines(gen.pages[1], 6, 3);
    t.size = 2'd2;
    txn_derive(t);
    push(t);
    push(make_atomic(1, 2, gen.pages[1], 4, 0));
    push(make_atomic(2, 3, gen.pages[1], 4, 0));
    push(make_atomic(3, 1, gen.pages[1], 4, 1));
    t = make_atomic(1, 0, gen.pages[1], 4, 0);
    t.reserved = 28'h0010_000;
    txn_derive(t);
    push(t);
    push(make_write(gen.pages[4], 1023, 2));
    push(make_write(gen.pages[4], 64 * 16 - 40, 1024));
    push(make_write(gen.pages[5], 1, 1024));
    wait_quiet();
    read_all_registers();
    cfg_write(2, 32'h1);
    cfg_write(2, 32'h4);
    read_all_registers();
    t = make_write_lines(gen.pages[6], 8, 4);
    t.bad_last_beat = 2;
    push(t);
    t = make_write_lines(gen.pages[6], 20, 1);
    t.bad_last_beat = 0;
    push(t);
    wait_quiet();
    read_all_registers();
    cfg_write(2, 32'h7);

    // CTRL settings under traffic
    config_traffic(32'h0000_4002);       // own_enable=0
    config_traffic(32'h0000_4001);       // ooo_enable=0
    config_traffic(32'h0000_0003);       // pass_limit=0
    config_traffic(32'h0000_0103);       // pass_limit=1
    config_traffic(32'h0000_0203);       // pass_limit=2
    config_traffic(32'h0000_0603);       // pass_limit=6
    config_traffic(32'h0000_7f03);       // pass_limit=127
    config_traffic(32'h0000_4003);
    finish_checks();
  endtask

  task automatic config_traffic(bit [31:0] ctrl);
    aob_txn t;
    cfg_write(1, ctrl);
    read_all_registers();
    long_stall_pm = 10;
    for (int i = 0; i < 120; i++) begin
      if (chance(15))
        push(rand_atomic(gen.pages[urange(0, 3)], urange(0, 15)));
      else if (i % 30 == 0) begin
        // C4: one beat, then two-beat writes, behind a fabric stall
        t = make_write_lines(gen.pages[4], urange(0, 63), 1);
        t.fab_stall = 30;
        push(t);
        for (int j = 0; j < 12; j++)
          push(make_write_lines(gen.pages[5 + j % 3], 2 * j, 2));
      end else
        push(rand_write(4, 6, 15));
    end
    wait_quiet();
    long_stall_pm = 2;
  endtask

  // mixed traffic generator used by the reset runs
  task automatic queue_traffic(int n, int atomic_pct);
    for (int i = 0; i < n; i++)
      if (chance(atomic_pct))
        push(rand_atomic(gen.pages[urange(0, 7)], urange(0, 63)));
      else
        push(rand_write(8, 16, 63));
  endtask

  task automatic test_reset_data();
    bit [31:0] value;
    gen.new_pages(0);
    ring_bg_pct = 20;
    cfg_write(1, 32'h0000_2301);
    for (int round = 0; round < 4; round++) begin
      queue_traffic(300, 10);
      wait_cycles(urange(150, 400));

      // R10: the fall comes with a header, a request beat, an ownership request or a data beat on offer
      case (round)
        0: reset_pulse(2, 1, 0);
        1: reset_pulse(3, 1, 0, 1);
        2: reset_pulse(6, 1, 0);
        default: reset_pulse(7, 1, 0);
      endcase

      // offered at once, accepted in the first cycle with tl_hdr_ready high
      if (round == 2)
        push(rand_atomic(gen.pages[0], 3));
      else
        push(rand_single());
      queue_traffic(100, 10);
      wait_quiet();
      read_all_registers();
    end
    ring_bg_pct = 0;
    cfg_read(1, value);
    if (value != 32'h0000_2301)
      fail("CTRL lost its value across rst_n");
    finish_checks();
  endtask

  task automatic test_reset_cfg();
    for (int round = 0; round < 3; round++) begin
      gen.new_pages(0);
      cfg_write(1, (round == 1) ? 32'h0000_0501 : 32'h0000_2302);
      queue_traffic(250, 8);
      wait_cycles(urange(100, 200));

      // headers pause near the edges so that the counts stay exact
      hdr_pause = (round != 2);
      ring_bg_pct = 30;
      wait_cycles(12);

      // the release cuts a CTRL write: word 0 is dropped, word 1 passes unchanged
      release_words.delete();
      begin
        ring_word_t w;
        w.valid = 0;
        w.sop = 0;
        w.data = 0;
        w.mask = '1;
        release_words.push_back(w);
        w.valid = 1;
        w.sop = 1;
        w.data = ring_header(int'(cfg_id), 0, 1, 0, 1);
        release_words.push_back(w);
        w.sop = 0;
        w.data = 32'h0000_0101;
        release_words.push_back(w);
        w.sop = 1;
        w.data = ring_header(int'(cfg_id), 0, 0, 0, 1);
        release_words.push_back(w);
        w.sop = 0;
        w.data = 32'h0;
        release_words.push_back(w);
      end
      reset_pulse(round == 0 ? 5 : 4, 0, 1);
      ring_bg_pct = 0;
      wait_cycles(12);
      hdr_pause = 0;
      wait_quiet();
      read_all_registers();
    end
    finish_checks();
  endtask

  task automatic test_reset_both();
    gen.new_pages(1);
    for (int round = 0; round < 10; round++) begin
      queue_traffic(urange(40, 200), 12);
      ring_bg_pct = 30;
      wait_cycles(urange(20, 300));
      // each beat of a four-beat transfer, each word of a ring packet, a header on offer
      case (round % 8)
        0, 1, 2, 3: reset_pulse(3, 1, 1, round % 8);
        4: reset_pulse(4, 1, 1);
        5: reset_pulse(5, 1, 1);
        6: reset_pulse(2, 1, 1);
        default: reset_pulse(1, 1, 1);
      endcase
      ring_bg_pct = 0;
      ring_drain();
      push(rand_single());
      queue_traffic(40, 10);
      wait_quiet();
      read_all_registers();
    end
    finish_checks();
  endtask

  // soak: everything at random, several settings
  task automatic test_soak();
    gen.new_pages(1);
    ring_bg_pct = 10;
    for (int round = 0; round < 4; round++) begin
      req_stall_pct = urange(0, 30);
      own_ready_pct = urange(30, 100);
      dat_gap_pct = urange(0, 30);
      hdr_gap_pct = urange(0, 30);
      for (int i = 0; i < 400; i++)
        if (chance(15))
          push(rand_atomic(gen.pages[urange(0, 7)], urange(0, 15)));
        else
          push(rand_write(8, 64, 63));
      wait_tl_idle();
    end
    ring_bg_pct = 0;
    finish_checks();
  endtask

  // MAIN

  initial begin
    bit [31:0] value;
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    trace_from = -1;
    trace_to = -1;
    if ($value$plusargs("trace_from=%d", trace_from))
      trace_to = trace_from + 200;
    if ($value$plusargs("trace_to=%d", trace_to))
      ;
    gen = new(seed);
    ring = new();

    // initial state, set explicitly for netlist runs
    failed = 0;
    cycle = 0;
    max_cycles = 150000;
    clk = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    tl_hdr_valid = 0;
    tl_hdr_data = '0;
    tl_dat_valid = 0;
    tl_dat_data = '0;
    tl_dat_last = 0;
    fab_req_ready = 0;
    fab_own_ready = 0;
    fab_ack_valid = 0;
    fab_ack_id = 0;
    cfg_in_valid = 0;
    cfg_in_sop = 0;
    cfg_in_data = 0;
    cfg_id = 3'(seed % 8);
    if (cfg_id == 0)
      cfg_id = 3'd5;
    scan_en = 0;
    scan_in = 0;
    range_entries = 256;
    range_known = 0;
    atomic_hold_max = 8;
    dat_ready_single = 0;
    dat_ready_low_prev = 0;
    dat_ready_lows = 0;
    stall_left = 0;
    gap_left = 0;
    ring_bg_pct = 0;
    ring_pend = 0;
    cfg_rel = 0;
    ring_exp_valid = 0;
    ring_exp_read = -1;
    ring_in_mask = '1;
    rst_trigger = 0;
    rst_data = 1;
    rst_cfg = 1;
    rst_left = 6;
    ring_drove_valid = 0;
    ring_drove_sop = 0;
    dat_offered = 0;
    dp_reset = 1;
    dp_rel = 0;
    hdr_free_now = 0;
    hdr_free_prev = 0;
    measure_on = 0;
    plan_on = 0;
    stray_last = 0;
    in_could = 0;
    in_did = 0;
    out_could = 0;
    out_did = 0;
    max_passed = 0;
    entries_max = 0;
    last_progress = 0;
    last_status_event = -100;
    last_count_event = -100;
    last_occ_event = -100;
    counts_uncertain = 0;
    cfg_release_cycle = -100;
    ctrl_change_cycle = -100;
    m_ctrl = 32'h0000_4003;
    m_ctrl_prev = 32'h0000_4003;
    counters_reset();
    data_path_reset();
    profile_default();
    for (int i = 0; i < 256; i++)
      read_result[i] = 0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // both resets for the minimum length, then learn the table size
    // both resets held from time 0, released at the 6th negedge
    while (rst_left != 0)
      @(posedge clk);
    wait_cycles(4);
    cfg_read(0, value);
    if (!range_known)
      fail("no answer to the ID read");
    $display("INFO test %s seed %0d cfg_id %0d range entries %0d", test_name, seed, cfg_id, range_entries);

    case (test_name)
      "workload":    test_workload(0, "beats_per_kcycle");
      "atomic_mix":  test_workload(12, "atomic_mix_beats_per_kcycle");
      "ordering":    test_ordering();
      "atomics":     test_atomics();
      "atomic_burst": atomic_bursts();
      "acks":        test_acks();
      "single_beat": test_single_beat();
      "config":      test_config();
      "reset_data":  test_reset_data();
      "reset_cfg":   test_reset_cfg();
      "reset_both":  test_reset_both();
      "soak":        test_soak();
      default:       fail({"unknown test ", test_name});
    endcase

    $display("INFO %0d cycles, %0d ring words checked, %0d register answers", cycle, ring_words_checked, ring_answers);
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
