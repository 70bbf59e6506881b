// Mesh response port

module mesh_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Launch decided in the buffer write stage
  input  logic         launch_valid,
  input  logic         launch_bypass,
  input  logic         launch_dir_error,
  input  logic [511:0] slice_data,
  output logic         launch_room,

  // Launched line, one cycle later
  input  logic [511:0] response_data,
  input  logic [1:0]   launch_requester,
  input  logic [11:0]  launch_txn,

  // Response to the mesh
  output logic         rsp_valid,
  output logic [511:0] rsp_data,
  output logic [1:0]   rsp_requester,
  output logic [11:0]  rsp_txn,
  output logic         rsp_dir_error,
  input  logic         rsp_ready
);

  localparam int Width = 527;

  // Register the launch
  logic arrive_valid;
  logic arrive_bypass;
  logic arrive_dir_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid     <= 1'b0;
      arrive_bypass    <= 1'b0;
      arrive_dir_error <= 1'b0;
    end else begin
      arrive_valid     <= launch_valid;
      arrive_bypass    <= launch_bypass;
      arrive_dir_error <= launch_dir_error;
    end
  end

  // Hold bypassed data per column
  logic [511:0] bypass_data;

  for (genvar k = 0; k < 8; k++) begin : g_bypass_slice
    logic        slice_clk;
    logic [63:0] slice_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (launch_bypass || rst),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (rst)
        slice_q <= '0;
      else
        slice_q <= slice_data[64*k +: 64];
    end

    assign bypass_data[64*k +: 64] = slice_q;
  end

  // Assemble the arriving response
  logic [Width-1:0] arrive_word;
  logic [511:0]     arrive_data;

  assign arrive_data = arrive_bypass ? bypass_data : response_data;
  assign arrive_word = {arrive_dir_error, launch_txn, launch_requester, arrive_data};

  // Fill a free skid slot
  logic [1:0]       skid_valid;
  logic             skid_older;
  logic [Width-1:0] skid_word [2];
  logic             skid_free;

  assign skid_free = skid_valid[0];

  for (genvar s = 0; s < 2; s++) begin : g_skid
    logic             skid_clk;
    logic [Width-1:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((arrive_valid && skid_free == s[0]) || rst),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      if (rst)
        word_q <= '0;
      else
        word_q <= arrive_word;
    end

    assign skid_word[s] = word_q;
  end

  // Load the output register on ready
  logic             output_load;
  logic             output_fill;
  logic             skid_take;
  logic             take_slot;
  logic             arrive_skid;
  logic [Width-1:0] output_word;
  logic [Width-1:0] output_next;

  assign output_load = !rsp_valid || rsp_ready;
  assign output_fill = skid_valid != 2'b00 || arrive_valid;
  assign skid_take   = output_load && skid_valid != 2'b00;
  assign take_slot   = skid_valid == 2'b11 ? skid_older : skid_valid[1];
  assign arrive_skid = arrive_valid && !(output_load && skid_valid == 2'b00);
  assign output_next = skid_valid != 2'b00 ? skid_word[take_slot] : arrive_word;

  always_ff @(posedge clk) begin
    if (rst)
      rsp_valid <= 1'b0;
    else if (output_load)
      rsp_valid <= output_fill;
  end

  // The mesh's ready reaches the output word only through its clock gates, which keeps its fanout small.
  for (genvar k = 0; k < 9; k++) begin : g_output_slice
    localparam int Low   = 64 * k;
    localparam int Count = k < 8 ? 64 : Width - 512;

    logic             slice_clk;
    logic [Count-1:0] slice_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((output_load && output_fill) || rst),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (rst)
        slice_q <= '0;
      else
        slice_q <= output_next[Low +: Count];
    end

    assign output_word[Low +: Count] = slice_q;
  end

  assign {rsp_dir_error, rsp_txn, rsp_requester, rsp_data} = output_word;

  // Track the skid slots
  logic [1:0] skid_set;
  logic [1:0] skid_clear;

  assign skid_set   = arrive_skid ? (2'b01 << skid_free) : 2'b00;
  assign skid_clear = skid_take ? (2'b01 << take_slot) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 2'b00;
      skid_older <= 1'b0;
    end else begin
      skid_valid <= skid_set | (skid_valid & ~skid_clear);
      if (arrive_skid)
        skid_older <= !skid_free;
    end
  end

  // Offer room for one more launch
  logic [1:0] occupancy;

  assign occupancy   = 2'(rsp_valid) + 2'(skid_valid[0]) + 2'(skid_valid[1]);
  assign launch_room = 3'(occupancy) + 3'(arrive_valid) <= 3'd2;

endmodule
