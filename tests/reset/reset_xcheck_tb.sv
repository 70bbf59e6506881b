// Reset X bench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CorePeriod = 1.0;
  localparam real FabPeriod = 2.0;
  localparam real FabPhase = 0.37;
  localparam real Skew = 0.1;
  localparam int CoreResetCycles = 16;
  localparam int FabResetCycles = 8;
  localparam int Timeout = 200;
  localparam logic [31:0] IdValue = 32'h48445231;

  logic         clk_core = 0;
  logic         clk_fab = 0;
  logic         rst_core_n = 'x;
  logic         rst_fab_n = 'x;
  logic         rr_valid = 0;
  logic [7:0]   rr_tag = 'x;
  logic [31:0]  rr_addr = 'x;
  logic [511:0] rr_data = 'x;
  logic [63:0]  rr_meta = 'x;
  logic         sn_valid = 0;
  logic [31:0]  sn_addr = 'x;
  logic [7:0]   sn_id = 'x;
  wire          sn_ready;
  wire          sr_valid;
  wire  [7:0]   sr_id;
  wire          sr_waited;
  logic         sr_ready = 0;
  wire          rsp_valid;
  wire  [511:0] rsp_data;
  wire  [1:0]   rsp_requester;
  wire  [11:0]  rsp_txn;
  wire          rsp_dir_error;
  logic         rsp_ready = 0;
  wire          wr_valid;
  wire          wr_by_tag;
  wire  [7:0]   wr_tag;
  wire  [31:0]  wr_addr;
  wire  [511:0] wr_data;
  wire  [63:0]  wr_meta;
  logic         wc_credit = 0;
  logic         rq_valid = 0;
  logic [1:0]   rq_requester = 'x;
  logic [2:0]   rq_opcode = 'x;
  logic [11:0]  rq_txn = 'x;
  wire          rq_ready;
  wire          tg_valid;
  wire  [7:0]   tg_tag;
  wire          tg_done;
  wire  [7:0]   tg_done_tag;
  wire          tg_done_changed;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 'x;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  heron_dir dut (.*);

  // Clocks
  initial forever #(CorePeriod / 2) clk_core = !clk_core;
  initial begin
    #(FabPhase);
    forever #(FabPeriod / 2) clk_fab = !clk_fab;
  end

  bit core_armed = 0;
  bit fab_armed = 0;
  int x_count = 0;
  int failures = 0;
  string phase = "reset from X";

  // Report an unknown control output
  task automatic unknown(string name, logic value, string domain);
    x_count++;
    if (x_count <= 20) begin
      $display("xcheck: FAIL %s is %b at %0t ps (%s, %s)", name, value, $time, domain, phase);
    end
  endtask

  // Check core outputs between edges
  always @(negedge clk_core) begin
    if (core_armed) begin
      if ($isunknown(rq_ready)) unknown("rq_ready", rq_ready, "clk_core");
      if ($isunknown(sn_ready)) unknown("sn_ready", sn_ready, "clk_core");
      if ($isunknown(sr_valid)) unknown("sr_valid", sr_valid, "clk_core");
      if ($isunknown(rsp_valid)) unknown("rsp_valid", rsp_valid, "clk_core");
      if ($isunknown(wr_valid)) unknown("wr_valid", wr_valid, "clk_core");
      if ($isunknown(tg_valid)) unknown("tg_valid", tg_valid, "clk_core");
      if ($isunknown(tg_done)) unknown("tg_done", tg_done, "clk_core");
      if (sr_valid === 1'b1 && $isunknown(sr_waited)) unknown("sr_waited", sr_waited, "clk_core");
      if (rsp_valid === 1'b1 && $isunknown(rsp_dir_error)) unknown("rsp_dir_error", rsp_dir_error, "clk_core");
      if (wr_valid === 1'b1 && $isunknown(wr_by_tag)) unknown("wr_by_tag", wr_by_tag, "clk_core");
      if (tg_done === 1'b1 && $isunknown(tg_done_changed)) unknown("tg_done_changed", tg_done_changed, "clk_core");
    end
  end

  // Check fabric outputs between edges
  always @(negedge clk_fab) begin
    if (fab_armed) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", ahb_hreadyout, "clk_fab");
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", ahb_hresp, "clk_fab");
    end
  end

  // Record an unfinished step
  task automatic missing(string what);
    failures++;
    $display("xcheck: FAIL %s within %0d cycles (%s)", what, Timeout, phase);
  endtask

  // Read a core output by name
  function automatic logic core_output(string name);
    case (name)
      "rq_ready": return rq_ready;
      "tg_valid": return tg_valid;
      "rsp_valid": return rsp_valid;
      "sn_ready": return sn_ready;
      "sr_valid": return sr_valid;
      default: return 1'bx;
    endcase
  endfunction

  // Wait for a core output to be high
  task automatic wait_core(string name, string what, output bit seen);
    seen = 0;
    for (int n = 0; n < Timeout && !seen; n++) begin
      @(posedge clk_core);
      seen = core_output(name) === 1'b1;
    end
    if (!seen) begin
      missing(what);
    end
  endtask

  // Hold the resets for the minimum length
  task automatic hold_reset(bit core, bit fab);
    fork
      if (core) begin
        rst_core_n = 0;
        repeat (CoreResetCycles) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1;
      end
      if (fab) begin
        rst_fab_n = 0;
        repeat (FabResetCycles) @(posedge clk_fab);
        @(negedge clk_fab);
        rst_fab_n = 1;
      end
    join
  endtask

  // Read one register over AHB
  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic response);
    bit done = 0;
    @(posedge clk_fab);
    #(Skew);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    @(posedge clk_fab);
    #(Skew);
    ahb_hsel = 0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 'x;
    ahb_hsize = 'x;
    for (int n = 0; n < Timeout && !done; n++) begin
      @(posedge clk_fab);
      done = ahb_hreadyout === 1'b1;
    end
    data = ahb_hrdata;
    response = ahb_hresp;
    if (!done) begin
      missing("AHB read of the ID register");
    end
  endtask

  // Exercise every port once after a reset
  task automatic exercise();
    bit seen;
    logic [7:0] tag;
    logic [31:0] data;
    logic response;
    fork
      begin
        wait_core("rq_ready", "rq_ready high", seen);
        #(Skew);
        rq_valid = 1;
        rq_requester = 2'd1;
        rq_opcode = 3'd0;
        rq_txn = 12'h5a5;
        @(posedge clk_core);
        #(Skew);
        rq_valid = 0;
        rq_requester = 'x;
        rq_opcode = 'x;
        rq_txn = 'x;
        wait_core("tg_valid", "a tag grant", seen);
        tag = tg_tag;
        repeat (4) @(posedge clk_core);
        #(Skew);
        rr_valid = 1;
        rr_tag = tag;
        rr_addr = 32'h0001_2340;
        rr_data = {16{$urandom}};
        rr_meta = '0;
        @(posedge clk_core);
        #(Skew);
        rr_valid = 0;
        rr_tag = 'x;
        rr_addr = 'x;
        rr_data = 'x;
        rr_meta = 'x;
        wait_core("rsp_valid", "the response", seen);
        if (seen) begin
          $display("xcheck:   tag %0d granted and answered at %0t ps", tag, $time);
        end
      end
      begin
        wait_core("sn_ready", "sn_ready high", seen);
        #(Skew);
        sn_valid = 1;
        sn_addr = 32'h0004_5600;
        sn_id = 8'h21;
        @(posedge clk_core);
        #(Skew);
        sn_valid = 0;
        sn_addr = 'x;
        sn_id = 'x;
        wait_core("sr_valid", "the snoop response", seen);
        if (seen) begin
          $display("xcheck:   snoop answered at %0t ps", $time);
        end
      end
      begin
        repeat (4) @(posedge clk_fab);
        ahb_read(12'h000, data, response);
        if (data !== IdValue || response !== 1'b0) begin
          failures++;
          $display("xcheck: FAIL ID register read %h with response %b (%s)", data, response, phase);
        end else begin
          $display("xcheck:   ID register read at %0t ps", $time);
        end
      end
    join
    repeat (32) @(posedge clk_core);
  endtask

  // Open the mesh ports after a reset
  task automatic open_ports();
    #(Skew);
    rsp_ready = 1;
    sr_ready = 1;
  endtask

  initial begin
    $display("xcheck: holding both resets from X for %0d clk_core and %0d clk_fab cycles", CoreResetCycles, FabResetCycles);

    // Assert the resets after power-up, so that their falling edge reaches the synchronizers
    #(Skew);

    // Arm the checks once each reset has been held for its minimum length
    fork
      hold_reset(1, 1);
      begin
        repeat (CoreResetCycles) @(posedge clk_core);
        core_armed = 1;
      end
      begin
        repeat (FabResetCycles) @(posedge clk_fab);
        fab_armed = 1;
      end
    join
    open_ports();
    $display("xcheck: resets released at %0t ps, exercising the ports", $time);
    phase = "after reset from X";
    exercise();

    // Reset the core alone in mid-traffic
    $display("xcheck: core reset alone at %0t ps", $time);
    phase = "core reset alone";
    hold_reset(1, 0);
    phase = "after core reset";
    exercise();

    // Reset the fabric alone
    $display("xcheck: fabric reset alone at %0t ps", $time);
    phase = "fabric reset alone";
    hold_reset(0, 1);
    phase = "after fabric reset";
    exercise();

    // Reset both together
    $display("xcheck: both resets together at %0t ps", $time);
    phase = "both resets";
    rsp_ready = 0;
    sr_ready = 0;
    hold_reset(1, 1);
    open_ports();
    phase = "after both resets";
    exercise();

    if (x_count > 20) begin
      $display("xcheck: %0d more unknown outputs not shown", x_count - 20);
    end
    if (x_count == 0 && failures == 0) begin
      $display("xcheck: PASS");
    end else begin
      $error("xcheck: FAIL, %0d unknown control outputs, %0d steps not finished", x_count, failures);
    end
    $finish;
  end

endmodule
