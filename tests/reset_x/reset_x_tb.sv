`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD = 1.25;
  localparam integer RUN_CYCLES = 400;  // checked after the later release
  localparam [31:0] ID_VALUE = 32'h0004_05A0;  // RANGE_ENTRIES 128, cfg_id 5

  // PORTS
  reg          clk = 1'b0;
  reg          rst_n;
  reg          cfg_rst_n;
  reg          tl_hdr_valid;
  reg  [127:0] tl_hdr_data;
  reg          tl_dat_valid;
  reg  [511:0] tl_dat_data;
  reg          tl_dat_last;
  reg          fab_req_ready;
  reg          fab_own_ready;
  reg          fab_ack_valid;
  reg  [7:0]   fab_ack_id;
  reg          cfg_in_valid;
  reg          cfg_in_sop;
  reg  [31:0]  cfg_in_data;
  reg  [2:0]   cfg_id;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire         tl_hdr_ready;
  wire         tl_dat_ready;
  wire         fab_req_valid;
  wire [127:0] fab_req_hdr;
  wire [511:0] fab_req_data;
  wire [63:0]  fab_req_be;
  wire         fab_req_last;
  wire         fab_own_valid;
  wire [41:0]  fab_own_addr;
  wire [5:0]   fab_own_id;
  wire         cfg_out_valid;
  wire         cfg_out_sop;
  wire [31:0]  cfg_out_data;
  wire [15:0]  scan_out;

  hekla_aob dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .tl_hdr_valid  (tl_hdr_valid),
    .tl_hdr_ready  (tl_hdr_ready),
    .tl_hdr_data   (tl_hdr_data),
    .tl_dat_valid  (tl_dat_valid),
    .tl_dat_ready  (tl_dat_ready),
    .tl_dat_data   (tl_dat_data),
    .tl_dat_last   (tl_dat_last),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_hdr   (fab_req_hdr),
    .fab_req_data  (fab_req_data),
    .fab_req_be    (fab_req_be),
    .fab_req_last  (fab_req_last),
    .fab_own_valid (fab_own_valid),
    .fab_own_ready (fab_own_ready),
    .fab_own_addr  (fab_own_addr),
    .fab_own_id    (fab_own_id),
    .fab_ack_valid (fab_ack_valid),
    .fab_ack_id    (fab_ack_id),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_sop    (cfg_in_sop),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_sop   (cfg_out_sop),
    .cfg_out_data  (cfg_out_data),
    .cfg_id        (cfg_id),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // RUN STATE
  integer cycle = -3;          // cycle 0 is the one in which both resets fall
  integer data_reset;
  integer cfg_reset;
  integer data_release = 1 << 30;
  integer cfg_release = 1 << 30;
  integer checked = 0;
  integer checked_in_reset = 0;
  reg     checking = 1'b0;
  reg     first_beat = 1'b1;
  reg     [13:0] failed = '0;
  integer failures = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // X CHECK
  function string release_note(input string name, input integer release_cycle);
    if (release_cycle <= cycle) begin
      return $sformatf("%0s rose in cycle %0d", name, release_cycle);
    end
    return $sformatf("%0s still low", name);
  endfunction

  task flag(input integer index, input string name, input unknown);
    if (unknown && !failed[index]) begin
      failed[index] = 1'b1;
      failures = failures + 1;
      $display("reset_x: FAIL %0s is X or Z in cycle %0d (resets fell in cycle 0, %0s, %0s)", name, cycle,
               release_note("rst_n", data_release), release_note("cfg_rst_n", cfg_release));
    end
  endtask

  // Control outputs, from the chapter Interface: the valid and ready outputs of every channel, which are defined in every
  // cycle, and scan_out, which the RTL ties low. Payloads are defined only while their valid is high.
  task check_outputs;
    begin
      flag(0, "tl_hdr_ready", ^tl_hdr_ready === 1'bx);
      flag(1, "tl_dat_ready", ^tl_dat_ready === 1'bx);
      flag(2, "fab_req_valid", ^fab_req_valid === 1'bx);
      flag(3, "fab_own_valid", ^fab_own_valid === 1'bx);
      flag(4, "cfg_out_valid", ^cfg_out_valid === 1'bx);
      flag(5, "scan_out", ^scan_out === 1'bx);
      if (fab_req_valid === 1'b1) begin
        flag(6, "fab_req_last", ^fab_req_last === 1'bx);
        flag(7, "fab_req_be", ^fab_req_be === 1'bx);
        flag(8, "fab_req_data", ^fab_req_data === 1'bx);
        if (first_beat) flag(9, "fab_req_hdr", ^fab_req_hdr === 1'bx);
      end
      if (fab_own_valid === 1'b1) begin
        flag(10, "fab_own_addr", ^fab_own_addr === 1'bx);
        flag(11, "fab_own_id", ^fab_own_id === 1'bx);
      end
      if (cfg_out_valid === 1'b1) begin
        flag(12, "cfg_out_sop", ^cfg_out_sop === 1'bx);
        flag(13, "cfg_out_data", ^cfg_out_data === 1'bx);
      end
    end
  endtask

  // Once before each edge, with the cycle's inputs settled, and once just after it, with the flops updated.
  always @(posedge clk) begin
    if (checking) begin
      check_outputs;
      checked = checked + 1;
      if (!rst_n || !cfg_rst_n) begin
        checked_in_reset = checked_in_reset + 1;
      end
      #0.1;
      check_outputs;
    end
  end

  // RESETS
  // Both pins start high while every register and SRAM word is X. They fall together away from a clock edge, and each
  // rises after its own count of rising edges.
  initial begin
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tl_hdr_valid = 1'b0;
    tl_hdr_data = '0;
    tl_dat_valid = 1'b0;
    tl_dat_data = '0;
    tl_dat_last = 1'b0;
    fab_req_ready = 1'b1;
    fab_own_ready = 1'b1;
    fab_ack_valid = 1'b0;
    fab_ack_id = '0;
    cfg_in_valid = 1'b0;
    cfg_in_sop = 1'b0;
    cfg_in_data = '0;
    cfg_id = 3'd5;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("data_reset=%d", data_reset)) data_reset = 4;
    if (!$value$plusargs("cfg_reset=%d", cfg_reset)) cfg_reset = 4;

    repeat (3) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.01;
    checking = 1'b1;
    check_outputs;

    fork
      begin
        repeat (data_reset) @(posedge clk);
        #(PERIOD / 4);
        rst_n = 1'b1;
        data_release = cycle;
      end
      begin
        repeat (cfg_reset) @(posedge clk);
        #(PERIOD / 4);
        cfg_rst_n = 1'b1;
        cfg_release = cycle;
      end
    join
  end

  // TRAFFIC
  // One write of two beats, one FetchAdd with its operand beat, and a read of ID on the ring.
  localparam [47:0] WRITE_ADDRESS = 48'h0000_1234_5040;
  localparam [47:0] ATOMIC_ADDRESS = 48'h0000_0abc_d008;
  reg [511:0] beat [0:2];
  integer     hdr_sent = 0;
  integer     dat_sent = 0;

  initial begin
    beat[0] = {16{32'h5a5a_0000}};
    beat[1] = {16{32'h0000_a5a5}};
    beat[2] = 512'h1;
  end

  task send_header(input [127:0] header);
    begin
      @(negedge clk);
      tl_hdr_valid = 1'b1;
      tl_hdr_data = header;
      @(posedge clk);
      while (tl_hdr_ready !== 1'b1) @(posedge clk);
      hdr_sent = hdr_sent + 1;
      @(negedge clk);
      tl_hdr_valid = 1'b0;
      tl_hdr_data = '0;
    end
  endtask

  task send_beat(input [511:0] data, input last);
    begin
      @(negedge clk);
      tl_dat_valid = 1'b1;
      tl_dat_data = data;
      tl_dat_last = last;
      @(posedge clk);
      while (tl_dat_ready !== 1'b1) @(posedge clk);
      dat_sent = dat_sent + 1;
      @(negedge clk);
      tl_dat_valid = 1'b0;
      tl_dat_data = '0;
      tl_dat_last = 1'b0;
    end
  endtask

  initial begin
    wait (rst_n === 1'b1 && data_release < (1 << 30));
    // write: op 0, 32 DW from line 1, both byte enables full
    send_header({28'd0, 10'd0, 16'd0, 4'd0, 4'hf, 4'hf, 10'd32, WRITE_ADDRESS[47:2], 2'd0, 2'd0});
    send_beat(beat[0], 1'b0);
    send_beat(beat[1], 1'b1);
    // FetchAdd of 64 bits
    send_header({28'd0, 10'h05, 16'h0100, 4'd0, 4'h0, 4'h0, 10'd0, ATOMIC_ADDRESS[47:2], 2'd1, 2'd1});
    send_beat(beat[2], 1'b1);
  end

  integer ring_answers = 0;
  reg     ring_word_zero = 1'b0;
  reg [31:0] ring_value;

  initial begin
    wait (cfg_rst_n === 1'b1 && cfg_release < (1 << 30));
    repeat (3) @(negedge clk);
    cfg_in_valid = 1'b1;
    cfg_in_sop = 1'b1;
    cfg_in_data = {16'd0, 8'h00, 2'd0, 1'b0, 1'b0, 1'b0, 3'd5};
    @(negedge clk);
    cfg_in_sop = 1'b0;
    cfg_in_data = 32'hdead_beef;
    @(negedge clk);
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
  end

  always @(posedge clk) begin
    if (cfg_out_valid === 1'b1) begin
      if (cfg_out_sop === 1'b1) begin
        ring_word_zero <= cfg_out_data[5];
      end else if (ring_word_zero) begin
        ring_answers <= ring_answers + 1;
        ring_value <= cfg_out_data;
        ring_word_zero <= 1'b0;
      end
    end
  end

  // FABRIC STOP
  // Always ready, and each write is acknowledged two cycles after its last beat.
  integer    write_beats = 0;
  integer    data_errors = 0;
  integer    atomics_sent = 0;
  integer    owned = 0;
  reg        request_atomic;
  reg [7:0]  request_id;

  always @(posedge clk) begin
    if (fab_req_valid === 1'b1 && fab_req_ready) begin
      if (first_beat) begin
        request_atomic = fab_req_hdr[1:0] != 2'd0;
        request_id = fab_req_hdr[109:102];
      end
      if (request_atomic) begin
        atomics_sent = atomics_sent + 1;
      end else begin
        if (fab_req_data !== beat[write_beats % 2]) data_errors = data_errors + 1;
        write_beats = write_beats + 1;
      end
      first_beat <= fab_req_last === 1'b1;
      if (fab_req_last === 1'b1 && !request_atomic) begin
        fork
          begin
            repeat (2) @(negedge clk);
            fab_ack_valid = 1'b1;
            fab_ack_id = request_id;
            @(negedge clk);
            fab_ack_valid = 1'b0;
            fab_ack_id = '0;
          end
        join_none
      end
    end
    if (fab_own_valid === 1'b1 && fab_own_ready) begin
      owned = owned + 1;
    end
  end

  // VERDICT
  initial begin
    wait (data_release < (1 << 30) && cfg_release < (1 << 30));
    while (cycle < ((data_release > cfg_release) ? data_release : cfg_release) + RUN_CYCLES) @(posedge clk);
    #0.2;
    if (hdr_sent != 2 || dat_sent != 3 || write_beats != 2 || data_errors != 0 || atomics_sent != 1 || owned != 1) begin
      failures = failures + 1;
      $display("reset_x: FAIL traffic: %0d of 2 headers and %0d of 3 beats taken, %0d of 2 write beats sent (%0d wrong), %0d of 1 atomic sent, %0d of 1 ownership request",
               hdr_sent, dat_sent, write_beats, data_errors, atomics_sent, owned);
    end
    if (ring_answers != 1 || ring_value !== ID_VALUE) begin
      failures = failures + 1;
      $display("reset_x: FAIL ring: %0d answers to the ID read, value %h, expected %h", ring_answers, ring_value, ID_VALUE);
    end
    if (failures == 0) begin
      $display("reset_x: PASS rst_n %0d and cfg_rst_n %0d edges: control outputs known in %0d cycles (%0d in reset), 2 write beats, 1 atomic, 1 ring read",
               data_reset, cfg_reset, checked, checked_in_reset);
    end
    $finish;
  end

endmodule
