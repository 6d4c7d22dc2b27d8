package aob_tb_pkg;

// TRANSACTION RECORD

class aob_txn;
  int unsigned uid;                 // key of the data formula
  int          num;                 // arrival number since reset
  int          wseq;                // writes accepted before it
  bit          atomic;
  bit [1:0]    op;
  bit [1:0]    size;
  bit [45:0]   addr;                // DW address
  bit [9:0]    len;
  bit [3:0]    first_be;
  bit [3:0]    last_be;
  bit [2:0]    tc;
  bit          ns;
  bit          ro;
  bit          ep;
  bit [15:0]   rid;
  bit [9:0]    tag;
  bit [27:0]   reserved;
  int          ack_delay;
  bit          ack_held;            // fabric holds its acknowledgment
  int          pre_gap;             // idle header cycles before it is offered
  int          fab_stall;           // fabric stall started when it is offered
  int          bad_last_beat;       // beat with a wrong tl_dat_last, -1 for none
  bit [511:0]  operand;

  // derived
  bit [35:0]   page;
  bit [11:0]   page_tag;
  int          len_dw;
  int          start_line;
  int          end_line;            // clamped to 63
  int          beats;               // beats on tl_dat
  int          sent_beats;          // beats on fab_req
  bit          page_err;
  bit          hdr_err;
  bit [9:0]    out_len;
  bit [3:0]    out_last_be;
  int          len_eff;
  int          op_bytes;            // atomic operand bytes, 0 when undefined

  // progress
  longint      offer_cycle;         // first cycle on tl_hdr
  longint      hdr_cycle;
  longint      beat_cycle[$];
  int          beats_in;
  int          id;
  int          slot;
  bit          started;
  bit          sent;
  bit          acked;
  longint      present_cycle;       // first cycle on fab_req
  longint      sent_cycle;
  longint      ack_cycle;
  bit          own_seen;
  bit          own_done;
  longint      own_cycle;
  longint      own_deadline;

  function new();
    bad_last_beat = -1;
    ack_delay = 20;
    id = -1;
    own_deadline = -1;
    offer_cycle = -1;
  endfunction
endclass

// DATA FORMULA (shared with the reference model)

function automatic bit [31:0] mix32(bit [31:0] value);
  /* verilator no_inline_task */
  bit [31:0] x;
  x = value;
  x = x ^ (x >> 16);
  x = x * 32'h7feb352d;
  x = x ^ (x >> 15);
  x = x * 32'h846ca68b;
  x = x ^ (x >> 16);
  return x;
endfunction

