diff -ruN a/model/heron_dir_ref.sv b/model/heron_dir_ref.sv
--- a/model/heron_dir_ref.sv	2026-12-23 23:54:18.000000000 +0000
+++ b/model/heron_dir_ref.sv	2026-12-24 00:57:13.338378828 +0000
@@ -37,7 +37,9 @@
   localparam logic [11:0] REG_UNCORRECTABLE = 12'h010;
   localparam logic [11:0] REG_OVERFLOWS = 12'h014;
   localparam logic [11:0] REG_PROTOCOL = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h4844_5231;
+  localparam logic [11:0] REG_ERROR_ADDRESS = 12'h01c;
+  localparam logic [11:0] REG_ERROR_INFO = 12'h020;
+  localparam logic [31:0] ID_VALUE = 32'h4844_5232;
 
   typedef struct packed {
     logic [1:0] requester;
@@ -227,6 +229,7 @@
   class heron_dir_ref;
 
     int errors;
+    string first_failure;
     int error_print_limit = 30;
     bit scrub = 1'b1;
 
@@ -270,6 +273,13 @@
     longint overflows;
     longint protocol_errors;
 
+    // Uncorrectable-error log
+    bit log_valid;
+    bit log_more;
+    logic [31:0] log_addr;
+    logic [7:0] log_tag;
+    logic [1:0] log_requester;
+
     longint returns_seen;
     longint responses_seen;
     longint writes_seen;
@@ -305,6 +315,8 @@
 
     function void fail(longint cycle, string text);
       errors++;
+      if (errors == 1)
+        first_failure = $sformatf("cycle %0d: %s", cycle, text);
       if (errors <= error_print_limit)
         $display("ERROR cycle %0d: %s", cycle, text);
       else if (errors == error_print_limit + 1)
@@ -350,6 +362,7 @@
       uncorrectable = 0;
       overflows = 0;
       protocol_errors = 0;
+      clear_error_log();
       scrub = 1'b1;
     endfunction
 
@@ -463,6 +476,7 @@
       if (check.double_error) begin
         doubles_seen++;
         uncorrectable = uncorrectable < COUNTER_LIMIT ? uncorrectable + 1 : uncorrectable;
+        log_double_error(addr, tag, request.requester);
       end
       if (responses.exists(request.txn))
         fail(cycle, $sformatf("transaction %h returned twice", request.txn));
@@ -854,6 +868,36 @@
       return count;
     endfunction
 
+    // Error log, loaded by the first double error after a clear or a core reset
+    function void clear_error_log();
+      log_valid = 1'b0;
+      log_more = 1'b0;
+      log_addr = '0;
+      log_tag = '0;
+      log_requester = '0;
+    endfunction
+
+    function void log_double_error(logic [31:0] addr, int tag, logic [1:0] requester);
+      if (log_valid) begin
+        log_more = 1'b1;
+        return;
+      end
+      log_valid = 1'b1;
+      log_addr = addr;
+      log_tag = 8'(tag);
+      log_requester = requester;
+    endfunction
+
+    function logic [31:0] error_info_word();
+      logic [31:0] word;
+      word = '0;
+      word[0] = log_valid;
+      word[1] = log_more;
+      word[15:8] = log_tag;
+      word[17:16] = log_requester;
+      return word;
+    endfunction
+
     // Expected register contents while the block is quiet
     function logic [31:0] status_word();
       logic [31:0] word;
@@ -874,6 +918,8 @@
         REG_UNCORRECTABLE: return 32'(uncorrectable);
         REG_OVERFLOWS: return 32'(overflows);
         REG_PROTOCOL: return 32'(protocol_errors);
+        REG_ERROR_ADDRESS: return log_addr;
+        REG_ERROR_INFO: return error_info_word();
         default: return 32'd0;
       endcase
     endfunction
@@ -899,6 +945,7 @@
           protocol_errors = 0;
           protocol_uncertain = 0;
         end
+        REG_ERROR_ADDRESS, REG_ERROR_INFO: clear_error_log();
         default: ;
       endcase
     endfunction
diff -ruN a/tb/heron_dir_tb.sv b/tb/heron_dir_tb.sv
--- a/tb/heron_dir_tb.sv	2026-12-23 23:54:18.000000000 +0000
+++ b/tb/heron_dir_tb.sv	2026-12-24 00:57:13.339259768 +0000
@@ -366,6 +366,11 @@
 
   late_line_t late_lines[$];
 
+  // A register write that the model takes ahead of the returns of one cycle, used when the write's core cycle is known
+  longint model_write_cycle;
+  logic [11:0] model_write_offset;
+  logic [31:0] model_write_value;
+
   longint bytag_write_cycle;
   bit background_reset_seen;
   realtime core_release_time;
@@ -520,6 +525,8 @@
       if (core_flushed)
         reset_release_cycle = cycle;
       core_flushed = 1'b0;
+      if (cycle == model_write_cycle)
+        model.register_written(model_write_offset, model_write_value);
       monitor_cycle();
       dram_step();
     end
@@ -1217,6 +1224,11 @@
       reg_expect(REG_STATUS, "STATUS");
   endtask
 
+  task automatic check_registers(string what);
+    check_counters(what);
+    log_expect($sformatf("%s: error log holds the first double error since the last clear or core reset", what));
+  endtask
+
   // Tests
   `include "heron_dir_tests.svh"
 
@@ -1334,7 +1346,7 @@
       default: tb_fail($sformatf("unknown test %s", test_name));
     endcase
     drain("end of run");
-    check_counters("end of run");
+    check_registers("end of run");
     finish_run();
   end
 
@@ -1365,6 +1377,7 @@
     logging_answers = 1'b0;
     logging_ports = 1'b0;
     bytag_write_cycle = -1;
+    model_write_cycle = -1;
     background_reset_seen = 1'b0;
     background_stop = 1'b0;
     background_reads = 0;
@@ -1405,6 +1418,8 @@
     $display("summary: %0d errors from the scoreboard, %0d from the port checks", model.errors, checks.errors);
     if (model.errors == 0 && checks.errors == 0)
       $display("BENCH PASS");
+    else if (model.errors > 0)
+      $display("BENCH FAIL, first error in %s", model.first_failure);
     else
       $display("BENCH FAIL");
     $finish;
diff -ruN a/tb/heron_dir_tests.svh b/tb/heron_dir_tests.svh
--- a/tb/heron_dir_tests.svh	2026-12-23 23:54:18.000000000 +0000
+++ b/tb/heron_dir_tests.svh	2026-12-24 01:50:23.106176337 +0000
@@ -254,7 +254,7 @@
       random_phase_run(2000);
       if (phase % 3 == 2) begin
         drain("random phase");
-        check_counters("random phase");
+        check_registers("random phase");
       end
     end
     background_stop = 1'b1;
@@ -851,6 +851,289 @@
     sr_ready_percent = 100;
   endtask
 
+  // Error log
+
+  function automatic string info_fields(logic [31:0] word);
+    return $sformatf("valid %b more %b tag %0d requester %0d", word[0], word[1], word[15:8], word[17:16]);
+  endfunction
+
+  // Read the log as software does, ERROR_INFO first
+  task automatic log_expect(string rule);
+    logic [31:0] info;
+    logic [31:0] address;
+    logic [31:0] expected;
+    bit error;
+    reg_read(REG_ERROR_INFO, info, error);
+    expected = model.register_value(REG_ERROR_INFO);
+    if (error)
+      tb_fail($sformatf("%s: ERROR_INFO read answered ERROR", rule));
+    else if (info !== expected)
+      tb_fail($sformatf("%s: ERROR_INFO reads %h (%s), expected %h (%s)", rule, info, info_fields(info), expected,
+                        info_fields(expected)));
+    reg_read(REG_ERROR_ADDRESS, address, error);
+    expected = model.register_value(REG_ERROR_ADDRESS);
+    if (error)
+      tb_fail($sformatf("%s: ERROR_ADDRESS read answered ERROR", rule));
+    else if (address !== expected)
+      tb_fail($sformatf("%s: ERROR_ADDRESS reads %h, expected %h", rule, address, expected));
+    $display("  %s: ERROR_INFO %h, ERROR_ADDRESS %h", rule, info, address);
+  endtask
+
+  // Lines at addresses that use all 32 bits, clean or with two bits of the directory field flipped
+  function automatic logic [31:0] clean_line();
+    logic [31:0] addr;
+    addr = random32();
+    while (memory_data.exists(addr) || line_lock.exists(addr))
+      addr = random32();
+    set_line(addr, random_field());
+    return addr;
+  endfunction
+
+  function automatic logic [31:0] double_error_line();
+    logic [31:0] addr;
+    int first;
+    int second;
+    addr = clean_line();
+    first = random_range(0, 15);
+    second = (first + random_range(1, 15)) % 16;
+    memory_meta[addr][first] = ~memory_meta[addr][first];
+    memory_meta[addr][second] = ~memory_meta[addr][second];
+    return addr;
+  endfunction
+
+  // Read the lines and keep their returns in the DRAM until they are released
+  task automatic hold_reads(logic [31:0] lines[$], logic [1:0] requesters[$]);
+    int target;
+    target = return_pool.size() + lines.size();
+    dram_hold = 1'b1;
+    foreach (lines[i])
+      plan_read(lines[i], RD_CUR, requesters[i]);
+    wait_returns_held(target, 2000);
+  endtask
+
+  // Return the lines in consecutive cycles, and wait until their errors are counted
+  task automatic present_lines(logic [31:0] lines[$], logic [1:0] requesters[$]);
+    longint first;
+    hold_reads(lines, requesters);
+    first = cycle + 2;
+    foreach (lines[i])
+      release_return(lines[i], first + i);
+    dram_hold = 1'b0;
+    wait_cycles(lines.size() + 12);
+  endtask
+
+  // Edge times, for accesses at a known phase to clk_core
+  realtime core_edge_time;
+  realtime core_edge_period;
+  realtime fab_edge_time;
+  realtime fab_edge_period;
+
+  always @(posedge clk_core) begin
+    core_edge_period = $realtime - core_edge_time;
+    core_edge_time = $realtime;
+  end
+
+  always @(posedge clk_fab) begin
+    fab_edge_period = $realtime - fab_edge_time;
+    fab_edge_time = $realtime;
+  end
+
+  // Wait for a clk_fab edge after which a queued access has its address phase taken between 0.15 and 0.35 of a core
+  // cycle after a clk_core edge. At both clock ratios every clk_fab edge of the crossing then stays at least 0.13 of a
+  // core cycle away from a clk_core edge, so the write lands in the same core cycle, counted from this edge, every time.
+  task automatic wait_access_phase();
+    real phase;
+    forever begin
+      @(posedge clk_fab);
+      #(0.1);
+      phase = (fab_edge_time + 2.0 * fab_edge_period - core_edge_time) / core_edge_period;
+      phase = phase - $floor(phase);
+      if (phase >= 0.15 && phase <= 0.35)
+        break;
+    end
+  endtask
+
+  // Write a register from the aligned phase, and release one held line return_offset cycles after the access is
+  // queued. With model_offset at 0 or more, the model takes the write ahead of the returns of that cycle.
+  task automatic aligned_write(logic [11:0] offset, logic [31:0] value, logic [31:0] line, int return_offset,
+                               int model_offset);
+    ahb_transfer_t transfer;
+    longint start;
+    longint doubles;
+    if (ahb_queue.size() > 0 || ahb_address_valid || ahb_data_valid)
+      tb_fail("aligned write queued while the AHB bus is busy");
+    wait_access_phase();
+    start = cycle;
+    doubles = model.doubles_seen;
+    release_return(line, start + return_offset);
+    model_write_cycle = model_offset >= 0 ? start + model_offset : -1;
+    model_write_offset = offset;
+    model_write_value = value;
+    transfer = '{write: 1'b1, addr: offset, wdata: value, size: 3'd2, rdata: 32'd0, error: 1'b0, abandoned: 1'b0,
+                 started: 0, finished: 0};
+    ahb_access(transfer);
+    if (transfer.error || transfer.abandoned)
+      tb_fail($sformatf("aligned write to %h answered ERROR", offset));
+    while (cycle < start + (return_offset > model_offset ? return_offset : model_offset) + 8)
+      @(negedge clk_core);
+    model_write_cycle = -1;
+    if (model.doubles_seen != doubles + 1)
+      tb_fail($sformatf("%0d double errors returned around an aligned write, expected 1", model.doubles_seen - doubles));
+  endtask
+
+  // Find the clearing cycle of a write to UNCORRECTABLE among held double errors released from the aligned phase.
+  // An error counted before the clearing cycle is cleared with the counter, and one counted in it or later leaves
+  // the counter at 1, so the first offset that reads 1 puts the error's count in the clearing cycle.
+  task automatic calibrate_clear(output int clear_offset);
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    logic [31:0] value;
+    bit error;
+
+    for (int i = 0; i < 24; i++) begin
+      lines.push_back(double_error_line());
+      requesters.push_back(2'(i % 4));
+    end
+    hold_reads(lines, requesters);
+    clear_offset = -1;
+    for (int k = 1; k < 24 && (clear_offset < 0 || k <= clear_offset + 1); k++) begin
+      aligned_write(REG_UNCORRECTABLE, 32'h0, lines.pop_front(), k, -1);
+      reg_read(REG_UNCORRECTABLE, value, error);
+      $display("  double error returned %0d cycles after the clear is queued: UNCORRECTABLE %h", k, value);
+      if (error || $isunknown(value) || value > 1) begin
+        tb_fail($sformatf("UNCORRECTABLE reads %h after a clear met by one double error", value));
+        break;
+      end
+      if (value == 1 && clear_offset < 0)
+        clear_offset = k;
+      else if (value == 0 && clear_offset >= 0)
+        tb_fail($sformatf("UNCORRECTABLE reads 0 with a double error returned %0d cycles after the clear is queued, 1 with one returned %0d cycles after",
+                          k, clear_offset));
+      model.uncorrectable = longint'(value);
+    end
+    if (clear_offset < 2)
+      tb_fail($sformatf("clearing cycle of UNCORRECTABLE not found among double errors 1 to 23 cycles after the clear is queued (%0d)",
+                        clear_offset));
+
+    // Return the lines left over
+    foreach (lines[i])
+      release_return(lines[i], cycle + 2 + i);
+    dram_hold = 1'b0;
+    wait_cycles(lines.size() + 12);
+  endtask
+
+  // A double error one cycle before the clearing cycle of each log register, in it, and in each of the four cycles
+  // after it. The log holds an earlier error at every clear, so that an error in the clearing cycle could be taken
+  // for a further one.
+  task automatic clear_cycle_sweep(int clear_offset);
+    logic [31:0] earlier[$];
+    logic [31:0] probes[$];
+    logic [1:0] requesters[$];
+    logic [11:0] offset;
+    string name;
+    string rule;
+    int delta;
+
+    for (int i = 0; i < 12; i++) begin
+      earlier.push_back(double_error_line());
+      probes.push_back(double_error_line());
+    end
+    for (int i = 0; i < 24; i++)
+      requesters.push_back(2'((i * 3 + i / 4) % 4));
+    hold_reads({earlier, probes}, requesters);
+    for (int step = 0; step < 12; step++) begin
+      delta = step / 2 - 1;
+      offset = step % 2 == 0 ? REG_ERROR_INFO : REG_ERROR_ADDRESS;
+      name = step % 2 == 0 ? "ERROR_INFO" : "ERROR_ADDRESS";
+      release_return(earlier[step], cycle + 2);
+      wait_cycles(10);
+      expect_true(model.log_valid, "error log empty before a clear in the clearing-cycle sweep");
+      aligned_write(offset, random32(), probes[step], clear_offset + delta, clear_offset);
+      if (delta < 0)
+        rule = $sformatf("double error a cycle before the clearing cycle of %s is cleared with the log", name);
+      else if (delta == 0)
+        rule = $sformatf("double error in the clearing cycle of %s is logged as the first, more 0", name);
+      else if (delta == 1)
+        rule = $sformatf("double error a cycle after the clearing cycle of %s is logged as the first", name);
+      else
+        rule = $sformatf("double error %0d cycles after the clearing cycle of %s is logged as the first", delta, name);
+      log_expect(rule);
+    end
+    dram_hold = 1'b0;
+    reg_expect(REG_UNCORRECTABLE, "UNCORRECTABLE");
+  endtask
+
+  task automatic test_error_log();
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    logic [31:0] fillers[$];
+    logic [1:0] filler_requesters[$];
+    int clear_offset;
+
+    $display("[%0d] dir_errors: error log", cycle);
+    quiet_settings();
+    reg_set(REG_ERROR_INFO, 32'h0, "ERROR_INFO");
+    log_expect("write to ERROR_INFO clears every field of the log");
+
+    // Keep 100 reads outstanding, so that the logged tags are not only the lowest ones
+    for (int i = 0; i < 100; i++) begin
+      fillers.push_back(clean_line());
+      filler_requesters.push_back(2'(i % 4));
+    end
+    hold_reads(fillers, filler_requesters);
+
+    // First double error of each requester, with clean returns in the cycles before and after it
+    for (int round = 0; round < 4; round++) begin
+      $display("[%0d] dir_errors: double error of requester %0d between clean returns", cycle, round);
+      lines = {clean_line(), double_error_line(), clean_line()};
+      requesters = {2'((round + 1) % 4), 2'(round), 2'((round + 2) % 4)};
+      present_lines(lines, requesters);
+      log_expect("first double error logged with its address, tag and requester, not the clean return after it");
+      if (round % 2 == 0) begin
+        reg_set(REG_ERROR_INFO, round == 0 ? 32'd1 : 32'hffff_ffff, "ERROR_INFO");
+        log_expect("write to ERROR_INFO clears every field of the log");
+      end else begin
+        reg_set(REG_ERROR_ADDRESS, round == 1 ? 32'd0 : 32'h5a5a_a5a5, "ERROR_ADDRESS");
+        log_expect("write to ERROR_ADDRESS clears every field of the log");
+      end
+    end
+
+    // Further double errors, back to back and later
+    $display("[%0d] dir_errors: further double errors set more", cycle);
+    lines = {double_error_line(), double_error_line(), clean_line(), double_error_line()};
+    requesters = {2'd2, 2'd1, 2'd3, 2'd0};
+    present_lines(lines, requesters);
+    log_expect("further double errors set more and leave the logged fields");
+    lines = {double_error_line()};
+    requesters = {2'd3};
+    present_lines(lines, requesters);
+    log_expect("further double errors set more and leave the logged fields");
+    reg_set(REG_ERROR_ADDRESS, 32'hffff_ffff, "ERROR_ADDRESS");
+    log_expect("write to ERROR_ADDRESS clears more with the other fields");
+    lines = {clean_line(), double_error_line(), double_error_line()};
+    requesters = {2'd0, 2'd1, 2'd2};
+    present_lines(lines, requesters);
+    log_expect("first double error after a clear is logged, the next sets more");
+    reg_set(REG_ERROR_INFO, 32'h0, "ERROR_INFO");
+    log_expect("write to ERROR_INFO clears more with the other fields");
+
+    // Double errors around the clearing cycle
+    $display("[%0d] dir_errors: clearing cycle of UNCORRECTABLE", cycle);
+    calibrate_clear(clear_offset);
+    $display("[%0d] dir_errors: a double error returned %0d cycles after the access is queued meets the clearing cycle",
+             cycle, clear_offset);
+    log_expect("write to UNCORRECTABLE leaves the error log");
+    reg_set(REG_ERROR_INFO, 32'h0, "ERROR_INFO");
+    $display("[%0d] dir_errors: double errors from a cycle before the clearing cycle of the log to four after it", cycle);
+    clear_cycle_sweep(clear_offset);
+    reg_set(REG_ERROR_ADDRESS, 32'h0, "ERROR_ADDRESS");
+
+    foreach (fillers[i])
+      release_return(fillers[i], cycle + 2 + i);
+    dram_hold = 1'b0;
+    wait_quiet(2000, "error log");
+  endtask
+
   task automatic test_dir_errors();
     logic [31:0] addr;
     logic [31:0] lines_kept[$];
@@ -859,6 +1142,7 @@
     bit scrub_values[3] = '{1'b1, 1'b0, 1'b1};
 
     credit_mode = CREDIT_DEMAND;
+    log_expect("error log after reset");
     foreach (scrub_values[s]) begin
       reg_set(REG_CONTROL, {31'd0, scrub_values[s]}, "CONTROL");
       reg_expect(REG_CONTROL, "CONTROL");
@@ -897,11 +1181,12 @@
         plan_read(lines_kept[i], RD_CUR, 2'd0);
       wait_quiet(4000, "dir_errors again");
       drain("dir_errors again");
-      check_counters("dir_errors");
+      check_registers("dir_errors");
     end
 
-    // Errors in random traffic
+    // Errors in random traffic, with the log cleared so that it takes the first of them
     $display("[%0d] dir_errors: random traffic with errors", cycle);
+    reg_set(REG_ERROR_ADDRESS, 32'h0, "ERROR_ADDRESS");
     traffic_on = 1'b1;
     request_percent = 70;
     address_pool = 64;
@@ -917,7 +1202,7 @@
     wait_cycles(3000);
     traffic_on = 1'b0;
     drain("dir_errors random");
-    check_counters("dir_errors random");
+    check_registers("dir_errors random");
 
     // Clear on write
     reg_set(REG_CORRECTED, 32'h1234_5678, "CORRECTED");
@@ -925,13 +1210,15 @@
     reg_expect(REG_UNCORRECTABLE, "UNCORRECTABLE");
     reg_set(REG_UNCORRECTABLE, 32'd0, "UNCORRECTABLE");
     reg_expect(REG_UNCORRECTABLE, "UNCORRECTABLE");
+
+    test_error_log();
   endtask
 
   task automatic test_ahb();
     logic [31:0] value;
     logic [31:0] addrs[$];
     bit error;
-    logic [11:0] unmapped[6] = '{12'h01c, 12'h020, 12'h040, 12'h100, 12'h800, 12'hffc};
+    logic [11:0] unmapped[6] = '{12'h024, 12'h03c, 12'h040, 12'h100, 12'h800, 12'hffc};
     ahb_transfer_t first;
     ahb_transfer_t second;
 
@@ -943,6 +1230,7 @@
     reg_expect(REG_UNCORRECTABLE, "UNCORRECTABLE");
     reg_expect(REG_OVERFLOWS, "OVERFLOWS");
     reg_expect(REG_PROTOCOL, "PROTOCOL");
+    log_expect("error log after reset");
 
     $display("[%0d] ahb: CONTROL write and read back", cycle);
     reg_set(REG_CONTROL, 32'd0, "CONTROL");
@@ -1062,15 +1350,42 @@
     wait_quiet(1000, "ahb doubles");
     double_percent = 0;
     drain("ahb errors");
-    check_counters("ahb");
+    check_registers("ahb");
     reg_set(REG_OVERFLOWS, 32'd7, "OVERFLOWS");
-    check_counters("ahb OVERFLOWS cleared");
+    check_registers("ahb OVERFLOWS cleared");
     reg_set(REG_PROTOCOL, 32'd0, "PROTOCOL");
-    check_counters("ahb PROTOCOL cleared");
+    check_registers("ahb PROTOCOL cleared");
     reg_set(REG_CORRECTED, 32'hffff_ffff, "CORRECTED");
-    check_counters("ahb CORRECTED cleared");
+    check_registers("ahb CORRECTED cleared");
     reg_set(REG_UNCORRECTABLE, 32'h8000_0000, "UNCORRECTABLE");
-    check_counters("ahb UNCORRECTABLE cleared");
+    check_registers("ahb UNCORRECTABLE cleared");
+
+    $display("[%0d] ahb: error log by halfword and byte, back to back, and cleared by a byte write", cycle);
+    first = '{write: 1'b0, addr: 12'h022, wdata: 32'd0, size: 3'd1, rdata: 32'd0, error: 1'b0, abandoned: 1'b0,
+              started: 0, finished: 0};
+    ahb_access(first);
+    expect_true(!first.error && first.rdata == model.register_value(REG_ERROR_INFO),
+                $sformatf("halfword read of ERROR_INFO gave %h", first.rdata));
+    first.addr = 12'h01f;
+    first.size = 3'd0;
+    ahb_access(first);
+    expect_true(!first.error && first.rdata == model.register_value(REG_ERROR_ADDRESS),
+                $sformatf("byte read of ERROR_ADDRESS gave %h", first.rdata));
+    first = '{write: 1'b0, addr: REG_ERROR_INFO, wdata: 32'd0, size: 3'd2, rdata: 32'd0, error: 1'b0,
+              abandoned: 1'b0, started: 0, finished: 0};
+    second = first;
+    second.addr = REG_ERROR_ADDRESS;
+    ahb_pair(first, second);
+    expect_true(!first.error && !second.error && first.rdata == model.register_value(REG_ERROR_INFO) &&
+                second.rdata == model.register_value(REG_ERROR_ADDRESS),
+                $sformatf("back-to-back reads of ERROR_INFO and ERROR_ADDRESS gave %h and %h", first.rdata,
+                          second.rdata));
+    expect_true(model.log_valid && model.log_more, "ahb: error log not holding the double errors counted above");
+    first = '{write: 1'b1, addr: 12'h021, wdata: 32'd0, size: 3'd0, rdata: 32'd0, error: 1'b0, abandoned: 1'b0,
+              started: 0, finished: 0};
+    ahb_access(first);
+    model.register_written(REG_ERROR_INFO, 32'd0);
+    log_expect("byte write to ERROR_INFO clears the log");
 
     $display("[%0d] ahb: accesses during traffic", cycle);
     fork
@@ -1173,6 +1488,8 @@
   task automatic test_reset_core();
     logic [31:0] addrs[$];
     logic [31:0] line;
+    longint doubles;
+    int waited;
 
     // Mid-traffic resets at the minimum length
     fork
@@ -1187,13 +1504,43 @@
       $display("[%0d] reset_core: released", cycle);
       wait_cycles(600);
       drain("reset_core traffic");
-      check_counters("reset_core traffic");
+      check_registers("reset_core traffic");
     end
     traffic_on = 1'b0;
     background_stop = 1'b1;
     drain("reset_core traffic");
     quiet_settings();
 
+    // Error log across a core reset in mid-traffic. The traffic reads fresh lines without errors, so that only the
+    // three planned double errors reach the log.
+    $display("[%0d] reset_core: error log across a core reset in mid-traffic", cycle);
+    random_phase_settings(1'b0);
+    single_percent = 0;
+    double_percent = 0;
+    address_pool = 0;
+    wide_base = 32'h2000_0000;
+    doubles = model.doubles_seen;
+    for (int i = 0; i < 3; i++)
+      plan_read(double_error_line(), RD_CUR, 2'((i + 1) % 4));
+    waited = 0;
+    while (model.doubles_seen < doubles + 3 && waited < 3000) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    wait_cycles(10);
+    expect_true(model.log_valid && model.log_more, "reset_core: planned double errors not logged before the core reset");
+    log_expect("error log in traffic before the core reset");
+    wait_cycles(random_range(10, 40));
+    core_reset_under_traffic(reset_length_ns);
+    repeat (3) @(posedge clk_fab);
+    log_expect("core reset alone in mid-traffic clears the error log");
+    wait_cycles(300);
+    traffic_on = 1'b0;
+    drain("reset_core error log");
+    check_registers("reset_core error log");
+    wide_base = 32'h4000_0000;
+    quiet_settings();
+
     // A pending line with waiting snoops across a core reset, then a snoop to it
     $display("[%0d] reset_core: pending line across a core reset", cycle);
     credit_mode = CREDIT_NONE;
@@ -1246,6 +1593,17 @@
     logic [31:0] value;
     logic [31:0] earlier;
     bit error;
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+
+    // Error log across a fabric reset alone, and across those with traffic below
+    $display("[%0d] reset_fab: error log across a fabric reset", cycle);
+    lines = {double_error_line(), clean_line(), double_error_line()};
+    requesters = {2'd3, 2'd0, 2'd1};
+    present_lines(lines, requesters);
+    log_expect("error log before the fabric reset");
+    fab_reset_between_accesses();
+    log_expect("fabric reset alone keeps the error log");
 
     // Fabric resets while core traffic runs
     random_phase_settings(1'b0);
@@ -1257,7 +1615,7 @@
     end
     traffic_on = 1'b0;
     drain("reset_fab traffic");
-    check_counters("reset_fab traffic");
+    check_registers("reset_fab traffic");
 
     // A fabric reset in each cycle of an AHB access
     $display("[%0d] reset_fab: fabric reset across each cycle of an AHB access", cycle);
@@ -1308,7 +1666,7 @@
     wait_quiet(1000, "reset_fab singles");
     single_percent = 0;
     fab_reset_between_accesses();
-    check_counters("reset_fab registers");
+    check_registers("reset_fab registers");
 
     // Traffic after the resets
     random_phase_settings(1'b0);
@@ -1353,7 +1711,7 @@
     traffic_on = 1'b0;
     background_stop = 1'b1;
     drain("reset_both traffic");
-    check_counters("reset_both traffic");
+    check_registers("reset_both traffic");
     reg_expect(REG_CONTROL, "CONTROL");
 
     // Both resets across each cycle of an AHB access
