// Accumulation buffer: one accumulator per antenna in its pin channel, the
// drain with the street running east through the channels, and the status
// levels for the register file.
module prs_buffer (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_se,

  // Lane outputs
  input  logic [3:0]          acc_valid,
  input  logic [3:0][31:0]    acc_value,
  input  logic [3:0][11:0]    acc_slot_index,
  input  logic [3:0][5:0]     acc_resource,

  // Drain
  input  logic                drain_req_valid,
  input  logic [5:0]          drain_req_resource,
  input  logic [11:0]         drain_req_first_slot,
  input  logic [9:0]          drain_req_words,
  output logic                drain_take,
  output logic                drain_done_valid,
  output logic [5:0]          drain_done_resource,

  // Block clear and status
  input  logic                clear_start,
  input  logic [7:0]          clear_first,
  input  logic [7:0]          clear_last,
  output logic                buffer_busy,
  output logic                drain_busy,
  output logic                clear_busy,

  // Saturation
  output logic [15:0]         acc_sat_valid,
  output logic [15:0][5:0]    acc_sat_resource,

  // Self-test
  input  prs_pkg::bist_bus_t  bist_bus,
  output logic [15:0]         bist_fail,
  output logic [15:0][7:0]    bist_fail_addr,
  output logic [15:0][2:0]    bist_fail_element,

  // Estimate drain
  output logic                est_valid,
  output logic [127:0]        est_data,
  output logic [5:0]          est_resource,
  output logic [1:0]          est_antenna,
  output logic [9:0]          est_word,
  output logic                est_last
);

  logic [4:0]             claim_valid;
  logic [4:0][1:0]        claim_bank;
  logic [4:0][7:0]        claim_row;
  logic [4:0]             street_valid;
  logic [4:0][127:0]      street_data;
  logic [4:0][5:0]        street_resource;
  logic [4:0][1:0]        street_antenna;
  logic [4:0][9:0]        street_word;
  logic [4:0]             street_final;
  logic [3:0][3:0]        bank_busy;
  logic [3:0]             acc_busy;
  logic [3:0]             acc_clear_busy;
  logic                   buffer_busy_q;
  logic                   clear_busy_q;
  logic [1:0]             clear_settle_q;
  logic                   unused_bits;

  prs_drain u_drain (
    .clk                  (clk),
    .reset                (reset),
    .test_se              (test_se),
    .bist_active          (bist_bus.active),
    .drain_req_valid      (drain_req_valid),
    .drain_req_resource   (drain_req_resource),
    .drain_req_first_word (drain_req_first_slot[11:2]),
    .drain_req_words      (drain_req_words),
    .drain_take           (drain_take),
    .drain_done_valid     (drain_done_valid),
    .drain_done_resource  (drain_done_resource),
    .drain_busy           (drain_busy),
    .bank_busy            (bank_busy),
    .claim_valid          (claim_valid[0]),
    .claim_bank           (claim_bank[0]),
    .claim_row            (claim_row[0]),
    .head_resource        (street_resource[0]),
    .head_word            (street_word[0]),
    .head_final           (street_final[0]),
    .street_valid         (street_valid[4]),
    .street_data          (street_data[4]),
    .street_resource      (street_resource[4]),
    .street_antenna       (street_antenna[4]),
    .street_word          (street_word[4]),
    .street_final         (street_final[4]),
    .est_valid            (est_valid),
    .est_data             (est_data),
    .est_resource         (est_resource),
    .est_antenna          (est_antenna),
    .est_word             (est_word),
    .est_last             (est_last)
  );

  // The west-most channel starts the street, with the tags from the drain
  assign street_valid[0] = 1'b0;
  assign street_data[0] = '0;
  assign street_antenna[0] = '0;

  // Claims stop in the east-most channel, and the first slot is a multiple of 4
  assign unused_bits = ^{claim_valid[4], claim_bank[4], claim_row[4], drain_req_first_slot[1:0]};

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    prs_accumulator #(
      .ANTENNA (a)
    ) u_acc (
      .clk                 (clk),
      .reset               (reset),
      .test_se             (test_se),
      .bist_bus            (bist_bus),
      .acc_valid           (acc_valid[a]),
      .acc_value           (acc_value[a]),
      .acc_slot_index      (acc_slot_index[a]),
      .acc_resource        (acc_resource[a]),
      .clear_start         (clear_start),
      .clear_first         (clear_first),
      .clear_last          (clear_last),
      .claim_valid_in      (claim_valid[a]),
      .claim_bank_in       (claim_bank[a]),
      .claim_row_in        (claim_row[a]),
      .claim_valid_out     (claim_valid[a+1]),
      .claim_bank_out      (claim_bank[a+1]),
      .claim_row_out       (claim_row[a+1]),
      .street_valid_in     (street_valid[a]),
      .street_data_in      (street_data[a]),
      .street_resource_in  (street_resource[a]),
      .street_antenna_in   (street_antenna[a]),
      .street_word_in      (street_word[a]),
      .street_final_in     (street_final[a]),
      .street_valid_out    (street_valid[a+1]),
      .street_data_out     (street_data[a+1]),
      .street_resource_out (street_resource[a+1]),
      .street_antenna_out  (street_antenna[a+1]),
      .street_word_out     (street_word[a+1]),
      .street_final_out    (street_final[a+1]),
      .bank_busy           (bank_busy[a]),
      .acc_busy            (acc_busy[a]),
      .clear_busy          (acc_clear_busy[a]),
      .sat_valid           (acc_sat_valid[4*a +: 4]),
      .sat_resource        (acc_sat_resource[4*a +: 4]),
      .bist_fail           (bist_fail[4*a +: 4]),
      .bist_fail_addr      (bist_fail_addr[4*a +: 4]),
      .bist_fail_element   (bist_fail_element[4*a +: 4])
    );
  end

  // Status levels
  // The clear command needs three cycles to reach the banks and come back as
  // busy, so CLEAR_BUSY is held from the command until then.
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_busy_q <= 1'b0;
      clear_busy_q <= 1'b0;
      clear_settle_q <= '0;
    end else begin
      buffer_busy_q <= |acc_valid | |acc_busy;
      if (clear_start) begin
        clear_busy_q <= (clear_first <= clear_last);
        clear_settle_q <= 2'd3;
      end else if (clear_settle_q != '0) begin
        clear_settle_q <= clear_settle_q - 2'd1;
      end else begin
        clear_busy_q <= |acc_clear_busy;
      end
    end
  end

  assign buffer_busy = buffer_busy_q;
  assign clear_busy = clear_busy_q;

endmodule
