// Classifier, stages S2 to S4. S2 reads the beat's collision-map word from
// the armed bank that S1 found, unless the word held in the table port's read
// register is still good. S4 takes the 2-bit code, decides puncture and
// accumulation for the winning context, and raises the status events.
module prs_classifier #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_se,

  // Beat at S1
  input  logic                s1_valid,
  input  logic [127:0]        s1_data,
  input  logic [9:0]          s1_frame,
  input  logic [7:0]          s1_slot,
  input  logic [3:0]          s1_symbol,
  input  logic [11:0]         s1_prb,
  input  logic [3:0]          s1_sc,
  input  logic [1:0]          s1_map_hit,
  input  logic [6:0]          s1_map_address,
  input  logic [4:0]          s1_map_bit,
  input  logic                s1_new_slot,

  // Map table port
  output logic [1:0]          map_rd_en,
  output logic [6:0]          map_rd_addr,
  input  logic [1:0][63:0]    map_rdata,
  input  logic [1:0]          map_wr_commit,
  input  logic [6:0]          map_wr_addr,

  // Winning context at S3
  input  logic                s3_match,
  input  logic                s3_overlap,
  input  logic [5:0]          s3_resource,
  input  logic [1:0]          s3_qpsk,
  input  logic [11:0]         s3_phase_index,
  input  logic [11:0]         s3_slot_index,
  input  logic [2:0]          s3_scale,
  input  logic                s3_blocked,

  input  logic                bist_running,
  input  logic                bist_clear,

  // Beat at S4
  output logic                s4_valid,
  output logic [127:0]        s4_data,
  output logic [9:0]          s4_frame,
  output logic [7:0]          s4_slot,
  output logic [3:0]          s4_symbol,
  output logic [11:0]         s4_prb,
  output logic [3:0]          s4_sc,
  output logic                s4_puncture,

  // Accumulated RE at S4
  output logic                s4_acc_valid,
  output logic [5:0]          s4_acc_resource,
  output logic [1:0]          s4_qpsk,
  output logic [11:0]         s4_phase_index,
  output logic [11:0]         s4_slot_index,
  output logic [2:0]          s4_scale,

  output logic                ev_overlap,
  output logic                ev_map_reserved,
  output logic                ev_overrun
);

  // S2: map read
  // S1 brings the word address and the armed bank, so only the compare with
  // the held word sits between the S1 registers and the macro's address pins.
  logic        new_slot;
  logic [1:0]  held_valid;
  logic [1:0][6:0] held_address;

  assign new_slot = s1_valid && s1_new_slot;
  assign map_rd_addr = s1_map_address;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic held_match;

    assign held_match = held_valid[bank] && !new_slot && held_address[bank] == s1_map_address;
    assign map_rd_en[bank] = s1_valid && s1_map_hit[bank] && !held_match && !bist_running;

    // A commit never meets a read of the same bank, since the table port
    // gives the classifier priority.
    always_ff @(posedge clk) begin
      if (reset || bist_running || bist_clear) begin
        held_valid[bank] <= 1'b0;
      end else if (map_rd_en[bank]) begin
        held_valid[bank] <= 1'b1;
      end else if (new_slot || (map_wr_commit[bank] && map_wr_addr == held_address[bank])) begin
        held_valid[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (map_rd_en[bank]) begin
        held_address[bank] <= s1_map_address;
      end
    end
  end

  // S2 registers
  logic         s2_valid;
  logic [127:0] s2_data;
  logic [9:0]   s2_frame;
  logic [7:0]   s2_slot;
  logic [3:0]   s2_symbol;
  logic [11:0]  s2_prb;
  logic [3:0]   s2_sc;
  logic         s2_map_valid;
  logic         s2_map_bank;
  logic [4:0]   s2_bit_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_data <= s1_data;
    s2_frame <= s1_frame;
    s2_slot <= s1_slot;
    s2_symbol <= s1_symbol;
    s2_prb <= s1_prb;
    s2_sc <= s1_sc;
    s2_map_valid <= s1_map_hit != 2'b00;
    s2_map_bank <= s1_map_hit[1];
    s2_bit_index <= s1_map_bit;
  end

  // S3 registers, beside the map word in the table port
  logic         s3_valid;
  logic [127:0] s3_data;
  logic [9:0]   s3_frame;
  logic [7:0]   s3_slot;
  logic [3:0]   s3_symbol;
  logic [11:0]  s3_prb;
  logic [3:0]   s3_sc;
  logic         s3_map_valid;
  logic         s3_map_bank;
  logic [4:0]   s3_bit_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_data <= s2_data;
    s3_frame <= s2_frame;
    s3_slot <= s2_slot;
    s3_symbol <= s2_symbol;
    s3_prb <= s2_prb;
    s3_sc <= s2_sc;
    s3_map_valid <= s2_map_valid;
    s3_map_bank <= s2_map_bank;
    s3_bit_index <= s2_bit_index;
  end

  // S4: code and priority resolution
  logic [63:0] map_word;
  logic [1:0]  code;
  logic        matched;
  logic        candidate;
  logic        overrun;
  logic        accumulate;

  assign map_word = s3_map_bank ? map_rdata[1] : map_rdata[0];
  assign code = s3_map_valid ? map_word[{s3_bit_index, 1'b0} +: 2] : 2'd0;

  assign matched = s3_valid && s3_match;
  assign candidate = matched && !code[1] && !s3_blocked && !bist_running;
  assign accumulate = candidate && !overrun;

  // Two lanes take two cycles per RE, so an RE right behind an accumulated one
  // cannot be served.
  if (LANES == 2) begin : g_overrun
    assign overrun = candidate && s4_acc_valid;

    always_ff @(posedge clk) begin
      if (reset) begin
        ev_overrun <= 1'b0;
      end else begin
        ev_overrun <= overrun;
      end
    end
  end else begin : g_no_overrun
    assign overrun = 1'b0;
    assign ev_overrun = 1'b0;
  end

  // S4 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_puncture <= 1'b0;
      s4_acc_valid <= 1'b0;
      ev_overlap <= 1'b0;
      ev_map_reserved <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_puncture <= matched && code == 2'd1;
      s4_acc_valid <= accumulate;
      ev_overlap <= s3_valid && s3_overlap;
      ev_map_reserved <= matched && code == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    s4_data <= s3_data;
    s4_frame <= s3_frame;
    s4_slot <= s3_slot;
    s4_symbol <= s3_symbol;
    s4_prb <= s3_prb;
    s4_sc <= s3_sc;
  end

  // Lane fields, loaded only for an accumulated RE
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (test_se),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    s4_acc_resource <= s3_resource;
    s4_qpsk <= s3_qpsk;
    s4_phase_index <= s3_phase_index;
    s4_slot_index <= s3_slot_index;
    s4_scale <= s3_scale;
  end

endmodule
