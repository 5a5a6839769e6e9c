// S1: the FFT port registers, placed at the west pins. Beside the beat, S1
// also registers the PRB offset in the collision map, the armed bank and a new
// slot, worked out from the ports in the cycle before, so that S2 can issue
// the map read early in its cycle.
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
  logic [1:0]  bank_hit;

  assign port_tag = {fft_frame, fft_slot};
  assign prb_offset = {1'b0, fft_prb} - {1'b0, cfg_bwp_start};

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
  // Only the offset and the bank compares are done ahead of S1, because the
  // port budget leaves too little of the cycle for the range check and the
  // word address as well. Those follow the registers and are ready early in
  // S2, which is where the map read needs them.
  logic [12:0] prb_offset_q;
  logic [1:0]  bank_hit_q;
  logic        s1_in_map;

  always_ff @(posedge clk) begin
    prb_offset_q <= prb_offset;
    bank_hit_q <= bank_hit;
    s1_new_slot <= port_tag != previous_tag;
  end

  assign s1_in_map = !prb_offset_q[12] && prb_offset_q[11:0] < 12'(MAP_PRBS) && s1_symbol < 4'd14;
  assign s1_map_hit = s1_in_map ? bank_hit_q : 2'b00;
  assign s1_map_address = {s1_symbol, 3'd0} + {3'd0, s1_symbol} + {3'd0, prb_offset_q[8:5]};
  assign s1_map_bit = prb_offset_q[4:0];

endmodule
