// Error-log patch logic

// The functional ECO adds this logic to the routed database of each grade. Each input is an existing net of that
// database, and most are the QN outputs of named registers, so they arrive inverted. The read data of the control
// registers keeps its released multiplexer, and the new words are merged in after it.
module log_patch (
  input  logic        clk_core,

  // Core and fabric resets as the released logic sees them
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        core_reset_second_n,
  input  logic        fab_in_reset_n,

  // Intake return stages
  input  logic [1:0]  tag_table_requester_n,
  input  logic [31:0] return2_addr_n,
  input  logic [7:0]  return2_tag_n,
  input  logic        uncorrectable_event_n,

  // Held AHB request in the core domain
  input  logic        request_sync_n,
  input  logic        acknowledge_toggle_n,
  input  logic [9:0]  request_offset_n,
  input  logic        request_write_n,

  // Next state of the read data register, before and after the new words
  input  logic [31:0] read_data_next,
  output logic [31:0] read_data_patched
);

  // Rebuild the domain resets
  logic rst_core;
  logic link_reset;

  assign rst_core   = !(scan_mode ? rst_core_n : !core_reset_second_n);
  assign link_reset = rst_core || !fab_in_reset_n;

  // Decode the held request
  logic       access;
  logic [9:0] request_offset;
  logic       write_log;
  logic       read_id;
  logic       read_address;
  logic       read_info;

  assign access         = !link_reset && request_sync_n != acknowledge_toggle_n;
  assign request_offset = ~request_offset_n;
  assign write_log      = access && !request_write_n && (request_offset == 10'h007 || request_offset == 10'h008);
  assign read_id        = access && request_offset == 10'h000;
  assign read_address   = access && request_offset == 10'h007;
  assign read_info      = access && request_offset == 10'h008;

  // Complete the intake's return stage with the requester
  logic [1:0] return2_requester;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      return2_requester <= '0;
    end else begin
      return2_requester <= ~tag_table_requester_n;
    end
  end

  // Log the first uncorrectable error
  logic [31:0] error_address;
  logic [31:0] error_info;

  error_log u_error_log (
    .clk             (clk_core),
    .rst             (rst_core),
    .return_addr     (~return2_addr_n),
    .return_tag      (~return2_tag_n),
    .return_requester(return2_requester),
    .event_in        (!uncorrectable_event_n),
    .clear           (write_log),
    .error_address   (error_address),
    .error_info      (error_info)
  );

  // Merge the new words into the read data
  // The released multiplexer gives 0 at both new offsets, so the words are ORed in. The ID changes from 0x48445231 to
  // 0x48445232, so its two low bits are inverted when ID is read.
  assign read_data_patched = (read_data_next ^ {30'd0, {2{read_id}}})
                           | ({32{read_address}} & error_address)
                           | ({32{read_info}} & error_info);

endmodule
