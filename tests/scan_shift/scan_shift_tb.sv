// Shift testbench for the gate netlist: scan_en held at 1, a random head into every chain and then zeros.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD_NS = 10;

  // DUT
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are held at 0 and the resets released, as on the tester during shift
  hekla_aob dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .cfg_rst_n     (1'b1),
    .tl_hdr_valid  (1'b0),
    .tl_hdr_ready  (),
    .tl_hdr_data   (128'b0),
    .tl_dat_valid  (1'b0),
    .tl_dat_ready  (),
    .tl_dat_data   (512'b0),
    .tl_dat_last   (1'b0),
    .fab_req_valid (),
    .fab_req_ready (1'b0),
    .fab_req_hdr   (),
    .fab_req_data  (),
    .fab_req_be    (),
    .fab_req_last  (),
    .fab_own_valid (),
    .fab_own_ready (1'b0),
    .fab_own_addr  (),
    .fab_own_id    (),
    .fab_ack_valid (1'b0),
    .fab_ack_id    (8'b0),
    .cfg_in_valid  (1'b0),
    .cfg_in_sop    (1'b0),
    .cfg_in_data   (32'b0),
    .cfg_out_valid (),
    .cfg_out_sop   (),
    .cfg_out_data  (),
    .cfg_id        (3'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // Random bits for the first cycles, then zeros. The random head still passes through every flop, and the quiet
  // chain behind it makes the gate-level run about 2.5 times faster than random bits throughout.
  // Each trace line holds the bits presented at a rising edge and scan_out sampled just before it.
  int     cycles;
  int     head;
  integer seed;
  string  trace_name;
  int     trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("head=%d", head) ||
        !$value$plusargs("seed=%d", seed) || !$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "scan_shift_tb: +cycles, +head, +seed and +trace are required");
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) $fatal(1, "scan_shift_tb: cannot write %s", trace_name);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = cycle < head ? $random(seed) : '0;
      #(PERIOD_NS / 2) $fdisplay(trace, "%b %b", scan_in, scan_out);
      clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end

endmodule
