// One PRS lane: removes the QPSK symbol, rotates by the phase, then rounds,
// shifts by the resource's scale and saturates to 16 bits. The signs of sine
// and cosine are folded into the sign-and-swap, so the four multipliers take
// 15-bit magnitudes and their results are only ever added. Each product is
// built from radix-4 Booth rows and kept in carry-save form, and the next
// stage adds the four pairs and the rounding bit into the I and Q sums.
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

  // Lookup results, two cycles after the RE
  input  logic [1:0]          lookup_quadrant,
  input  logic                lookup_sin_negative,
  input  logic                lookup_cos_negative,
  input  logic [14:0]         lookup_sin_magnitude,
  input  logic [14:0]         lookup_cos_magnitude,

  output logic [ANTENNAS-1:0] out_valid,
  output logic [ANTENNAS-1:0] out_saturated,
  output logic [31:0]         out_value
);

  localparam int DIGITS = 8;
  localparam int WIDTH = 33;

  // Radix-4 Booth digit of the magnitude: 0, 1 or 2 times the operand, negated
  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } digit_t;

  typedef digit_t [DIGITS-1:0] digits_t;
  typedef logic [1:0][WIDTH-1:0] carry_save_t;

  function automatic digits_t booth_digits(input logic [14:0] magnitude);
    logic [16:0] padded;
    logic [2:0]  group;
    padded = {1'b0, magnitude, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      group = padded[2*digit +: 3];
      booth_digits[digit].negative = group[2];
      booth_digits[digit].one = group[1] ^ group[0];
      booth_digits[digit].two = group == 3'b100 || group == 3'b011;
    end
  endfunction

  // Each row is 19 bits with its sign bit inverted, which stands for the
  // row's sign extension once the constant below is added. That constant and
  // the +1 of every negated row share one extra row.
  function automatic logic [WIDTH-1:0] sign_constant();
    sign_constant = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      sign_constant = sign_constant - (WIDTH'(1) << (18 + 2 * digit));
    end
  endfunction

  function automatic carry_save_t carry_save(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                            input logic [WIDTH-1:0] c);
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Product in carry-save form: nine rows in four levels of 3:2 adders
  function automatic carry_save_t booth_product(input logic signed [16:0] operand, input digits_t digits);
    logic signed [18:0] single;
    logic [18:0]        row;
    logic [WIDTH-1:0]   rows [9];
    carry_save_t        level_a [3];
    carry_save_t        level_b [2];
    carry_save_t        level_c;

    single = 19'(operand);
    rows[8] = sign_constant();
    for (int digit = 0; digit < DIGITS; digit++) begin
      row = digits[digit].two ? 19'(single <<< 1) : digits[digit].one ? single : '0;
      row = digits[digit].negative ? ~row : row;
      rows[digit] = WIDTH'({~row[18], row[17:0]}) << (2 * digit);
      rows[8][2*digit] = digits[digit].negative;
    end

    for (int group = 0; group < 3; group++) begin
      level_a[group] = carry_save(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level_b[0] = carry_save(level_a[0][0], level_a[0][1], level_a[1][0]);
    level_b[1] = carry_save(level_a[1][1], level_a[2][0], level_a[2][1]);
    level_c = carry_save(level_b[0][0], level_b[0][1], level_b[1][0]);
    booth_product = carry_save(level_c[0], level_c[1], level_b[1][1]);
  endfunction

  // Stage valids
  logic [ANTENNAS-1:0] sample_valid;
  logic [ANTENNAS-1:0] aligned_valid;
  logic [ANTENNAS-1:0] operand_valid;
  logic [ANTENNAS-1:0] product_valid;
  logic [ANTENNAS-1:0] sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= '0;
      aligned_valid <= '0;
      operand_valid <= '0;
      product_valid <= '0;
      sum_valid <= '0;
    end else begin
      sample_valid <= in_valid;
      aligned_valid <= sample_valid;
      operand_valid <= aligned_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
    end
  end

  // Sample registers, two deep while the table is read
  logic        sample_clk;
  logic        aligned_clk;
  logic [31:0] sample;
  logic [2:0]  sample_scale;
  logic [31:0] aligned_sample;
  logic [2:0]  aligned_scale;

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

  clock_gate u_aligned_gate (
    .clk         (clk),
    .enable      (|sample_valid),
    .test_enable (test_se),
    .gclk        (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_sample <= sample;
    aligned_scale <= sample_scale;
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

  assign sample_i = 17'(signed'(aligned_sample[31:16]));
  assign sample_q = 17'(signed'(aligned_sample[15:0]));
  assign choice[0] = sample_i;
  assign choice[1] = sample_q;
  assign choice[2] = -sample_i;
  assign choice[3] = -sample_q;

  assign i_cos_select = lookup_quadrant + {lookup_cos_negative, 1'b0};
  assign i_sin_select = lookup_quadrant + {~lookup_sin_negative, 1'b1};
  assign q_sin_select = lookup_quadrant + {lookup_sin_negative, 1'b0};
  assign q_cos_select = lookup_quadrant + {lookup_cos_negative, 1'b1};

  // Operand registers
  // Each multiplier gets its own copy of the Booth digits, to halve the load
  // on the digit lines.
  logic               operand_clk;
  logic signed [16:0] i_cos_operand;
  logic signed [16:0] i_sin_operand;
  logic signed [16:0] q_sin_operand;
  logic signed [16:0] q_cos_operand;
  digits_t            i_cos_digits;
  digits_t            i_sin_digits;
  digits_t            q_sin_digits;
  digits_t            q_cos_digits;
  logic [2:0]         operand_scale;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (|aligned_valid),
    .test_enable (test_se),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    i_cos_operand <= choice[i_cos_select];
    i_sin_operand <= choice[i_sin_select];
    q_sin_operand <= choice[q_sin_select];
    q_cos_operand <= choice[q_cos_select];
    i_cos_digits <= booth_digits(lookup_cos_magnitude);
    i_sin_digits <= booth_digits(lookup_sin_magnitude);
    q_sin_digits <= booth_digits(lookup_sin_magnitude);
    q_cos_digits <= booth_digits(lookup_cos_magnitude);
    operand_scale <= aligned_scale;
  end

  // Carry-save products
  logic        product_clk;
  carry_save_t i_cos_product;
  carry_save_t i_sin_product;
  carry_save_t q_sin_product;
  carry_save_t q_cos_product;
  logic [2:0]  product_scale;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (|operand_valid),
    .test_enable (test_se),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    i_cos_product <= booth_product(i_cos_operand, i_cos_digits);
    i_sin_product <= booth_product(i_sin_operand, i_sin_digits);
    q_sin_product <= booth_product(q_sin_operand, q_sin_digits);
    q_cos_product <= booth_product(q_cos_operand, q_cos_digits);
    product_scale <= operand_scale;
  end

  // Sums with the rounding bit
  logic [WIDTH-1:0] rounding;
  logic [17:0]      i_sum;
  logic [17:0]      q_sum;

  assign rounding = WIDTH'(1) << (5'd14 + 5'(product_scale));
  assign i_sum = 18'((i_cos_product[0] + i_cos_product[1] + i_sin_product[0] + i_sin_product[1] + rounding) >> 15);
  assign q_sum = 18'((q_sin_product[0] + q_sin_product[1] + q_cos_product[0] + q_cos_product[1] + rounding) >> 15);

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
    i_rounded <= i_sum;
    q_rounded <= q_sum;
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
