// Core-side control registers

module control_regs (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        rst_fab_n,
  input  logic        scan_mode,

  // Held request from the fabric side
  input  logic        request_toggle,
  input  logic [9:0]  request_offset,
  input  logic        request_write,
  input  logic        request_wdata,
  output logic        acknowledge_toggle,
  output logic [31:0] read_data,

  output logic        scrub,

  input  logic [6:0]  cam_in_use,
  input  logic [6:0]  queue_words,
  input  logic [5:0]  credits,
  input  logic        bytag_pending,

  input  logic        corrected_event,
  input  logic        uncorrectable_event,
  input  logic        overflow_event,
  input  logic        protocol_event
);

  localparam logic [31:0] IdValue = 32'h4844_5231;

  // See the fabric reset in the core domain
  // The synchronizer asserts its output without a clock edge, so its assertion is registered once before any core
  // register reads it: every register that reads fab_in_reset takes it at the same clk_core edge.
  logic fab_reset_core_n;
  logic fab_in_reset;
  logic link_reset;

  reset_sync u_fab_reset_core (
    .clk      (clk_core),
    .rst_n_in (rst_fab_n),
    .scan_mode(scan_mode),
    .rst_n_out(fab_reset_core_n)
  );

  always_ff @(posedge clk_core) begin
    fab_in_reset <= !fab_reset_core_n;
  end

  assign link_reset = rst_core || fab_in_reset;

  // Detect a new request
  logic request_sync;
  logic access;

  sync_2ff u_request_sync (
    .clk(clk_core),
    .rst(link_reset),
    .d  (request_toggle),
    .q  (request_sync)
  );

  // No request is taken while either reset is seen, so a request held from before a fabric reset is not taken again.
  assign access = !link_reset && request_sync != acknowledge_toggle;

  // Decode the word offset
  logic write_control;
  logic write_corrected;
  logic write_uncorrectable;
  logic write_overflows;
  logic write_protocol;

  assign write_control       = access && request_write && request_offset == 10'h001;
  assign write_corrected     = access && request_write && request_offset == 10'h003;
  assign write_uncorrectable = access && request_write && request_offset == 10'h004;
  assign write_overflows     = access && request_write && request_offset == 10'h005;
  assign write_protocol      = access && request_write && request_offset == 10'h006;

  // Control
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      scrub <= 1'b1;
    end else if (write_control) begin
      scrub <= request_wdata;
    end
  end

  // Event counters
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic [31:0] overflow_count;
  logic [31:0] protocol_count;

  event_counter u_corrected (
    .clk   (clk_core),
    .rst   (rst_core),
    .clear (write_corrected),
    .event_in(corrected_event),
    .count (corrected_count)
  );

  event_counter u_uncorrectable (
    .clk   (clk_core),
    .rst   (rst_core),
    .clear (write_uncorrectable),
    .event_in(uncorrectable_event),
    .count (uncorrectable_count)
  );

  event_counter u_overflows (
    .clk   (clk_core),
    .rst   (rst_core),
    .clear (write_overflows),
    .event_in(overflow_event),
    .count (overflow_count)
  );

  event_counter u_protocol (
    .clk   (clk_core),
    .rst   (rst_core),
    .clear (write_protocol),
    .event_in(protocol_event),
    .count (protocol_count)
  );

  // Read mux
  logic [31:0] status_word;
  logic [31:0] selected;

  assign status_word = {7'd0, bytag_pending, 2'd0, credits, 1'b0, queue_words, 1'b0, cam_in_use};

  always_comb begin
    case (request_offset)
      10'h000: selected = IdValue;
      10'h001: selected = {31'd0, scrub};
      10'h002: selected = status_word;
      10'h003: selected = corrected_count;
      10'h004: selected = uncorrectable_count;
      10'h005: selected = overflow_count;
      10'h006: selected = protocol_count;
      default: selected = '0;
    endcase
  end

  // Answer, and hold the read data until the next request
  // The fabric side may take the read data until it has seen the core reset, so no reset clears it.
  always_ff @(posedge clk_core) begin
    if (link_reset) begin
      acknowledge_toggle <= 1'b0;
    end else if (access) begin
      acknowledge_toggle <= request_sync;
    end
  end

  always_ff @(posedge clk_core) begin
    if (access) begin
      read_data <= selected;
    end
  end

endmodule
