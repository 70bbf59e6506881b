diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -25,6 +25,11 @@
   // Control out
   output logic        scrub,
 
+  // Return in the buffer write stage
+  input  logic [31:0] return_addr,
+  input  logic [7:0]  return_tag,
+  input  logic [1:0]  return_requester,
+
   // Status in
   input  logic [6:0]  cam_in_use,
   input  logic [6:0]  queue_words,
@@ -173,6 +178,9 @@
     .acknowledge_toggle (acknowledge_toggle),
     .read_data          (read_data),
     .scrub              (scrub),
+    .return_addr        (return_addr),
+    .return_tag         (return_tag),
+    .return_requester   (return_requester),
     .cam_in_use         (cam_in_use),
     .queue_words        (queue_words),
     .credits            (credits),
diff -ruN a/rtl/control_regs.sv b/rtl/control_regs.sv
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -16,6 +16,11 @@
 
   output logic        scrub,
 
+  // Return in the buffer write stage, for the error log
+  input  logic [31:0] return_addr,
+  input  logic [7:0]  return_tag,
+  input  logic [1:0]  return_requester,
+
   input  logic [6:0]  cam_in_use,
   input  logic [6:0]  queue_words,
   input  logic [5:0]  credits,
@@ -27,7 +32,7 @@
   input  logic        protocol_event
 );
 
-  localparam logic [31:0] IdValue = 32'h4844_5231;
+  localparam logic [31:0] IdValue = 32'h4844_5232;
 
   // See the fabric reset in the core domain
   // The synchronizer asserts its output without a clock edge, so its assertion is registered once before any core
@@ -69,12 +74,14 @@
   logic write_uncorrectable;
   logic write_overflows;
   logic write_protocol;
+  logic write_log;
 
   assign write_control       = access && request_write && request_offset == 10'h001;
   assign write_corrected     = access && request_write && request_offset == 10'h003;
   assign write_uncorrectable = access && request_write && request_offset == 10'h004;
   assign write_overflows     = access && request_write && request_offset == 10'h005;
   assign write_protocol      = access && request_write && request_offset == 10'h006;
+  assign write_log           = access && request_write && (request_offset == 10'h007 || request_offset == 10'h008);
 
   // Control
   always_ff @(posedge clk_core) begin
@@ -123,6 +130,22 @@
     .count (protocol_count)
   );
 
+  // Uncorrectable-error log
+  logic [31:0] error_address;
+  logic [31:0] error_info;
+
+  error_log u_error_log (
+    .clk             (clk_core),
+    .rst             (rst_core),
+    .return_addr     (return_addr),
+    .return_tag      (return_tag),
+    .return_requester(return_requester),
+    .event_in        (uncorrectable_event),
+    .clear           (write_log),
+    .error_address   (error_address),
+    .error_info      (error_info)
+  );
+
   // Read mux
   logic [31:0] status_word;
   logic [31:0] selected;
@@ -138,6 +161,8 @@
       10'h004: selected = uncorrectable_count;
       10'h005: selected = overflow_count;
       10'h006: selected = protocol_count;
+      10'h007: selected = error_address;
+      10'h008: selected = error_info;
       default: selected = '0;
     endcase
   end
