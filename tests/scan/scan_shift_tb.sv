// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains::*;

  localparam int CoreChains = 16;
  localparam real HalfPeriod = 5.0;
  localparam int FillSteps = 64;
  localparam int SingleSteps = 48;
  localparam int MinimumCompared = 64;

  logic         clk_core = 0;
  logic         clk_fab = 0;
  logic         rst_core_n = 1;
  logic         rst_fab_n = 1;
  logic         rr_valid = 0;
  logic [7:0]   rr_tag = '0;
  logic [31:0]  rr_addr = '0;
  logic [511:0] rr_data = '0;
  logic [63:0]  rr_meta = '0;
  logic         sn_valid = 0;
  logic [31:0]  sn_addr = '0;
  logic [7:0]   sn_id = '0;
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
  logic [1:0]   rq_requester = '0;
  logic [2:0]   rq_opcode = '0;
  logic [11:0]  rq_txn = '0;
  wire          rq_ready;
  wire          tg_valid;
  wire  [7:0]   tg_tag;
  wire          tg_done;
  wire  [7:0]   tg_done_tag;
  wire          tg_done_changed;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_en = 1;
  logic         scan_mode = 1;
  logic [ChainCount-1:0] scan_in = '0;
  wire  [ChainCount-1:0] scan_out;

  heron_dir dut (.*);

  bit history [ChainCount][$];
  logic observed [ChainCount][$];
  int shifts [ChainCount];
  int checked [ChainCount];
  int wrong [ChainCount];
  int first_wrong [ChainCount];
  int failures = 0;

  // Tell whether a chain shifts on a step
  function automatic bit shifts_on(int chain, bit core, bit fab);
    return chain < CoreChains ? core : fab;
  endfunction

  // Shift one step on the chosen clocks
  task automatic step(bit core, bit fab);
    for (int chain = 0; chain < ChainCount; chain++) begin
      bit value = 1'($urandom);
      scan_in[chain] = value;
      if (shifts_on(chain, core, fab)) begin
        history[chain].push_back(value);
      end
    end
    #(HalfPeriod);
    clk_core = core;
    clk_fab = fab;
    #(HalfPeriod);
    clk_core = 0;
    clk_fab = 0;
    for (int chain = 0; chain < ChainCount; chain++) begin
      if (shifts_on(chain, core, fab)) begin
        shifts[chain]++;
        observed[chain].push_back(scan_out[chain]);
      end
      check(chain);
    end
  endtask

  // Compare a scan output with the bit shifted in a chain length earlier
  task automatic check(int chain);
    int source = shifts[chain] - ChainLength[chain];
    logic expected;
    if (source < 0) begin
      return;
    end
    expected = history[chain][source] ^ ChainInverts[chain];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      if (wrong[chain] == 0) begin
        first_wrong[chain] = shifts[chain];
      end
      wrong[chain]++;
    end
  endtask

  // Find the length and inversion that explain a chain's output
  function automatic string measure(int chain);
    int count = observed[chain].size();
    for (int length = 1; length <= count - MinimumCompared; length++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        bit fits = 1;
        for (int n = length; n <= count && fits; n++) begin
          if (observed[chain][n - 1] !== (history[chain][n - length] ^ inverts[0])) begin
            fits = 0;
          end
        end
        if (fits) begin
          return $sformatf("it shifts as a chain of %0d flops%s", length, inverts ? " inverting" : " not inverting");
        end
      end
    end
    return "no chain length explains its output (broken chain)";
  endfunction

  initial begin
    int longest = 0;
    for (int chain = 0; chain < ChainCount; chain++) begin
      longest = ChainLength[chain] > longest ? ChainLength[chain] : longest;
    end
    $display("scan: %0d chains, longest %0d flops, scan_mode=1 scan_en=1, 10 ns shift clock", ChainCount, longest);

    // Fill and flush every chain on both clocks
    $display("scan: shifting %0d steps on both clocks", longest + FillSteps);
    for (int n = 0; n < longest + FillSteps; n++) begin
      step(1, 1);
      if (n % 200 == 199) begin
        $display("scan:   step %0d", n + 1);
      end
    end

    // Shift each clock alone
    $display("scan: shifting %0d steps on clk_core alone, then %0d on clk_fab alone", SingleSteps, SingleSteps);
    repeat (SingleSteps) step(1, 0);
    repeat (SingleSteps) step(0, 1);
    repeat (SingleSteps) step(1, 1);

    // Report each chain
    for (int chain = 0; chain < ChainCount; chain++) begin
      if (wrong[chain] == 0 && checked[chain] > 0) begin
        $display("scan: chain %0d, %0d flops, %0d checks as expected", chain, ChainLength[chain], checked[chain]);
      end else begin
        failures++;
        $display("scan: chain %0d FAIL, %0d of %0d checks wrong from shift %0d on; %s",
                 chain, wrong[chain], checked[chain], first_wrong[chain], measure(chain));
      end
    end
    if (failures == 0) begin
      $display("scan: PASS");
    end else begin
      $error("scan: FAIL, %0d of %0d chains", failures, ChainCount);
    end
    $finish;
  end

endmodule
