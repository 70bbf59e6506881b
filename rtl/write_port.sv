// Rewrite port

module write_port #(
  parameter int ENTRY_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst,

  // Write credit
  input  logic                  wc_credit,

  // Rewrites by address, in allocation order
  input  logic                  rw_valid,
  input  logic [ENTRY_BITS-1:0] rw_entry,
  input  logic [31:0]           rw_addr,
  input  logic [8:0]            rw_slot,
  output logic                  rw_take,

  // Rewrites by tag after a failed allocation
  input  logic                  overflow,
  input  logic [8:0]            overflow_slot,

  // Buffer write in this cycle
  input  logic                  write_valid,
  input  logic                  write_bank,

  // Bank read and its data
  output logic                  rewrite_read,
  output logic                  rewrite_bank,
  output logic [7:0]            rewrite_tag,
  input  logic [511:0]          rewrite_data,
  input  logic [63:0]           rewrite_meta,

  // Full-line write request
  output logic                  wr_valid,
  output logic                  wr_by_tag,
  output logic [7:0]            wr_tag,
  output logic [31:0]           wr_addr,
  output logic [511:0]          wr_data,
  output logic [63:0]           wr_meta,

  // Grant and release
  output logic                  grant_valid,
  output logic [ENTRY_BITS-1:0] grant_entry,
  output logic                  bytag_release,
  output logic [7:0]            bytag_release_tag,
  output logic                  bytag_pending,

  // Status
  output logic [5:0]            credits,
  output logic                  protocol_event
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

  // Register the credit at the pin
  logic credit_in;

  always_ff @(posedge clk) begin
    if (rst)
      credit_in <= 1'b0;
    else
      credit_in <= wc_credit;
  end

  // Slots queued for a rewrite by tag
  logic [511:0] queued;
  logic         bytag0_valid;
  logic [7:0]   bytag0_tag;
  logic         bytag1_valid;
  logic [7:0]   bytag1_tag;

  // Choose the rewrite, by tag first
  logic credit_ready;
  logic bytag0_ok;
  logic bytag1_ok;
  logic bytag_ok;
  logic [8:0] bytag_slot;
  logic address_ok;
  logic launch;

  assign credit_ready = credits != 6'd0 || credit_in;
  assign bytag0_ok    = bytag0_valid && !(write_valid && !write_bank);
  assign bytag1_ok    = bytag1_valid && !(write_valid && write_bank);
  assign bytag_ok     = bytag0_ok || bytag1_ok;
  assign bytag_slot   = bytag0_ok ? {1'b0, bytag0_tag} : {1'b1, bytag1_tag};
  assign address_ok   = rw_valid && !(write_valid && write_bank == rw_slot[8]);
  assign launch       = credit_ready && (bytag_ok || address_ok);
  assign rw_take      = launch && !bytag_ok;
  assign rewrite_read = launch;
  assign rewrite_bank = bytag_ok ? bytag_slot[8] : rw_slot[8];
  assign rewrite_tag  = bytag_ok ? bytag_slot[7:0] : rw_slot[7:0];

  // Count credits, saturating at 63
  always_ff @(posedge clk) begin
    if (rst) begin
      credits        <= '0;
      protocol_event <= 1'b0;
    end else begin
      protocol_event <= credit_in && !launch && credits == 6'd63;
      if (credit_in && !launch && credits != 6'd63)
        credits <= credits + 6'd1;
      else if (!credit_in && launch)
        credits <= credits - 6'd1;
    end
  end

  // Pick a by-tag candidate per bank only while none is held, so that the pick never needs to skip the one just read
  logic [511:0] queue_set;
  logic [511:0] queue_clear;
  logic [8:0]   pick_low;
  logic [8:0]   pick_high;

  assign queue_set   = {512{overflow}} & (512'd1 << overflow_slot);
  assign queue_clear = {512{launch && bytag_ok}} & (512'd1 << bytag_slot);
  assign pick_low    = lowest_set(queued[255:0]);
  assign pick_high   = lowest_set(queued[511:256]);

  always_ff @(posedge clk) begin
    if (rst) begin
      queued      <= '0;
      bytag0_valid <= 1'b0;
      bytag0_tag   <= '0;
      bytag1_valid <= 1'b0;
      bytag1_tag   <= '0;
    end else begin
      queued <= queue_set | (queued & ~queue_clear);
      if (launch && bytag0_ok)
        bytag0_valid <= 1'b0;
      else if (!bytag0_valid)
        {bytag0_valid, bytag0_tag} <= pick_low;
      if (launch && !bytag0_ok && bytag1_ok)
        bytag1_valid <= 1'b0;
      else if (!bytag1_valid)
        {bytag1_valid, bytag1_tag} <= pick_high;
    end
  end

  // Follow the read through the bank mux
  logic                  read1_valid;
  logic                  read1_by_tag;
  logic [ENTRY_BITS-1:0] read1_entry;
  logic [31:0]           read1_addr;
  logic [7:0]            read1_tag;
  logic                  read2_valid;
  logic                  read2_by_tag;
  logic [ENTRY_BITS-1:0] read2_entry;
  logic [31:0]           read2_addr;
  logic [7:0]            read2_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid  <= 1'b0;
      read1_by_tag <= 1'b0;
      read1_entry  <= '0;
      read1_addr   <= '0;
      read1_tag    <= '0;
      read2_valid  <= 1'b0;
      read2_by_tag <= 1'b0;
      read2_entry  <= '0;
      read2_addr   <= '0;
      read2_tag    <= '0;
    end else begin
      read1_valid  <= launch;
      read1_by_tag <= launch && bytag_ok;
      read1_entry  <= rw_entry;
      read1_addr   <= launch && !bytag_ok ? rw_addr : 32'd0;
      read1_tag    <= launch && bytag_ok ? bytag_slot[7:0] : 8'd0;
      read2_valid  <= read1_valid;
      read2_by_tag <= read1_by_tag;
      read2_entry  <= read1_entry;
      read2_addr   <= read1_addr;
      read2_tag    <= read1_tag;
    end
  end

  // Load the south output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      wr_valid    <= 1'b0;
      wr_by_tag   <= 1'b0;
      wr_tag      <= '0;
      wr_addr     <= '0;
      wr_data     <= '0;
      wr_meta     <= '0;
      grant_entry <= '0;
    end else begin
      grant_valid <= read2_valid && !read2_by_tag;
      wr_valid    <= read2_valid;
      wr_by_tag   <= read2_by_tag;
      wr_tag      <= read2_tag;
      wr_addr     <= read2_addr;
      wr_data     <= rewrite_data;
      wr_meta     <= rewrite_meta;
      grant_entry <= read2_entry;
    end
  end

  // Copy the by-tag grant for the tag release, so that the south port registers drive only their pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      bytag_release     <= 1'b0;
      bytag_release_tag <= '0;
    end else begin
      bytag_release     <= read2_by_tag;
      bytag_release_tag <= read2_tag;
    end
  end

  // Track rewrites by tag until their grant
  logic [8:0] bytag_count;
  logic [8:0] bytag_remaining;

  assign bytag_remaining = bytag_count - 9'(bytag_release);

  always_ff @(posedge clk) begin
    if (rst) begin
      bytag_count   <= '0;
      bytag_pending <= 1'b0;
    end else begin
      bytag_count   <= bytag_remaining + 9'(overflow);
      bytag_pending <= overflow || bytag_remaining != 9'd0;
    end
  end

endmodule
