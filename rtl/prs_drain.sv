// Drain of one completed resource, with the est_* output registers. Word w is
// claimed in all four antennas at once, at most every fourth cycle, and only
// while none of the four banks it lies in holds accumulation. Each word takes
// its tags along the street, so the output registers are fed from the
// east-most street stage alone and can sit at the pins.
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

  // Tags of antenna 0's word, in the cycle it joins the street
  output logic [5:0]          head_resource,
  output logic [9:0]          head_word,
  output logic                head_final,

  // Street from the east-most channel
  input  logic                street_valid,
  input  logic [127:0]        street_data,
  input  logic [5:0]          street_resource,
  input  logic [1:0]          street_antenna,
  input  logic [9:0]          street_word,
  input  logic                street_final,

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

  // A claim made in cycle X has antenna 0's word join the street in cycle
  // X + HEAD + 1 and antenna 3's word in the output registers in X + FLIGHT + 1.
  localparam int HEAD = 8;
  localparam int FLIGHT = 16;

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
  logic [FLIGHT-1:0] flight_q;
  logic [9:0]   head_word_q;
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
      flight_q <= '0;
    end else begin
      flight_q <= {flight_q[FLIGHT-2:0], claim};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head_word_q <= '0;
    end else if (flight_q[HEAD]) begin
      head_word_q <= head_word_q + 10'd1;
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
              & ~|flight_q;
    end
  end

  // Output registers at the east edge
  always_ff @(posedge clk) begin
    if (reset) begin
      est_valid_q <= 1'b0;
      est_last_q <= 1'b0;
    end else begin
      est_valid_q <= street_valid;
      est_last_q <= street_valid & street_final & (street_antenna == 2'd3);
    end
  end

  clock_gate u_est_gate (
    .clk         (clk),
    .enable      (street_valid),
    .test_enable (test_se),
    .gclk        (est_clk)
  );

  always_ff @(posedge est_clk) begin
    est_data_q <= street_data;
    est_resource_q <= street_resource;
    est_antenna_q <= street_antenna;
    est_word_q <= street_word;
  end

  assign drain_take = take_q;
  assign drain_busy = running_q;
  assign drain_done_valid = done_q;
  assign drain_done_resource = resource_q;
  assign claim_valid = claim_valid_q;
  assign claim_bank = claim_bank_q;
  assign claim_row = claim_row_q;
  assign head_resource = resource_q;
  assign head_word = head_word_q;
  assign head_final = (head_word_q == last_word_q);
  assign est_valid = est_valid_q;
  assign est_data = est_data_q;
  assign est_resource = est_resource_q;
  assign est_antenna = est_antenna_q;
  assign est_word = est_word_q;
  assign est_last = est_last_q;

endmodule
