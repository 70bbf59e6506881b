// Pending-line CAM

module pending_cam #(
  parameter int PENDING_ENTRIES = 56,
  localparam int EntryBits = $clog2(PENDING_ENTRIES),
  localparam int CountBits = $clog2(PENDING_ENTRIES + 1)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rst_core_n,      // raw reset pin, for the interface checks only
  input  logic                       scan_en,

  // Allocation
  input  logic                       alloc_valid,
  input  logic [31:0]                alloc_addr,
  input  logic [8:0]                 alloc_slot,
  output logic                       cam_has_free,

  // Rewrite order
  output logic                       rw_valid,
  output logic [EntryBits-1:0]       rw_entry,
  output logic [31:0]                rw_addr,
  output logic [8:0]                 rw_slot,
  input  logic                       rw_take,

  // Grant
  input  logic                       grant_valid,
  input  logic [EntryBits-1:0]       grant_entry,

  // Snoop lookup, one-hot hit including the entry allocated this cycle
  input  logic [31:0]                lookup_addr,
  output logic [PENDING_ENTRIES-1:0] lookup_hit,

  // Append stage
  input  logic [PENDING_ENTRIES-1:0] append_select,   // one-hot entry of the snoop in the append stage
  output logic                       append_pending,  // that entry is still in lookups this cycle
  output logic [6:0]                 append_tail,     // its tail word
  input  logic                       append_write,    // append done this cycle
  input  logic [6:0]                 append_word,     // new tail word

  // Release walker
  output logic                       walk_ready,      // oldest allocated entry is draining
  output logic [PENDING_ENTRIES-1:0] walk_select,     // one-hot oldest allocated entry
  output logic                       walk_nonempty,   // its list holds snoops
  output logic [6:0]                 walk_head,
  output logic [6:0]                 walk_tail,
  input  logic                       walk_release,    // walker has finished that entry
  output logic                       drain_waiting,   // a draining or just granted entry holds snoops

  // Status
  output logic [6:0]                 in_use,
  output logic                       few_free         // fewer than three entries free after this cycle's allocation
);

  localparam int N = PENDING_ENTRIES;

  typedef enum logic [1:0] {
    FREE     = 2'd0,
    PENDING  = 2'd1,
    DRAINING = 2'd2
  } entry_state_t;

  // Entry storage
  logic [31:0]  entry_addr     [N];
  logic [8:0]   entry_slot     [N];
  logic [6:0]   entry_head     [N];
  logic [6:0]   entry_tail     [N];
  entry_state_t entry_state    [N];
  logic [N-1:0] entry_nonempty;

  // Ring pointers, one-hot
  logic [N-1:0] alloc_pointer;
  logic [N-1:0] take_pointer;
  logic [N-1:0] release_pointer;

  logic [CountBits-1:0] untaken;
  logic [CountBits-1:0] in_use_count;

  // Entry state vectors
  logic [N-1:0] pending;
  logic [N-1:0] draining;
  logic [N-1:0] grant_select;
  logic [N-1:0] live;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      pending[i]      = entry_state[i] == PENDING;
      draining[i]     = entry_state[i] == DRAINING;
      grant_select[i] = grant_valid && grant_entry == EntryBits'(i);
    end
  end

  // Mask a granted entry from its grant cycle on
  assign live = pending & ~grant_select;

  // Allocate at the ring head
  logic         alloc_ok;
  logic [N-1:0] alloc_select;

  assign alloc_ok     = alloc_valid && cam_has_free;
  assign alloc_select = alloc_ok ? alloc_pointer : '0;

  // Look up every live entry and the entry allocated this cycle
  logic [N-1:0] match;
  logic         bypass;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      match[i] = entry_addr[i] == lookup_addr;
    end
  end

  assign bypass     = alloc_ok && alloc_addr == lookup_addr;
  assign lookup_hit = (match & live) | (bypass ? alloc_pointer : '0);

  // Select the append stage's entry
  assign append_pending = |(append_select & live);

  always_comb begin
    append_tail = '0;
    for (int i = 0; i < N; i++) begin
      append_tail = append_tail | (append_select[i] ? entry_tail[i] : 7'd0);
    end
  end

  // Select the walker's entry
  assign walk_select   = release_pointer;
  assign walk_ready    = |(release_pointer & draining);
  assign walk_nonempty = |(release_pointer & entry_nonempty);

  always_comb begin
    walk_head = '0;
    walk_tail = '0;
    for (int i = 0; i < N; i++) begin
      walk_head = walk_head | (release_pointer[i] ? entry_head[i] : 7'd0);
      walk_tail = walk_tail | (release_pointer[i] ? entry_tail[i] : 7'd0);
    end
  end

  assign drain_waiting = |((draining | grant_select) & entry_nonempty);

  // Zero the shared write buses during reset
  logic [31:0] write_addr;
  logic [8:0]  write_slot;

  assign write_addr = rst ? 32'd0 : alloc_addr;
  assign write_slot = rst ? 9'd0 : alloc_slot;

  // Gated entry registers
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic line_enable;
    logic line_clock;
    logic tail_enable;
    logic tail_clock;

    assign line_enable = rst || alloc_select[i];
    assign tail_enable = rst || (append_write && append_select[i]);

    clock_gate u_line_gate (
      .clk        (clk),
      .enable     (line_enable),
      .test_enable(scan_en),
      .gated_clk  (line_clock)
    );

    clock_gate u_tail_gate (
      .clk        (clk),
      .enable     (tail_enable),
      .test_enable(scan_en),
      .gated_clk  (tail_clock)
    );

    logic [31:0] addr_q;
    logic [8:0]  slot_q;
    logic [6:0]  head_q;
    logic [6:0]  tail_q;

    // Open an allocated list on the entry's reserved tail word
    always_ff @(posedge line_clock) begin
      addr_q <= write_addr;
      slot_q <= write_slot;
      head_q <= rst ? 7'd0 : tail_q;
    end

    // Reserve word i for entry i out of reset
    always_ff @(posedge tail_clock) begin
      tail_q <= rst ? 7'(i) : append_word;
    end

    assign entry_addr[i] = addr_q;
    assign entry_slot[i] = slot_q;
    assign entry_head[i] = head_q;
    assign entry_tail[i] = tail_q;

    // Track entry state
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_state[i] <= FREE;
      end else if (alloc_select[i]) begin
        entry_state[i] <= PENDING;
      end else if (grant_select[i]) begin
        entry_state[i] <= DRAINING;
      end else if (walk_release && release_pointer[i]) begin
        entry_state[i] <= FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || alloc_select[i]) begin
        entry_nonempty[i] <= 1'b0;
      end else if (append_write && append_select[i]) begin
        entry_nonempty[i] <= 1'b1;
      end
    end
  end

  // Advance the ring pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer   <= N'(1);
      take_pointer    <= N'(1);
      release_pointer <= N'(1);
    end else begin
      if (alloc_ok) begin
        alloc_pointer <= {alloc_pointer[N-2:0], alloc_pointer[N-1]};
      end
      if (rw_take) begin
        take_pointer <= {take_pointer[N-2:0], take_pointer[N-1]};
      end
      if (walk_release) begin
        release_pointer <= {release_pointer[N-2:0], release_pointer[N-1]};
      end
    end
  end

  // Count entries in use, with each outcome prepared ahead of the late alloc_ok
  logic [CountBits-1:0] in_use_alloc;
  logic [CountBits-1:0] in_use_hold;
  logic                 free_alloc;
  logic                 free_hold;

  assign in_use_alloc = walk_release ? in_use_count : in_use_count + 1'b1;
  assign in_use_hold  = walk_release ? in_use_count - 1'b1 : in_use_count;
  assign free_alloc   = walk_release ? in_use_count != CountBits'(N) : in_use_count != CountBits'(N - 1);
  assign free_hold    = walk_release || in_use_count != CountBits'(N);

  // Count this cycle's allocation at once but a release only from the next cycle, which keeps walk_release off this path
  assign few_free = alloc_ok ? in_use_count > CountBits'(N - 4) : in_use_count > CountBits'(N - 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use_count <= '0;
      cam_has_free <= 1'b1;
    end else begin
      in_use_count <= alloc_ok ? in_use_alloc : in_use_hold;
      cam_has_free <= alloc_ok ? free_alloc : free_hold;
    end
  end

  assign in_use = 7'(in_use_count);

  // Present the oldest untaken entry from registers
  logic [N-1:0] take_following;
  logic [31:0]  following_addr;
  logic [8:0]   following_slot;

  assign take_following = {take_pointer[N-2:0], take_pointer[N-1]};

  always_comb begin
    following_addr = '0;
    following_slot = '0;
    for (int i = 0; i < N; i++) begin
      following_addr = following_addr | (take_following[i] ? entry_addr[i] : 32'd0);
      following_slot = following_slot | (take_following[i] ? entry_slot[i] : 9'd0);
    end
  end

  logic [CountBits-1:0] untaken_alloc;
  logic [CountBits-1:0] untaken_hold;
  logic                 following_ready;

  assign untaken_alloc   = rw_take ? untaken : untaken + 1'b1;
  assign untaken_hold    = rw_take ? untaken - 1'b1 : untaken;
  assign following_ready = untaken > CountBits'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      untaken  <= '0;
      rw_valid <= 1'b0;
      rw_entry <= '0;
      rw_addr  <= '0;
      rw_slot  <= '0;
    end else begin
      untaken <= alloc_ok ? untaken_alloc : untaken_hold;

      // Load the allocation bus whenever no older entry follows, and let rw_valid say whether it counts
      if (rw_take) begin
        rw_entry <= rw_entry == EntryBits'(N - 1) ? '0 : rw_entry + 1'b1;
        rw_valid <= following_ready || alloc_ok;
        rw_addr  <= following_ready ? following_addr : alloc_addr;
        rw_slot  <= following_ready ? following_slot : alloc_slot;
      end else if (!rw_valid) begin
        rw_valid <= alloc_ok;
        rw_addr  <= alloc_addr;
        rw_slot  <= alloc_slot;
      end
    end
  end

  // Interface rules, off until the reset has acted
  logic checks_off;

  assign checks_off = rst || !rst_core_n;

  assert property (@(posedge clk) disable iff (checks_off) !rw_take || rw_valid);
  assert property (@(posedge clk) disable iff (checks_off) !grant_valid || |(grant_select & pending));
  assert property (@(posedge clk) disable iff (checks_off) !append_write || append_pending);

endmodule
