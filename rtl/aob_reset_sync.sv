// Reset synchronizer with an asynchronously cleared port enable.
module aob_reset_sync (
  input  logic clk,
  // The raw reset is sampled by the synchronizer and also clears the port enable.
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n_raw,
  /* verilator lint_on SYNCASYNCNET */
  output logic rst_n_sync,
  output logic port_enable
);

  // SYNCHRONIZER
  // Both edges of the raw reset pass two plain flops, so the reset tree is timed from the second one.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_raw;
    second_stage <= first_stage;
  end

  assign rst_n_sync = second_stage;

  // PORT ENABLE
  // Cleared at once by the raw reset so that valid and ready outputs drop without waiting for a clock edge.
  logic enable_stage;

  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      enable_stage <= 1'b0;
    end else begin
      enable_stage <= second_stage;
    end
  end

  assign port_enable = enable_stage;

endmodule
