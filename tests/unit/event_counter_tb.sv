// Unit bench of the saturating event counter: the top count, and a clear in an event's cycle at the top count
// Every event counter of the register block is this module, and UNCORRECTABLE counts the intake's uncorrectable event
// whether a real double error or an injected return raised it. The block's bench cannot reach the top count, which
// takes 2^32 events through the ports, and may not reach inside the block, so this bench presets the count by force.

module event_counter_tb;

  logic clk;
  logic rst;
  logic clear;
  logic event_in;
  logic [31:0] count;
  logic [31:0] preset_value;
  int checks;
  int failures;

  event_counter dut (
    .clk     (clk),
    .rst     (rst),
    .clear   (clear),
    .event_in(event_in),
    .count   (count)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Drive one cycle's inputs, then read the count after the edge
  task automatic cycle(bit clear_value, bit event_value, bit rst_value = 1'b0);
    @(negedge clk);
    rst = rst_value;
    clear = clear_value;
    event_in = event_value;
    @(posedge clk);
    #1;
    rst = 1'b0;
    clear = 1'b0;
    event_in = 1'b0;
  endtask

  task automatic expect_count(logic [31:0] expected, string rule);
    checks++;
    if (count !== expected) begin
      failures++;
      $error("counter: FAIL %s: count 0x%08h, expected 0x%08h", rule, count, expected);
    end else begin
      $display("counter: ok %s: count 0x%08h", rule, count);
    end
  endtask

  // Set the count between edges; the register keeps the value once released
  task automatic preset(logic [31:0] value);
    @(negedge clk);
    preset_value = value;
    force dut.count = preset_value;
    #1;
    release dut.count;
    #1;
    if (count !== value) begin
      failures++;
      $error("counter: FAIL preset: count 0x%08h, expected 0x%08h", count, value);
    end
  endtask

  initial begin
    checks = 0;
    failures = 0;
    rst = 1'b1;
    clear = 1'b0;
    event_in = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    expect_count(32'h0, "reset");

    cycle(1'b0, 1'b1);
    expect_count(32'h1, "one event counts one");

    preset(32'hFFFF_FFFE);
    cycle(1'b0, 1'b1);
    expect_count(32'hFFFF_FFFF, "event below the top count reaches it");
    cycle(1'b0, 1'b1);
    expect_count(32'hFFFF_FFFF, "event at the top count leaves it");
    cycle(1'b0, 1'b0);
    expect_count(32'hFFFF_FFFF, "no event keeps the top count");

    cycle(1'b1, 1'b1);
    expect_count(32'h1, "clear in an event's cycle at the top count leaves 1");

    preset(32'hFFFF_FFFF);
    cycle(1'b1, 1'b0);
    expect_count(32'h0, "clear without an event at the top count leaves 0");

    preset(32'hFFFF_FFFF);
    cycle(1'b0, 1'b1, 1'b1);
    expect_count(32'h0, "reset in an event's cycle at the top count leaves 0");

    cycle(1'b0, 1'b1);
    expect_count(32'h1, "counting goes on after the reset");

    if (failures == 0) begin
      $display("counter: PASS, %0d checks", checks);
    end else begin
      $display("counter: FAIL, %0d of %0d checks", failures, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10000;
    $error("counter: FAIL, the bench did not end");
    $finish;
  end

endmodule
