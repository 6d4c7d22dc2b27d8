// Unit testbench for the configuration ring stop and its registers.

module aob_cfg_tb;

  localparam logic [2:0] PORT = 3'd3;
  localparam int PERIOD_NS = 2;

  // DUT
  logic        clk;
  logic        rst_n = 1'b0;
  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_sop = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic        cfg_out_valid;
  logic        cfg_out_sop;
  logic [31:0] cfg_out_data;
  logic        ctrl_own_enable;
  logic        ctrl_ooo_enable;
  logic [6:0]  ctrl_pass_limit;
  logic        event_page_err = 1'b0;
  logic        event_stray_ack = 1'b0;
  logic        event_hdr_err = 1'b0;
  logic        event_frame_err = 1'b0;
  logic        event_write = 1'b0;
  logic        event_atomic = 1'b0;
  logic [8:0]  occupancy_entries = '0;
  logic [6:0]  occupancy_atomics = '0;

  aob_cfg dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_sop        (cfg_in_sop),
    .cfg_in_data       (cfg_in_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_sop       (cfg_out_sop),
    .cfg_out_data      (cfg_out_data),
    .cfg_id            (PORT),
    .ctrl_own_enable   (ctrl_own_enable),
    .ctrl_ooo_enable   (ctrl_ooo_enable),
    .ctrl_pass_limit   (ctrl_pass_limit),
    .event_page_err    (event_page_err),
    .event_stray_ack   (event_stray_ack),
    .event_hdr_err     (event_hdr_err),
    .event_frame_err   (event_frame_err),
    .event_write       (event_write),
    .event_atomic      (event_atomic),
    .occupancy_entries (occupancy_entries),
    .occupancy_atomics (occupancy_atomics)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // WATCHDOG
  initial begin
    #1ms;
    $fatal(1, "BENCH FAIL watchdog");
  end

  // CHECKING
  int errors = 0;
  int checks = 0;
  logic [31:0] corrupt = '0;

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== (wanted ^ corrupt)) begin
      errors++;
      $display("BENCH FAIL %s: got %h, expected %h", what, seen, wanted ^ corrupt);
    end
    corrupt = '0;
  endtask

  // One ring word in, and the word that leaves one cycle later.
  task automatic ring_word(input logic valid, input logic sop, input logic [31:0] data,
                           input logic out_valid, input logic out_sop, input logic [31:0] out_data);
    @(negedge clk);
    cfg_in_valid = valid;
    cfg_in_sop = sop;
    cfg_in_data = data;
    @(posedge clk);
    #0.1;
    expect_equal("cfg_out_valid", 32'(cfg_out_valid), 32'(out_valid));
    if (out_valid) begin
      expect_equal("cfg_out_sop", 32'(cfg_out_sop), 32'(out_sop));
      expect_equal("cfg_out_data", cfg_out_data, out_data);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) ring_word(1'b0, 1'b0, 32'h0, 1'b0, 1'b0, 32'h0);
  endtask

  function automatic logic [31:0] header(input logic [2:0] target, input logic broadcast, input logic write,
                                         input logic response, input logic [7:0] address);
    return {16'h0, address, 2'b00, response, write, broadcast, target};
  endfunction

  task automatic read_register(input logic [7:0] address, input logic [31:0] wanted);
    ring_word(1'b1, 1'b1, header(PORT, 1'b0, 1'b0, 1'b0, address), 1'b1, 1'b1, header(PORT, 1'b0, 1'b0, 1'b1, address));
    ring_word(1'b1, 1'b0, 32'hDEAD_BEEF, 1'b1, 1'b0, wanted);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    ring_word(1'b1, 1'b1, header(PORT, 1'b0, 1'b1, 1'b0, address), 1'b1, 1'b1, header(PORT, 1'b0, 1'b1, 1'b1, address));
    ring_word(1'b1, 1'b0, value, 1'b1, 1'b0, value);
  endtask

  task automatic check_ctrl(input logic own, input logic ooo, input logic [6:0] limit);
    expect_equal("ctrl_own_enable", 32'(ctrl_own_enable), 32'(own));
    expect_equal("ctrl_ooo_enable", 32'(ctrl_ooo_enable), 32'(ooo));
    expect_equal("ctrl_pass_limit", 32'(ctrl_pass_limit), 32'(limit));
  endtask

  task automatic pulse_events(input int cycles, input logic page_err, input logic stray_ack, input logic hdr_err,
                              input logic write, input logic atomic);
    @(negedge clk);
    event_page_err = page_err;
    event_stray_ack = stray_ack;
    event_hdr_err = hdr_err;
    event_write = write;
    event_atomic = atomic;
    repeat (cycles) @(negedge clk);
    event_page_err = 1'b0;
    event_stray_ack = 1'b0;
    event_hdr_err = 1'b0;
    event_write = 1'b0;
    event_atomic = 1'b0;
  endtask

  localparam logic [31:0] ID_VALUE = 32'hA0 | (32'(PORT) << 8) | (32'd128 << 11);
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_4003;

  // TESTS
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(1);

    // reset values
    check_ctrl(1'b1, 1'b1, 7'd64);
    read_register(8'h00, ID_VALUE);
    read_register(8'h01, CTRL_DEFAULT);
    read_register(8'h02, 32'h0);
    for (int address = 3; address <= 7; address++) begin
      read_register(8'(address), 32'h0);
    end
    read_register(8'h08, 32'h0);

    // CTRL write and read back, reserved bits dropped
    write_register(8'h01, 32'hFFFF_A5FE);
    check_ctrl(1'b0, 1'b1, 7'h25);
    read_register(8'h01, 32'h0000_2502);
    write_register(8'h01, 32'h0000_0001);
    check_ctrl(1'b1, 1'b0, 7'h00);

    // read-only and unknown registers ignore writes
    write_register(8'h00, 32'hFFFF_FFFF);
    write_register(8'h03, 32'h0000_1234);
    write_register(8'h06, 32'h0000_1234);
    write_register(8'h09, 32'hFFFF_FFFF);
    write_register(8'hFF, 32'hFFFF_FFFF);
    read_register(8'h00, ID_VALUE);
    read_register(8'h03, 32'h0);
    read_register(8'h06, 32'h0);
    read_register(8'h09, 32'h0);
    read_register(8'h41, 32'h0);
    read_register(8'hFF, 32'h0);
    check_ctrl(1'b1, 1'b0, 7'h00);

    // other ports' requests pass unchanged
    ring_word(1'b1, 1'b1, header(3'd5, 1'b0, 1'b1, 1'b0, 8'h01), 1'b1, 1'b1, header(3'd5, 1'b0, 1'b1, 1'b0, 8'h01));
    ring_word(1'b1, 1'b0, 32'h0000_7F03, 1'b1, 1'b0, 32'h0000_7F03);
    ring_word(1'b1, 1'b1, header(3'd2, 1'b0, 1'b0, 1'b0, 8'h00), 1'b1, 1'b1, header(3'd2, 1'b0, 1'b0, 1'b0, 8'h00));
    ring_word(1'b1, 1'b0, 32'h1357_9BDF, 1'b1, 1'b0, 32'h1357_9BDF);
    check_ctrl(1'b1, 1'b0, 7'h00);

    // responses pass unchanged, also one naming this port
    ring_word(1'b1, 1'b1, header(PORT, 1'b0, 1'b0, 1'b1, 8'h00), 1'b1, 1'b1, header(PORT, 1'b0, 1'b0, 1'b1, 8'h00));
    ring_word(1'b1, 1'b0, 32'h0BAD_F00D, 1'b1, 1'b0, 32'h0BAD_F00D);
    ring_word(1'b1, 1'b1, header(PORT, 1'b0, 1'b1, 1'b1, 8'h01), 1'b1, 1'b1, header(PORT, 1'b0, 1'b1, 1'b1, 8'h01));
    ring_word(1'b1, 1'b0, 32'h0000_7F03, 1'b1, 1'b0, 32'h0000_7F03);
    check_ctrl(1'b1, 1'b0, 7'h00);

    // broadcast writes are answered and taken, with or without an earlier answer
    ring_word(1'b1, 1'b1, header(3'd6, 1'b1, 1'b1, 1'b0, 8'h01), 1'b1, 1'b1, header(3'd6, 1'b1, 1'b1, 1'b1, 8'h01));
    ring_word(1'b1, 1'b0, 32'h0000_1002, 1'b1, 1'b0, 32'h0000_1002);
    check_ctrl(1'b0, 1'b1, 7'h10);
    ring_word(1'b1, 1'b1, header(3'd0, 1'b1, 1'b1, 1'b1, 8'h01), 1'b1, 1'b1, header(3'd0, 1'b1, 1'b1, 1'b1, 8'h01));
    ring_word(1'b1, 1'b0, 32'h0000_0803, 1'b1, 1'b0, 32'h0000_0803);
    check_ctrl(1'b1, 1'b1, 7'h08);

    // a broadcast read is not answered by another port's stop
    ring_word(1'b1, 1'b1, header(3'd1, 1'b1, 1'b0, 1'b0, 8'h01), 1'b1, 1'b1, header(3'd1, 1'b1, 1'b0, 1'b0, 8'h01));
    ring_word(1'b1, 1'b0, 32'h2222_2222, 1'b1, 1'b0, 32'h2222_2222);

    // idle cycles inside a packet and a stray data word
    ring_word(1'b1, 1'b1, header(PORT, 1'b0, 1'b0, 1'b0, 8'h01), 1'b1, 1'b1, header(PORT, 1'b0, 1'b0, 1'b1, 8'h01));
    idle(2);
    ring_word(1'b1, 1'b0, 32'h0, 1'b1, 1'b0, 32'h0000_0803);
    ring_word(1'b1, 1'b0, 32'h4444_4444, 1'b1, 1'b0, 32'h4444_4444);
    ring_word(1'b1, 1'b1, header(PORT, 1'b0, 1'b1, 1'b0, 8'h01), 1'b1, 1'b1, header(PORT, 1'b0, 1'b1, 1'b1, 8'h01));
    idle(1);
    ring_word(1'b1, 1'b0, 32'h0000_0C03, 1'b1, 1'b0, 32'h0000_0C03);
    check_ctrl(1'b1, 1'b1, 7'h0C);
    write_register(8'h01, 32'h0000_0803);

    // reserved header bits pass through an answer
    ring_word(1'b1, 1'b1, 32'hFFFF_00C0 | header(PORT, 1'b0, 1'b0, 1'b0, 8'h00), 1'b1, 1'b1,
              32'hFFFF_00C0 | header(PORT, 1'b0, 1'b0, 1'b1, 8'h00));
    ring_word(1'b1, 1'b0, 32'h0, 1'b1, 1'b0, ID_VALUE);

    // a word 0 without valid opens no packet
    ring_word(1'b0, 1'b1, header(PORT, 1'b0, 1'b1, 1'b0, 8'h01), 1'b0, 1'b0, 32'h0);
    ring_word(1'b1, 1'b0, 32'h0000_7F00, 1'b1, 1'b0, 32'h0000_7F00);
    check_ctrl(1'b1, 1'b1, 7'h08);

    // a new word 0 cuts an open packet
    ring_word(1'b1, 1'b1, header(PORT, 1'b0, 1'b0, 1'b0, 8'h00), 1'b1, 1'b1, header(PORT, 1'b0, 1'b0, 1'b1, 8'h00));
    ring_word(1'b1, 1'b1, header(3'd7, 1'b0, 1'b0, 1'b0, 8'h00), 1'b1, 1'b1, header(3'd7, 1'b0, 1'b0, 1'b0, 8'h00));
    ring_word(1'b1, 1'b0, 32'h6666_6666, 1'b1, 1'b0, 32'h6666_6666);
    ring_word(1'b1, 1'b1, header(PORT, 1'b0, 1'b1, 1'b0, 8'h01), 1'b1, 1'b1, header(PORT, 1'b0, 1'b1, 1'b1, 8'h01));
    ring_word(1'b1, 1'b1, header(3'd7, 1'b0, 1'b1, 1'b0, 8'h01), 1'b1, 1'b1, header(3'd7, 1'b0, 1'b1, 1'b0, 8'h01));
    check_ctrl(1'b1, 1'b1, 7'h08);
    ring_word(1'b1, 1'b0, 32'h0000_7F00, 1'b1, 1'b0, 32'h0000_7F00);
    check_ctrl(1'b1, 1'b1, 7'h08);

    // status bits, counters and write-one-to-clear
    pulse_events(3, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0);
    pulse_events(2, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1);
    pulse_events(5, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1);
    read_register(8'h02, 32'h7);
    read_register(8'h03, 32'd3);
    read_register(8'h04, 32'd2);
    read_register(8'h05, 32'd5);
    read_register(8'h06, 32'd8);
    read_register(8'h07, 32'd7);
    write_register(8'h01, 32'h0000_0807);
    read_register(8'h02, 32'h7);
    write_register(8'h02, 32'h0000_0002);
    read_register(8'h02, 32'h5);
    write_register(8'h02, 32'hFFFF_FFFD);
    read_register(8'h02, 32'h0);
    read_register(8'h03, 32'd3);

    // an event in the cycle of a clear sets the bit again
    ring_word(1'b1, 1'b1, header(PORT, 1'b0, 1'b1, 1'b0, 8'h02), 1'b1, 1'b1, header(PORT, 1'b0, 1'b1, 1'b1, 8'h02));
    event_hdr_err = 1'b1;
    ring_word(1'b1, 1'b0, 32'h0000_0007, 1'b1, 1'b0, 32'h0000_0007);
    event_hdr_err = 1'b0;
    read_register(8'h02, 32'h4);
    read_register(8'h05, 32'd6);

    // a framing error sets hdr_err without counting
    write_register(8'h02, 32'h0000_0004);
    read_register(8'h02, 32'h0);
    @(negedge clk);
    event_frame_err = 1'b1;
    repeat (3) @(negedge clk);
    event_frame_err = 1'b0;
    read_register(8'h02, 32'h4);
    read_register(8'h05, 32'd6);

    // occupancy follows its inputs
    occupancy_entries = 9'd191;
    occupancy_atomics = 7'd64;
    read_register(8'h08, 32'h0040_00BF);
    occupancy_entries = 9'd0;
    occupancy_atomics = 7'd0;

    // the error counters saturate, the request counters keep counting
    pulse_events(65540, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
    read_register(8'h03, 32'h0000_FFFF);
    read_register(8'h04, 32'h0000_FFFF);
    read_register(8'h05, 32'h0000_FFFF);
    read_register(8'h06, 32'd65548);
    read_register(8'h07, 32'd65547);
    pulse_events(1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    read_register(8'h03, 32'h0000_FFFF);

    // reset in mid-packet drops words and restores every register
    write_register(8'h01, 32'h0000_3300);
    ring_word(1'b1, 1'b1, header(PORT, 1'b0, 1'b1, 1'b0, 8'h01), 1'b1, 1'b1, header(PORT, 1'b0, 1'b1, 1'b1, 8'h01));
    rst_n = 1'b0;
    event_page_err = 1'b1;
    event_write = 1'b1;
    ring_word(1'b1, 1'b0, 32'h0000_1100, 1'b0, 1'b0, 32'h0);
    ring_word(1'b1, 1'b1, header(PORT, 1'b0, 1'b0, 1'b0, 8'h00), 1'b0, 1'b0, 32'h0);
    ring_word(1'b1, 1'b0, 32'h0000_1100, 1'b0, 1'b0, 32'h0);
    ring_word(1'b1, 1'b1, header(PORT, 1'b0, 1'b1, 1'b0, 8'h01), 1'b0, 1'b0, 32'h0);
    check_ctrl(1'b1, 1'b1, 7'd64);
    rst_n = 1'b1;
    event_page_err = 1'b0;
    event_write = 1'b0;
    ring_word(1'b1, 1'b0, 32'h0000_1100, 1'b1, 1'b0, 32'h0000_1100);
    check_ctrl(1'b1, 1'b1, 7'd64);
    read_register(8'h01, CTRL_DEFAULT);
    read_register(8'h02, 32'h0);
    for (int address = 3; address <= 7; address++) begin
      read_register(8'(address), 32'h0);
    end

    // a read cut by a one-cycle reset is not answered afterwards
    ring_word(1'b1, 1'b1, header(PORT, 1'b0, 1'b0, 1'b0, 8'h00), 1'b1, 1'b1, header(PORT, 1'b0, 1'b0, 1'b1, 8'h00));
    rst_n = 1'b0;
    ring_word(1'b0, 1'b0, 32'h0, 1'b0, 1'b0, 32'h0);
    rst_n = 1'b1;
    ring_word(1'b1, 1'b0, 32'h5555_5555, 1'b1, 1'b0, 32'h5555_5555);

    // deliberately wrong expected value, to show that the checks can fail
    if ($test$plusargs("wrong_expect")) begin
      corrupt = 32'h0000_0001;
    end
    read_register(8'h00, ID_VALUE);
    idle(2);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
