// Pass-through stages S5 to S8. S5 to S7 are plain register stages spread
// along the street, and S8 holds the pt_* port registers at the east edge.
module prs_passthrough (
  input  logic         clk,
  input  logic         reset,

  input  logic         s4_valid,
  input  logic [127:0] s4_data,
  input  logic [9:0]   s4_frame,
  input  logic [7:0]   s4_slot,
  input  logic [3:0]   s4_symbol,
  input  logic [11:0]  s4_prb,
  input  logic [3:0]   s4_sc,
  input  logic         s4_puncture,

  output logic         pt_valid,
  output logic [127:0] pt_data,
  output logic [9:0]   pt_frame,
  output logic [7:0]   pt_slot,
  output logic [3:0]   pt_symbol,
  output logic [11:0]  pt_prb,
  output logic [3:0]   pt_sc,
  output logic         pt_puncture
);

  typedef struct packed {
    logic [127:0] data;
    logic [9:0]   frame;
    logic [7:0]   slot;
    logic [3:0]   symbol;
    logic [11:0]  prb;
    logic [3:0]   sc;
  } beat_t;

  beat_t s4_beat;
  beat_t s5_beat;
  beat_t s6_beat;
  beat_t s7_beat;
  logic  s5_valid;
  logic  s6_valid;
  logic  s7_valid;
  logic  s5_puncture;
  logic  s6_puncture;
  logic  s7_puncture;

  assign s4_beat = '{data: s4_data, frame: s4_frame, slot: s4_slot, symbol: s4_symbol,
                     prb: s4_prb, sc: s4_sc};

  // Street stages S5 to S7
  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s5_puncture <= 1'b0;
      s6_puncture <= 1'b0;
      s7_puncture <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s5_puncture <= s4_puncture;
      s6_puncture <= s5_puncture;
      s7_puncture <= s6_puncture;
    end
  end

  always_ff @(posedge clk) begin
    s5_beat <= s4_beat;
    s6_beat <= s5_beat;
    s7_beat <= s6_beat;
  end

  // S8 port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      pt_valid <= 1'b0;
      pt_puncture <= 1'b0;
    end else begin
      pt_valid <= s7_valid;
      pt_puncture <= s7_puncture;
    end
  end

  always_ff @(posedge clk) begin
    pt_data <= s7_beat.data;
    pt_frame <= s7_beat.frame;
    pt_slot <= s7_beat.slot;
    pt_symbol <= s7_beat.symbol;
    pt_prb <= s7_beat.prb;
    pt_sc <= s7_beat.sc;
  end

endmodule
