diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -30,6 +30,10 @@
   input  logic [7:0]  return_tag,
   input  logic [1:0]  return_requester,
 
+  // Error injection
+  input  logic        return_valid,
+  output logic        inject_armed,
+
   // Status in
   input  logic [6:0]  cam_in_use,
   input  logic [6:0]  queue_words,
@@ -181,6 +185,8 @@
     .return_addr        (return_addr),
     .return_tag         (return_tag),
     .return_requester   (return_requester),
+    .return_valid       (return_valid),
+    .inject_armed       (inject_armed),
     .cam_in_use         (cam_in_use),
     .queue_words        (queue_words),
     .credits            (credits),
diff -ruN a/rtl/control_regs.sv b/rtl/control_regs.sv
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -21,6 +21,10 @@
   input  logic [7:0]  return_tag,
   input  logic [1:0]  return_requester,
 
+  // Error injection
+  input  logic        return_valid,
+  output logic        inject_armed,
+
   input  logic [6:0]  cam_in_use,
   input  logic [6:0]  queue_words,
   input  logic [5:0]  credits,
@@ -32,7 +36,7 @@
   input  logic        protocol_event
 );
 
-  localparam logic [31:0] IdValue = 32'h4844_5232;
+  localparam logic [31:0] IdValue = 32'h4844_5233;
 
   // See the fabric reset in the core domain
   // The synchronizer asserts its output without a clock edge, so its assertion is registered once before any core
@@ -75,6 +79,7 @@
   logic write_overflows;
   logic write_protocol;
   logic write_log;
+  logic write_inject;
 
   assign write_control       = access && request_write && request_offset == 10'h001;
   assign write_corrected     = access && request_write && request_offset == 10'h003;
@@ -82,6 +87,7 @@
   assign write_overflows     = access && request_write && request_offset == 10'h005;
   assign write_protocol      = access && request_write && request_offset == 10'h006;
   assign write_log           = access && request_write && (request_offset == 10'h007 || request_offset == 10'h008);
+  assign write_inject        = access && request_write && request_offset == 10'h009;
 
   // Control
   always_ff @(posedge clk_core) begin
@@ -146,6 +152,19 @@
     .error_info      (error_info)
   );
 
+  // Error injection
+  // Armed is sampled by the return in the intake's return stage and drops at the same edge, so a return one cycle
+  // behind it is not injected. A write at that edge wins, whatever its value.
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      inject_armed <= 1'b0;
+    end else if (write_inject) begin
+      inject_armed <= request_wdata;
+    end else if (return_valid) begin
+      inject_armed <= 1'b0;
+    end
+  end
+
   // Read mux
   logic [31:0] status_word;
   logic [31:0] selected;
@@ -163,6 +182,7 @@
       10'h006: selected = protocol_count;
       10'h007: selected = error_address;
       10'h008: selected = error_info;
+      10'h009: selected = {31'd0, inject_armed};
       default: selected = '0;
     endcase
   end
diff -ruN a/rtl/heron_dir.sv b/rtl/heron_dir.sv
--- a/rtl/heron_dir.sv
+++ b/rtl/heron_dir.sv
@@ -155,6 +155,7 @@
   logic [5:0]   credits;
   logic         corrected_event;
   logic         uncorrectable_event;
+  logic         inject_armed;
   logic         overflow_event;
   logic         protocol_event;
 
@@ -210,7 +211,8 @@
     .launch_txn          (launch_txn),
     .corrected_event     (corrected_event),
     .uncorrectable_event (uncorrectable_event),
-    .overflow_event      (overflow_event)
+    .overflow_event      (overflow_event),
+    .inject_armed        (inject_armed)
   );
 
   dir_check u_dir_check (
@@ -360,6 +362,8 @@
     .return_addr         (alloc_addr),
     .return_tag          (return_tag),
     .return_requester    (return_requester),
+    .return_valid        (return_valid),
+    .inject_armed        (inject_armed),
     .cam_in_use          (cam_in_use),
     .queue_words         (queue_words),
     .credits             (credits),
diff -ruN a/rtl/intake.sv b/rtl/intake.sv
--- a/rtl/intake.sv
+++ b/rtl/intake.sv
@@ -68,7 +68,10 @@
   // Event pulses
   output logic         corrected_event,
   output logic         uncorrectable_event,
-  output logic         overflow_event
+  output logic         overflow_event,
+
+  // Error injection armed
+  input  logic         inject_armed
 );
 
   // Lowest set bit, as a found flag and an index
@@ -524,6 +527,8 @@
   end
 
   // Register the event pulses
+  // An armed injection raises the double-error event of the return in the return stage. Only the event register
+  // sees it, so the response, the directory update and the rewrite stay as without it.
   always_ff @(posedge clk) begin
     if (rst) begin
       corrected_event     <= 1'b0;
@@ -531,7 +536,7 @@
       overflow_event      <= 1'b0;
     end else begin
       corrected_event     <= check_single;
-      uncorrectable_event <= check_double;
+      uncorrectable_event <= check_double || (inject_armed && return2_valid);
       overflow_event      <= overflow;
     end
   end
