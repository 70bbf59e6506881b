diff -ruN a/model/heron_dir_ref.sv b/model/heron_dir_ref.sv
--- a/model/heron_dir_ref.sv	2026-12-24 06:45:32.353049339 +0000
+++ b/model/heron_dir_ref.sv	2026-12-24 06:45:32.359917511 +0000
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
 
@@ -270,6 +273,18 @@
     longint overflows;
     longint protocol_errors;
 
+    // Uncorrectable-error log
+    bit log_valid;
+    bit log_more;
+    logic [31:0] log_addr;
+    logic [7:0] log_tag;
+    logic [1:0] log_requester;
+
+    // The latest double error, logged or not
+    logic [31:0] last_double_addr;
+    logic [7:0] last_double_tag;
+    logic [1:0] last_double_requester;
+
     longint returns_seen;
     longint responses_seen;
     longint writes_seen;
@@ -305,6 +320,8 @@
 
     function void fail(longint cycle, string text);
       errors++;
+      if (errors == 1)
+        first_failure = $sformatf("cycle %0d: %s", cycle, text);
       if (errors <= error_print_limit)
         $display("ERROR cycle %0d: %s", cycle, text);
       else if (errors == error_print_limit + 1)
@@ -350,6 +367,7 @@
       uncorrectable = 0;
       overflows = 0;
       protocol_errors = 0;
+      clear_error_log();
       scrub = 1'b1;
     endfunction
 
@@ -463,6 +481,7 @@
       if (check.double_error) begin
         doubles_seen++;
         uncorrectable = uncorrectable < COUNTER_LIMIT ? uncorrectable + 1 : uncorrectable;
+        log_double_error(addr, tag, request.requester);
       end
       if (responses.exists(request.txn))
         fail(cycle, $sformatf("transaction %h returned twice", request.txn));
@@ -854,6 +873,39 @@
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
+      last_double_addr = addr;
+      last_double_tag = 8'(tag);
+      last_double_requester = requester;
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
@@ -874,6 +926,8 @@
         REG_UNCORRECTABLE: return 32'(uncorrectable);
         REG_OVERFLOWS: return 32'(overflows);
         REG_PROTOCOL: return 32'(protocol_errors);
+        REG_ERROR_ADDRESS: return log_addr;
+        REG_ERROR_INFO: return error_info_word();
         default: return 32'd0;
       endcase
     endfunction
@@ -899,6 +953,7 @@
           protocol_errors = 0;
           protocol_uncertain = 0;
         end
+        REG_ERROR_ADDRESS, REG_ERROR_INFO: clear_error_log();
         default: ;
       endcase
     endfunction
diff -ruN a/tb/heron_dir_tb.sv b/tb/heron_dir_tb.sv
--- a/tb/heron_dir_tb.sv	2026-12-24 06:45:32.352239483 +0000
+++ b/tb/heron_dir_tb.sv	2026-12-24 06:45:32.359772109 +0000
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
@@ -899,8 +906,18 @@
     ahb_hwdata = '0;
   end
 
+  // Core cycle in which the core end takes each access, by the bench's number of the access. The request toggle flips
+  // at the clk_fab edge after the address phase, passes two clk_core flops, and the core end applies the access in the
+  // cycle after the second: in the cycle two after the one in progress at the flip. Only exact where every clk_fab
+  // edge of the crossing stays clear of the clk_core edges, as at the aligned phase of the error-log tests.
+  longint access_cycle_of[int];
+  int toggle_number;
+
   // Bus phases advance at edges where HREADY is high
   always @(posedge clk_fab) begin
