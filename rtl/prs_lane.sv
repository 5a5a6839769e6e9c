// One PRS lane: removes the QPSK symbol, rotates by the phase, then rounds,
// shifts by the resource's scale and saturates to 16 bits. The signs of sine
// and cosine are folded into the sign-and-swap, so the four multipliers take
// 15-bit magnitudes and their results are only ever added. Each multiplier is
// cut into three 5-bit slices of the magnitude, summed in the next stage.
module prs_lane #(
  parameter int ANTENNAS = 1
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_se,

  // RE, as it arrives
  input  logic [ANTENNAS-1:0] in_valid,
  input  logic [31:0]         in_sample,
  input  logic [2:0]          in_scale,

  // Lookup results, one cycle after the RE
  input  logic [1:0]          lookup_quadrant,
  input  logic                lookup_sin_negative,
  input  logic                lookup_cos_negative,
  input  logic [14:0]         lookup_sin_magnitude,
  input  logic [14:0]         lookup_cos_magnitude,

  output logic [ANTENNAS-1:0] out_valid,
  output logic [ANTENNAS-1:0] out_saturated,
  output logic [31:0]         out_value
);

  localparam int SLICE_BITS = 5;
  localparam int SLICES = 3;
  localparam int PRODUCT_BITS = 17 + SLICE_BITS;

  // Stage valids
  logic [ANTENNAS-1:0] sample_valid;
  logic [ANTENNAS-1:0] operand_valid;
  logic [ANTENNAS-1:0] product_valid;
  logic [ANTENNAS-1:0] sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= '0;
      operand_valid <= '0;
      product_valid <= '0;
      sum_valid <= '0;
    end else begin
      sample_valid <= in_valid;
      operand_valid <= sample_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
    end
  end

  // Sample registers, while the table is read
  logic        sample_clk;
  logic [31:0] sample;
  logic [2:0]  sample_scale;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (|in_valid),
    .test_enable (test_se),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= in_sample;
    sample_scale <= in_scale;
  end

  // Sign and swap
  // Each operand is one of I, Q, -I and -Q, picked by the quadrant plus two
  // for a negative sine or cosine. The minus of the Q term of the I output is
  // folded in the same way.
  logic signed [16:0] sample_i;
  logic signed [16:0] sample_q;
  logic signed [16:0] choice [4];
  logic [1:0]         i_cos_select;
  logic [1:0]         i_sin_select;
  logic [1:0]         q_sin_select;
  logic [1:0]         q_cos_select;

  assign sample_i = 17'(signed'(sample[31:16]));
  assign sample_q = 17'(signed'(sample[15:0]));
  assign choice[0] = sample_i;
  assign choice[1] = sample_q;
  assign choice[2] = -sample_i;
  assign choice[3] = -sample_q;

  assign i_cos_select = lookup_quadrant + {lookup_cos_negative, 1'b0};
  assign i_sin_select = lookup_quadrant + {~lookup_sin_negative, 1'b1};
  assign q_sin_select = lookup_quadrant + {lookup_sin_negative, 1'b0};
  assign q_cos_select = lookup_quadrant + {lookup_cos_negative, 1'b1};

  // Operand registers
  // Each multiplier gets its own copy of the magnitude, to halve the load on
  // the recoded multiplier bits.
  logic               operand_clk;
  logic signed [16:0] i_cos_operand;
  logic signed [16:0] i_sin_operand;
  logic signed [16:0] q_sin_operand;
  logic signed [16:0] q_cos_operand;
  logic [14:0]        i_cos_magnitude;
  logic [14:0]        i_sin_magnitude;
  logic [14:0]        q_sin_magnitude;
  logic [14:0]        q_cos_magnitude;
  logic [2:0]         operand_scale;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (|sample_valid),
    .test_enable (test_se),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    i_cos_operand <= choice[i_cos_select];
    i_sin_operand <= choice[i_sin_select];
    q_sin_operand <= choice[q_sin_select];
    q_cos_operand <= choice[q_cos_select];
    i_cos_magnitude <= lookup_cos_magnitude;
    i_sin_magnitude <= lookup_sin_magnitude;
    q_sin_magnitude <= lookup_sin_magnitude;
    q_cos_magnitude <= lookup_cos_magnitude;
    operand_scale <= sample_scale;
  end

  // Slice products
  logic                           product_clk;
  logic signed [PRODUCT_BITS-1:0] i_cos_product [SLICES];
  logic signed [PRODUCT_BITS-1:0] i_sin_product [SLICES];
  logic signed [PRODUCT_BITS-1:0] q_sin_product [SLICES];
  logic signed [PRODUCT_BITS-1:0] q_cos_product [SLICES];
  logic [2:0]                     product_scale;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (|operand_valid),
    .test_enable (test_se),
    .gclk        (product_clk)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic signed [SLICE_BITS:0]     i_cos_slice;
    logic signed [SLICE_BITS:0]     i_sin_slice;
    logic signed [SLICE_BITS:0]     q_sin_slice;
    logic signed [SLICE_BITS:0]     q_cos_slice;
    logic signed [PRODUCT_BITS-1:0] i_cos;
    logic signed [PRODUCT_BITS-1:0] i_sin;
    logic signed [PRODUCT_BITS-1:0] q_sin;
    logic signed [PRODUCT_BITS-1:0] q_cos;

    assign i_cos_slice = signed'({1'b0, i_cos_magnitude[SLICE_BITS*slice +: SLICE_BITS]});
    assign i_sin_slice = signed'({1'b0, i_sin_magnitude[SLICE_BITS*slice +: SLICE_BITS]});
    assign q_sin_slice = signed'({1'b0, q_sin_magnitude[SLICE_BITS*slice +: SLICE_BITS]});
    assign q_cos_slice = signed'({1'b0, q_cos_magnitude[SLICE_BITS*slice +: SLICE_BITS]});
    assign i_cos = i_cos_operand * i_cos_slice;
    assign i_sin = i_sin_operand * i_sin_slice;
    assign q_sin = q_sin_operand * q_sin_slice;
    assign q_cos = q_cos_operand * q_cos_slice;

    always_ff @(posedge product_clk) begin
      i_cos_product[slice] <= i_cos;
      i_sin_product[slice] <= i_sin;
      q_sin_product[slice] <= q_sin;
      q_cos_product[slice] <= q_cos;
    end
  end

  always_ff @(posedge product_clk) begin
    product_scale <= operand_scale;
  end

  // Sums with the rounding bit
  logic signed [32:0] rounding;
  logic signed [32:0] i_sum;
  logic signed [32:0] q_sum;

  assign rounding = 33'd1 << (5'd14 + 5'(product_scale));

  always_comb begin
    i_sum = rounding;
    q_sum = rounding;
    for (int slice = 0; slice < SLICES; slice++) begin
      i_sum = i_sum + (33'(i_cos_product[slice]) <<< (SLICE_BITS * slice))
                    + (33'(i_sin_product[slice]) <<< (SLICE_BITS * slice));
      q_sum = q_sum + (33'(q_sin_product[slice]) <<< (SLICE_BITS * slice))
                    + (33'(q_cos_product[slice]) <<< (SLICE_BITS * slice));
    end
  end

  logic               sum_clk;
  logic signed [17:0] i_rounded;
  logic signed [17:0] q_rounded;
  logic [2:0]         sum_scale;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (|product_valid),
    .test_enable (test_se),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    i_rounded <= 18'(i_sum >>> 15);
    q_rounded <= 18'(q_sum >>> 15);
    sum_scale <= product_scale;
  end

  // Shift and saturate
  logic signed [17:0] i_shifted;
  logic signed [17:0] q_shifted;
  logic               i_saturated;
  logic               q_saturated;
  logic [15:0]        i_out;
  logic [15:0]        q_out;

  assign i_shifted = i_rounded >>> sum_scale;
  assign q_shifted = q_rounded >>> sum_scale;
  assign i_saturated = i_shifted[17:15] != {3{i_shifted[15]}};
  assign q_saturated = q_shifted[17:15] != {3{q_shifted[15]}};
  assign i_out = i_saturated ? {i_shifted[17], {15{~i_shifted[17]}}} : i_shifted[15:0];
  assign q_out = q_saturated ? {q_shifted[17], {15{~q_shifted[17]}}} : q_shifted[15:0];

  // Output registers
  logic value_clk;

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (|sum_valid),
    .test_enable (test_se),
    .gclk        (value_clk)
  );

  always_ff @(posedge value_clk) begin
    out_value <= {i_out, q_out};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= '0;
      out_saturated <= '0;
    end else begin
      out_valid <= sum_valid;
      out_saturated <= sum_valid & {ANTENNAS{i_saturated || q_saturated}};
    end
  end

endmodule
