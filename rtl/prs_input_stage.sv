// S1: the FFT port registers, placed at the west pins.
module prs_input_stage (
  input  logic         clk,
  input  logic         reset,

  input  logic         fft_valid,
  input  logic [127:0] fft_data,
  input  logic [9:0]   fft_frame,
  input  logic [7:0]   fft_slot,
  input  logic [3:0]   fft_symbol,
  input  logic [11:0]  fft_prb,
  input  logic [3:0]   fft_sc,

  output logic         s1_valid,
  output logic [127:0] s1_data,
  output logic [9:0]   s1_frame,
  output logic [7:0]   s1_slot,
  output logic [3:0]   s1_symbol,
  output logic [11:0]  s1_prb,
  output logic [3:0]   s1_sc
);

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

endmodule
