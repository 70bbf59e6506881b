// Snoop queue

module snoop_queue #(
  parameter int PENDING_ENTRIES = 56,
  localparam int EntryBits = $clog2(PENDING_ENTRIES)
) (
  input  logic                 clk,
  input  logic                 rst,            // core domain, synchronous
  input  logic                 rst_core_n,     // raw reset pin, forces sn_ready low
  input  logic                 scan_en,

  // Snoop in
  input  logic                 sn_valid,
  input  logic [31:0]          sn_addr,
  input  logic [7:0]           sn_id,
  output logic                 sn_ready,

  // Snoop response
  output logic                 sr_valid,
  output logic [7:0]           sr_id,
  output logic                 sr_waited,
  input  logic                 sr_ready,

  // Allocation of changed lines
  input  logic                 alloc_valid,
  input  logic [31:0]          alloc_addr,
  input  logic [8:0]           alloc_slot,
  output logic                 cam_has_free,

  // Rewrite order
  output logic                 rw_valid,
  output logic [EntryBits-1:0] rw_entry,
  output logic [31:0]          rw_addr,
  output logic [8:0]           rw_slot,
  input  logic                 rw_take,

  // Write grant
  input  logic                 grant_valid,
  input  logic [EntryBits-1:0] grant_entry,

  // Overflow state
  input  logic                 bytag_pending,

  // Status
  output logic [6:0]           cam_in_use,
  output logic [6:0]           queue_words
);

  localparam int N = PENDING_ENTRIES;
  localparam int PoolWords = 128 - N;

  typedef struct packed {
    logic        valid;
    logic [31:0] addr;
    logic [7:0]  id;
  } snoop_t;

  typedef enum logic [1:0] {
    WALK_IDLE   = 2'd0,
    WALK_READ   = 2'd1,
    WALK_FINISH = 2'd2
  } walk_state_t;

  logic         sn_ready_q;
  logic         transfer;
  snoop_t       incoming;

  snoop_t       lookup_q;
  snoop_t       skid_q;
  logic         lookup_fire;

  logic         append_valid_q;
  logic [7:0]   append_id_q;
  logic [N-1:0] append_hit_q;
  logic         append_hit_any;
  logic         append_go;
  logic         miss_go;
  logic         handoff_go;
  logic         append_free;

  logic [N-1:0] lookup_hit;
  logic         append_pending;
  logic [6:0]   append_tail;

  logic         walk_ready;
  logic [N-1:0] walk_select;
  logic         walk_nonempty;
  logic [6:0]   walk_head;
  logic [6:0]   walk_tail;
  logic         walk_release;
  logic         drain_waiting;
  logic         few_free;

  walk_state_t  walk_state;
  logic [6:0]   walk_pointer;
  logic [6:0]   walk_last;
  logic         walk_more;
  logic         read_pending;
  logic [6:0]   read_word;
  logic [63:0]  list_rdata;
  logic         list_ce;
  logic         list_we;
  logic [6:0]   list_addr;
  logic [63:0]  list_wdata;

  logic [127:0] pool_map;
  logic         spare_valid;
  logic [6:0]   spare_word;
  logic [6:0]   pool_count;

  logic [7:0]   answer_id_q [2];
  logic [1:0]   answer_count;

  assign incoming.valid = 1'b1;
  assign incoming.addr  = sn_addr;
  assign incoming.id    = sn_id;

  assign transfer = sn_valid && sn_ready_q;

  // Pending-line CAM
  pending_cam #(
    .PENDING_ENTRIES(PENDING_ENTRIES)
  ) u_cam (
    .clk            (clk),
    .rst            (rst),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_addr     (alloc_addr),
    .alloc_slot     (alloc_slot),
    .cam_has_free   (cam_has_free),
    .rw_valid       (rw_valid),
    .rw_entry       (rw_entry),
    .rw_addr        (rw_addr),
    .rw_slot        (rw_slot),
    .rw_take        (rw_take),
    .grant_valid    (grant_valid),
    .grant_entry    (grant_entry),
    .lookup_addr    (lookup_q.addr),
    .lookup_hit     (lookup_hit),
    .append_select  (append_hit_q),
    .append_pending (append_pending),
    .append_tail    (append_tail),
    .append_write   (append_go),
    .append_word    (spare_word),
    .walk_ready     (walk_ready),
    .walk_select    (walk_select),
    .walk_nonempty  (walk_nonempty),
    .walk_head      (walk_head),
    .walk_tail      (walk_tail),
    .walk_release   (walk_release),
    .drain_waiting  (drain_waiting),
    .in_use         (cam_in_use),
    .few_free       (few_free)
  );

  // Decode the walker's read
  logic       arrival;
  logic [7:0] arrival_id;
  logic [6:0] arrival_next;
  logic [6:0] next_word;
  logic       more_now;
  logic       read_issue;

  assign arrival      = read_pending;
  assign arrival_id   = list_rdata[7:0];
  assign arrival_next = list_rdata[14:8];
  assign next_word    = arrival ? arrival_next : walk_pointer;
  assign more_now     = arrival ? arrival_next != walk_last : walk_more;

  // Keep the answer buffer and the read in flight within two words
  assign read_issue = walk_state == WALK_READ && more_now && 2'(answer_count + 2'(arrival)) <= 2'd1;

  // Finish an entry, taking over a snoop that hit it before its grant
  logic at_end;
  logic handoff;

  assign at_end       = walk_state == WALK_FINISH || (walk_state == WALK_IDLE && walk_ready && !walk_nonempty);
  assign handoff      = append_valid_q && |(append_hit_q & walk_select);
  assign handoff_go   = at_end && handoff && answer_count <= 2'd1;
  assign walk_release = at_end && (!handoff || handoff_go);

  // Walk the lists
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state   <= WALK_IDLE;
      walk_pointer <= '0;
      walk_last    <= '0;
      walk_more    <= 1'b0;
      read_pending <= 1'b0;
      read_word    <= '0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_word <= next_word;
      end

      case (walk_state)
        WALK_IDLE: begin
          if (walk_ready && walk_nonempty) begin
            walk_state   <= WALK_READ;
            walk_pointer <= walk_head;
            walk_last    <= walk_tail;
            walk_more    <= 1'b1;
          end
        end
        WALK_READ: begin
          walk_pointer <= next_word;
          walk_more    <= more_now;
          if (!more_now) begin
            walk_state <= WALK_FINISH;
          end
        end
        default: begin
          if (walk_release) begin
            walk_state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // Append to the hit entry's tail word
  assign append_hit_any = |append_hit_q;
  assign append_go      = append_valid_q && append_hit_any && append_pending
                          && walk_state != WALK_READ && spare_valid;

  // Snoop queue macro
  assign list_ce    = walk_state == WALK_READ || append_go;
  assign list_we    = append_go;
  assign list_addr  = walk_state == WALK_READ ? next_word : append_tail;
  assign list_wdata = {48'd0, 1'b1, spare_word, append_id_q};

  sram_128x64 u_list (
    .clk  (clk),
    .ce   (list_ce),
    .we   (list_we),
    .addr (list_addr),
    .wdata(list_wdata),
    .rdata(list_rdata)
  );

  // Pick free words lowest first
  logic [127:0] pool_lower;
  logic [127:0] pool_pick;
  logic [6:0]   pool_pick_word;
  logic [127:0] pool_return;
  logic         spare_load;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < 128; w++) begin
      pool_lower[w] = seen;
      seen          = seen | pool_map[w];
    end
  end

  assign pool_pick = pool_map & ~pool_lower;

  always_comb begin
    pool_pick_word = '0;
    for (int w = 0; w < 128; w++) begin
      pool_pick_word = pool_pick_word | (pool_pick[w] ? 7'(w) : 7'd0);
    end
  end

  assign pool_return = arrival ? 128'(1) << read_word : '0;
  assign spare_load  = !spare_valid || append_go;

  // Count ahead of the append decision, which arrives late
  logic [6:0] pool_up;
  logic [6:0] pool_down;
  logic [6:0] pool_next;

  assign pool_up   = arrival ? pool_count + 7'd1 : pool_count;
  assign pool_down = arrival ? pool_count : pool_count - 7'd1;
  assign pool_next = append_go ? pool_down : pool_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int w = 0; w < 128; w++) begin
        pool_map[w] <= w >= N;
      end
      spare_valid <= 1'b0;
      spare_word  <= '0;
      pool_count  <= 7'(PoolWords);
    end else begin
      pool_map   <= (pool_map & ~(spare_load ? pool_pick : '0)) | pool_return;
      pool_count <= pool_next;
      if (spare_load) begin
        spare_valid <= |pool_map;
        spare_word  <= pool_pick_word;
      end
    end
  end

  // Count waiting snoops, leaving out the reserved tail words
  assign queue_words = 7'(PoolWords) - pool_count;

  // Response output stage
  logic       output_enable;
  logic       push_valid;
  logic [7:0] push_id;
  logic       answer_pop;
  logic       answer_push;

  assign output_enable = !sr_valid || sr_ready;
  assign push_valid    = arrival || handoff_go;
  assign push_id       = arrival ? arrival_id : append_id_q;
  assign answer_pop    = output_enable && answer_count != 2'd0;
  assign answer_push   = push_valid && !(output_enable && answer_count == 2'd0);
  assign miss_go       = append_valid_q && !append_hit_any && output_enable
                         && answer_count == 2'd0 && !push_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sr_valid  <= 1'b0;
      sr_id     <= '0;
      sr_waited <= 1'b0;
    end else if (output_enable) begin
      if (answer_count != 2'd0) begin
        sr_valid  <= 1'b1;
        sr_id     <= answer_id_q[0];
        sr_waited <= 1'b1;
      end else if (push_valid) begin
        sr_valid  <= 1'b1;
        sr_id     <= push_id;
        sr_waited <= 1'b1;
      end else begin
        sr_valid  <= miss_go;
        sr_id     <= append_id_q;
        sr_waited <= 1'b0;
      end
    end
  end

  // Buffer walker answers behind the output stage
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_count   <= '0;
      answer_id_q[0] <= '0;
      answer_id_q[1] <= '0;
    end else begin
      answer_count <= answer_count + 2'(answer_push) - 2'(answer_pop);
      if (answer_pop) begin
        answer_id_q[0] <= answer_count == 2'd2 ? answer_id_q[1] : push_id;
      end else if (answer_push && answer_count == 2'd0) begin
        answer_id_q[0] <= push_id;
      end
      if (answer_push && answer_count == (answer_pop ? 2'd2 : 2'd1)) begin
        answer_id_q[1] <= push_id;
      end
    end
  end

  // Append stage register
  logic walk_busy;

  assign walk_busy   = walk_state != WALK_IDLE || answer_count != 2'd0 || drain_waiting
                       || (append_valid_q && append_hit_any && !append_pending);
  assign append_free = !append_valid_q || append_go || miss_go || handoff_go;

  // Hold lookups while the walker or a stalled sr_ would keep the snoop from its append or answer
  assign lookup_fire = lookup_q.valid && append_free && cam_has_free && !bytag_pending && sr_ready && !walk_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      append_valid_q <= 1'b0;
      append_id_q    <= '0;
      append_hit_q   <= '0;
    end else if (append_free) begin
      append_valid_q <= lookup_fire;
      append_id_q    <= lookup_q.id;
      append_hit_q   <= lookup_hit;
    end
  end

  // Lookup stage, the lookup register and one skid register
  // Every hold of the lookup drops sn_ready in the next cycle, so no snoop arrives while the skid is full.
  logic lookup_free;

  assign lookup_free = !lookup_q.valid || lookup_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_q <= '0;
      skid_q   <= '0;
    end else if (lookup_free && skid_q.valid) begin
      lookup_q     <= skid_q;
      skid_q.valid <= 1'b0;
    end else if (lookup_free) begin
      if (transfer) begin
        lookup_q <= incoming;
      end else begin
        lookup_q.valid <= 1'b0;
      end
    end else if (transfer) begin
      skid_q <= incoming;
    end
  end

  // Snoop ready
  logic [2:0] in_flight;
  logic       pool_short;

  assign in_flight  = 3'(lookup_q.valid) + 3'(skid_q.valid) + 3'(append_valid_q) + 3'(sn_ready_q);
  assign pool_short = pool_count <= 7'(in_flight);

  always_ff @(posedge clk) begin
    if (rst) begin
      sn_ready_q <= 1'b0;
    end else begin
      sn_ready_q <= !few_free && !bytag_pending && !pool_short && !walk_busy && sr_ready;
    end
  end

  // Drop ready at the reset pin, ahead of the next edge
  assign sn_ready = sn_ready_q && rst_core_n;

  // Skid, queue and CAM bounds, off until the reset has acted
  logic checks_off;

  assign checks_off = rst || !rst_core_n;

  assert property (@(posedge clk) disable iff (checks_off) !lookup_fire || (lookup_hit & (lookup_hit - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (checks_off) !(transfer && skid_q.valid));
  assert property (@(posedge clk) disable iff (checks_off) !(answer_push && !answer_pop && answer_count == 2'd2));
  assert property (@(posedge clk) disable iff (checks_off) !(append_valid_q && append_hit_any && append_pending) || pool_count != 0);
  assert property (@(posedge clk) disable iff (checks_off) !arrival || list_rdata[15]);

endmodule
