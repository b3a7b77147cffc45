diff --git a/rtl/interp.sv b/rtl/interp.sv
index eceed71..cbb602a 100644
--- a/rtl/interp.sv
+++ b/rtl/interp.sv
@@ -60,7 +60,7 @@ module interp #(
 
   // settings from the AHB slave
   logic        set_req;
-  logic [2:0]  set_data;
+  logic [3:0]  set_data;
   logic        set_ack;
   logic        stat_req;
   logic [35:0] stat_data;
@@ -69,6 +69,7 @@ module interp #(
   logic        part_valid;
   logic        idle;
   logic [31:0] conflicts;
+  logic        conflicts_clear;
 
   interp_ahb u_ahb (
     .hclk         (hclk),
@@ -98,6 +99,7 @@ module interp #(
     .idle       (idle),
     .conflicts  (conflicts),
     .part       (part),
+    .conflicts_clear (conflicts_clear),
     .part_valid (part_valid),
     .set_req    (set_req),
     .set_data   (set_data),
@@ -295,6 +297,7 @@ module interp #(
     .issue_addr     (issue_addr),
     .issue_bank     (issue_bank),
     .busy           (seq_busy),
+    .conflicts_clear (conflicts_clear),
     .conflicts      (conflicts),
     .empty          (frontend_empty)
   );
diff --git a/rtl/interp_ahb.sv b/rtl/interp_ahb.sv
index d09a923..4f98619 100644
--- a/rtl/interp_ahb.sv
+++ b/rtl/interp_ahb.sv
@@ -13,7 +13,7 @@ module interp_ahb (
   output logic        ahb_resp,
   input  logic [3:0]  lanes,
   output logic        set_req,
-  output logic [2:0]  set_data,
+  output logic [3:0]  set_data,
   input  logic        set_ack,
   input  logic        stat_req,
   input  logic [35:0] stat_data,
@@ -23,7 +23,7 @@ module interp_ahb (
   localparam logic [1:0] CONFIG = 2'd0;
   localparam logic [1:0] STATUS = 2'd1;
   localparam logic [1:0] CONFLICTS = 2'd2;
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
   localparam logic [2:0] PART_MAX = 3'd4;
   localparam logic [1:0] FRESH_CAPTURES = 2'd2;
   localparam logic [3:0] SILENCE_LIMIT = 4'd15;
@@ -41,6 +41,8 @@ module interp_ahb (
   logic       write_enable;
   logic       read_enable;
   logic       config_write;
+  logic       clear_write;
+  logic       clear_request;
 
   logic [2:0] config_part;
   logic       restore_pending;
@@ -90,6 +92,7 @@ module interp_ahb (
   assign write_enable = complete & addr_write & addr_word & addr_hit;
   assign read_enable = addr_valid & ~addr_write & addr_hit;
   assign config_write = write_enable && addr_register == CONFIG && ahb_wdata <= 32'(PART_MAX);
+  assign clear_write = write_enable && addr_register == CONFLICTS;
 
   always_comb begin
     ahb_rdata = '0;
@@ -163,7 +166,7 @@ module interp_ahb (
 
   assign copy_current = stale_count == 2'd0;
   assign differs = ~copy_valid | (copy_part != config_part);
-  assign pending = restore_pending | ~copy_current | differs;
+  assign pending = restore_pending | ~copy_current | differs | clear_request | set_req;
 
   // config register and restore after fabric reset
   always_ff @(posedge hclk) begin
@@ -183,7 +186,7 @@ module interp_ahb (
 
   // setting transfer
   assign handshake_busy = set_req | set_ack_sync;
-  assign send = ~hrst & ~restore_pending & copy_current & differs & ~handshake_busy;
+  assign send = ~hrst & ~restore_pending & copy_current & (differs | clear_request) & ~handshake_busy;
 
   always_ff @(posedge hclk) begin
     if (hrst) begin
@@ -195,11 +198,22 @@ module interp_ahb (
     end
   end
 
+  // a clear written in the cycle of a send waits for the next transfer
+  always_ff @(posedge hclk) begin
+    if (hrst) begin
+      clear_request <= 1'b0;
+    end else if (clear_write) begin
+      clear_request <= 1'b1;
+    end else if (send) begin
+      clear_request <= 1'b0;
+    end
+  end
+
   // set_data is not reset, because the compute side may still be taking it
   // when a fabric reset drops set_req
   always_ff @(posedge hclk) begin
     if (send) begin
-      set_data <= config_part;
+      set_data <= {clear_request, config_part};
     end
   end
 
diff --git a/rtl/interp_frontend.sv b/rtl/interp_frontend.sv
index 8d13405..525d886 100644
--- a/rtl/interp_frontend.sv
+++ b/rtl/interp_frontend.sv
@@ -30,6 +30,7 @@ module interp_frontend #(
   output logic [1:0][7:0]       issue_addr,
   output logic [LANES-1:0]      issue_bank,
   output logic                  busy,
+  input  logic                  conflicts_clear,
   output logic [31:0]           conflicts,
   output logic                  empty
 );
@@ -500,10 +501,11 @@ module interp_frontend #(
                issue_addr[1], issue_addr[0], issue_bank})
   );
 
-  // conflict counter
+  // conflict counter; a clear is applied like reset, so also in a stall
+  // cycle, and it wins over a replay counted in the same cycle
   interp_pipe_reg #(.WIDTH(32), .RESET(1'b1)) u_conflicts (
     .clk     (clk),
-    .rst     (rst),
+    .rst     (rst | conflicts_clear),
     .stall   (stall),
     .load    (issue & next_replay),
     .scan_en (scan_en),
diff --git a/rtl/interp_settings.sv b/rtl/interp_settings.sv
index eae67f2..d854912 100644
--- a/rtl/interp_settings.sv
+++ b/rtl/interp_settings.sv
@@ -4,9 +4,10 @@ module interp_settings (
   input  logic        idle,
   input  logic [31:0] conflicts,
   output logic [2:0]  part,
+  output logic        conflicts_clear,
   output logic        part_valid,
   input  logic        set_req,
-  input  logic [2:0]  set_data,
+  input  logic [3:0]  set_data,
   output logic        set_ack,
   output logic        stat_req,
   output logic [35:0] stat_data,
@@ -17,7 +18,7 @@ module interp_settings (
   logic       stat_ack_sync;
   logic       take;
   logic       holding;
-  logic [2:0] held_data;
+  logic [3:0] held_data;
   logic       accept;
   logic       stat_load;
 
@@ -46,7 +47,8 @@ module interp_settings (
 
   // An unchanged value, or any value while nothing is applied, moves no cache
   // word, so it is taken without waiting for idle.
-  assign accept = take & holding & (idle | ~part_valid | (held_data == part));
+  assign accept = take & holding & (idle | ~part_valid | (held_data[2:0] == part));
+  assign conflicts_clear = accept & held_data[3];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -62,7 +64,7 @@ module interp_settings (
       part_valid <= 1'b0;
       set_ack <= 1'b0;
     end else if (accept) begin
-      part <= held_data;
+      part <= held_data[2:0];
       part_valid <= 1'b1;
       set_ack <= 1'b1;
     end else if (~set_req_sync) begin