+    if (toggle_number > 0 && rst_fab_n === 1'b1 && rst_core_n === 1'b1)
+      access_cycle_of[toggle_number] = cycle + 2;
+    toggle_number = 0;
     fab_live_edges = rst_fab_n === 1'b1 ? fab_live_edges + 1 : 0;
     if (rst_fab_n !== 1'b1) begin
       if (ahb_data_valid) begin
@@ -951,6 +968,8 @@
         ahb_data = ahb_address;
         ahb_data_valid = 1'b1;
         ahb_address_valid = 1'b0;
+        if (ahb_data.other_waits == 0)
+          toggle_number = ahb_data.number;
         ahb_hwdata <= ahb_data.transfer.wdata;
         if (ahb_data.other_waits > 0) begin
           other_active <= 1'b1;
@@ -1217,20 +1236,49 @@
       reg_expect(REG_STATUS, "STATUS");
   endtask
 
+  task automatic check_registers(string what);
+    check_counters(what);
+    log_expect($sformatf("%s: error log holds the first double error since the last clear or core reset", what));
+  endtask
+
   // Tests
   `include "heron_dir_tests.svh"
 
   // Clocks
+  // The phase of clk_fab to clk_core is +fab_phase_ns when given, else one of 16 steps over a fabric period picked by
+  // the test name and the seed, so that different runs start the clocks at different phases.
+  real fab_phase_ns;
+
+  function automatic real default_fab_phase();
+    string name;
+    int run_seed;
+    int unsigned hash;
+    if (!$value$plusargs("test=%s", name))
+      name = "workload";
+    if (!$value$plusargs("seed=%d", run_seed))
+      run_seed = 1;
+    hash = 32'h811c_9dc5;
+    for (int i = 0; i < name.len(); i++)
+      hash = (hash ^ 32'(name[i])) * 32'h0100_0193;
+    hash = (hash ^ 32'(run_seed)) * 32'h0100_0193;
+    hash = hash ^ (hash >> 15);
+    return 0.013 + real'(hash % 16) * fab_period_ns / 16.0;
+  endfunction
+
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = 1.0;
     if (!$value$plusargs("fab_period_ns=%f", fab_period_ns))
       fab_period_ns = 2.0 * core_period_ns * 1.0015;
+    if (!$value$plusargs("fab_phase_ns=%f", fab_phase_ns))
+      fab_phase_ns = default_fab_phase();
     forever #(core_period_ns / 2.0) clk_core = ~clk_core;
   end
 
+  // Start after the block above has picked the phase
   initial begin
-    #(0.31);
+    #(0.0);
+    #(fab_phase_ns);
     forever #(fab_period_ns / 2.0) clk_fab = ~clk_fab;
   end
 
@@ -1279,8 +1327,8 @@
     sr_ready = 1'b0;
     reset_length_ns = 16.0 * core_period_ns > 8.0 * fab_period_ns ? 16.0 * core_period_ns : 8.0 * fab_period_ns;
     reset_length_ns = reset_length_ns + 0.05;
-    $display("heron_dir_tb: test %s seed %0d, clk_core %0.3f ns, clk_fab %0.3f ns, reset %0.2f ns, scan_mode %b",
-             test_name, seed, core_period_ns, fab_period_ns, reset_length_ns, scan_mode);
+    $display("heron_dir_tb: test %s seed %0d, clk_core %0.3f ns, clk_fab %0.3f ns, phase %0.3f ns, reset %0.2f ns, scan_mode %b",
+             test_name, seed, core_period_ns, fab_period_ns, fab_phase_ns, reset_length_ns, scan_mode);
     power_on();
     case (test_name)
       "workload": test_workload();
@@ -1334,7 +1382,7 @@
       default: tb_fail($sformatf("unknown test %s", test_name));
     endcase
     drain("end of run");
-    check_counters("end of run");
+    check_registers("end of run");
     finish_run();
   end
 
@@ -1365,6 +1413,7 @@
     logging_answers = 1'b0;
     logging_ports = 1'b0;
     bytag_write_cycle = -1;
+    model_write_cycle = -1;
     background_reset_seen = 1'b0;
     background_stop = 1'b0;
     background_reads = 0;
@@ -1375,6 +1424,9 @@
     ahb_data_valid = 1'b0;
     ahb_numbers = 0;
     ahb_wait = 0;
+    toggle_number = 0;
+    access_cycle_of.delete();
+    access_lead = -1;
     other_active = 1'b0;
     other_ready = 1'b1;
     fresh_index = 0;
@@ -1405,6 +1457,8 @@
     $display("summary: %0d errors from the scoreboard, %0d from the port checks", model.errors, checks.errors);
     if (model.errors == 0 && checks.errors == 0)
       $display("BENCH PASS");
+    else if (model.errors > 0)
+      $display("BENCH FAIL, first error in %s", model.first_failure);
     else
       $display("BENCH FAIL");
     $finish;
diff -ruN a/tb/heron_dir_tests.svh b/tb/heron_dir_tests.svh
--- a/tb/heron_dir_tests.svh	2026-12-24 06:45:32.352400694 +0000
+++ b/tb/heron_dir_tests.svh	2026-12-24 06:45:32.359321204 +0000
@@ -254,7 +254,7 @@
       random_phase_run(2000);
       if (phase % 3 == 2) begin
         drain("random phase");
-        check_counters("random phase");
+        check_registers("random phase");
       end
     end
     background_stop = 1'b1;
@@ -851,6 +851,424 @@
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
+  // Cycles from the aligned start to the core cycle that takes an aligned access. The first aligned access of a run
+  // learns it, and every later one must be taken the same number of cycles after its start.
+  int access_lead;
+
+  // Wait for the aligned phase with the bus idle. start is the cycle in progress, number the bench's number of the
+  // access queued next.
+  task automatic aligned_start(output longint start, output int number);
+    if (ahb_queue.size() > 0 || ahb_address_valid || ahb_data_valid)
+      tb_fail("aligned access queued while the AHB bus is busy");
+    wait_access_phase();
+    start = cycle;
+    number = ahb_numbers + 1;
+  endtask
+
+  // Core cycle that took an aligned access, checked against the lead
+  function automatic longint aligned_taken(int number, longint start, string what);
+    longint taken;
+    if (!access_cycle_of.exists(number)) begin
+      tb_fail($sformatf("%s: the core cycle that took the aligned access is not known", what));
+      return -1;
+    end
+    taken = access_cycle_of[number];
+    access_cycle_of.delete(number);
+    if (access_lead < 0) begin
+      access_lead = int'(taken - start);
+      $display("  aligned accesses are taken by the core end %0d cycles after their start", access_lead);
+      if (access_lead < 4 || access_lead > 14)
+        tb_fail($sformatf("%s: aligned access taken %0d cycles after its start", what, access_lead));
+    end else if (taken - start != longint'(access_lead)) begin
+      tb_fail($sformatf("%s: aligned access taken in cycle %0d, %0d cycles after its start, the first was taken after %0d",
+                        what, taken, taken - start, access_lead));
+    end
+    return taken;
+  endfunction
+
+  // An aligned read of ID, which learns the lead
+  task automatic learn_access_lead();
+    ahb_transfer_t transfer;
+    longint start;
+    longint taken;
+    int number;
+    if (access_lead >= 0)
+      return;
+    aligned_start(start, number);
+    transfer = '{write: 1'b0, addr: REG_ID, wdata: 32'd0, size: 3'd2, rdata: 32'd0, error: 1'b0, abandoned: 1'b0,
+                 started: 0, finished: 0};
+    ahb_access(transfer);
+    taken = aligned_taken(number, start, "aligned ID read");
+    if (transfer.error || transfer.rdata !== ID_VALUE)
+      tb_fail($sformatf("aligned ID read gave %h", transfer.rdata));
+  endtask
+
+  // Write a register from the aligned phase, and release one held line return_offset cycles after the aligned start.
+  // With model_offset at 0 or more, the model takes the write ahead of the returns of that cycle.
+  task automatic aligned_write(logic [11:0] offset, logic [31:0] value, logic [31:0] line, int return_offset,
+                               int model_offset);
+    ahb_transfer_t transfer;
+    longint start;
+    longint taken;
+    longint doubles;
+    int number;
+    aligned_start(start, number);
+    doubles = model.doubles_seen;
+    release_return(line, start + return_offset);
+    model_write_cycle = model_offset >= 0 ? start + model_offset : -1;
+    model_write_offset = offset;
+    model_write_value = value;
+    transfer = '{write: 1'b1, addr: offset, wdata: value, size: 3'd2, rdata: 32'd0, error: 1'b0, abandoned: 1'b0,
+                 started: 0, finished: 0};
+    ahb_access(transfer);
+    taken = aligned_taken(number, start, $sformatf("aligned write to %h", offset));
+    if (transfer.error || transfer.abandoned)
+      tb_fail($sformatf("aligned write to %h answered ERROR", offset));
+    while (cycle < start + (return_offset > model_offset ? return_offset : model_offset) + 8)
+      @(negedge clk_core);
+    model_write_cycle = -1;
+    if (model.doubles_seen != doubles + 1)
+      tb_fail($sformatf("%0d double errors returned around an aligned write, expected 1", model.doubles_seen - doubles));
+  endtask
+
+  // Check the log's load at its absolute cycle. A double error returned in cycle r counts and loads the log at the
+  // edge that ends cycle r+3, and a read taken by the core end in cycle X returns the registers of cycle X, so it
+  // shows the error when r <= X-4 and not when r >= X-3. The reads are checked against the return's cycle rather than
+  // the counter, so that a log and a counter that are both late still fail.
+  task automatic absolute_load_check();
+    ahb_transfer_t transfer;
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    logic [31:0] earlier_value;
+    logic [31:0] later_value;
+    logic [31:0] expected;
+    logic [11:0] offset;
+    longint start;
+    longint taken;
+    longint returned;
+    longint doubles;
+    int number;
+    string name;
+    string what;
+
+    learn_access_lead();
+    for (int kind = 0; kind < 4; kind++) begin
+      for (int ahead = 2; ahead <= 5; ahead++) begin
+        case (kind)
+          0: begin offset = REG_ERROR_INFO; name = "ERROR_INFO"; what = "first double error"; end
+          1: begin offset = REG_ERROR_ADDRESS; name = "ERROR_ADDRESS"; what = "first double error"; end
+          2: begin offset = REG_ERROR_INFO; name = "ERROR_INFO"; what = "further double error (more)"; end
+          default: begin offset = REG_UNCORRECTABLE; name = "UNCORRECTABLE"; what = "double error"; end
+        endcase
+        if (kind == 2) begin
+          if (!model.log_valid || model.log_more) begin
+            reg_set(REG_ERROR_INFO, 32'h0, "ERROR_INFO");
+            lines = {double_error_line()};
+            requesters = {2'(ahead)};
+            present_lines(lines, requesters);
+          end
+        end else if (kind == 3) begin
+          reg_set(REG_UNCORRECTABLE, 32'h0, "UNCORRECTABLE");
+        end else begin
+          reg_set(ahead % 2 == 0 ? REG_ERROR_ADDRESS : REG_ERROR_INFO, random32(), "error log");
+        end
+        lines = {double_error_line()};
+        requesters = {2'((ahead + kind) % 4)};
+        hold_reads(lines, requesters);
+        earlier_value = model.register_value(offset);
+        doubles = model.doubles_seen;
+
+        aligned_start(start, number);
+        returned = start + access_lead - ahead;
+        release_return(lines[0], returned);
+        transfer = '{write: 1'b0, addr: offset, wdata: 32'd0, size: 3'd2, rdata: 32'd0, error: 1'b0, abandoned: 1'b0,
+                     started: 0, finished: 0};
+        ahb_access(transfer);
+        taken = aligned_taken(number, start, $sformatf("aligned read of %s", name));
+        while (cycle < returned + 8)
+          @(negedge clk_core);
+        dram_hold = 1'b0;
+        later_value = model.register_value(offset);
+        if (model.doubles_seen != doubles + 1 || return_cycle_of[lines[0]] != returned)
+          tb_fail($sformatf("absolute load check: double error not returned in cycle %0d", returned));
+        expected = taken - returned >= 4 ? later_value : earlier_value;
+        if (transfer.error || transfer.abandoned)
+          tb_fail($sformatf("aligned read of %s answered ERROR", name));
+        else if (transfer.rdata !== expected)
+          tb_fail($sformatf("%s returned in cycle %0d, read taken by the core end in cycle %0d: %s reads %h, expected %h (%s at the edge that ends cycle %0d)",
+                            what, returned, taken, name, transfer.rdata, expected,
+                            taken - returned >= 4 ? "loaded" : "not loaded until", returned + 3));
+        else
+          $display("  %s returned in cycle %0d, read taken in cycle %0d: %s %h", what, returned, taken, name,
+                   transfer.rdata);
+      end
+    end
+    log_expect("error log after the absolute load check");
+    reg_expect(REG_UNCORRECTABLE, "UNCORRECTABLE");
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
+    // The load at its absolute cycle, from the return
+    $display("[%0d] dir_errors: error log loaded at the edge that ends the third cycle after the return", cycle);
+    absolute_load_check();
+
+    // Double errors around the clearing cycle
+    $display("[%0d] dir_errors: clearing cycle of UNCORRECTABLE", cycle);
+    calibrate_clear(clear_offset);
+    $display("[%0d] dir_errors: a double error returned %0d cycles after the access is queued meets the clearing cycle",
+             cycle, clear_offset);
+    if (clear_offset != access_lead - 3)
+      tb_fail($sformatf("clearing cycle of UNCORRECTABLE met by a double error returned %0d cycles after the aligned start, expected %0d: the write is taken %0d cycles after the start and the error counts in the third cycle after its return",
+                        clear_offset, access_lead - 3, access_lead));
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
@@ -859,6 +1277,7 @@
     bit scrub_values[3] = '{1'b1, 1'b0, 1'b1};
 
     credit_mode = CREDIT_DEMAND;
+    log_expect("error log after reset");
     foreach (scrub_values[s]) begin
       reg_set(REG_CONTROL, {31'd0, scrub_values[s]}, "CONTROL");
       reg_expect(REG_CONTROL, "CONTROL");
@@ -897,11 +1316,12 @@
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
@@ -917,7 +1337,7 @@
     wait_cycles(3000);
     traffic_on = 1'b0;
     drain("dir_errors random");
-    check_counters("dir_errors random");
+    check_registers("dir_errors random");
 
     // Clear on write
     reg_set(REG_CORRECTED, 32'h1234_5678, "CORRECTED");
@@ -925,13 +1345,15 @@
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
 
@@ -943,6 +1365,7 @@
     reg_expect(REG_UNCORRECTABLE, "UNCORRECTABLE");
     reg_expect(REG_OVERFLOWS, "OVERFLOWS");
     reg_expect(REG_PROTOCOL, "PROTOCOL");
+    log_expect("error log after reset");
 
     $display("[%0d] ahb: CONTROL write and read back", cycle);
     reg_set(REG_CONTROL, 32'd0, "CONTROL");
@@ -1062,15 +1485,42 @@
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
@@ -1170,9 +1620,88 @@
     reg_expect(REG_ID, "ID after reset");
   endtask
 
+  // Assert the core reset in the clearing cycle of a log clear, with a double error counted in the same cycle. The
+  // log must read 0 after the reset whatever the clear and the event did at that edge, the waiting write must be
+  // answered with ERROR, and the first error after the reset must be logged and stay, so that no clear is replayed.
+  task automatic core_reset_in_clearing_cycle();
+    ahb_transfer_t transfer;
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    logic [31:0] probe;
+    logic [11:0] offset;
+    longint start;
+    longint clearing;
+    longint taken;
+    realtime assert_time;
+    realtime release_time;
+    real fraction;
+    int number;
+    int in_cycle;
+    string name;
+    string where;
+
+    learn_access_lead();
+    for (int i = 0; i < 8; i++) begin
+      in_cycle = i < 6 ? 0 : (i == 6 ? -1 : 1);
+      fraction = i < 6 ? 0.1 + 0.4 * (i / 2) : 0.5;
+      offset = i % 2 == 0 ? REG_ERROR_INFO : REG_ERROR_ADDRESS;
+      name = i % 2 == 0 ? "ERROR_INFO" : "ERROR_ADDRESS";
+      where = in_cycle == 0 ? "in the clearing cycle" :
+              (in_cycle < 0 ? "in the cycle before the clearing cycle" : "in the cycle after the clearing cycle");
+      lines = {double_error_line()};
+      requesters = {2'((i + 3) % 4)};
+      present_lines(lines, requesters);
+      expect_true(model.log_valid, "core reset in the clearing cycle: error log empty before the clear");
+      probe = double_error_line();
+      lines = {probe};
+      requesters = {2'(i % 4)};
+      hold_reads(lines, requesters);
+      transfer = '{write: 1'b1, addr: offset, wdata: random32(), size: 3'd2, rdata: 32'd0, error: 1'b0,
+                   abandoned: 1'b0, started: 0, finished: 0};
+      aligned_start(start, number);
+      clearing = start + access_lead;
+      release_return(probe, clearing - 3);
+      fork
+        ahb_access(transfer);
+        begin
+          wait (cycle >= clearing + in_cycle);
+          #(fraction * core_period_ns);
+          assert_time = $realtime;
+          core_reset_pulse(reset_length_ns);
+          release_time = $realtime;
+        end
+      join
+      dram_hold = 1'b0;
+      taken = aligned_taken(number, start, $sformatf("write to %s met by a core reset", name));
+      $display("[%0d] reset_core: write to %s taken in cycle %0d, double error returned in cycle %0d, core reset at %0.1f of cycle %0d",
+               cycle, name, taken, return_cycle_of[probe], fraction, clearing + in_cycle);
+      if (return_cycle_of[probe] != clearing - 3)
+        tb_fail($sformatf("core reset in the clearing cycle: double error returned in cycle %0d, expected %0d",
+                          return_cycle_of[probe], clearing - 3));
+      check_access_across_core_reset(transfer, assert_time, release_time, 32'd0);
+      if (!transfer.error)
+        tb_fail($sformatf("write to %s still waiting for the core domain at a core reset %s answered OKAY", name,
+                          where));
+      wait_cycles(4);
+      repeat (3) @(posedge clk_fab);
+      log_expect($sformatf("core reset %s of a write to %s, with a double error counted in it, clears the log", where,
+                           name));
+      reg_expect(REG_UNCORRECTABLE, "UNCORRECTABLE after the core reset");
+      lines = {double_error_line()};
+      requesters = {2'((i + 2) % 4)};
+      present_lines(lines, requesters);
+      log_expect("first double error after that core reset is logged with more 0");
+      wait_cycles(200);
+      log_expect("no clear replayed after that core reset: the error stays logged");
+    end
+    reg_set(REG_ERROR_INFO, 32'h0, "ERROR_INFO");
+  endtask
+
   task automatic test_reset_core();
     logic [31:0] addrs[$];
     logic [31:0] line;
+    longint doubles;
+    int waited;
 
     // Mid-traffic resets at the minimum length
     fork
@@ -1187,13 +1716,48 @@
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
+    $display("[%0d] reset_core: core reset in the clearing cycle of the error log", cycle);
+    core_reset_in_clearing_cycle();
+    drain("reset_core clearing cycle");
+    check_registers("reset_core clearing cycle");
+
     // A pending line with waiting snoops across a core reset, then a snoop to it
     $display("[%0d] reset_core: pending line across a core reset", cycle);
     credit_mode = CREDIT_NONE;
@@ -1241,11 +1805,163 @@
     reg_expect(REG_CONTROL, "CONTROL after fabric reset");
   endtask
 
+  // Sweep a fabric reset over a log clear, from before its address phase to after its answer. An abandoned write may
+  // or may not take effect, so the log must read either as it was or cleared, and a double error returned during the
+  // reset then shows as more or as the first error. A reset before the address phase must leave the log, and a write
+  // answered OKAY must have cleared it. Each reset time is met with the request toggle at both values, because a
+  // replayed access shows only when the reset leaves the toggle changed.
+  task automatic fab_reset_over_log_clear(int steps);
+    ahb_transfer_t transfer;
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    logic [31:0] probe;
+    logic [31:0] kept_info;
+    logic [31:0] kept_address;
+    logic [31:0] cleared_info;
+    logic [31:0] cleared_address;
+    logic [31:0] info;
+    logic [31:0] address;
+    logic [11:0] offset;
+    realtime assert_time;
+    realtime sampled;
+    longint assert_cycle;
+    bit error;
+    bit cleared;
+    bit before_address;
+    bit answered;
+    int kept_count;
+    int cleared_count;
+    int early_steps;
+    int late_steps;
+    string name;
+
+    string answer;
+    int step;
+
+    quiet_settings();
+    kept_count = 0;
+    cleared_count = 0;
+    early_steps = 0;
+    late_steps = 0;
+    for (int iteration = 0; iteration < 2 * steps; iteration++) begin
+      // Each reset time is met twice, once after an extra read, so that the request toggle stands at each value
+      step = iteration / 2;
+      offset = (step + iteration) % 2 == 0 ? REG_ERROR_ADDRESS : REG_ERROR_INFO;
+      name = (step + iteration) % 2 == 0 ? "ERROR_ADDRESS" : "ERROR_INFO";
+      if (iteration % 2 == 1)
+        reg_expect(REG_ID, "ID");
+      if (!model.log_valid || (iteration % 4 >= 2 && !model.log_more)) begin
+        lines = {double_error_line()};
+        requesters = {2'(step % 4)};
+        present_lines(lines, requesters);
+      end
+      expect_true(model.log_valid, "fabric reset over a log clear: error log empty before the clear");
+      probe = double_error_line();
+      lines = {probe};
+      requesters = {2'((step + 1) % 4)};
+      hold_reads(lines, requesters);
+      transfer = '{write: 1'b1, addr: offset, wdata: random32(), size: 3'd2, rdata: 32'd0, error: 1'b0,
+                   abandoned: 1'b0, started: 0, finished: 0};
+      fork
+        ahb_access(transfer);
+        begin
+          @(posedge clk_fab);
+          #(0.3 + step * 0.25 * fab_period_ns);
+          assert_time = $realtime;
+          assert_cycle = cycle;
+          release_return(probe, assert_cycle + 2 + step % 4);
+          fab_reset_pulse(reset_length_ns);
+        end
+      join
+      dram_hold = 1'b0;
+      while (cycle < assert_cycle + 12)
+        @(negedge clk_core);
+      sampled = transfer.started + fab_period_ns;
+      before_address = assert_time < sampled;
+      answered = !transfer.abandoned && !transfer.error;
+      if (!transfer.abandoned && transfer.error)
+        tb_fail($sformatf("write to %s answered ERROR with the core out of reset", name));
+      if (model.last_double_addr != probe || return_cycle_of[probe] != assert_cycle + 2 + step % 4)
+        tb_fail("fabric reset over a log clear: double error not returned in the fabric reset");
+
+      // The model saw no clear, so it holds the log as it was with the further error; the other outcome is the
+      // further error as the first
+      kept_info = model.register_value(REG_ERROR_INFO);
+      kept_address = model.register_value(REG_ERROR_ADDRESS);
+      cleared_info = {14'd0, model.last_double_requester, model.last_double_tag, 6'd0, 1'b0, 1'b1};
+      cleared_address = model.last_double_addr;
+      reg_read(REG_ERROR_INFO, info, error);
+      if (error)
+        tb_fail("ERROR_INFO read after a fabric reset answered ERROR");
+      reg_read(REG_ERROR_ADDRESS, address, error);
+      if (error)
+        tb_fail("ERROR_ADDRESS read after a fabric reset answered ERROR");
+      cleared = 1'b0;
+      if (info === kept_info && address === kept_address) begin
+        kept_count++;
+      end else if (info === cleared_info && address === cleared_address) begin
+        cleared = 1'b1;
+        cleared_count++;
+      end else begin
+        tb_fail($sformatf("write to %s crossing at a fabric reset: log reads %h (%s) at %h, neither as it was, %h (%s) at %h, nor cleared and loaded by the error in the reset, %h (%s) at %h",
+                          name, info, info_fields(info), address, kept_info, info_fields(kept_info), kept_address,
+                          cleared_info, info_fields(cleared_info), cleared_address));
+      end
+      if (before_address && cleared)
+        tb_fail($sformatf("fabric reset at %0.3f ns, before the address phase of the write to %s at %0.3f ns, cleared the log",
+                          assert_time, name, sampled));
+      if (answered && !cleared)
+        tb_fail($sformatf("write to %s answered OKAY at %0.3f ns, before the fabric reset at %0.3f ns, did not clear the log",
+                          name, transfer.finished, assert_time));
+      early_steps += before_address;
+      late_steps += answered;
+      if (answered)
+        answer = "answered OKAY";
+      else if (transfer.abandoned)
+        answer = "abandoned";
+      else
+        answer = "answered ERROR";
+      $display("[%0d] reset_fab: step %0d, fabric reset %0.3f ns after the address phase of a write to %s (%s): log %s",
+               cycle, step, assert_time - sampled, name, answer, cleared ? "cleared" : "kept as it was");
+      if (cleared) begin
+        model.clear_error_log();
+        model.log_valid = 1'b1;
+        model.log_addr = model.last_double_addr;
+        model.log_tag = model.last_double_tag;
+        model.log_requester = model.last_double_requester;
+      end
+      if (iteration % 4 == 3)
+        reg_expect(REG_UNCORRECTABLE, "UNCORRECTABLE after the fabric reset");
+
+      // No replay
+      lines = {double_error_line()};
+      requesters = {2'((step + 2) % 4)};
+      present_lines(lines, requesters);
+      log_expect("no clear replayed after the fabric reset: a further double error sets more");
+    end
+    $display("[%0d] reset_fab: log clears met by a fabric reset: %0d kept the log, %0d cleared it", cycle, kept_count,
+             cleared_count);
+    if (early_steps == 0 || late_steps == 0)
+      tb_fail($sformatf("fabric reset sweep over a log clear: %0d resets before the address phase, %0d after the answer",
+                        early_steps, late_steps));
+  endtask
+
   task automatic test_reset_fab();
     ahb_transfer_t transfer;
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
@@ -1257,7 +1973,7 @@
     end
     traffic_on = 1'b0;
     drain("reset_fab traffic");
-    check_counters("reset_fab traffic");
+    check_registers("reset_fab traffic");
 
     // A fabric reset in each cycle of an AHB access
     $display("[%0d] reset_fab: fabric reset across each cycle of an AHB access", cycle);
@@ -1292,6 +2008,10 @@
       reg_expect(REG_ID, "ID");
     end
 
+    // A log clear crossing when the fabric reset is asserted
+    $display("[%0d] reset_fab: fabric reset across each quarter cycle of a log clear", cycle);
+    fab_reset_over_log_clear(30);
+
     // Writes presented while the fabric is in reset are not taken
     $display("[%0d] reset_fab: writes presented during the fabric reset", cycle);
     reg_set(REG_CONTROL, 32'd1, "CONTROL");
@@ -1308,7 +2028,7 @@
     wait_quiet(1000, "reset_fab singles");
     single_percent = 0;
     fab_reset_between_accesses();
-    check_counters("reset_fab registers");
+    check_registers("reset_fab registers");
 
     // Traffic after the resets
     random_phase_settings(1'b0);
@@ -1353,7 +2073,7 @@
     traffic_on = 1'b0;
     background_stop = 1'b1;
     drain("reset_both traffic");
-    check_counters("reset_both traffic");
+    check_registers("reset_both traffic");
     reg_expect(REG_CONTROL, "CONTROL");
 
     // Both resets across each cycle of an AHB access
