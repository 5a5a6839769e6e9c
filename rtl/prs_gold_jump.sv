// Gold sequence jump-ahead: moves x1 and x2 of TS 38.211, section 5.2.1, by
// J steps, one constant power-of-two matrix per set bit of J and per cycle.
// Bit i of a state register holds x(n+i), so bit 0 is the next element. J is
// always even, so the engine has the matrices for 2^1 to 2^14 only.
module prs_gold_jump (
  input  logic        clk,
  input  logic        reset,
  input  logic        cancel,
  input  logic        start,
  input  logic [30:0] start_x2,
  input  logic [13:0] start_steps,
  input  logic [3:0]  start_context,
  output logic        busy,
  output logic        finish,
  output logic [3:0]  finish_context,
  output logic [30:0] x1,
  output logic [30:0] x2
);

  typedef logic [30:0][30:0] matrix_t;

  localparam logic [30:0] X1_FEEDBACK = 31'h0000_0009;
  localparam logic [30:0] X2_FEEDBACK = 31'h0000_000F;

  // Row i of the product A x B is the sum of the rows of B picked by row i of A
  function automatic matrix_t square(input matrix_t m);
    matrix_t result;
    for (int row = 0; row < 31; row++) begin
      result[row] = '0;
      for (int column = 0; column < 31; column++) begin
        if (m[row][column]) begin
          result[row] = result[row] ^ m[column];
        end
      end
    end
    return result;
  endfunction

  function automatic matrix_t power_of_two(input logic [30:0] feedback, input int exponent);
    matrix_t m;
    for (int row = 0; row < 30; row++) begin
      m[row] = 31'd1 << (row + 1);
    end
    m[30] = feedback;
    for (int count = 0; count < exponent; count++) begin
      m = square(m);
    end
    return m;
  endfunction

  function automatic logic [30:0] apply(input matrix_t m, input logic [30:0] state);
    logic [30:0] result;
    for (int row = 0; row < 31; row++) begin
      result[row] = ^(m[row] & state);
    end
    return result;
  endfunction

  logic [13:0] remaining;
  logic [13:0] lowest;
  logic [30:0] next_x1;
  logic [30:0] next_x2;
  logic [13:0][30:0] product_x1;
  logic [13:0][30:0] product_x2;

  assign busy = |remaining;
  assign lowest = remaining & (~remaining + 14'd1);

  // Products for every power
  for (genvar k = 0; k < 14; k++) begin : g_power
    localparam matrix_t X1_MATRIX = power_of_two(X1_FEEDBACK, k + 1);
    localparam matrix_t X2_MATRIX = power_of_two(X2_FEEDBACK, k + 1);
    assign product_x1[k] = apply(X1_MATRIX, x1);
    assign product_x2[k] = apply(X2_MATRIX, x2);
  end

  // Lowest remaining power
  always_comb begin
    next_x1 = '0;
    next_x2 = '0;
    for (int k = 0; k < 14; k++) begin
      if (lowest[k]) begin
        next_x1 = next_x1 | product_x1[k];
        next_x2 = next_x2 | product_x2[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      remaining <= '0;
      finish <= 1'b0;
    end else if (start) begin
      remaining <= start_steps;
      finish <= 1'b0;
    end else begin
      remaining <= remaining & ~lowest;
      finish <= busy && (remaining == lowest);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x1 <= 31'd1;
      x2 <= start_x2;
      finish_context <= start_context;
    end else if (busy) begin
      x1 <= next_x1;
      x2 <= next_x2;
    end
  end

endmodule
