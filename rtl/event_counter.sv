// Saturating event counter

module event_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        event_in,
  output logic [31:0] count
);

  // Keep an event that lands on the clearing write
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (clear) begin
      count <= 32'(event_in);
    end else if (event_in && count != '1) begin
      count <= count + 1'b1;
    end
  end

endmodule