function automatic bit [31:0] dw_value(int unsigned uid, bit [31:0] dw_addr);
  /* verilator no_inline_task */
  return mix32(uid * 32'h9e3779b1 + dw_addr);
endfunction

function automatic bit [11:0] fold_tag(bit [35:0] page);
  /* verilator no_inline_task */
  return page[11:0] ^ page[23:12] ^ page[35:24];
endfunction

// HEADER GEOMETRY

function automatic void txn_derive(aob_txn t);
  /* verilator no_inline_task */
  bit [47:0] byte_addr;
  bit [48:0] end_byte;
  int        dw_in_page;

  byte_addr = {t.addr, 2'b00};
  t.page = byte_addr[47:12];
  t.page_tag = fold_tag(t.page);
  t.start_line = byte_addr[11:6];
  t.atomic = (t.op != 2'd0);

  if (t.atomic) begin
    t.len_dw = 1;
    t.beats = 1;
    t.sent_beats = 1;
    t.end_line = t.start_line;
    t.page_err = 0;
    t.out_len = t.len;
    t.out_last_be = t.last_be;
    t.hdr_err = (t.reserved != 0) || (t.size == 2'd3) || (t.size == 2'd2 && t.op != 2'd3) ||
                (t.size == 2'd1 && t.addr[0] != 1'b0) || (t.size == 2'd2 && t.addr[1:0] != 2'b00);
    if (t.size == 2'd3 || (t.size == 2'd2 && t.op != 2'd3))
      t.op_bytes = 0;
    else
      t.op_bytes = ((32 << t.size) / 8) * ((t.op == 2'd3) ? 2 : 1);
    return;
  end

  t.len_dw = (t.len == 0) ? 1024 : int'(t.len);
  end_byte = {1'b0, byte_addr} + 49'(4 * t.len_dw) - 49'd1;
  t.beats = int'(end_byte[48:6] - {1'b0, byte_addr[47:6]}) + 1;
  t.page_err = (end_byte[48:12] != {1'b0, t.page});
  dw_in_page = (4096 - int'(byte_addr[11:0])) / 4;
  if (t.page_err) begin
    t.end_line = 63;
    t.len_eff = dw_in_page;
    t.out_len = 10'(dw_in_page);
    t.out_last_be = (dw_in_page == 1) ? 4'h0 : 4'hf;
  end else begin
    t.end_line = t.start_line + t.beats - 1;
    t.len_eff = t.len_dw;
    t.out_len = t.len;
    t.out_last_be = t.last_be;
  end
  t.sent_beats = t.end_line - t.start_line + 1;
  t.hdr_err = (t.reserved != 0) || (t.size != 2'd0);
endfunction

function automatic bit [127:0] txn_in_hdr(aob_txn t);
  /* verilator no_inline_task */
  bit [127:0] h;
  h = '0;
  h[1:0] = t.op;
  h[3:2] = t.size;
  h[49:4] = t.addr;
  h[59:50] = t.len;
  h[63:60] = t.first_be;
  h[67:64] = t.last_be;
  h[70:68] = t.tc;
  h[71] = t.ns;
  h[72] = t.ro;
  h[73] = t.ep;
  h[89:74] = t.rid;
  h[99:90] = t.tag;
  h[127:100] = t.reserved;
  return h;
endfunction

// Entry id and port are left zero here and compared separately.
function automatic bit [127:0] txn_out_hdr(aob_txn t);
  /* verilator no_inline_task */
  bit [127:0] h;
  h = '0;
  h[1:0] = t.op;
  h[3:2] = t.size;
  h[49:4] = t.addr;
  h[59:50] = t.out_len;
  h[63:60] = t.first_be;
  h[67:64] = t.out_last_be;
  h[70:68] = t.tc;
  h[71] = t.ns;
  h[72] = t.ro;
  h[73] = t.ep;
  if (t.atomic) begin
    h[89:74] = t.rid;
    h[99:90] = t.tag;
  end
  h[100] = t.page_err;
  h[101] = t.hdr_err;
  h[119:110] = 10'(t.wseq);
  return h;
endfunction

function automatic bit [63:0] txn_beat_be(aob_txn t, int beat);
  /* verilator no_inline_task */
  bit [63:0] be;
  int        first_dw;
  int        rel;
  be = '0;
  if (t.atomic) begin
    for (int i = 0; i < 64; i++)
      be[i] = (i < t.op_bytes);
    return be;
  end
  first_dw = int'(t.addr[9:0]);
  for (int j = 0; j < 16; j++) begin
    rel = (t.start_line + beat) * 16 + j - first_dw;
    if (rel < 0 || rel >= t.len_eff)
      continue;
    if (rel == 0)
      be[4*j +: 4] = t.first_be;
    else if (rel == t.len_eff - 1)
      be[4*j +: 4] = t.page_err ? 4'hf : t.last_be;
    else
      be[4*j +: 4] = 4'hf;
  end
  return be;
endfunction

function automatic bit [511:0] txn_beat_data(aob_txn t, int beat);
  /* verilator no_inline_task */
  bit [511:0] d;
  bit [41:0]  line;
  if (t.atomic)
    return t.operand;
  line = t.addr[45:4] + 42'(beat);
  for (int j = 0; j < 16; j++)
    d[32*j +: 32] = dw_value(t.uid, {line[27:0], 4'(j)});
  return d;
endfunction

function automatic bit [511:0] operand_value(int unsigned uid);
  /* verilator no_inline_task */
  bit [511:0] d;
  for (int j = 0; j < 16; j++)
    d[32*j +: 32] = dw_value(uid ^ 32'ha5a5a5a5, 32'(j));
  return d;
endfunction

function automatic bit [511:0] be_to_mask(bit [63:0] be);
  /* verilator no_inline_task */
  bit [511:0] m;
  for (int i = 0; i < 64; i++)
    m[8*i +: 8] = {8{be[i]}};
  return m;
endfunction

function automatic bit spans_overlap(aob_txn a, aob_txn b);
  /* verilator no_inline_task */
  return (a.page_tag == b.page_tag) && (a.start_line <= b.end_line) && (b.start_line <= a.end_line);
endfunction

// RING WORDS

typedef struct {
  bit        valid;
  bit        sop;
  bit [31:0] data;
  bit [31:0] mask;                  // exact bits of a read answer
} ring_word_t;

function automatic bit [31:0] ring_header(int target, bit broadcast, bit write, bit response, int addr);
  /* verilator no_inline_task */
  bit [31:0] h;
  h = '0;
  h[2:0] = 3'(target);
  h[3] = broadcast;
  h[4] = write;
  h[5] = response;
  h[15:8] = 8'(addr);
  return h;
endfunction

class aob_ring;
  ring_word_t q[$];

  function void push(bit sop, bit [31:0] data, bit [31:0] mask);
    ring_word_t w;
    w.valid = 1;
    w.sop = sop;
    w.data = data;
    w.mask = mask;
    q.push_back(w);
  endfunction

  function void idle();
    ring_word_t w;
    w.valid = 0;
    w.sop = 0;
    w.data = 0;
    w.mask = 0;
    q.push_back(w);
  endfunction

  function int size();
    return q.size();
  endfunction

  function void clear();
    q.delete();
  endfunction
endclass

// STIMULUS GENERATOR

class aob_gen;
  longint unsigned state;
  bit [35:0]       pages[8];
  int unsigned     uid_next;
  int              ack_min;
  int              ack_max;
  int              slow_pct;
  int              slow_min;
  int              slow_max;

  function new(int unsigned seed);
    state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    uid_next = 1;
    ack_min = 8;
    ack_max = 80;
    slow_pct = 2;
    slow_min = 400;
    slow_max = 700;
    void'(rnd());
  endfunction

  function int unsigned rnd();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return 32'((state * 64'h2545f4914f6cdd1d) >> 32);
  endfunction

  function int urange(int lo, int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  function bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function bit [511:0] rnd512();
    bit [511:0] v;
    for (int i = 0; i < 16; i++)
      v[32*i +: 32] = rnd();
    return v;
  endfunction

  function void new_pages(bit aliases);
    bit [11:0] x;
    for (int i = 0; i < 8; i++)
      pages[i] = {rnd(), 4'(rnd())};
    // pages 2 and 3 share page 0's tag
    if (aliases) begin
      x = 12'(rnd() | 1);
      pages[2] = pages[0] ^ {12'h0, x, x};
      x = 12'(rnd() | 2);
      pages[3] = pages[0] ^ {x, 12'h0, x};
    end
  endfunction

  function aob_txn make_write(bit [35:0] page, int first_dw, int len_dw);
    aob_txn t;
    t = new();
    t.uid = uid_next;
    uid_next++;
    t.op = 0;
    t.addr = {page, 10'(first_dw)};
    t.len = 10'(len_dw);
    t.first_be = 4'(urange(1, 15));
    t.last_be = (len_dw == 1) ? 4'h0 : 4'(urange(1, 15));
    if (chance(50))
      t.first_be = 4'hf;
    if (len_dw > 1 && chance(50))
      t.last_be = 4'hf;
    t.tc = 3'(rnd());
    t.ns = rnd() >= 32'h8000_0000;
    t.ro = rnd() >= 32'h8000_0000;
    t.ep = rnd() >= 32'h8000_0000;
    t.rid = 16'(rnd());
    t.tag = 10'(rnd());
    t.ack_delay = chance(slow_pct) ? urange(slow_min, slow_max) : urange(ack_min, ack_max);
    txn_derive(t);
    return t;
  endfunction

  // exactly nbeats lines from line0
  function aob_txn make_write_lines(bit [35:0] page, int line0, int nbeats);
    int first;
    int last;
    first = line0 * 16 + (chance(40) ? urange(0, 15) : 0);
    last = (line0 + nbeats - 1) * 16 + (chance(40) ? urange(0, 15) : 15);
    if (last < first)
      last = first;
    return make_write(page, first, last - first + 1);
  endfunction

  function aob_txn make_atomic(int op, int size, bit [35:0] page, int line, int dw);
    aob_txn t;
    t = new();
    t.uid = uid_next;
    uid_next++;
    t.op = 2'(op);
    t.size = 2'(size);
    t.addr = {page, 6'(line), 4'(dw)};
    t.len = 0;
    t.tc = 3'(rnd());
    t.ns = rnd() >= 32'h8000_0000;
    t.ro = rnd() >= 32'h8000_0000;
    t.ep = rnd() >= 32'h8000_0000;
    t.rid = 16'(rnd());
    t.tag = 10'(rnd());
    t.operand = operand_value(t.uid);
    txn_derive(t);
    return t;
  endfunction

  // a correctly formed atomic, aligned to twice its operand size
  function aob_txn rand_atomic(bit [35:0] page, int line);
    int op;
    int size;
    int dw;
    op = urange(1, 3);
    size = (op == 3) ? urange(0, 2) : urange(0, 1);
    dw = urange(0, 15);
    if (size == 1 || (op == 3 && size == 0))
      dw = dw & ~1;
    if (size == 2 || (op == 3 && size == 1))
      dw = dw & ~3;
    if (op == 3 && size == 2)
      dw = dw & ~7;
    return make_atomic(op, size, page, line, dw);
  endfunction

  function int rand_beats(int max_beats);
    int pick;
    pick = urange(0, 99);
    if (pick < 40)
      return 1;
    if (pick < 60)
      return urange(2, (max_beats < 4) ? max_beats : 4);
    if (pick < 80)
      return urange(2, (max_beats < 16) ? max_beats : 16);
    return urange(1, max_beats);
  endfunction

  function aob_txn rand_write(int npages, int max_beats, int max_line);
    int nbeats;
    int line0;
    nbeats = rand_beats(max_beats);
    if (nbeats > max_line + 1)
      nbeats = max_line + 1;
    line0 = urange(0, max_line + 1 - nbeats);
    return make_write_lines(pages[urange(0, npages - 1)], line0, nbeats);
  endfunction

  function aob_txn rand_single();
    return make_write_lines(pages[urange(0, 7)], urange(0, 63), 1);
  endfunction
endclass

endpackage
