// Atomic queue: 64 slots in ring order, addresses in flops, header rows and operands in SRAM.
module aob_atomic_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load_valid,
  input  logic [41:0]  load_line_address,
  input  logic [1:0]   load_op,
  input  logic [1:0]   load_size,
  input  logic [3:0]   load_dw,
  output logic         ready_next,
  output logic [6:0]   occupancy,

  input  logic         row_write_valid,
  input  logic [63:0]  row_write_data,
  input  logic         operand_write_valid,
  input  logic [255:0] operand_write_data,

  output logic         fetch_valid,
  output logic [41:0]  fetch_line_address,
  output logic [6:0]   fetch_seq,
  input  logic         fetch_take,

  output logic         send_capture,
  output logic [41:0]  send_line_address,
  output logic [1:0]   send_op,
  output logic [1:0]   send_size,
  output logic [3:0]   send_dw,
  input  logic         send_captured,
  input  logic         send_issue,
  output logic [6:0]   send_seq,
  output logic         operand_ready,
  output logic [63:0]  row_read_data,
  output logic [255:0] operand_read_data
);

  typedef struct packed {
    logic [41:0] line_address;
    logic [1:0]  op;
    logic [1:0]  size;
    logic [3:0]  dw;
  } slot_fields_t;

  // POINTERS
  // Seven-bit pointers: the low six bits are the slot, and the value is the atomic's sequence number.
  logic [6:0] tail_q;
  logic [6:0] fetch_q;
  logic [6:0] send_q;
  logic [6:0] operand_q;
  logic [5:0] row_slot_q;

  logic [6:0] tail_next;
  logic [6:0] send_next;
  logic [6:0] operand_next;
  logic       operand_ready_q;  // an operand is written for the oldest unsent atomic
  logic       row_write;
  logic       operand_write;

  // A send has both SRAMs to itself, and a write requested in its cycle stays requested in the next.
  assign row_write = row_write_valid & ~send_issue;
  assign operand_write = operand_write_valid & ~send_issue;

  assign tail_next = tail_q + 7'(load_valid);
  assign send_next = send_q + 7'(send_issue);
  assign operand_next = operand_q + 7'(operand_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      fetch_q <= '0;
      send_q <= '0;
      operand_q <= '0;
      operand_ready_q <= 1'b0;
      occupancy <= '0;
    end else begin
      tail_q <= tail_next;
      fetch_q <= fetch_q + 7'(fetch_take);
      send_q <= send_next;
      operand_q <= operand_next;
      operand_ready_q <= operand_next != send_next;
      occupancy <= tail_next - send_next;
    end
  end

  assign ready_next = 7'(tail_next - send_next) < 7'd64;

  // The slot of the row in the ingress header register, kept while that row waits
  always_ff @(posedge clk) begin
    if (!(row_write_valid && send_issue)) begin
      row_slot_q <= tail_q[5:0];
    end
  end

  // SLOT FLOPS
  slot_fields_t slot_fields [64];
  slot_fields_t load_fields;

  assign load_fields = '{line_address: load_line_address, op: load_op, size: load_size, dw: load_dw};

  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic         slot_clk;
    slot_fields_t fields_q;

    aob_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_valid & (tail_q[5:0] == 6'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      fields_q <= load_fields;
    end

    assign slot_fields[slot] = fields_q;
  end

  // READ MUXES
  // The next-head fetch and the send capture have a mux each, selected straight from their pointer registers, so
  // neither waits for the other and no select passes through logic.
  logic         send_pending;
  slot_fields_t send_fields;

  assign send_pending = send_q != tail_q;
  assign send_capture = send_pending & ~send_captured;
  assign fetch_valid = fetch_q != tail_q;
  assign send_fields = slot_fields[send_q[5:0]];

  assign fetch_line_address = slot_fields[fetch_q[5:0]].line_address;
  assign fetch_seq = fetch_q;
  assign send_line_address = send_fields.line_address;
  assign send_op = send_fields.op;
  assign send_size = send_fields.size;
  assign send_dw = send_fields.dw;
  assign send_seq = send_q;
  assign operand_ready = operand_ready_q;

  // SRAMS
  aob_sram_128x64 u_header_rows (
    .clk   (clk),
    .ce    (row_write_valid | send_issue),
    .we    (row_write),
    .addr  ({1'b0, send_issue ? send_q[5:0] : row_slot_q}),
    .wdata (row_write_data),
    .rdata (row_read_data)
  );

  aob_sram_64x256 u_operands (
    .clk   (clk),
    .ce    (operand_write_valid | send_issue),
    .we    (operand_write),
    .addr  (send_issue ? send_q[5:0] : operand_q[5:0]),
    .wdata (operand_write_data),
    .rdata (operand_read_data)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      send_with_operand: assert (!(send_issue) || (send_pending && operand_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      load_with_space: assert (!(load_valid) || (7'(tail_q - send_q) < 7'd64));
    end
  end

endmodule
