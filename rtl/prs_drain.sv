// Drain of one completed resource, with the est_* output registers. Word w is
// claimed in all four antennas at once, at most every fourth cycle, and only
// while none of the four banks it lies in holds accumulation. Antenna a of a
// word claimed in cycle X is in the east-most street register in cycle
// X + SHIFT + a, so the words leave in order with no buffer at the edge.
module prs_drain (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_se,
  input  logic                bist_active,

  // Request from the sequencer
  input  logic                drain_req_valid,
  input  logic [5:0]          drain_req_resource,
  input  logic [9:0]          drain_req_first_word,
  input  logic [9:0]          drain_req_words,
  output logic                drain_take,
  output logic                drain_done_valid,
  output logic [5:0]          drain_done_resource,
  output logic                drain_busy,

  // Banks and claims
  input  logic [3:0][3:0]     bank_busy,
  output logic                claim_valid,
  output logic [1:0]          claim_bank,
  output logic [7:0]          claim_row,

  // Street from the east-most channel
  input  logic                street_valid,
  input  logic [127:0]        street_data,

  // Estimate drain
  output logic                est_valid,
  output logic [127:0]        est_data,
  output logic [5:0]          est_resource,
  output logic [1:0]          est_antenna,
  output logic [9:0]          est_word,
  output logic                est_last
);

  // A resource completes when its context retires, which can be before its
  // last REs have left the lanes. We wait SETTLE cycles after taking it so
  // that those REs are in a bank queue, where the busy check sees them.
  localparam int SETTLE = 16;

  localparam int SHIFT = 12;

  logic         bist_active_q;
  logic         take;
  logic         running_q;
  logic [4:0]   settle_q;
  logic [5:0]   resource_q;
  logic [9:0]   address_q;
  logic [9:0]   remaining_q;
  logic [9:0]   last_word_q;
  logic [1:0]   spacing_q;
  logic [1:0]   bank;
  logic         bank_free;
  logic         claim;
  logic         claim_valid_q;
  logic [1:0]   claim_bank_q;
  logic [7:0]   claim_row_q;
  logic         take_q;
  logic         done_q;
  logic [SHIFT-1:0] tag_q;
  logic         spread_q;
  logic [1:0]   spread_antenna_q;
  logic         out_valid;
  logic [1:0]   out_antenna;
  logic [9:0]   out_word_q;
  logic         est_valid_q;
  logic [127:0] est_data_q;
  logic [5:0]   est_resource_q;
  logic [1:0]   est_antenna_q;
  logic [9:0]   est_word_q;
  logic         est_last_q;
  logic         est_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_active_q <= 1'b0;
    end else begin
      bist_active_q <= bist_active;
    end
  end

  // Request and word claims
  assign take = drain_req_valid & ~running_q & ~bist_active_q;
  assign bank = address_q[1:0];
  assign bank_free = ~(bank_busy[0][bank] | bank_busy[1][bank] | bank_busy[2][bank]
                     | bank_busy[3][bank]);
  assign claim = running_q & (settle_q == '0) & (remaining_q != '0) & (spacing_q == '0)
               & bank_free;

  always_ff @(posedge clk) begin
    if (reset || bist_active_q) begin
      running_q <= 1'b0;
    end else if (take) begin
      running_q <= 1'b1;
    end else if (done_q) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_q <= '0;
      spacing_q <= '0;
    end else if (take) begin
      settle_q <= 5'(SETTLE - 1);
      spacing_q <= '0;
    end else begin
      if (settle_q != '0) begin
        settle_q <= settle_q - 5'd1;
      end
      if (claim) begin
        spacing_q <= 2'd3;
      end else if (spacing_q != '0) begin
        spacing_q <= spacing_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      resource_q <= drain_req_resource;
      address_q <= drain_req_first_word;
      remaining_q <= drain_req_words;
      last_word_q <= drain_req_words - 10'd1;
    end else if (claim) begin
      address_q <= address_q + 10'd1;
      remaining_q <= remaining_q - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_valid_q <= 1'b0;
    end else begin
      claim_valid_q <= claim;
    end
  end

  always_ff @(posedge clk) begin
    claim_bank_q <= bank;
    claim_row_q <= address_q[9:2];
  end

  // Words on their way east
  always_ff @(posedge clk) begin
    if (reset || bist_active_q) begin
      tag_q <= '0;
      spread_q <= 1'b0;
      spread_antenna_q <= '0;
    end else begin
      tag_q <= {tag_q[SHIFT-2:0], claim};
      if (tag_q[SHIFT-1]) begin
        spread_q <= 1'b1;
        spread_antenna_q <= 2'd1;
      end else if (spread_q) begin
        spread_q <= (spread_antenna_q != 2'd3);
        spread_antenna_q <= spread_antenna_q + 2'd1;
      end
    end
  end

  assign out_valid = tag_q[SHIFT-1] | spread_q;
  assign out_antenna = tag_q[SHIFT-1] ? 2'd0 : spread_antenna_q;

  always_ff @(posedge clk) begin
    if (take) begin
      out_word_q <= '0;
    end else if (out_valid && out_antenna == 2'd3) begin
      out_word_q <= out_word_q + 10'd1;
    end
  end

  // Take and done pulses
  // Done follows the last word out, which is after its last clearing write.
  always_ff @(posedge clk) begin
    if (reset) begin
      take_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      take_q <= take;
      done_q <= running_q & ~done_q & ~bist_active_q & (settle_q == '0) & (remaining_q == '0)
              & ~|tag_q & ~spread_q;
    end
  end

  // Output registers at the east edge
  always_ff @(posedge clk) begin
    if (reset) begin
      est_valid_q <= 1'b0;
      est_last_q <= 1'b0;
    end else begin
      est_valid_q <= out_valid & ~bist_active_q;
      est_last_q <= out_valid & (out_antenna == 2'd3) & (out_word_q == last_word_q);
    end
  end

  always_ff @(posedge clk) begin
    est_resource_q <= resource_q;
    est_antenna_q <= out_antenna;
    est_word_q <= out_word_q;
  end

  clock_gate u_est_gate (
    .clk         (clk),
    .enable      (street_valid),
    .test_enable (test_se),
    .gclk        (est_clk)
  );

  always_ff @(posedge est_clk) begin
    est_data_q <= street_data;
  end

  assign drain_take = take_q;
  assign drain_busy = running_q;
  assign drain_done_valid = done_q;
  assign drain_done_resource = resource_q;
  assign claim_valid = claim_valid_q;
  assign claim_bank = claim_bank_q;
  assign claim_row = claim_row_q;
  assign est_valid = est_valid_q;
  assign est_data = est_data_q;
  assign est_resource = est_resource_q;
  assign est_antenna = est_antenna_q;
  assign est_word = est_word_q;
  assign est_last = est_last_q;

endmodule
