// Gold sequence jump-ahead: moves x1 and x2 of TS 38.211, section 5.2.1, by
// J steps. J is always even, and stage k applies the constant matrix for
// 2^(k+1) steps when bit k of J / 2 is set, so every jump takes fourteen
// cycles and a new one can enter each cycle. Bit i of a state register holds
// x(n+i), so bit 0 is the next element.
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

  localparam int STAGES = 14;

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

  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], start};
    end
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    localparam matrix_t X1_MATRIX = power_of_two(X1_FEEDBACK, k + 1);
    localparam matrix_t X2_MATRIX = power_of_two(X2_FEEDBACK, k + 1);

    logic        load;
    logic [13:k] steps_in;
    logic [3:0]  index_in;
    logic [30:0] x1_in;
    logic [30:0] x2_in;
    logic [3:0]  index;
    logic [30:0] state_x1;
    logic [30:0] state_x2;

    if (k == 0) begin : g_input
      assign load = start;
      assign steps_in = start_steps;
      assign index_in = start_context;
      assign x1_in = 31'd1;
      assign x2_in = start_x2;
    end else begin : g_chain
      assign load = stage_valid[k-1];
      assign steps_in = g_stage[k-1].g_steps.rest;
      assign index_in = g_stage[k-1].index;
      assign x1_in = g_stage[k-1].state_x1;
      assign x2_in = g_stage[k-1].state_x2;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        index <= index_in;
        state_x1 <= steps_in[k] ? apply(X1_MATRIX, x1_in) : x1_in;
        state_x2 <= steps_in[k] ? apply(X2_MATRIX, x2_in) : x2_in;
      end
    end

    // Only the bits of J / 2 still to come travel on
    if (k < STAGES - 1) begin : g_steps
      logic [13:k+1] rest;

      always_ff @(posedge clk) begin
        if (load) begin
          rest <= steps_in[13:k+1];
        end
      end
    end
  end

  assign busy = |stage_valid;
  assign finish = stage_valid[STAGES-1];
  assign finish_context = g_stage[STAGES-1].index;
  assign x1 = g_stage[STAGES-1].state_x1;
  assign x2 = g_stage[STAGES-1].state_x2;

endmodule
