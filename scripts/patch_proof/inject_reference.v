// Error-injection patch reference

// Next state with the armed flop cut
module inject_next_reference (
  input        clk_core,
  input        scan_en,
  input        scan_in,
  input        scan_mode,
  input        rst_core_n,
  input        core_reset_second_n,
  input        fab_in_reset_n,
  input        request_sync_n,
  input        acknowledge_toggle_n,
  input        request_write_n,
  input  [9:0] request_offset_n,
  input        request_wdata_n,
  input        return2_valid_n,
  input        uncorrectable_event_next,
  output       uncorrectable_event_patched,
  input        read_data_next0,
  output       read_data_patched0,
  input        inject_armed_n_net,
  output       armed_next_net
);

  wire       armed;
  wire [9:0] request_offset;
  wire       request_write;
  wire       request_wdata;
  wire       return2_valid;
  wire       rst_core;
  wire       link_reset;
  wire       access;
  wire       write_inject;
  wire       read_flip;

  // Invert the crossed inputs
  assign armed          = !inject_armed_n_net;
  assign request_offset = ~request_offset_n;
  assign request_write  = !request_write_n;
  assign request_wdata  = !request_wdata_n;
  assign return2_valid  = !return2_valid_n;

  // Rebuild the resets
  // The core synchronizer's second stage and the registered fabric reset arrive as their QN, and scan mode takes the
  // core reset pin instead.
  assign rst_core   = !(scan_mode ? rst_core_n : !core_reset_second_n);
  assign link_reset = rst_core || !fab_in_reset_n;

  // Decode the write strobe
  assign access       = !link_reset && request_sync_n != acknowledge_toggle_n;
  assign write_inject = access && request_write && request_offset == 10'd9;

  // Select the armed next state
  assign armed_next_net = rst_core ? 1'b0 : write_inject ? request_wdata : return2_valid ? 1'b0 : armed;

  // Merge the inject term
  assign uncorrectable_event_patched = uncorrectable_event_next || (!rst_core && armed && return2_valid);

  // Patch read data bit 0
  // The patch flips the bit where the RTL ORs it. The two agree because the eco1 bit is 0 at offsets 0 and 9.
  assign read_flip          = access && (request_offset == 10'd0 || (request_offset == 10'd9 && armed));
  assign read_data_patched0 = read_data_next0 ^ read_flip;

endmodule

// Armed register with its scan multiplexer
module inject_reference (
  input        clk_core,
  input        scan_en,
  input        scan_in,
  input        scan_mode,
  input        rst_core_n,
  input        core_reset_second_n,
  input        fab_in_reset_n,
  input        request_sync_n,
  input        acknowledge_toggle_n,
  input        request_write_n,
  input  [9:0] request_offset_n,
  input        request_wdata_n,
  input        return2_valid_n,
  input        uncorrectable_event_next,
  output       uncorrectable_event_patched,
  input        read_data_next0,
  output       read_data_patched0
);

  reg  armed;
  wire armed_next;

  // Compute the next state
  inject_next_reference next_state (
    .clk_core                   (clk_core),
    .scan_en                    (scan_en),
    .scan_in                    (scan_in),
    .scan_mode                  (scan_mode),
    .rst_core_n                 (rst_core_n),
    .core_reset_second_n        (core_reset_second_n),
    .fab_in_reset_n             (fab_in_reset_n),
    .request_sync_n             (request_sync_n),
    .acknowledge_toggle_n       (acknowledge_toggle_n),
    .request_write_n            (request_write_n),
    .request_offset_n           (request_offset_n),
    .request_wdata_n            (request_wdata_n),
    .return2_valid_n            (return2_valid_n),
    .uncorrectable_event_next   (uncorrectable_event_next),
    .uncorrectable_event_patched(uncorrectable_event_patched),
    .read_data_next0            (read_data_next0),
    .read_data_patched0         (read_data_patched0),
    .inject_armed_n_net         (!armed),
    .armed_next_net             (armed_next)
  );

  // Register armed
  always @(posedge clk_core) begin
    armed <= scan_en ? scan_in : armed_next;
  end

endmodule
