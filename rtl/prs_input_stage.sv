// S1: the FFT port registers, placed at the west pins. Beside the beat, S1
// also registers where the beat falls in the collision map (word address, bit
// pair, armed bank and a new slot), worked out from the ports in the cycle
// before, so that S2 can issue the map read early in its cycle.
module prs_input_stage (
  input  logic              clk,
  input  logic              reset,

  input  logic              fft_valid,
  input  logic [127:0]      fft_data,
  input  logic [9:0]        fft_frame,
  input  logic [7:0]        fft_slot,
  input  logic [3:0]        fft_symbol,
  input  logic [11:0]       fft_prb,
  input  logic [3:0]        fft_sc,

  input  logic [11:0]       cfg_bwp_start,
  input  logic [1:0]        bank_armed,
  input  logic [1:0][17:0]  bank_tag,

  output logic              s1_valid,
  output logic [127:0]      s1_data,
  output logic [9:0]        s1_frame,
  output logic [7:0]        s1_slot,
  output logic [3:0]        s1_symbol,
  output logic [11:0]       s1_prb,
  output logic [3:0]        s1_sc,

  output logic [1:0]        s1_map_hit,
  output logic [6:0]        s1_map_address,
  output logic [4:0]        s1_map_bit,
  output logic              s1_new_slot
);

  localparam int MAP_PRBS = 288;

  // Beat registers
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= fft_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= fft_data;
    s1_frame <= fft_frame;
    s1_slot <= fft_slot;
    s1_symbol <= fft_symbol;
    s1_prb <= fft_prb;
    s1_sc <= fft_sc;
  end

  // Map position
  logic [17:0] port_tag;
  logic [12:0] prb_offset;
  logic        in_map;
  logic [1:0]  bank_hit;

  assign port_tag = {fft_frame, fft_slot};
  assign prb_offset = {1'b0, fft_prb} - {1'b0, cfg_bwp_start};
  assign in_map = !prb_offset[12] && prb_offset[11:0] < 12'(MAP_PRBS) && fft_symbol < 4'd14;

  assign bank_hit[0] = bank_armed[0] && bank_tag[0] == port_tag;
  assign bank_hit[1] = bank_armed[1] && bank_tag[1] == port_tag && !bank_hit[0];

  // Tag of the last valid beat
  // The compare looks at the beat in S1 as well, so that s1_new_slot is the
  // same as comparing S1 with a tag register loaded from S1.
  logic [17:0] last_tag;
  logic [17:0] previous_tag;

  assign previous_tag = s1_valid ? {s1_frame, s1_slot} : last_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_tag <= '0;
    end else begin
      last_tag <= previous_tag;
    end
  end

  // Map registers
  always_ff @(posedge clk) begin
    s1_map_hit <= in_map ? bank_hit : 2'b00;
    s1_map_address <= {fft_symbol, 3'd0} + {3'd0, fft_symbol} + {3'd0, prb_offset[8:5]};
    s1_map_bit <= prb_offset[4:0];
    s1_new_slot <= port_tag != previous_tag;
  end

endmodule
