// Directory field check

module dir_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        scrub,

  // First stage
  input  logic        valid,
  input  logic [15:0] field,
  input  logic [1:0]  requester,
  input  logic [2:0]  opcode,

  // Second stage
  output logic        changed,
  output logic        single_error,
  output logic        double_error,
  output logic [15:0] code
);

  localparam logic [1:0] StateInvalid   = 2'd0;
  localparam logic [1:0] StateShared    = 2'd1;
  localparam logic [1:0] StateExclusive = 2'd2;

  localparam logic [2:0] OpReadShared = 3'd1;
  localparam logic [2:0] OpReadOwn    = 3'd2;
  localparam logic [2:0] OpRelease    = 3'd3;
  localparam logic [2:0] OpClear      = 3'd4;

  // Hamming positions of the eleven data bits
  localparam int DataPosition [11] = '{3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15};

  logic [3:0]  syndrome;
  logic        parity;
  logic [15:1] corrected;
  logic [10:0] current;
  logic        has_single;
  logic        has_double;

  // Decode syndrome and overall parity
  always_comb begin
    syndrome = '0;
    for (int position = 1; position < 16; position++) begin
      if (field[position-1])
        syndrome = syndrome ^ 4'(position);
    end
  end

  assign parity     = ^field;
  assign has_single = parity;
  assign has_double = !parity && (syndrome != 4'd0);

  // Correct a single flipped position
  always_comb begin
    for (int position = 1; position < 16; position++)
      corrected[position] = field[position-1] ^ (parity && syndrome == 4'(position));
    for (int i = 0; i < 11; i++)
      current[i] = corrected[DataPosition[i]];
  end

  logic [1:0]  state;
  logic [3:0]  presence;
  logic [1:0]  owner;
  logic [3:0]  requester_bit;
  logic [3:0]  released;
  logic [10:0] next;
  logic        field_changed;

  assign state         = current[1:0];
  assign presence      = current[5:2];
  assign owner         = current[7:6];
  assign requester_bit = 4'b0001 << requester;
  assign released      = presence & ~requester_bit;

  // Compute the next field
  always_comb begin
    next = current;
    case (opcode)
      OpReadShared: begin
        if (state == StateExclusive && owner != requester) begin
          next[1:0] = StateShared;
          next[5:2] = (4'b0001 << owner) | requester_bit;
          next[7:6] = 2'd0;
        end else if (state != StateExclusive) begin
          next[1:0] = StateShared;
          next[5:2] = presence | requester_bit;
          next[7:6] = 2'd0;
        end
      end
      OpReadOwn: begin
        next[1:0] = StateExclusive;
        next[5:2] = requester_bit;
        next[7:6] = requester;
      end
      OpRelease: begin
        if (released == 4'd0 || (state == StateExclusive && owner == requester)) begin
          next[1:0] = StateInvalid;
          next[5:2] = 4'd0;
          next[7:6] = 2'd0;
        end else begin
          next[5:2] = released;
        end
      end
      OpClear: begin
        next[7:0] = 8'd0;
      end
      default: begin
      end
    endcase
  end

  assign field_changed = (next[7:0] != current[7:0]) || (has_single && scrub);

  logic [10:0] next_q;

  // Register the check result
  always_ff @(posedge clk) begin
    if (rst) begin
      changed      <= 1'b0;
      single_error <= 1'b0;
      double_error <= 1'b0;
      next_q       <= '0;
    end else begin
      changed      <= valid && !has_double && field_changed;
      single_error <= valid && has_single;
      double_error <= valid && has_double;
      next_q       <= next;
    end
  end

  logic [15:1] encoded;

  // Encode the next field
  always_comb begin
    encoded = '0;
    for (int i = 0; i < 11; i++)
      encoded[DataPosition[i]] = next_q[i];
    for (int check = 0; check < 4; check++) begin
      for (int position = 1; position < 16; position++) begin
        if (position[check] && position != (1 << check))
          encoded[1 << check] = encoded[1 << check] ^ encoded[position];
      end
    end
  end

  assign code = {^encoded, encoded};

endmodule
