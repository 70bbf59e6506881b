// Heron-DIR top

module heron_dir #(
  parameter int PENDING_ENTRIES = 56
) (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,

  input  logic         rr_valid,
  input  logic [7:0]   rr_tag,
  input  logic [31:0]  rr_addr,
  input  logic [511:0] rr_data,
  input  logic [63:0]  rr_meta,

  input  logic         sn_valid,
  input  logic [31:0]  sn_addr,
  input  logic [7:0]   sn_id,
  output logic         sn_ready,

  output logic         sr_valid,
  output logic [7:0]   sr_id,
  output logic         sr_waited,
  input  logic         sr_ready,

  output logic         rsp_valid,
  output logic [511:0] rsp_data,
  output logic [1:0]   rsp_requester,
  output logic [11:0]  rsp_txn,
  output logic         rsp_dir_error,
  input  logic         rsp_ready,

  output logic         wr_valid,
  output logic         wr_by_tag,
  output logic [7:0]   wr_tag,
  output logic [31:0]  wr_addr,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_meta,
  input  logic         wc_credit,

  input  logic         rq_valid,
  input  logic [1:0]   rq_requester,
  input  logic [2:0]   rq_opcode,
  input  logic [11:0]  rq_txn,
  output logic         rq_ready,

  output logic         tg_valid,
  output logic [7:0]   tg_tag,
  output logic         tg_done,
  output logic [7:0]   tg_done_tag,
  output logic         tg_done_changed,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int EntryBits = $clog2(PENDING_ENTRIES);

  // Synchronize the resets
  logic core_rst_n;
  logic fab_rst_n;
  logic rst_core;
  logic rst_fab;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_n_in  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_n_out (fab_rst_n)
  );

  assign rst_core = !core_rst_n;
  assign rst_fab  = !fab_rst_n;

  // Intake to directory check
  logic         check_valid;
  logic [15:0]  check_field;
  logic [1:0]   check_requester;
  logic [2:0]   check_opcode;
  logic         check_changed;
  logic         check_single;
  logic         check_double;
  logic [15:0]  check_code;
  logic         scrub;

  // Buffer write stage
  logic         return_load;
  logic         return_valid;
  logic         return_bank;
  logic [7:0]   return_tag;
  logic         overflow;

  // Pending-line interface
  logic                 alloc_valid;
  logic [31:0]          alloc_addr;
  logic [8:0]           alloc_slot;
  logic                 cam_has_free;
  logic                 rw_valid;
  logic [EntryBits-1:0] rw_entry;
  logic [31:0]          rw_addr;
  logic [8:0]           rw_slot;
  logic                 rw_take;
  logic                 grant_valid;
  logic [EntryBits-1:0] grant_entry;
  logic                 bytag_pending;

  // Line buffer access
  logic [511:0] slot_hold;
  logic [511:0] slice_data;
  logic         rewrite_read;
  logic         rewrite_bank;
  logic [7:0]   rewrite_tag;
  logic [511:0] rewrite_data;
  logic [63:0]  rewrite_meta;
  logic         response_read;
  logic         response_bank;
  logic [7:0]   response_tag;
  logic [511:0] response_data;
  logic         bytag_release;
  logic [7:0]   bytag_release_tag;

  // Response launch
  logic         launch_room;
  logic         launch_valid;
  logic         launch_bypass;
  logic         launch_dir_error;
  logic [1:0]   launch_requester;
  logic [11:0]  launch_txn;

  // Status
  logic [6:0]   cam_in_use;
  logic [6:0]   queue_words;
  logic [5:0]   credits;
  logic         corrected_event;
  logic         uncorrectable_event;
  logic         overflow_event;
  logic         protocol_event;

  intake u_intake (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .rr_valid            (rr_valid),
    .rr_tag              (rr_tag),
    .rr_addr             (rr_addr),
    .rr_field            (rr_meta[15:0]),
    .rq_valid            (rq_valid),
    .rq_requester        (rq_requester),
    .rq_opcode           (rq_opcode),
    .rq_txn              (rq_txn),
    .rq_ready            (rq_ready),
    .tg_valid            (tg_valid),
    .tg_tag              (tg_tag),
    .tg_done             (tg_done),
    .tg_done_tag         (tg_done_tag),
    .tg_done_changed     (tg_done_changed),
    .check_valid         (check_valid),
    .check_field         (check_field),
    .check_requester     (check_requester),
    .check_opcode        (check_opcode),
    .check_changed       (check_changed),
    .check_single        (check_single),
    .check_double        (check_double),
    .return_load         (return_load),
    .return_valid        (return_valid),
    .return_bank         (return_bank),
    .return_tag          (return_tag),
    .alloc_valid         (alloc_valid),
    .alloc_addr          (alloc_addr),
    .alloc_slot          (alloc_slot),
    .cam_has_free        (cam_has_free),
    .overflow            (overflow),
    .slot_hold           (slot_hold),
    .rewrite_read        (rewrite_read),
    .rewrite_bank        (rewrite_bank),
    .bytag_release       (bytag_release),
    .bytag_release_tag   (bytag_release_tag),
    .launch_room         (launch_room),
    .launch_valid        (launch_valid),
    .launch_bypass       (launch_bypass),
    .launch_dir_error    (launch_dir_error),
    .response_read       (response_read),
    .response_bank       (response_bank),
    .response_tag        (response_tag),
    .launch_requester    (launch_requester),
    .launch_txn          (launch_txn),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .overflow_event      (overflow_event)
  );

  dir_check u_dir_check (
    .clk          (clk_core),
    .rst          (rst_core),
    .scrub        (scrub),
    .valid        (check_valid),
    .field        (check_field),
    .requester    (check_requester),
    .opcode       (check_opcode),
    .changed      (check_changed),
    .single_error (check_single),
    .double_error (check_double),
    .code         (check_code)
  );

  line_buffer u_line_buffer (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .rr_data       (rr_data),
    .rr_meta_upper (rr_meta[63:16]),
    .return_load   (return_load),
    .write_valid   (return_valid),
    .write_bank    (return_bank),
    .write_tag     (return_tag),
    .write_code    (check_code),
    .write_changed (check_changed),
    .rewrite_read  (rewrite_read),
    .rewrite_bank  (rewrite_bank),
    .rewrite_tag   (rewrite_tag),
    .rewrite_data  (rewrite_data),
    .rewrite_meta  (rewrite_meta),
    .response_read (response_read),
    .response_bank (response_bank),
    .response_tag  (response_tag),
    .response_data (response_data),
    .slice_data    (slice_data),
    .slot_hold     (slot_hold)
  );

  mesh_port u_mesh_port (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .launch_valid     (launch_valid),
    .launch_bypass    (launch_bypass),
    .launch_dir_error (launch_dir_error),
    .slice_data       (slice_data),
    .launch_room      (launch_room),
    .response_data    (response_data),
    .launch_requester (launch_requester),
    .launch_txn       (launch_txn),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_requester    (rsp_requester),
    .rsp_txn          (rsp_txn),
    .rsp_dir_error    (rsp_dir_error),
    .rsp_ready        (rsp_ready)
  );

  write_port #(
    .ENTRY_BITS (EntryBits)
  ) u_write_port (
    .clk               (clk_core),
    .rst               (rst_core),
    .wc_credit         (wc_credit),
    .rw_valid          (rw_valid),
    .rw_entry          (rw_entry),
    .rw_addr           (rw_addr),
    .rw_slot           (rw_slot),
    .rw_take           (rw_take),
    .overflow          (overflow),
    .overflow_slot     ({return_bank, return_tag}),
    .write_valid       (return_valid),
    .write_bank        (return_bank),
    .rewrite_read      (rewrite_read),
    .rewrite_bank      (rewrite_bank),
    .rewrite_tag       (rewrite_tag),
    .rewrite_data      (rewrite_data),
    .rewrite_meta      (rewrite_meta),
    .wr_valid          (wr_valid),
    .wr_by_tag         (wr_by_tag),
    .wr_tag            (wr_tag),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .wr_meta           (wr_meta),
    .grant_valid       (grant_valid),
    .grant_entry       (grant_entry),
    .bytag_release     (bytag_release),
    .bytag_release_tag (bytag_release_tag),
    .bytag_pending     (bytag_pending),
    .credits           (credits),
    .protocol_event    (protocol_event)
  );

  snoop_queue #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_snoop_queue (
    .clk           (clk_core),
    .rst           (rst_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .sn_valid      (sn_valid),
    .sn_addr       (sn_addr),
    .sn_id         (sn_id),
    .sn_ready      (sn_ready),
    .sr_valid      (sr_valid),
    .sr_id         (sr_id),
    .sr_waited     (sr_waited),
    .sr_ready      (sr_ready),
    .alloc_valid   (alloc_valid),
    .alloc_addr    (alloc_addr),
    .alloc_slot    (alloc_slot),
    .cam_has_free  (cam_has_free),
    .rw_valid      (rw_valid),
    .rw_entry      (rw_entry),
    .rw_addr       (rw_addr),
    .rw_slot       (rw_slot),
    .rw_take       (rw_take),
    .grant_valid   (grant_valid),
    .grant_entry   (grant_entry),
    .bytag_pending (bytag_pending),
    .cam_in_use    (cam_in_use),
    .queue_words   (queue_words)
  );

  ahb_regs u_ahb_regs (
    .clk_fab             (clk_fab),
    .rst_fab             (rst_fab),
    .rst_fab_n           (rst_fab_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .rst_core_n          (rst_core_n),
    .scan_mode           (scan_mode),
    .scrub               (scrub),
    .cam_in_use          (cam_in_use),
    .queue_words         (queue_words),
    .credits             (credits),
    .bytag_pending       (bytag_pending),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .overflow_event      (overflow_event),
    .protocol_event      (protocol_event)
  );

  // The flow stitches the scan chains after placement.
  assign scan_out = '0;

endmodule
