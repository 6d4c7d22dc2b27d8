// Data buffer: eight 256x128 banks as two bank groups of four, one access per group and cycle.
module aob_data_buffer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        write_enable,
  input  logic [1:0][7:0]   write_row,
  input  logic [1:0][511:0] write_data,

  input  logic              read_enable,
  input  logic              read_group,
  input  logic [7:0]        read_row,
  output logic [511:0]      read_data
);

  logic [1:0][511:0] group_rdata;
  logic              read_group_q;

  for (genvar group = 0; group < 2; group++) begin : g_group
    logic       group_read;
    logic       group_ce;
    logic [7:0] group_addr;

    assign group_read = read_enable & (read_group == 1'(group));
    assign group_ce = group_read | write_enable[group];
    assign group_addr = group_read ? read_row : write_row[group];

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      aob_sram_256x128 u_bank (
        .clk   (clk),
        .ce    (group_ce),
        .we    (write_enable[group]),
        .addr  (group_addr),
        .wdata (write_data[group][bank*128 +: 128]),
        .rdata (group_rdata[group][bank*128 +: 128])
      );
    end

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        one_access_per_group: assert (!(group_read && write_enable[group]));
      end
    end
  end

  // READ MUX
  always_ff @(posedge clk) begin
    read_group_q <= read_group;
  end

  assign read_data = group_rdata[read_group_q];

endmodule
