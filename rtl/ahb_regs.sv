// Control and status registers

module ahb_regs (
  // Fabric domain
  input  logic        clk_fab,
  input  logic        rst_fab,          // fabric domain, synchronous
  input  logic        rst_fab_n,        // raw reset pin
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Core domain
  input  logic        clk_core,
  input  logic        rst_core,         // core domain, synchronous
  input  logic        rst_core_n,       // raw reset pin
  input  logic        scan_mode,

  // Control out
  output logic        scrub,

  // Status in
  input  logic [6:0]  cam_in_use,
  input  logic [6:0]  queue_words,
  input  logic [5:0]  credits,
  input  logic        bytag_pending,

  // Event pulses, one count per cycle high
  input  logic        corrected_event,
  input  logic        uncorrectable_event,
  input  logic        overflow_event,
  input  logic        protocol_event
);

  typedef enum logic [1:0] {
    BUS_IDLE  = 2'd0,
    BUS_ISSUE = 2'd1,
    BUS_WAIT  = 2'd2,
    BUS_ERROR = 2'd3
  } bus_state_t;

  bus_state_t  bus_state;
  logic [9:0]  request_offset;
  logic        request_write;
  logic        request_wdata;
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        acknowledge_sync;
  logic [31:0] read_data;

  // See the core reset in the fabric domain
  // The synchronizer asserts its output without a clock edge, so two registers alone take the assertion:
  // core_reset_seen, which every later decision reads, and ahb_hreadyout at the edge that would end a waiting access.
  // Whichever of the two takes it first, the access ends with ERROR or completes, and the bus is left free.
  // core_reset_seen is the second stage of a chain of its own, whose first stage feeds nothing else. The slave then
  // takes any assertion at a clk_fab edge, even in the cycle after a release, and leaves reset with the synchronizer.
  logic core_reset_first_n;
  logic core_reset_fab_n;
  logic core_reset_seen;
  logic core_in_reset;
  logic link_reset;

  reset_sync u_core_reset_fab (
    .clk      (clk_fab),
    .rst_n_in (rst_core_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_fab_n)
  );

  // Clear the first stage at once
  always_ff @(posedge clk_fab or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_reset_first_n <= 1'b0;
    end else begin
      core_reset_first_n <= 1'b1;
    end
  end

  // Take the pin directly in scan mode, as reset_sync does, so that the tester controls reset
  always_ff @(posedge clk_fab) begin
    core_reset_seen <= scan_mode ? !rst_core_n : !core_reset_first_n;
  end

  assign core_in_reset = core_reset_seen;
  assign link_reset    = rst_fab || core_in_reset;

  // Address phase
  logic accept;

  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;

  // Bus side of the transfer
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      bus_state     <= BUS_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          ahb_hresp <= 1'b0;
          if (!ahb_hreadyout) begin
            // End with ERROR an access whose completion met the core reset's assertion
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (accept) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= core_in_reset;
            bus_state     <= core_in_reset ? BUS_ERROR : BUS_ISSUE;
          end
        end
        BUS_ISSUE: begin
          if (core_in_reset) begin
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else begin
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (core_in_reset) begin
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR;
          end else if (acknowledge_sync == request_toggle) begin
            ahb_hrdata    <= read_data;
            ahb_hreadyout <= core_reset_fab_n;
            bus_state     <= BUS_IDLE;
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          bus_state     <= BUS_IDLE;
        end
      endcase
    end
  end

  // Fields of the held request
  // The core end may take them until it has seen the fabric reset, so no reset clears them. They load only in an
  // address phase and in the following cycle, while no request is crossing. Only CONTROL bit 0 keeps written data, so
  // only that bit crosses.
  always_ff @(posedge clk_fab) begin
    if (!rst_fab && bus_state == BUS_IDLE && accept) begin
      request_offset <= ahb_haddr[11:2];
      request_write  <= ahb_hwrite;
    end
    if (!rst_fab && bus_state == BUS_ISSUE) begin
      request_wdata <= ahb_hwdata[0];
    end
  end

  // Raise the request once the write data is held
  always_ff @(posedge clk_fab) begin
    if (link_reset) begin
      request_toggle <= 1'b0;
    end else if (bus_state == BUS_ISSUE) begin
      request_toggle <= !request_toggle;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk(clk_fab),
    .rst(link_reset),
    .d  (acknowledge_toggle),
    .q  (acknowledge_sync)
  );

  // Core side registers
  control_regs u_control (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .rst_fab_n          (rst_fab_n),
    .scan_mode          (scan_mode),
    .request_toggle     (request_toggle),
    .request_offset     (request_offset),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data),
    .scrub              (scrub),
    .cam_in_use         (cam_in_use),
    .queue_words        (queue_words),
    .credits            (credits),
    .bytag_pending      (bytag_pending),
    .corrected_event    (corrected_event),
    .uncorrectable_event(uncorrectable_event),
    .overflow_event     (overflow_event),
    .protocol_event     (protocol_event)
  );

endmodule
