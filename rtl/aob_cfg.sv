// Configuration ring stop, control and status registers, and event counters.
module aob_cfg #(
  parameter int RANGE_ENTRIES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_in_valid,
  input  logic        cfg_in_sop,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic        cfg_out_sop,
  output logic [31:0] cfg_out_data,
  input  logic [2:0]  cfg_id,
  output logic        ctrl_own_enable,
  output logic        ctrl_ooo_enable,
  output logic [6:0]  ctrl_pass_limit,
  input  logic        event_page_err,
  input  logic        event_stray_ack,
  input  logic        event_hdr_err,
  input  logic        event_frame_err,
  input  logic        event_write,
  input  logic        event_atomic,
  input  logic [8:0]  occupancy_entries,
  input  logic [6:0]  occupancy_atomics
);

  // REGISTER MAP
  localparam logic [7:0] ID_ADDRESS              = 8'h00;
  localparam logic [7:0] CTRL_ADDRESS            = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS          = 8'h02;
  localparam logic [7:0] PAGE_ERR_COUNT_ADDRESS  = 8'h03;
  localparam logic [7:0] STRAY_ACK_COUNT_ADDRESS = 8'h04;
  localparam logic [7:0] HDR_ERR_COUNT_ADDRESS   = 8'h05;
  localparam logic [7:0] WRITE_COUNT_ADDRESS     = 8'h06;
  localparam logic [7:0] ATOMIC_COUNT_ADDRESS    = 8'h07;
  localparam logic [7:0] OCCUPANCY_ADDRESS       = 8'h08;

  localparam logic [7:0] DESIGN_CODE = 8'hA0;
  localparam logic [8:0] ENTRY_COUNT = 9'(RANGE_ENTRIES);
  localparam logic [6:0] PASS_LIMIT_DEFAULT = 7'd64;

  // HEADER WORD FIELDS
  logic       header_word;
  logic       data_word;
  logic [2:0] header_target;
  logic       header_broadcast;
  logic       header_write;
  logic       header_response;
  logic [7:0] header_address;
  logic       header_local;

  assign header_word = cfg_in_valid & cfg_in_sop;
  assign data_word = cfg_in_valid & ~cfg_in_sop;
  assign header_target = cfg_in_data[2:0];
  assign header_broadcast = cfg_in_data[3];
  assign header_write = cfg_in_data[4];
  assign header_response = cfg_in_data[5];
  assign header_address = cfg_in_data[15:8];

  // A broadcast write is taken by every stop, even after an earlier stop has set its response bit.
  assign header_local = (header_write & header_broadcast) | (~header_response & (header_target == cfg_id));

  // OPEN PACKET
  logic       pending_valid;
  logic       pending_write;
  logic [7:0] pending_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_write <= 1'b0;
      pending_address <= '0;
    end else if (header_word) begin
      pending_valid <= header_local;
      pending_write <= header_write;
      pending_address <= header_address;
    end else if (data_word) begin
      pending_valid <= 1'b0;
    end
  end

  // WRITE STROBES
  logic register_write;
  logic ctrl_write;
  logic status_write;
  logic read_reply;

  assign register_write = data_word & pending_valid & pending_write;
  assign ctrl_write = register_write & (pending_address == CTRL_ADDRESS);
  assign status_write = register_write & (pending_address == STATUS_ADDRESS);
  assign read_reply = data_word & pending_valid & ~pending_write;

  // CTRL
  logic       own_enable;
  logic       ooo_enable;
  logic [6:0] pass_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_enable <= 1'b1;
      ooo_enable <= 1'b1;
      pass_limit <= PASS_LIMIT_DEFAULT;
    end else if (ctrl_write) begin
      own_enable <= cfg_in_data[0];
      ooo_enable <= cfg_in_data[1];
      pass_limit <= cfg_in_data[14:8];
    end
  end

  assign ctrl_own_enable = own_enable;
  assign ctrl_ooo_enable = ooo_enable;
  assign ctrl_pass_limit = pass_limit;

  // STATUS
  // A new event wins over a write-one-to-clear in the same cycle, so no event is lost. A framing error sets hdr_err
  // but is not a header error, so it is not counted.
  logic status_page_err;
  logic status_stray_ack;
  logic status_hdr_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_page_err <= 1'b0;
      status_stray_ack <= 1'b0;
      status_hdr_err <= 1'b0;
    end else begin
      status_page_err <= event_page_err | (status_page_err & ~(status_write & cfg_in_data[0]));
      status_stray_ack <= event_stray_ack | (status_stray_ack & ~(status_write & cfg_in_data[1]));
      status_hdr_err <= event_hdr_err | event_frame_err | (status_hdr_err & ~(status_write & cfg_in_data[2]));
    end
  end

  // ERROR COUNTERS
  logic [15:0] page_err_count;
  logic [15:0] stray_ack_count;
  logic [15:0] hdr_err_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_err_count <= '0;
    end else if (event_page_err && page_err_count != '1) begin
      page_err_count <= page_err_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_ack_count <= '0;
    end else if (event_stray_ack && stray_ack_count != '1) begin
      stray_ack_count <= stray_ack_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_err_count <= '0;
    end else if (event_hdr_err && hdr_err_count != '1) begin
      hdr_err_count <= hdr_err_count + 16'd1;
    end
  end

  // REQUEST COUNTERS
  logic [31:0] write_count;
  logic [31:0] atomic_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (event_write) begin
      write_count <= write_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atomic_count <= '0;
    end else if (event_atomic) begin
      atomic_count <= atomic_count + 32'd1;
    end
  end

  // READ SELECT
  logic [31:0] read_value;

  always_comb begin
    case (pending_address)
      ID_ADDRESS:              read_value = {12'd0, ENTRY_COUNT, cfg_id, DESIGN_CODE};
      CTRL_ADDRESS:            read_value = {17'd0, pass_limit, 6'd0, ooo_enable, own_enable};
      STATUS_ADDRESS:          read_value = {29'd0, status_hdr_err, status_stray_ack, status_page_err};
      PAGE_ERR_COUNT_ADDRESS:  read_value = {16'd0, page_err_count};
      STRAY_ACK_COUNT_ADDRESS: read_value = {16'd0, stray_ack_count};
      HDR_ERR_COUNT_ADDRESS:   read_value = {16'd0, hdr_err_count};
      WRITE_COUNT_ADDRESS:     read_value = write_count;
      ATOMIC_COUNT_ADDRESS:    read_value = atomic_count;
      OCCUPANCY_ADDRESS:       read_value = {9'd0, occupancy_atomics, 7'd0, occupancy_entries};
      default:                 read_value = '0;
    endcase
  end

  // RING OUTPUT STAGE
  logic [31:0] answered_header;
  logic [31:0] out_data_next;

  assign answered_header = {cfg_in_data[31:6], 1'b1, cfg_in_data[4:0]};

  always_comb begin
    if (header_word && header_local) begin
      out_data_next = answered_header;
    end else if (read_reply) begin
      out_data_next = read_value;
    end else begin
      out_data_next = cfg_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_sop <= 1'b0;
      cfg_out_data <= '0;
    end else begin
      cfg_out_valid <= cfg_in_valid;
      cfg_out_sop <= cfg_in_sop;
      cfg_out_data <= out_data_next;
    end
  end

endmodule
