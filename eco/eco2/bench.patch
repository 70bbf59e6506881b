diff -ruN a/model/heron_dir_ref.sv b/model/heron_dir_ref.sv
--- a/model/heron_dir_ref.sv	2026-12-24 17:20:21.746931360 +0000
+++ b/model/heron_dir_ref.sv	2026-12-24 17:20:26.150160496 +0000
@@ -39,7 +39,8 @@
   localparam logic [11:0] REG_PROTOCOL = 12'h018;
   localparam logic [11:0] REG_ERROR_ADDRESS = 12'h01c;
   localparam logic [11:0] REG_ERROR_INFO = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4844_5232;
+  localparam logic [11:0] REG_ERROR_INJECT = 12'h024;
+  localparam logic [31:0] ID_VALUE = 32'h4844_5233;
 
   typedef struct packed {
     logic [1:0] requester;
@@ -280,11 +281,20 @@
     logic [7:0] log_tag;
     logic [1:0] log_requester;
 
-    // The latest double error, logged or not
+    // The latest double error or injected event, logged or not
     logic [31:0] last_double_addr;
     logic [7:0] last_double_tag;
     logic [1:0] last_double_requester;
 
+    // Error injection
+    bit inject_armed;
+    longint injections_seen;
+
+    // The latest return
+    logic [31:0] last_return_addr;
+    logic [7:0] last_return_tag;
+    logic [1:0] last_return_requester;
+
     longint returns_seen;
     longint responses_seen;
     longint writes_seen;
@@ -310,6 +320,7 @@
       missed_answers = 0;
       singles_seen = 0;
       doubles_seen = 0;
+      injections_seen = 0;
       changed_seen = 0;
       grants_seen = 0;
       requests_accepted = 0;
@@ -368,6 +379,7 @@
       overflows = 0;
       protocol_errors = 0;
       clear_error_log();
+      inject_armed = 1'b0;
       scrub = 1'b1;
     endfunction
 
@@ -466,6 +478,7 @@
                                    logic [63:0] meta);
       request_t request;
       check_t check;
+      bit injected;
       int id;
       returns_seen++;
       if (!tags[tag].live || tags[tag].returned)
@@ -478,8 +491,18 @@
         singles_seen++;
         corrected = corrected < COUNTER_LIMIT ? corrected + 1 : corrected;
       end
-      if (check.double_error) begin
+      last_return_addr = addr;
+      last_return_tag = 8'(tag);
+      last_return_requester = request.requester;
+
+      // An injected return counts and logs as a double error once, and is otherwise handled as it came
+      injected = inject_armed;
+      inject_armed = 1'b0;
+      if (injected)
+        injections_seen++;
+      if (check.double_error)
         doubles_seen++;
+      if (check.double_error || injected) begin
         uncorrectable = uncorrectable < COUNTER_LIMIT ? uncorrectable + 1 : uncorrectable;
         log_double_error(addr, tag, request.requester);
       end
@@ -928,6 +951,7 @@
         REG_PROTOCOL: return 32'(protocol_errors);
         REG_ERROR_ADDRESS: return log_addr;
         REG_ERROR_INFO: return error_info_word();
