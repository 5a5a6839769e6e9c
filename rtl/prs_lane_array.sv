// The lanes and their shared sine and cosine lookup. With four lanes, lane a
// serves antenna a. With two, lane l serves antenna 2l in the cycle the RE
// arrives and antenna 2l+1 in the next, from a copy of the odd antennas' data
// taken on arrival. Slot index and resource travel beside the lanes, once.
module prs_lane_array #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_se,

  input  logic              s4_acc_valid,
  input  logic [127:0]      s4_data,
  input  logic [5:0]        s4_acc_resource,
  input  logic [1:0]        s4_qpsk,
  input  logic [11:0]       s4_phase_index,
  input  logic [11:0]       s4_slot_index,
  input  logic [2:0]        s4_scale,

  output logic [3:0]        acc_valid,
  output logic [3:0][31:0]  acc_value,
  output logic [3:0][11:0]  acc_slot_index,
  output logic [3:0][5:0]   acc_resource,
  output logic [3:0]        lane_sat_valid
);

  localparam int ANTENNAS_PER_LANE = 4 / LANES;

  // Lane inputs
  logic [LANES-1:0][ANTENNAS_PER_LANE-1:0] lane_valid;
  logic [LANES-1:0][31:0]                  lane_sample;
  logic                                    pipe_enable;

  if (LANES == 4) begin : g_four_lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_input
      assign lane_valid[lane] = s4_acc_valid;
      assign lane_sample[lane] = s4_data[32*lane +: 32];
    end

    assign pipe_enable = s4_acc_valid;
  end else begin : g_two_lanes
    // The S4 lane fields hold for the second cycle, because two accumulated
    // REs are never adjacent with two lanes.
    logic        second;
    logic        odd_clk;
    logic [1:0][31:0] odd_sample;

    always_ff @(posedge clk) begin
      if (reset) begin
        second <= 1'b0;
      end else begin
        second <= s4_acc_valid;
      end
    end

    clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (s4_acc_valid),
      .test_enable (test_se),
      .gclk        (odd_clk)
    );

    always_ff @(posedge odd_clk) begin
      odd_sample[0] <= s4_data[63:32];
      odd_sample[1] <= s4_data[127:96];
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_input
      assign lane_valid[lane] = {second, s4_acc_valid};
      assign lane_sample[lane] = second ? odd_sample[lane] : s4_data[64*lane +: 32];
    end

    assign pipe_enable = s4_acc_valid || second;
  end

  // Sine and cosine, two cycles behind the lane inputs
  logic        lookup_enable;
  logic [14:0] sin_magnitude;
  logic [14:0] cos_magnitude;
  logic        sin_negative;
  logic        cos_negative;
  logic        quadrant_clk;
  logic        lookup_clk;
  logic [1:0]  quadrant;
  logic [1:0]  lookup_quadrant;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_enable <= 1'b0;
    end else begin
      lookup_enable <= pipe_enable;
    end
  end

  prs_sincos u_sincos (
    .clk           (clk),
    .test_se       (test_se),
    .index_enable  (pipe_enable),
    .lookup_enable (lookup_enable),
    .phase_index   (s4_phase_index),
    .sin_negative  (sin_negative),
    .cos_negative  (cos_negative),
    .sin_magnitude (sin_magnitude),
    .cos_magnitude (cos_magnitude)
  );

  clock_gate u_quadrant_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_se),
    .gclk        (quadrant_clk)
  );

  // (c(2m), c(2m+1)) = (0,0), (1,0), (1,1), (0,1) give quadrants 0 to 3
  always_ff @(posedge quadrant_clk) begin
    quadrant <= {s4_qpsk[1], s4_qpsk[1] ^ s4_qpsk[0]};
  end

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_enable),
    .test_enable (test_se),
    .gclk        (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_quadrant <= quadrant;
  end

  // Lanes
  logic [LANES-1:0][ANTENNAS_PER_LANE-1:0] lane_out_valid;
  logic [LANES-1:0][ANTENNAS_PER_LANE-1:0] lane_out_saturated;
  logic [LANES-1:0][31:0]                  lane_out_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    prs_lane #(
      .ANTENNAS (ANTENNAS_PER_LANE)
    ) u_lane (
      .clk                  (clk),
      .reset                (reset),
      .test_se              (test_se),
      .in_valid             (lane_valid[lane]),
      .in_sample            (lane_sample[lane]),
      .in_scale             (s4_scale),
      .lookup_quadrant      (lookup_quadrant),
      .lookup_sin_negative  (sin_negative),
      .lookup_cos_negative  (cos_negative),
      .lookup_sin_magnitude (sin_magnitude),
      .lookup_cos_magnitude (cos_magnitude),
      .out_valid            (lane_out_valid[lane]),
      .out_saturated        (lane_out_saturated[lane]),
      .out_value            (lane_out_value[lane])
    );
  end

  // Slot index and resource, one copy for all lanes
  typedef struct packed {
    logic [11:0] slot_index;
    logic [5:0]  resource;
  } tag_t;

  localparam int LANE_STAGES = 6;

  tag_t [LANE_STAGES:0]   tag;
  logic [LANE_STAGES-1:0] tag_valid;

  assign tag[0] = '{slot_index: s4_slot_index, resource: s4_acc_resource};
  assign tag_valid[0] = pipe_enable;

  for (genvar stage = 1; stage <= LANE_STAGES; stage++) begin : g_tag
    logic stage_clk;
    tag_t stage_tag;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_valid[stage-1]),
      .test_enable (test_se),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_tag <= tag[stage-1];
    end

    assign tag[stage] = stage_tag;

    if (stage < LANE_STAGES) begin : g_valid
      always_ff @(posedge clk) begin
        if (reset) begin
          tag_valid[stage] <= 1'b0;
        end else begin
          tag_valid[stage] <= tag_valid[stage-1];
        end
      end
    end
  end

  // Antenna routing
  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
    localparam int LANE = antenna / ANTENNAS_PER_LANE;
    localparam int SIDE = antenna % ANTENNAS_PER_LANE;

    assign acc_valid[antenna] = lane_out_valid[LANE][SIDE];
    assign lane_sat_valid[antenna] = lane_out_saturated[LANE][SIDE];
    assign acc_value[antenna] = lane_out_value[LANE];
    assign acc_slot_index[antenna] = tag[LANE_STAGES].slot_index;
    assign acc_resource[antenna] = tag[LANE_STAGES].resource;
  end

  // Only two and four lanes are built. Any other count leaves this array
  // with no size, which stops elaboration.
  if (LANES != 2 && LANES != 4) begin : g_lanes_unsupported
    logic lanes_must_be_two_or_four [0];
  end

endmodule
