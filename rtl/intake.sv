// Read intake and tag control

module intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // Read return
  input  logic         rr_valid,
  input  logic [7:0]   rr_tag,
  input  logic [31:0]  rr_addr,
  input  logic [15:0]  rr_field,

  // Read request and tag grant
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

  // Directory check
  output logic         check_valid,
  output logic [15:0]  check_field,
  output logic [1:0]   check_requester,
  output logic [2:0]   check_opcode,
  input  logic         check_changed,
  input  logic         check_single,
  input  logic         check_double,

  // Return in the buffer write stage
  output logic         return_load,
  output logic         return_valid,
  output logic         return_bank,
  output logic [7:0]   return_tag,

  // Pending-line allocation
  output logic         alloc_valid,
  output logic [31:0]  alloc_addr,
  output logic [8:0]   alloc_slot,
  input  logic         cam_has_free,
  output logic         overflow,

  // Slot state and rewrite reads
  input  logic [511:0] slot_hold,
  input  logic         rewrite_read,
  input  logic         rewrite_bank,
  input  logic         bytag_release,
  input  logic [7:0]   bytag_release_tag,

  // Response launch
  input  logic         launch_room,
  output logic         launch_valid,
  output logic         launch_bypass,
  output logic         launch_dir_error,
  output logic         response_read,
  output logic         response_bank,
  output logic [7:0]   response_tag,
  output logic [1:0]   launch_requester,
  output logic [11:0]  launch_txn,

  // Event pulses
  output logic         corrected_event,
  output logic         uncorrectable_event,
  output logic         overflow_event
);

  // Lowest set bit, as a found flag and an index
  function automatic logic [8:0] lowest_set(input logic [255:0] bits);
    logic [255:0]      found;
    logic [255:0][7:0] index;
    found = bits;
    for (int i = 0; i < 256; i++)
      index[i] = 8'(i);
    for (int step = 1; step < 256; step = step * 2) begin
      for (int i = 0; i < 256; i = i + 2 * step) begin
        if (!found[i])
          index[i] = index[i + step];
        found[i] = found[i] | found[i + step];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Next set bit inside a mask, wrapping round to the lowest
  function automatic logic [8:0] next_set(input logic [255:0] bits, input logic [255:0] mask);
    logic [8:0] above;
    logic [8:0] lowest;
    above  = lowest_set(bits & mask);
    lowest = lowest_set(bits);
    return above[8] ? above : lowest;
  endfunction

  // Tags above a candidate, from nibble masks
  function automatic logic [255:0] tags_above(input logic [15:0] group_above, input logic [15:0] group_same,
                                              input logic [15:0] low_above);
    for (int t = 0; t < 256; t++)
      tags_above[t] = group_above[t / 16] || (group_same[t / 16] && low_above[t % 16]);
  endfunction

  // Register the return at the pins
  logic        return1_valid;
  logic [7:0]  return1_tag;
  logic [15:0] return1_tag_high;
  logic [15:0] return1_tag_low;
  logic [31:0] return1_addr;
  logic [15:0] return1_field;

  // The tag is also kept as two one-hot nibbles so that the table read is a short AND-OR.
  always_ff @(posedge clk) begin
    if (rst) begin
      return1_valid    <= 1'b0;
      return1_tag      <= '0;
      return1_tag_high <= '0;
      return1_tag_low  <= '0;
      return1_addr     <= '0;
      return1_field    <= '0;
    end else begin
      return1_valid    <= rr_valid;
      return1_tag      <= rr_tag;
      return1_tag_high <= 16'd1 << rr_tag[7:4];
      return1_tag_low  <= 16'd1 << rr_tag[3:0];
      return1_addr     <= rr_addr;
      return1_field    <= rr_field;
    end
  end

  // Store a table row per tag
  logic [1:0]   row_requester [256];
  logic [2:0]   row_opcode    [256];
  logic [255:0] row_bank;

  logic         grant;
  logic [7:0]   grant_tag;
  logic         grant_bank;
  logic [1:0]   head_requester;
  logic [2:0]   head_opcode;
  logic [11:0]  head_txn;
  logic [255:0] grant_select;

  for (genvar t = 0; t < 256; t++) begin : g_row
    logic       row_clk;
    logic [1:0] requester_q;
    logic [2:0] opcode_q;
    logic       bank_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (grant_select[t] || rst),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst) begin
        requester_q <= '0;
        opcode_q    <= '0;
        bank_q      <= 1'b0;
      end else begin
        requester_q <= head_requester;
        opcode_q    <= head_opcode;
        bank_q      <= grant_bank;
      end
    end

    assign row_requester[t] = requester_q;
    assign row_opcode[t]    = opcode_q;
    assign row_bank[t]      = bank_q;
  end

  // Read the table row and slot state of the returned tag
  logic [255:0] return1_select;
  logic [1:0]   return1_requester;
  logic [2:0]   return1_opcode;
  logic         return1_bank;
  logic         return1_hold0;
  logic         return1_hold1;

  for (genvar t = 0; t < 256; t++) begin : g_select
    assign return1_select[t] = return1_tag_high[t / 16] && return1_tag_low[t % 16];
  end

  always_comb begin
    return1_requester = '0;
    return1_opcode    = '0;
    for (int t = 0; t < 256; t++) begin
      return1_requester = return1_requester | (row_requester[t] & {2{return1_select[t]}});
      return1_opcode    = return1_opcode | (row_opcode[t] & {3{return1_select[t]}});
    end
  end

  assign return1_bank  = |(row_bank & return1_select);
  assign return1_hold0 = |(slot_hold[255:0] & return1_select);
  assign return1_hold1 = |(slot_hold[511:256] & return1_select);

  assign check_valid     = return1_valid;
  assign check_field     = return1_field;
  assign check_requester = return1_requester;
  assign check_opcode    = return1_opcode;
  assign return_load     = return1_valid;

  // Stage the return for the buffer write
  logic        return2_valid;
  logic [7:0]  return2_tag;
  logic [31:0] return2_addr;
  logic        return2_bank;
  logic        return2_hold0;
  logic        return2_hold1;
  logic        return2_other_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      return2_valid      <= 1'b0;
      return2_tag        <= '0;
      return2_addr       <= '0;
      return2_bank       <= 1'b0;
      return2_hold0      <= 1'b0;
      return2_hold1      <= 1'b0;
    end else begin
      return2_valid      <= return1_valid;
      return2_tag        <= return1_tag;
      return2_addr       <= return1_addr;
      return2_bank       <= return1_bank;
      return2_hold0      <= return1_hold0;
      return2_hold1      <= return1_hold1;
    end
  end

  assign return2_other_free = return2_bank ? !return2_hold0 : !return2_hold1;

  assign return_valid = return2_valid;
  assign return_bank  = return2_bank;
  assign return_tag   = return2_tag;
  assign alloc_valid  = check_changed;
  assign alloc_addr   = return2_addr;
  assign alloc_slot   = {return2_bank, return2_tag};
  assign overflow     = check_changed && !cam_has_free;

  // Tag state
  logic [255:0] live;
  logic [255:0] waiting;
  logic [255:0] held;
  logic [255:0] line_error;

  // Waiting-line candidates, one per bank
  logic       wait0_valid;
  logic [7:0] wait0_tag;
  logic       wait1_valid;
  logic [7:0] wait1_tag;

  // Free-tag candidate
  logic       free_valid;
  logic [7:0] free_tag;

  // Request queue head
  logic       head_valid;

  // Choose the launch
  logic       wait0_ok;
  logic       wait1_ok;
  logic       wait_ready;
  logic       launch_wait;
  logic       wait_bank;
  logic [7:0] wait_tag;
  logic [7:0] launch_tag;

  // A waiting line in the bank that the return does not write goes ahead of the return, which then waits in its
  // slot. Without this, returns at one per cycle would keep a waiting line from ever leaving.
  assign wait0_ok      = wait0_valid && !(return2_valid && !return2_bank) && !(rewrite_read && !rewrite_bank);
  assign wait1_ok      = wait1_valid && !(return2_valid && return2_bank) && !(rewrite_read && rewrite_bank);
  assign wait_ready    = wait0_ok || wait1_ok;
  assign launch_bypass = launch_room && return2_valid && !wait_ready;
  assign launch_wait   = launch_room && wait_ready;
  assign launch_valid  = launch_room && (return2_valid || wait_ready);
  assign wait_bank     = !wait0_ok;
  assign wait_tag      = wait0_ok ? wait0_tag : wait1_tag;
  assign launch_tag    = wait_ready ? wait_tag : return2_tag;

  assign response_read    = launch_wait;
  assign response_bank    = wait_bank;
  assign response_tag     = wait_tag;
  assign launch_dir_error = wait_ready ? line_error[wait_tag] : check_double;

  // Regrant the launched tag
  logic bypass_regrant;
  logic bypass_bank;
  logic wait_other_free;
  logic wait_same_free;
  logic wait_regrant;
  logic wait_regrant_bank;
  logic regrant;

  assign bypass_regrant    = !overflow && (return2_other_free || !check_changed);
  assign bypass_bank       = return2_other_free ? !return2_bank : return2_bank;
  assign wait_other_free   = !slot_hold[{!wait_bank, wait_tag}];
  assign wait_same_free    = !slot_hold[{wait_bank, wait_tag}];
  assign wait_regrant      = !held[wait_tag] && (wait_other_free || wait_same_free);
  assign wait_regrant_bank = wait_other_free ? !wait_bank : wait_bank;
  assign regrant           = head_valid && (launch_bypass ? bypass_regrant : launch_wait && wait_regrant);

  // Grant a free tag when nothing launches
  logic free_grant;
  logic free_hold0;
  logic free_hold1;
  logic free_bank;
  logic bank_toggle;

  assign free_grant = !launch_valid && head_valid && free_valid;
  assign free_hold0 = slot_hold[{1'b0, free_tag}];
  assign free_hold1 = slot_hold[{1'b1, free_tag}];
  assign free_bank  = free_hold0 || (!free_hold1 && bank_toggle);

  assign grant      = regrant || free_grant;
  assign grant_tag  = launch_valid ? launch_tag : free_tag;
  assign grant_bank = !launch_valid ? free_bank : wait_ready ? wait_regrant_bank : bypass_bank;

  always_ff @(posedge clk) begin
    if (rst)
      bank_toggle <= 1'b0;
    else if (free_grant && !free_hold0 && !free_hold1)
      bank_toggle <= !bank_toggle;
  end

  // Read and write the context macro
  logic [31:0] context_wdata;
  logic [31:0] context_rdata;

  assign context_wdata = {15'd0, head_txn, head_opcode, head_requester};

  sram_256x32 u_context (
    .clk   (clk),
    .ce    (launch_valid || free_grant),
    .we    (grant),
    .addr  (grant_tag),
    .wdata (context_wdata),
    .rdata (context_rdata)
  );

  assign launch_requester = context_rdata[1:0];
  assign launch_txn       = context_rdata[16:5];

  // Decode each candidate tag ahead of the late grant and launch terms
  logic [255:0] return2_select;
  logic [255:0] wait0_select;
  logic [255:0] wait1_select;
  logic [255:0] free_select;
  logic [255:0] wait_select;
  logic [255:0] launch_select;

  assign return2_select = {256{return2_valid}} & (256'd1 << return2_tag);
  assign wait0_select   = {256{wait0_valid}} & (256'd1 << wait0_tag);
  assign wait1_select   = {256{wait1_valid}} & (256'd1 << wait1_tag);
  assign free_select    = {256{free_valid}} & (256'd1 << free_tag);
  assign wait_select    = ({256{launch_wait && wait0_ok}} & wait0_select) | ({256{launch_wait && !wait0_ok}} & wait1_select);
  assign launch_select  = ({256{launch_bypass}} & return2_select) | wait_select;
  assign grant_select   = ({256{regrant}} & launch_select) | ({256{free_grant}} & free_select);

  // Update the tag state
  logic [255:0] store_select;
  logic [255:0] overflow_select;
  logic [255:0] release_select;

  assign store_select    = {256{!launch_room || wait_ready}} & return2_select;
  assign overflow_select = {256{overflow}} & return2_select;
  assign release_select  = {256{bytag_release}} & (256'd1 << bytag_release_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      live       <= '0;
      waiting    <= '0;
      held       <= '0;
      line_error <= '0;
    end else begin
      live       <= grant_select | (live & ~launch_select);
      waiting    <= store_select | (waiting & ~wait_select);
      held       <= overflow_select | (held & ~release_select);
      line_error <= (store_select & {256{check_double}}) | (line_error & ~store_select);
    end
  end

  // Keep each candidate until it is used. A waiting-line candidate is picked again only in the cycle after its launch,
  // when the waiting bits no longer hold it, so that its pick needs no mask.
  logic [15:0]  wait0_group_above;
  logic [15:0]  wait0_group_same;
  logic [15:0]  wait0_low_above;
  logic [15:0]  wait1_group_above;
  logic [15:0]  wait1_group_same;
  logic [15:0]  wait1_low_above;
  logic [255:0] grantable;
  logic [8:0]   wait0_pick;
  logic [8:0]   wait1_pick;
  logic [8:0]   free_pick;

  // The turn masks follow the candidates a cycle late, which keeps their decode off the pick path.
  always_ff @(posedge clk) begin
    if (rst) begin
      wait0_group_above <= '0;
      wait0_group_same  <= '0;
      wait0_low_above   <= '0;
      wait1_group_above <= '0;
      wait1_group_same  <= '0;
      wait1_low_above   <= '0;
    end else begin
      wait0_group_above <= 16'hfffe << wait0_tag[7:4];
      wait0_group_same  <= 16'h0001 << wait0_tag[7:4];
      wait0_low_above   <= 16'hfffe << wait0_tag[3:0];
      wait1_group_above <= 16'hfffe << wait1_tag[7:4];
      wait1_group_same  <= 16'h0001 << wait1_tag[7:4];
      wait1_low_above   <= 16'hfffe << wait1_tag[3:0];
    end
  end

  assign grantable    = ~live & ~held & ~(slot_hold[255:0] & slot_hold[511:256]);
  assign wait0_pick   = next_set(waiting & ~row_bank, tags_above(wait0_group_above, wait0_group_same, wait0_low_above));
  assign wait1_pick   = next_set(waiting & row_bank, tags_above(wait1_group_above, wait1_group_same, wait1_low_above));
  assign free_pick    = lowest_set(grantable & ~free_select);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait0_valid <= 1'b0;
      wait0_tag   <= '0;
      wait1_valid <= 1'b0;
      wait1_tag   <= '0;
      free_valid  <= 1'b0;
      free_tag    <= '0;
    end else begin
      if (launch_wait && wait0_ok)
        wait0_valid <= 1'b0;
      else if (!wait0_valid)
        {wait0_valid, wait0_tag} <= wait0_pick;
      if (launch_wait && !wait0_ok)
        wait1_valid <= 1'b0;
      else if (!wait1_valid)
        {wait1_valid, wait1_tag} <= wait1_pick;
      if (!free_valid || free_grant)
        {free_valid, free_tag} <= free_pick;
    end
  end

  // Register the request at the pins
  logic        request_valid;
  logic [1:0]  request_requester;
  logic [2:0]  request_opcode;
  logic [11:0] request_txn;
  logic        ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid     <= 1'b0;
      request_requester <= '0;
      request_opcode    <= '0;
      request_txn       <= '0;
    end else begin
      request_valid     <= rq_valid && ready_q;
      request_requester <= rq_requester;
      request_opcode    <= rq_opcode;
      request_txn       <= rq_txn;
    end
  end

  // Queue accepted requests
  logic [16:0] queue_entry [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++)
        queue_entry[i] <= '0;
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (request_valid) begin
        queue_entry[queue_write] <= {request_txn, request_opcode, request_requester};
        queue_write              <= queue_write + 2'd1;
      end
      if (grant)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(request_valid) - 3'(grant);
    end
  end

  assign head_valid = queue_count != 3'd0;
  assign {head_txn, head_opcode, head_requester} = queue_entry[queue_read];

  // Keep room for every request that can still arrive
  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= (queue_count + 3'(request_valid) + 3'(ready_q) - 3'(grant)) <= 3'd3;
  end

  // The ready output falls with the reset pin, ahead of the synchronized reset.
  assign rq_ready = ready_q && rst_core_n;

  // Report grants and returns
  always_ff @(posedge clk) begin
    if (rst) begin
      tg_valid        <= 1'b0;
      tg_tag          <= '0;
      tg_done         <= 1'b0;
      tg_done_tag     <= '0;
      tg_done_changed <= 1'b0;
    end else begin
      tg_valid        <= grant;
      tg_tag          <= grant_tag;
      tg_done         <= return2_valid;
      tg_done_tag     <= return2_tag;
      tg_done_changed <= check_changed;
    end
  end

  // Register the event pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_event     <= 1'b0;
      uncorrectable_event <= 1'b0;
      overflow_event      <= 1'b0;
    end else begin
      corrected_event     <= check_single;
      uncorrectable_event <= check_double;
      overflow_event      <= overflow;
    end
  end

endmodule