diff -ruN a/rtl/error_log.sv b/rtl/error_log.sv
--- a/rtl/error_log.sv
+++ b/rtl/error_log.sv
@@ -0,0 +1,75 @@
+// Uncorrectable-error log
+
+module error_log (
+  input  logic        clk,
+  input  logic        rst,
+
+  // Return in the buffer write stage
+  input  logic [31:0] return_addr,
+  input  logic [7:0]  return_tag,
+  input  logic [1:0]  return_requester,
+
+  input  logic        event_in,
+  input  logic        clear,
+
+  output logic [31:0] error_address,
+  output logic [31:0] error_info
+);
+
+  // Stage the return for one cycle
+  // The event pulse follows the return stage by a cycle, so the return's fields are delayed to meet it.
+  logic [31:0] staged_addr;
+  logic [7:0]  staged_tag;
+  logic [1:0]  staged_requester;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      staged_addr      <= '0;
+      staged_tag       <= '0;
+      staged_requester <= '0;
+    end else begin
+      staged_addr      <= return_addr;
+      staged_tag       <= return_tag;
+      staged_requester <= return_requester;
+    end
+  end
+
+  // Hold the first error until a clear
+  logic        logged_valid;
+  logic        logged_more;
+  logic [31:0] logged_addr;
+  logic [7:0]  logged_tag;
+  logic [1:0]  logged_requester;
+  logic        first;
+
+  // An error in the clearing cycle is kept as the first, as a counter keeps an event that lands on its clear.
+  assign first = event_in && (!logged_valid || clear);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      logged_valid     <= 1'b0;
+      logged_more      <= 1'b0;
+      logged_addr      <= '0;
+      logged_tag       <= '0;
+      logged_requester <= '0;
+    end else if (first) begin
+      logged_valid     <= 1'b1;
+      logged_more      <= 1'b0;
+      logged_addr      <= staged_addr;
+      logged_tag       <= staged_tag;
+      logged_requester <= staged_requester;
+    end else if (clear) begin
+      logged_valid     <= 1'b0;
+      logged_more      <= 1'b0;
+      logged_addr      <= '0;
+      logged_tag       <= '0;
+      logged_requester <= '0;
+    end else if (event_in) begin
+      logged_more      <= 1'b1;
+    end
+  end
+
+  assign error_address = logged_addr;
+  assign error_info    = {14'd0, logged_requester, logged_tag, 6'd0, logged_more, logged_valid};
+
+endmodule
diff -ruN a/rtl/heron_dir.sv b/rtl/heron_dir.sv
--- a/rtl/heron_dir.sv
+++ b/rtl/heron_dir.sv
@@ -109,6 +109,7 @@
   logic         return_valid;
   logic         return_bank;
   logic [7:0]   return_tag;
+  logic [1:0]   return_requester;
   logic         overflow;
 
   // Pending-line interface
@@ -187,6 +188,7 @@
     .return_valid        (return_valid),
     .return_bank         (return_bank),
     .return_tag          (return_tag),
+    .return_requester    (return_requester),
     .alloc_valid         (alloc_valid),
     .alloc_addr          (alloc_addr),
     .alloc_slot          (alloc_slot),
@@ -355,6 +357,9 @@
     .rst_core_n          (rst_core_n),
     .scan_mode           (scan_mode),
     .scrub               (scrub),
+    .return_addr         (alloc_addr),
+    .return_tag          (return_tag),
+    .return_requester    (return_requester),
     .cam_in_use          (cam_in_use),
     .queue_words         (queue_words),
     .credits             (credits),
diff -ruN a/rtl/intake.sv b/rtl/intake.sv
--- a/rtl/intake.sv
+++ b/rtl/intake.sv
@@ -38,6 +38,7 @@
   output logic         return_valid,
   output logic         return_bank,
   output logic [7:0]   return_tag,
+  output logic [1:0]   return_requester,
 
   // Pending-line allocation
   output logic         alloc_valid,
@@ -211,6 +212,7 @@
   logic        return2_bank;
   logic        return2_hold0;
   logic        return2_hold1;
+  logic [1:0]  return2_requester;
   logic        return2_other_free;
 
   always_ff @(posedge clk) begin
@@ -221,6 +223,7 @@
       return2_bank       <= 1'b0;
       return2_hold0      <= 1'b0;
       return2_hold1      <= 1'b0;
+      return2_requester  <= '0;
     end else begin
       return2_valid      <= return1_valid;
       return2_tag        <= return1_tag;
@@ -228,6 +231,7 @@
       return2_bank       <= return1_bank;
       return2_hold0      <= return1_hold0;
       return2_hold1      <= return1_hold1;
+      return2_requester  <= return1_requester;
     end
   end
 
@@ -236,6 +240,7 @@
   assign return_valid = return2_valid;
   assign return_bank  = return2_bank;
   assign return_tag   = return2_tag;
+  assign return_requester = return2_requester;
   assign alloc_valid  = check_changed;
   assign alloc_addr   = return2_addr;
   assign alloc_slot   = {return2_bank, return2_tag};