+        REG_ERROR_INJECT: return {31'd0, inject_armed};
         default: return 32'd0;
       endcase
     endfunction
@@ -954,6 +978,7 @@
           protocol_uncertain = 0;
         end
         REG_ERROR_ADDRESS, REG_ERROR_INFO: clear_error_log();
+        REG_ERROR_INJECT: inject_armed = value[0];
         default: ;
       endcase
     endfunction
diff -ruN a/tb/heron_dir_tb.sv b/tb/heron_dir_tb.sv
--- a/tb/heron_dir_tb.sv	2026-12-24 17:20:21.746736525 +0000
+++ b/tb/heron_dir_tb.sv	2026-12-24 17:22:13.862652784 +0000
@@ -1239,6 +1239,7 @@
   task automatic check_registers(string what);
     check_counters(what);
     log_expect($sformatf("%s: error log holds the first double error since the last clear or core reset", what));
+    inject_expect($sformatf("%s: armed until the next return", what));
   endtask
 
   // Tests
@@ -1302,6 +1303,27 @@
       $finish;
     end
 
+  // Runs made of several tests
+  task automatic run_waiting_lines();
+    test_pick_order();
+    reset_between("pick_order");
+    test_wait_bound();
+    reset_between("wait_bound");
+    test_one_bank_order();
+  endtask
+
+  task automatic run_model_cases();
+    test_case_bytag_tag_not_regranted();
+    reset_between("case_bytag_tag_not_regranted");
+    test_case_entry_reuse_while_walking();
+    reset_between("case_entry_reuse_while_walking");
+    test_case_pending_and_draining_same_line();
+    reset_between("case_pending_and_draining_same_line");
+    test_case_same_line_read_order();
+    reset_between("case_same_line_read_order");
+    test_case_skid_lookup_after_overflow();
+  endtask
+
   // Run
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1361,24 +1383,14 @@
       "case_pending_and_draining_same_line": test_case_pending_and_draining_same_line();
       "case_same_line_read_order": test_case_same_line_read_order();
       "case_skid_lookup_after_overflow": test_case_skid_lookup_after_overflow();
-      "waiting_lines": begin
-        test_pick_order();
-        reset_between("pick_order");
-        test_wait_bound();
-        reset_between("wait_bound");
-        test_one_bank_order();
-      end
-      "model_cases": begin
-        test_case_bytag_tag_not_regranted();
-        reset_between("case_bytag_tag_not_regranted");
-        test_case_entry_reuse_while_walking();
-        reset_between("case_entry_reuse_while_walking");
-        test_case_pending_and_draining_same_line();
-        reset_between("case_pending_and_draining_same_line");
-        test_case_same_line_read_order();
-        reset_between("case_same_line_read_order");
-        test_case_skid_lookup_after_overflow();
+      "waiting_lines": run_waiting_lines();
+      "model_cases": run_model_cases();
+      "waiting_lines_and_model_cases": begin
+        run_waiting_lines();
+        reset_between("one_bank_order");
+        run_model_cases();
       end
+      "inject": test_inject();
       default: tb_fail($sformatf("unknown test %s", test_name));
     endcase
     drain("end of run");
@@ -1448,9 +1460,9 @@
     $display("summary: %0d cycles, %0d requests, %0d grants, %0d returns, %0d responses, %0d rewrites (%0d by tag)",
              cycle, model.requests_accepted, model.grants_seen, model.returns_seen, model.responses_seen,
              model.writes_seen, model.writes_by_tag);
-    $display("summary: %0d snoops, %0d missed, %0d waited, %0d single and %0d double errors, %0d changed lines",
+    $display("summary: %0d snoops, %0d missed, %0d waited, %0d single and %0d double errors, %0d injected, %0d changed lines",
              model.snoops_accepted, model.missed_answers, model.waited_answers, model.singles_seen,
-             model.doubles_seen, model.changed_seen);
+             model.doubles_seen, model.injections_seen, model.changed_seen);
     $display("summary: %0d core resets, fewest grants of one tag %0d, worst return to response %0d cycles",
              core_reset_count, least_grants, worst_latency_all);
     $display("summary: %0d responses with rsp_ready high since their return took other than 4 cycles", late_responses);
diff -ruN a/tb/heron_dir_tests.svh b/tb/heron_dir_tests.svh
--- a/tb/heron_dir_tests.svh	2026-12-24 17:20:21.746266896 +0000
+++ b/tb/heron_dir_tests.svh	2026-12-24 18:35:34.068511147 +0000
@@ -1353,7 +1353,7 @@
     logic [31:0] value;
     logic [31:0] addrs[$];
     bit error;
-    logic [11:0] unmapped[6] = '{12'h024, 12'h03c, 12'h040, 12'h100, 12'h800, 12'hffc};
+    logic [11:0] unmapped[6] = '{12'h028, 12'h03c, 12'h040, 12'h100, 12'h800, 12'hffc};
     ahb_transfer_t first;
     ahb_transfer_t second;
 
@@ -1382,6 +1382,22 @@
     reg_set(REG_STATUS, 32'hffff_ffff, "STATUS");
     reg_expect(REG_STATUS, "STATUS");
 
+    $display("[%0d] ahb: ERROR_INJECT write and read back", cycle);
+    reg_expect(REG_ERROR_INJECT, "ERROR_INJECT");
+    reg_set(REG_ERROR_INJECT, 32'hffff_ffff, "ERROR_INJECT");
+    reg_expect(REG_ERROR_INJECT, "ERROR_INJECT");
+    reg_set(REG_ERROR_INJECT, 32'hffff_fffe, "ERROR_INJECT");
+    reg_expect(REG_ERROR_INJECT, "ERROR_INJECT");
+    first = '{write: 1'b1, addr: 12'h027, wdata: 32'h0000_0001, size: 3'd0, rdata: 32'd0, error: 1'b0,
+              abandoned: 1'b0, started: 0, finished: 0};
+    ahb_access(first);
+    model.register_written(REG_ERROR_INJECT, first.wdata);
+    first = '{write: 1'b0, addr: 12'h026, wdata: 32'd0, size: 3'd1, rdata: 32'd0, error: 1'b0, abandoned: 1'b0,
+              started: 0, finished: 0};
+    ahb_access(first);
+    expect_true(!first.error && first.rdata == 32'd1, $sformatf("halfword read of ERROR_INJECT gave %h", first.rdata));
+    $display("  ERROR_INJECT left armed by a byte write, for the first return of the credit checks below");
+
     $display("[%0d] ahb: unmapped offsets", cycle);
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hdead_beef, error);
@@ -3329,3 +3345,773 @@
                 $sformatf("case_skid_lookup_after_overflow: D answered for the snoops of cycles %s, expected 0 1",
                           tag_list(answers_d)));
   endtask
+
+  // Error injection
+
+  task automatic inject_expect(string rule);
+    logic [31:0] value;
+    logic [31:0] expected;
+    bit error;
+    reg_read(REG_ERROR_INJECT, value, error);
+    expected = model.register_value(REG_ERROR_INJECT);
+    if (error)
+      tb_fail($sformatf("%s: ERROR_INJECT read answered ERROR", rule));
+    else if (value !== expected)
+      tb_fail($sformatf("%s: ERROR_INJECT reads %h, expected %h", rule, value, expected));
+    else
+      $display("  %s: ERROR_INJECT %h", rule, value);
+  endtask
+
+  // Write ERROR_INJECT with random upper bits, which must not be stored
+  task automatic inject_set(bit armed);
+    reg_set(REG_ERROR_INJECT, {31'(random32()), armed}, "ERROR_INJECT");
+  endtask
+
+  // Clear the counter and the log, so that the events of one case count from 0
+  task automatic inject_clear();
+    reg_set(REG_UNCORRECTABLE, random32(), "UNCORRECTABLE");
+    reg_set(REG_ERROR_INFO, random32(), "ERROR_INFO");
+  endtask
+
+  // Check the events since the last clear: the count, the first event's line in the log, and more when there were
+  // several. The model is held to the same rule first, so that a wrong model cannot pass a wrong block.
+  task automatic events_expect(int count, logic [31:0] first_line, string rule);
+    logic [31:0] value;
+    bit error;
+    if (model.uncorrectable != longint'(count))
+      tb_fail($sformatf("%s: the model counts %0d events, the rule %0d", rule, model.uncorrectable, count));
+    else if (count > 0 && (!model.log_valid || model.log_addr != first_line || model.log_more != (count > 1)))
+      tb_fail($sformatf("%s: the model logs %h with more %b, the rule %h with more %b", rule, model.log_addr,
+                        model.log_more, first_line, count > 1));
+    reg_read(REG_UNCORRECTABLE, value, error);
+    if (error)
+      tb_fail($sformatf("%s: UNCORRECTABLE read answered ERROR", rule));
+    else if (value !== 32'(count))
+      tb_fail($sformatf("%s: UNCORRECTABLE reads %0d, expected %0d", rule, value, count));
+    log_expect(rule);
+    inject_expect(rule);
+  endtask
+
+  // Read lines with the given opcodes and hold their returns in the DRAM
+  task automatic hold_lines(logic [31:0] lines[$], logic [1:0] requesters[$], logic [2:0] opcodes[$]);
+    int target;
+    target = return_pool.size() + lines.size();
+    dram_hold = 1'b1;
+    foreach (lines[i])
+      plan_read(lines[i], opcodes[i], requesters[i]);
+    wait_returns_held(target, 2000);
+  endtask
+
+  // Return held lines gap cycles apart, and wait until their events are counted
+  task automatic release_lines(logic [31:0] lines[$], int gap);
+    longint first;
+    first = cycle + 2;
+    foreach (lines[i])
+      release_return(lines[i], first + i * gap);
+    dram_hold = 1'b0;
+    wait_cycles(lines.size() * gap + 12);
+    foreach (lines[i])
+      if (return_cycle_of[lines[i]] != first + i * gap)
+        tb_fail($sformatf("line %h returned in cycle %0d, planned for %0d", lines[i], return_cycle_of[lines[i]],
+                          first + i * gap));
+  endtask
+
+  // Wait for the rewrite of a changed line and check the field that it writes back
+  task automatic rewrite_expect(logic [31:0] line, logic [10:0] field, string rule);
+    int waited;
+    waited = 0;
+    while (model.line_pending(line) && waited < 400) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    if (model.line_pending(line))
+      tb_fail($sformatf("%s: no rewrite of %h in %0d cycles", rule, line, waited));
+    else if (memory_meta[line][15:0] !== field_encode(field))
+      tb_fail($sformatf("%s: rewrite of %h writes field code %h, expected %h", rule, line, memory_meta[line][15:0],
+                        field_encode(field)));
+  endtask
+
+  // One armed return of each kind. Only UNCORRECTABLE and the log may see the injection: the response, the
+  // corrected count, the directory update and the rewrite are checked against the model as for any return.
+  task automatic inject_kinds();
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    logic [2:0] opcodes[$];
+    logic [31:0] line;
+    logic [63:0] meta;
+    logic [10:0] field;
+    logic [1:0] requester;
+    string name;
+
+    for (int kind = 0; kind < 4; kind++) begin
+      requester = 2'(kind + 1);
+      case (kind)
+        0: begin
+          name = "clean line read with RD_CUR";
+          line = clean_line();
+          opcodes = {RD_CUR};
+        end
+        1: begin
+          name = "INVALID line read with RD_OWN, which changes";
+          line = clean_line();
+          set_line(line, make_field(INVALID, 4'd0, 2'd0, 3'd0));
+          field = make_field(EXCLUSIVE, 4'b0001 << requester, requester, 3'd0);
+          opcodes = {RD_OWN};
+        end
+        2: begin
+          name = "SHARED line with a single error read with RD_SHARED";
+          line = clean_line();
+          set_line(line, make_field(SHARED, 4'b0001, 2'd0, 3'd0));
+          memory_meta[line][kind + 4] = ~memory_meta[line][kind + 4];
+          field = make_field(SHARED, 4'b0001 | (4'b0001 << requester), 2'd0, 3'd0);
+          opcodes = {RD_SHARED};
+        end
+        default: begin
+          name = "line with a real double error read with RD_OWN";
+          line = double_error_line();
+          opcodes = {RD_OWN};
+        end
+      endcase
+      $display("[%0d] inject: armed return of a %s", cycle, name);
+      meta = memory_meta[line];
+      lines = {line};
+      requesters = {requester};
+      inject_clear();
+      inject_set(1'b1);
+      inject_expect("write of 1 with other bits set arms, and the other bits read 0");
+      hold_lines(lines, requesters, opcodes);
+      release_lines(lines, 1);
+      events_expect(1, line, $sformatf("armed %s counts one and is logged", name));
+      if (kind == 1 || kind == 2) begin
+        rewrite_expect(line, field, $sformatf("armed %s", name));
+      end else begin
+        wait_cycles(20);
+        expect_true(!model.line_pending(line) && memory_meta[line] === meta,
+                    $sformatf("armed %s: line rewritten", name));
+      end
+      reg_expect(REG_CORRECTED, "CORRECTED");
+    end
+  endtask
+
+  // Returns close behind one arming: only the first is injected, and a real double error behind it counts on its own
+  task automatic inject_back_to_back();
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    int gap;
+    int count;
+    int doubles_at;
+    string rule;
+
+    for (int round = 0; round < 6; round++) begin
+      lines.delete();
+      requesters.delete();
+      count = round < 3 ? round + 2 : 2;
+      gap = round < 3 ? 1 : round - 1;
+      doubles_at = round == 1 ? 1 : (round == 2 ? 0 : -1);
+      for (int i = 0; i < count; i++) begin
+        lines.push_back(i == doubles_at ? double_error_line() : clean_line());
+        requesters.push_back(2'(round + i));
+      end
+      if (gap == 1)
+        rule = $sformatf("%0d returns in consecutive cycles after one arming", count);
+      else
+        rule = $sformatf("%0d returns %0d cycles apart after one arming", count, gap);
+      if (doubles_at == 0)
+        rule = {rule, ", the first with a real double error"};
+      else if (doubles_at > 0)
+        rule = {rule, ", the second with a real double error"};
+      $display("[%0d] inject: %s", cycle, rule);
+      inject_clear();
+      inject_set(1'b1);
+      hold_reads(lines, requesters);
+      release_lines(lines, gap);
+      events_expect(doubles_at > 0 ? 2 : 1, lines[0], $sformatf("%s: the first alone is injected", rule));
+    end
+  endtask
+
+  // A second write of 1 while armed, and an injected event while the log holds an earlier error
+  task automatic inject_rearm_and_more();
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    logic [31:0] first;
+
+    $display("[%0d] inject: second write of 1 while armed", cycle);
+    inject_clear();
+    inject_set(1'b1);
+    inject_set(1'b1);
+    inject_expect("second write of 1 while armed");
+    first = clean_line();
+    lines = {first};
+    requesters = {2'd2};
+    present_lines(lines, requesters);
+    events_expect(1, first, "first return after two writes of 1 is injected");
+    lines = {clean_line()};
+    requesters = {2'd3};
+    present_lines(lines, requesters);
+    events_expect(1, first, "second write of 1 while armed gives no second event");
+
+    $display("[%0d] inject: injected events with the log valid", cycle);
+    inject_clear();
+    first = double_error_line();
+    lines = {first};
+    requesters = {2'd1};
+    present_lines(lines, requesters);
+    events_expect(1, first, "real double error logged before the arming");
+    for (int i = 0; i < 2; i++) begin
+      inject_set(1'b1);
+      lines = {clean_line()};
+      requesters = {2'(i)};
+      present_lines(lines, requesters);
+      events_expect(2 + i, first, "injected event with the log valid sets more and leaves the fields");
+    end
+  endtask
+
+  // Write a register from the aligned phase with one held line released return_offset cycles after the start. The
+  // model takes the write ahead of the returns of cycle start + model_offset.
+  task automatic aligned_write_return(logic [11:0] offset, logic [31:0] value, logic [31:0] line, int return_offset,
+                                      int model_offset, output longint taken, output longint returned);
+    ahb_transfer_t transfer;
+    longint start;
+    int number;
+    aligned_start(start, number);
+    returned = start + return_offset;
+    release_return(line, returned);
+    model_write_cycle = start + model_offset;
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
+    dram_hold = 1'b0;
+    if (return_cycle_of[line] != returned)
+      tb_fail($sformatf("aligned write to %h: line %h returned in cycle %0d, planned for %0d", offset, line,
+                        return_cycle_of[line], returned));
+  endtask
+
+  // Check the injected event at its absolute cycle. A return in cycle r samples armed in cycle r+2, armed reads 0
+  // from cycle r+3, and the event counts and loads the log at the edge that ends cycle r+3. A read taken by the core
+  // end in cycle X returns the registers of cycle X, so it shows the event when r <= X-4 and armed at 0 when
+  // r <= X-3. The reads are checked against the return's cycle, so that an event and a log that are both late fail.
+  task automatic inject_load_check();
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
+    longint injections;
+    int number;
+    int shows;
+    string name;
+    string change;
+
+    learn_access_lead();
+    for (int kind = 0; kind < 4; kind++) begin
+      shows = 4;
+      change = "the event";
+      case (kind)
+        0: begin offset = REG_UNCORRECTABLE; name = "UNCORRECTABLE"; end
+        1: begin offset = REG_ERROR_INFO; name = "ERROR_INFO"; end
+        2: begin offset = REG_ERROR_ADDRESS; name = "ERROR_ADDRESS"; end
+        default: begin offset = REG_ERROR_INJECT; name = "ERROR_INJECT"; shows = 3; change = "armed at 0"; end
+      endcase
+      for (int ahead = 1; ahead <= 5; ahead++) begin
+        inject_clear();
+        inject_set(1'b1);
+        lines = {clean_line()};
+        requesters = {2'((ahead + kind) % 4)};
+        hold_reads(lines, requesters);
+        earlier_value = model.register_value(offset);
+        injections = model.injections_seen;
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
+        if (model.injections_seen != injections + 1 || return_cycle_of[lines[0]] != returned)
+          tb_fail($sformatf("injected event check: armed return not presented in cycle %0d", returned));
+        if (later_value == earlier_value)
+          tb_fail($sformatf("injected event check: the model leaves %s at %h", name, earlier_value));
+        expected = taken - returned >= shows ? later_value : earlier_value;
+        if (transfer.error || transfer.abandoned)
+          tb_fail($sformatf("aligned read of %s answered ERROR", name));
+        else if (transfer.rdata !== expected)
+          tb_fail($sformatf("armed return in cycle %0d, read taken by the core end in cycle %0d: %s reads %h, expected %h (%s from cycle %0d)",
+                            returned, taken, name, transfer.rdata, expected, change, returned + shows));
+        else
+          $display("  armed return in cycle %0d, read taken in cycle %0d: %s %h", returned, taken, name,
+                   transfer.rdata);
+      end
+    end
+  endtask
+
+  // Write ERROR_INJECT at the edge that ends a return's cycle 2, where the return samples armed, and a cycle either
+  // side of it. The write at that edge wins over the return's clear, so a write of 1 leaves armed for the next
+  // return and a write of 0 leaves it disarmed.
+  task automatic inject_edge_sweep();
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    logic [31:0] line;
+    logic [31:0] next_line;
+    longint taken;
+    longint returned;
+    bit first_injected;
+    bit armed_after;
+    string rule;
+    string first_result;
+    string next_result;
+
+    learn_access_lead();
+    for (int prior = 0; prior < 2; prior++) begin
+      for (int written = 0; written < 2; written++) begin
+        for (int delta = -1; delta <= 1; delta++) begin
+          inject_clear();
+          inject_set(prior[0]);
+          line = clean_line();
+          next_line = clean_line();
+          lines = {line, next_line};
+          requesters = {2'(delta + 1), 2'(written + 2 * prior)};
+          hold_reads(lines, requesters);
+
+          // The write is taken in cycle X = start + access_lead, and the return's cycle 2 is X + delta
+          aligned_write_return(REG_ERROR_INJECT, {31'(random32()), written[0]}, line, access_lead - 2 + delta,
+                               access_lead - 1, taken, returned);
+          first_injected = delta <= 0 ? prior[0] : written[0];
+          armed_after = delta <= 0 ? written[0] : 1'b0;
+          rule = $sformatf("armed %0d, write of %0d taken in cycle %0d, return in cycle %0d", prior, written, taken,
+                           returned);
+          $display("[%0d] inject: %s", cycle, rule);
+          if (returned + 2 - taken != delta)
+            tb_fail($sformatf("%s: cycle 2 of the return is %0d cycles from the write, planned %0d", rule,
+                              returned + 2 - taken, delta));
+          if (model.inject_armed != armed_after)
+            tb_fail($sformatf("%s: the model leaves armed at %0d, the rule at %0d", rule, model.inject_armed,
+                              armed_after));
+          first_result = first_injected ? "return injected" : "return not injected";
+          next_result = armed_after ? "next return injected" : "next return not injected";
+          events_expect(first_injected, line, {rule, ": ", first_result});
+          lines = {next_line};
+          release_lines(lines, 1);
+          events_expect(first_injected + armed_after, first_injected ? line : next_line, {rule, ": ", next_result});
+        end
+      end
+    end
+  endtask
+
+  // Clear UNCORRECTABLE or the log in the cycles around an injected event. An event in the clearing cycle leaves the
+  // counter at 1 and is logged as the first, with more at 0. A real double error before each clear makes sure that
+  // the counter and the log hold something.
+  task automatic inject_clear_sweep();
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    logic [31:0] line;
+    logic [11:0] offset;
+    longint taken;
+    longint returned;
+    bit counted;
+    string name;
+    string rule;
+
+    learn_access_lead();
+    for (int target = 0; target < 3; target++) begin
+      case (target)
+        0: begin offset = REG_UNCORRECTABLE; name = "UNCORRECTABLE"; end
+        1: begin offset = REG_ERROR_INFO; name = "ERROR_INFO"; end
+        default: begin offset = REG_ERROR_ADDRESS; name = "ERROR_ADDRESS"; end
+      endcase
+      for (int delta = -2; delta <= 2; delta++) begin
+        inject_clear();
+        lines = {double_error_line()};
+        requesters = {2'(delta + 2)};
+        present_lines(lines, requesters);
+        inject_set(1'b1);
+        line = clean_line();
+        lines = {line};
+        requesters = {2'(target + 1)};
+        hold_reads(lines, requesters);
+
+        // The clear is taken in cycle X = start + access_lead, and the event counts at the edge that ends X + delta
+        aligned_write_return(offset, random32(), line, access_lead - 3 + delta, access_lead - 3, taken, returned);
+        counted = returned + 3 >= taken;
+        rule = $sformatf("injected event at the edge that ends cycle %0d, clear of %s taken in cycle %0d",
+                         returned + 3, name, taken);
+        $display("[%0d] inject: %s", cycle, rule);
+        if (returned + 3 - taken != delta)
+          tb_fail($sformatf("%s: the event is %0d cycles from the clear, planned %0d", rule, returned + 3 - taken,
+                            delta));
+        if (target == 0 && model.uncorrectable != longint'(counted))
+          tb_fail($sformatf("%s: the model counts %0d, the rule %0d", rule, model.uncorrectable, counted));
+        if (target > 0 && (model.log_valid != counted || model.log_more || (counted && model.log_addr != line)))
+          tb_fail($sformatf("%s: the model logs valid %b more %b at %h, the rule valid %b more 0 at %h", rule,
+                            model.log_valid, model.log_more, model.log_addr, counted, line));
+        reg_expect(REG_UNCORRECTABLE, $sformatf("UNCORRECTABLE with an %s", rule));
+        log_expect(counted ? $sformatf("%s: the event is logged as the first", rule) :
+                             $sformatf("%s: the event is cleared", rule));
+        inject_expect(rule);
+      end
+    end
+  endtask
+
+  // Sweep a fabric reset over an arming write, from before its address phase to after its answer. The write may or
+  // may not take effect, and a reset before the address phase must leave it without effect. At each reset time a
+  // clean line is returned during the reset once, and once not at all. With the line, the outcome is no effect, the
+  // line injected, or armed left for the next line, never two of them, and a write answered OKAY must have injected
+  // the line. Without it, the outcome is no effect or armed, and a write answered OKAY must have armed. Each reset
+  // time is also met with the request toggle at both values, because a replayed access shows only when the reset
+  // leaves the toggle changed.
+  task automatic fab_reset_over_arming(int steps);
+    ahb_transfer_t transfer;
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    logic [31:0] probe;
+    logic [31:0] follow;
+    logic [31:0] armed;
+    logic [31:0] count;
+    logic [31:0] info;
+    logic [31:0] address;
+    logic [31:0] probe_info;
+    realtime assert_time;
+    realtime sampled;
+    longint assert_cycle;
+    longint probe_cycle;
+    bit error;
+    bit before_address;
+    bit answered;
+    bit with_probe;
+    int outcome;
+    int outcome_count[3];
+    int early_steps;
+    int late_steps;
+    int step;
+    string answer;
+    string outcome_names[3] = '{"no effect", "line in the reset injected", "left armed"};
+    string outcome_name;
+
+    outcome_count = '{0, 0, 0};
+    early_steps = 0;
+    late_steps = 0;
+    for (int iteration = 0; iteration < 2 * steps; iteration++) begin
+      step = iteration / 2;
+      with_probe = (step + iteration) % 2 == 0;
+      if (iteration % 2 == 1)
+        reg_expect(REG_ID, "ID");
+      if (model.uncorrectable != 0 || model.log_valid)
+        inject_clear();
+      expect_true(!model.inject_armed, "fabric reset over an arming write: armed before the write");
+      probe = clean_line();
+      if (with_probe) begin
+        lines = {probe};
+        requesters = {2'(step % 4)};
+        hold_reads(lines, requesters);
+      end
+      transfer = '{write: 1'b1, addr: REG_ERROR_INJECT, wdata: {31'(random32()), 1'b1}, size: 3'd2, rdata: 32'd0,
+                   error: 1'b0, abandoned: 1'b0, started: 0, finished: 0};
+      fork
+        ahb_access(transfer);
+        begin
+          @(posedge clk_fab);
+          #(0.3 + step * 0.25 * fab_period_ns);
+          assert_time = $realtime;
+          assert_cycle = cycle;
+          probe_cycle = assert_cycle + 2 + step % 4;
+          if (with_probe)
+            release_return(probe, probe_cycle);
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
+        tb_fail("arming write answered ERROR with the core out of reset");
+      if (with_probe && (model.last_return_addr != probe || return_cycle_of[probe] != probe_cycle))
+        tb_fail("fabric reset over an arming write: line not returned in the fabric reset");
+
+      // Read the outcome
+      reg_read(REG_ERROR_INJECT, armed, error);
+      if (error)
+        tb_fail("ERROR_INJECT read after a fabric reset answered ERROR");
+      reg_read(REG_UNCORRECTABLE, count, error);
+      if (error)
+        tb_fail("UNCORRECTABLE read after a fabric reset answered ERROR");
+      reg_read(REG_ERROR_INFO, info, error);
+      if (error)
+        tb_fail("ERROR_INFO read after a fabric reset answered ERROR");
+      reg_read(REG_ERROR_ADDRESS, address, error);
+      if (error)
+        tb_fail("ERROR_ADDRESS read after a fabric reset answered ERROR");
+      probe_info = {14'd0, model.last_return_requester, model.last_return_tag, 6'd0, 1'b0, 1'b1};
+      if (armed === 32'd0 && count === 32'd0 && info === 32'd0 && address === 32'd0)
+        outcome = 0;
+      else if (with_probe && armed === 32'd0 && count === 32'd1 && info === probe_info && address === probe)
+        outcome = 1;
+      else if (armed === 32'd1 && count === 32'd0 && info === 32'd0 && address === 32'd0)
+        outcome = 2;
+      else
+        outcome = -1;
+      if (outcome >= 0)
+        outcome_name = outcome_names[outcome];
+      else
+        outcome_name = "unexpected";
+      if (outcome < 0 && with_probe)
+        tb_fail($sformatf("arming write crossing at a fabric reset: ERROR_INJECT %h, UNCORRECTABLE %h, log %h (%s) at %h, neither unchanged, nor the line in the reset injected (log %h at %h), nor left armed",
+                          armed, count, info, info_fields(info), address, probe_info, probe));
+      else if (outcome < 0)
+        tb_fail($sformatf("arming write crossing at a fabric reset: ERROR_INJECT %h, UNCORRECTABLE %h, log %h (%s) at %h, neither unchanged nor left armed",
+                          armed, count, info, info_fields(info), address));
+      if (before_address && outcome != 0)
+        tb_fail($sformatf("fabric reset at %0.3f ns, before the address phase of the arming write at %0.3f ns: %s",
+                          assert_time, sampled, outcome_name));
+      if (answered && outcome != (with_probe ? 1 : 2))
+        tb_fail($sformatf("arming write answered OKAY at %0.3f ns, before the fabric reset at %0.3f ns: %s", transfer.finished,
+                          assert_time, outcome_name));
+      early_steps += before_address;
+      late_steps += answered;
+      if (answered)
+        answer = "answered OKAY";
+      else if (transfer.abandoned)
+        answer = "abandoned";
+      else
+        answer = "answered ERROR";
+      if (with_probe)
+        $display("[%0d] inject: step %0d, fabric reset %0.3f ns after the address phase of an arming write (%s), line in the reset: %s",
+                 cycle, step, assert_time - sampled, answer, outcome_name);
+      else
+        $display("[%0d] inject: step %0d, fabric reset %0.3f ns after the address phase of an arming write (%s), no line: %s",
+                 cycle, step, assert_time - sampled, answer, outcome_name);
+
+      // Give the model the outcome that was seen
+      if (outcome >= 0)
+        outcome_count[outcome]++;
+      if (outcome == 1 || outcome < 0) begin
+        model.uncorrectable = longint'(count);
+        model.log_valid = info[0];
+        model.log_more = info[1];
+        model.log_tag = info[15:8];
+        model.log_requester = info[17:16];
+        model.log_addr = address;
+      end
+      model.inject_armed = armed[0];
+
+      // No replay: an arming left over is taken by the next line, and there is never a second event
+      follow = clean_line();
+      lines = {follow};
+      requesters = {2'((step + 1) % 4)};
+      present_lines(lines, requesters);
+      if (outcome >= 0)
+        events_expect(outcome > 0 ? 1 : 0, outcome == 1 ? probe : follow,
+                      "no arming replayed after the fabric reset: one event at most");
+    end
+    $display("[%0d] inject: arming writes met by a fabric reset: %0d without effect, %0d injected the line in the reset, %0d left armed",
+             cycle, outcome_count[0], outcome_count[1], outcome_count[2]);
+    if (early_steps == 0 || late_steps == 0)
+      tb_fail($sformatf("fabric reset sweep over an arming write: %0d resets before the address phase, %0d after the answer",
+                        early_steps, late_steps));
+  endtask
+
+  // Both resets across an arming write. On even steps the fabric reset comes late enough for the write to be answered
+  // with ERROR first, on odd steps it abandons the write. Whatever the answer, the core reset leaves armed at 0 and
+  // nothing is replayed.
+  task automatic both_resets_over_arming(int steps);
+    ahb_transfer_t transfer;
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    int error_answers;
+    int abandoned_answers;
+    string answer;
+
+    error_answers = 0;
+    abandoned_answers = 0;
+    for (int step = 0; step < steps; step++) begin
+      transfer = '{write: 1'b1, addr: REG_ERROR_INJECT, wdata: {31'(random32()), 1'b1}, size: 3'd2, rdata: 32'd0,
+                   error: 1'b0, abandoned: 1'b0, started: 0, finished: 0};
+      fork
+        ahb_access(transfer);
+        begin
+          @(posedge clk_fab);
+          #(0.2 + step * 0.5 * fab_period_ns);
+          fork
+            core_reset_pulse(reset_length_ns + 5.0 * fab_period_ns);
+            begin
+              #((step % 2 == 0 ? 4.3 : 0.7) * fab_period_ns);
+              fab_reset_pulse(reset_length_ns);
+            end
+          join
+        end
+      join
+      if (transfer.abandoned)
+        answer = "abandoned";
+      else if (transfer.error)
+        answer = "answered ERROR";
+      else
+        answer = "answered OKAY";
+      error_answers += !transfer.abandoned && transfer.error;
+      abandoned_answers += transfer.abandoned;
+      $display("[%0d] inject: step %0d, both resets across an arming write, which was %s", cycle, step, answer);
+      wait_cycles(4);
+      repeat (3) @(posedge clk_fab);
+      inject_expect($sformatf("arming write %s across both resets leaves armed at 0", answer));
+      lines = {clean_line()};
+      requesters = {2'(step % 4)};
+      present_lines(lines, requesters);
+      events_expect(0, lines[0], "no event after an arming write across both resets");
+    end
+    if (error_answers == 0 || abandoned_answers == 0)
+      tb_fail($sformatf("both resets across an arming write: %0d writes answered with ERROR, %0d abandoned",
+                        error_answers, abandoned_answers));
+  endtask
+
+  // A core reset between the arming and the return cancels the arming. An arming write whose address phase falls in
+  // the core reset is answered with ERROR and has no effect, and one in the first cycle after it arms.
+  task automatic inject_core_reset();
+    ahb_transfer_t early;
+    ahb_transfer_t late;
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    realtime assert_time;
+    realtime release_time;
+    bit late_armed;
+    bit arming_error;
+    string answer;
+
+    for (int i = 0; i < 2; i++) begin
+      $display("[%0d] inject: core reset between an arming and the next return", cycle);
+      inject_set(1'b1);
+      inject_expect("armed before the core reset");
+      wait_cycles(random_range(2, 40));
+      core_reset_pulse(reset_length_ns);
+      wait_cycles(4);
+      repeat (3) @(posedge clk_fab);
+      inject_expect("core reset clears armed");
+      lines = {clean_line()};
+      requesters = {2'(i + 1)};
+      present_lines(lines, requesters);
+      events_expect(0, lines[0], "first return after a core reset that met an arming is not injected");
+    end
+
+    // The first round arms in the reset and reads after it, the second reads in the reset and arms after it
+    for (int round = 0; round < 2; round++) begin
+      if (round == 0)
+        $display("[%0d] inject: arming write in the core reset", cycle);
+      else
+        $display("[%0d] inject: arming write in the first cycle after the core reset", cycle);
+      early = '{write: round == 0, addr: REG_ERROR_INJECT, wdata: 32'hffff_ffff, size: 3'd2, rdata: 32'd0,
+                error: 1'b0, abandoned: 1'b0, started: 0, finished: 0};
+      late = early;
+      late.write = round == 1;
+      @(posedge clk_fab);
+      #(0.1);
+      assert_time = $realtime;
+      rst_core_n = 1'b0;
+      repeat (2) @(posedge clk_fab);
+      ahb_access(early);
+      while ($realtime < assert_time + reset_length_ns)
+        @(posedge clk_fab);
+      #(0.4);
+      rst_core_n = 1'b1;
+      release_time = $realtime;
+      ahb_access(late);
+      check_access_across_core_reset(early, assert_time, release_time, 32'd0);
+      check_access_across_core_reset(late, assert_time, release_time, 32'd0);
+      if (early.write && !early.error)
+        tb_fail("arming write taken in the core reset answered OKAY");
+      late_armed = late.write && !late.error && !late.abandoned;
+      arming_error = early.write ? early.error : late.error;
+      answer = arming_error ? "answered ERROR" : "answered OKAY";
+      $display("  arming write %s", answer);
+      if (late_armed) begin
+        model.register_written(REG_ERROR_INJECT, late.wdata);
+        inject_expect("arming write answered OKAY after the core reset arms");
+        lines = {clean_line()};
+        requesters = {2'(round + 2)};
+        present_lines(lines, requesters);
+        events_expect(1, lines[0], "armed return after the core reset is injected");
+      end else begin
+        inject_expect("arming write answered ERROR has no effect");
+        lines = {clean_line()};
+        requesters = {2'(round + 2)};
+        present_lines(lines, requesters);
+        events_expect(0, lines[0], "return after an arming write answered ERROR is not injected");
+      end
+    end
+  endtask
+
+  task automatic test_inject();
+    logic [31:0] lines[$];
+    logic [1:0] requesters[$];
+    logic [31:0] fillers[$];
+    logic [1:0] filler_requesters[$];
+    logic [31:0] value;
+    bit error;
+
+    quiet_settings();
+    $display("[%0d] inject: ID and ERROR_INJECT after reset", cycle);
+    reg_read(REG_ID, value, error);
+    expect_true(!error && value === 32'h4844_5233, $sformatf("ID reads %h, expected 48445233 (\"HDR3\")", value));
+    inject_expect("armed is 0 after reset");
+    inject_set(1'b0);
+    inject_expect("write of 0 leaves armed at 0");
+
+    // Keep 64 reads outstanding, so that the injected returns carry other tags than the lowest
+    for (int i = 0; i < 64; i++) begin
+      fillers.push_back(clean_line());
+      filler_requesters.push_back(2'(i % 4));
+    end
+    hold_reads(fillers, filler_requesters);
+
+    inject_kinds();
+    inject_back_to_back();
+    inject_rearm_and_more();
+
+    $display("[%0d] inject: event and armed at their absolute cycles", cycle);
+    inject_load_check();
+    $display("[%0d] inject: ERROR_INJECT written at the edge where a return samples armed", cycle);
+    inject_edge_sweep();
+    $display("[%0d] inject: UNCORRECTABLE and the log cleared around an injected event", cycle);
+    inject_clear_sweep();
+
+    $display("[%0d] inject: fabric reset alone between an arming and the next return", cycle);
+    inject_clear();
+    inject_set(1'b1);
+    fab_reset_between_accesses();
+    inject_expect("fabric reset alone keeps armed");
+    lines = {clean_line()};
+    requesters = {2'd3};
+    present_lines(lines, requesters);
+    events_expect(1, lines[0], "armed return after a fabric reset alone is injected");
+    $display("[%0d] inject: fabric reset across each quarter cycle of an arming write", cycle);
+    fab_reset_over_arming(30);
+
+    // Return the fillers before the core resets drop them
+    expect_true(!model.inject_armed, "inject: armed before the fillers return");
+    foreach (fillers[i])
+      release_return(fillers[i], cycle + 2 + i);
+    dram_hold = 1'b0;
+    wait_quiet(2000, "inject fillers");
+    inject_expect("fillers returned unarmed");
+
+    $display("[%0d] inject: core resets and arming", cycle);
+    inject_core_reset();
+    $display("[%0d] inject: both resets across an arming write", cycle);
+    both_resets_over_arming(10);
+  endtask
