--- a/rtl/aob_cfg.sv
+++ b/rtl/aob_cfg.sv
@@ -20,6 +20,7 @@
   input  logic        event_frame_err,
   input  logic        event_write,
   input  logic        event_atomic,
+  input  logic        event_starve,
   input  logic [8:0]  occupancy_entries,
   input  logic [6:0]  occupancy_atomics
 );
@@ -35,7 +36,7 @@
   localparam logic [7:0] ATOMIC_COUNT_ADDRESS    = 8'h07;
   localparam logic [7:0] OCCUPANCY_ADDRESS       = 8'h08;
 
-  localparam logic [7:0] DESIGN_CODE = 8'hA0;
+  localparam logic [7:0] DESIGN_CODE = 8'hB0;
   localparam logic [8:0] ENTRY_COUNT = 9'(RANGE_ENTRIES);
   localparam logic [6:0] PASS_LIMIT_DEFAULT = 7'd64;
 
@@ -117,16 +118,19 @@
   logic status_page_err;
   logic status_stray_ack;
   logic status_hdr_err;
+  logic status_starve;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_page_err <= 1'b0;
       status_stray_ack <= 1'b0;
       status_hdr_err <= 1'b0;
+      status_starve <= 1'b0;
     end else begin
       status_page_err <= event_page_err | (status_page_err & ~(status_write & cfg_in_data[0]));
       status_stray_ack <= event_stray_ack | (status_stray_ack & ~(status_write & cfg_in_data[1]));
       status_hdr_err <= event_hdr_err | event_frame_err | (status_hdr_err & ~(status_write & cfg_in_data[2]));
+      status_starve <= event_starve | (status_starve & ~(status_write & cfg_in_data[3]));
     end
   end
 
@@ -186,7 +190,7 @@
     case (pending_address)
       ID_ADDRESS:              read_value = {12'd0, ENTRY_COUNT, cfg_id, DESIGN_CODE};
       CTRL_ADDRESS:            read_value = {17'd0, pass_limit, 6'd0, ooo_enable, own_enable};
-      STATUS_ADDRESS:          read_value = {29'd0, status_hdr_err, status_stray_ack, status_page_err};
+      STATUS_ADDRESS:          read_value = {28'd0, status_starve, status_hdr_err, status_stray_ack, status_page_err};
       PAGE_ERR_COUNT_ADDRESS:  read_value = {16'd0, page_err_count};
       STRAY_ACK_COUNT_ADDRESS: read_value = {16'd0, stray_ack_count};
       HDR_ERR_COUNT_ADDRESS:   read_value = {16'd0, hdr_err_count};
--- a/rtl/aob_drain.sv
+++ b/rtl/aob_drain.sv
@@ -10,6 +10,9 @@
   input  logic [6:0]         pass_limit,
   input  logic [2:0]         port_id,
 
+  input  logic               head_held,
+  output logic               starve_active,
+
   input  logic               push_valid,
   input  logic [31:0]        push_data,
   input  range_fields_t      push_fields,
@@ -187,6 +190,25 @@
   assign atomic_go = ~active_q & send_captured & send_owned & operand_ready & completion_ready & room;
   assign send_issue = atomic_go;
 
+  // ANTI-STARVATION WAIT
+  // Counts the cycles the head atomic has been held and stops at 512. The flops stay on an ungated leaf, because a gated
+  // leaf would stall the count while the head waits.
+  logic [9:0] starve_count_q;
+  logic       pass_enable;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      starve_count_q <= '0;
+    end else if (head_held) begin
+      starve_count_q <= starve_count_q + {9'd0, ~starve_count_q[9]};
+    end else begin
+      starve_count_q <= '0;
+    end
+  end
+
+  assign starve_active = starve_count_q[9];
+  assign pass_enable = ooo_enable & ~starve_active;
+
   // RANGE CHOICE
   // The oldest range goes first. A younger complete range may pass it only when the oldest range's bank group is
   // taken by ingress, the younger one overlaps no range it passes, and its beats fit within the pass limit.
@@ -211,7 +233,7 @@
     start_ok[0] = window_valid_q[0] & available(written_slot, window_q[0].start_slot) &
                   ~urgent[window_q[0].start_slot[0]];
     for (int position = 1; position < 4; position++) begin
-      start_ok[position] = ooo_enable & window_valid_q[position] & complete[position] &
+      start_ok[position] = pass_enable & window_valid_q[position] & complete[position] &
                            ~urgent[window_q[position].start_slot[0]] & ~overlap_older[position] &
                            pass_fit_q[position];
     end
@@ -621,6 +643,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      starve_oldest_only: assert (!(start_go && starve_active) || (pick == 2'd0));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst_n) begin
       range_read_available: assert (!(read_enable) ||
--- a/rtl/aob_order_check.sv
+++ b/rtl/aob_order_check.sv
@@ -15,6 +15,7 @@
   output logic [6:0]  next_seq,
   output logic        head_advance,
   input  logic        head_hit,
+  output logic        head_held,
 
   input  logic [6:0]  send_seq,
   input  logic        send_done,
@@ -52,6 +53,7 @@
   logic own_pop;
 
   assign issue = head_valid_q & ~head_hit & ~own_skid_valid_q;
+  assign head_held = head_valid_q & ~issue;
   assign head_advance = next_valid_q & (~head_valid_q | issue);
   assign fetch_take = fetch_valid & (~next_valid_q | head_advance);
   assign own_pop = fab_own_valid & fab_own_ready;
--- a/rtl/hekla_aob.sv
+++ b/rtl/hekla_aob.sv
@@ -76,6 +76,7 @@
   logic       event_hdr_err;
   logic       event_frame_err;
   logic       event_stray_ack;
+  logic       starve_active;
   logic [4:0] ingress_events;
   logic [4:0] ingress_events_q;
   logic [4:0] counted_events;
@@ -104,6 +105,7 @@
     .event_frame_err   (counted_events[4]),
     .event_write       (counted_events[0]),
     .event_atomic      (counted_events[1]),
+    .event_starve      (starve_active),
     .occupancy_entries (occupancy_entries),
     .occupancy_atomics (occupancy_atomics)
   );
@@ -162,6 +164,7 @@
   logic [6:0]        next_seq;
   logic              head_advance;
   logic              head_hit;
+  logic              head_held;
   logic              earlier_pending;
   logic [7:0]        head_next_id;
   range_fields_t     read_fields;
@@ -285,6 +288,7 @@
     .next_seq           (next_seq),
     .head_advance       (head_advance),
     .head_hit           (head_hit),
+    .head_held          (head_held),
     .send_seq           (send_seq),
     .send_done          (send_issue),
     .earlier_pending    (earlier_pending),
@@ -366,6 +370,8 @@
     .ooo_enable        (ooo_enable),
     .pass_limit        (pass_limit),
     .port_id           (cfg_id),
+    .head_held         (head_held),
+    .starve_active     (starve_active),
     .push_valid        (record_valid),
     .push_data         (record_data),
     .push_fields       (record_fields),
