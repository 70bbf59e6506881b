// Line buffer

module line_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Read return data
  input  logic [511:0] rr_data,
  input  logic [47:0]  rr_meta_upper,
  input  logic         return_load,

  // Buffer write of a return
  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [7:0]   write_tag,
  input  logic [15:0]  write_code,
  input  logic         write_changed,

  // Rewrite read
  input  logic         rewrite_read,
  input  logic         rewrite_bank,
  input  logic [7:0]   rewrite_tag,
  output logic [511:0] rewrite_data,
  output logic [63:0]  rewrite_meta,

  // Response read of a waiting line
  input  logic         response_read,
  input  logic         response_bank,
  input  logic [7:0]   response_tag,
  output logic [511:0] response_data,

  // Slice write registers and slot state
  output logic [511:0] slice_data,
  output logic [511:0] slot_hold
);

  // Register the data at the west edge
  logic [511:0] west_data;
  logic [47:0]  west_meta_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_data       <= '0;
      west_meta_upper <= '0;
    end else begin
      west_data       <= rr_data;
      west_meta_upper <= rr_meta_upper;
    end
  end

  // Load the slice write registers
  logic [47:0] slice_meta_upper;
  logic [63:0] slice_meta;

  for (genvar k = 0; k < 8; k++) begin : g_write_slice
    logic        slice_clk;
    logic [63:0] slice_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (return_load || rst),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (rst)
        slice_q <= '0;
      else
        slice_q <= west_data[64*k +: 64];
    end

    assign slice_data[64*k +: 64] = slice_q;
  end

  logic meta_write_clk;

  clock_gate u_meta_write_gate (
    .clk         (clk),
    .enable      (return_load || rst),
    .test_enable (scan_en),
    .gated_clk   (meta_write_clk)
  );

  always_ff @(posedge meta_write_clk) begin
    if (rst)
      slice_meta_upper <= '0;
    else
      slice_meta_upper <= west_meta_upper;
  end

  assign slice_meta = {slice_meta_upper, write_code};

  // Steer one access to each bank
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [7:0]       bank_addr [2];
  logic [511:0]     bank_data [2];
  logic [63:0]      bank_meta [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank_control
    logic write_here;
    logic rewrite_here;
    logic response_here;

    assign write_here    = write_valid && write_bank == b[0];
    assign rewrite_here  = rewrite_read && rewrite_bank == b[0];
    assign response_here = response_read && response_bank == b[0];
    assign bank_ce[b]    = write_here || rewrite_here || response_here;
    assign bank_we[b]    = write_here;
    assign bank_addr[b]  = write_here ? write_tag : rewrite_here ? rewrite_tag : response_tag;
  end

  // Line data and metadata macros
  sram_256x64 u_data_b0_s0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (slice_data[63:0]),
    .rdata (bank_data[0][63:0])
  );

  sram_256x64 u_data_b0_s1 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (slice_data[127:64]),
    .rdata (bank_data[0][127:64])
  );

  sram_256x64 u_data_b0_s2 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (slice_data[191:128]),
    .rdata (bank_data[0][191:128])
  );

  sram_256x64 u_data_b0_s3 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (slice_data[255:192]),
    .rdata (bank_data[0][255:192])
  );

  sram_256x64 u_data_b0_s4 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (slice_data[319:256]),
    .rdata (bank_data[0][319:256])
  );

  sram_256x64 u_data_b0_s5 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (slice_data[383:320]),
    .rdata (bank_data[0][383:320])
  );

  sram_256x64 u_data_b0_s6 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (slice_data[447:384]),
    .rdata (bank_data[0][447:384])
  );

  sram_256x64 u_data_b0_s7 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (slice_data[511:448]),
    .rdata (bank_data[0][511:448])
  );

  sram_256x64 u_data_b1_s0 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (slice_data[63:0]),
    .rdata (bank_data[1][63:0])
  );

  sram_256x64 u_data_b1_s1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (slice_data[127:64]),
    .rdata (bank_data[1][127:64])
  );

  sram_256x64 u_data_b1_s2 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (slice_data[191:128]),
    .rdata (bank_data[1][191:128])
  );

  sram_256x64 u_data_b1_s3 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (slice_data[255:192]),
    .rdata (bank_data[1][255:192])
  );

  sram_256x64 u_data_b1_s4 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (slice_data[319:256]),
    .rdata (bank_data[1][319:256])
  );

  sram_256x64 u_data_b1_s5 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (slice_data[383:320]),
    .rdata (bank_data[1][383:320])
  );

  sram_256x64 u_data_b1_s6 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (slice_data[447:384]),
    .rdata (bank_data[1][447:384])
  );

  sram_256x64 u_data_b1_s7 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (slice_data[511:448]),
    .rdata (bank_data[1][511:448])
  );

  sram_256x64 u_meta_b0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (slice_meta),
    .rdata (bank_meta[0])
  );

  sram_256x64 u_meta_b1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (slice_meta),
    .rdata (bank_meta[1])
  );

  // Select the bank of each read
  logic response_bank_q;
  logic rewrite_read_q;
  logic rewrite_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_bank_q <= 1'b0;
      rewrite_read_q  <= 1'b0;
      rewrite_bank_q  <= 1'b0;
    end else begin
      response_bank_q <= response_bank;
      rewrite_read_q  <= rewrite_read;
      rewrite_bank_q  <= rewrite_bank;
    end
  end

  assign response_data = response_bank_q ? bank_data[1] : bank_data[0];

  // Load the slice read registers
  for (genvar k = 0; k < 8; k++) begin : g_read_slice
    logic        slice_clk;
    logic [63:0] slice_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rewrite_read_q || rst),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (rst)
        slice_q <= '0;
      else
        slice_q <= rewrite_bank_q ? bank_data[1][64*k +: 64] : bank_data[0][64*k +: 64];
    end

    assign rewrite_data[64*k +: 64] = slice_q;
  end

  logic meta_read_clk;

  clock_gate u_meta_read_gate (
    .clk         (clk),
    .enable      (rewrite_read_q || rst),
    .test_enable (scan_en),
    .gated_clk   (meta_read_clk)
  );

  always_ff @(posedge meta_read_clk) begin
    if (rst)
      rewrite_meta <= '0;
    else
      rewrite_meta <= rewrite_bank_q ? bank_meta[1] : bank_meta[0];
  end

  // Track slot state in groups of sixteen
  logic [511:0] hold_set;
  logic [511:0] hold_clear;

  assign hold_set   = {512{write_valid && write_changed}} & (512'd1 << {write_bank, write_tag});
  assign hold_clear = {512{rewrite_read}} & (512'd1 << {rewrite_bank, rewrite_tag});

  for (genvar g = 0; g < 32; g++) begin : g_hold_group
    logic        group_clk;
    logic        group_set;
    logic        group_clear;
    logic [15:0] hold_q;

    assign group_set   = write_valid && write_changed && {write_bank, write_tag[7:4]} == 5'(g);
    assign group_clear = rewrite_read && {rewrite_bank, rewrite_tag[7:4]} == 5'(g);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_set || group_clear || rst),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst)
        hold_q <= '0;
      else
        hold_q <= hold_set[16*g +: 16] | (hold_q & ~hold_clear[16*g +: 16]);
    end

    assign slot_hold[16*g +: 16] = hold_q;
  end

endmodule
