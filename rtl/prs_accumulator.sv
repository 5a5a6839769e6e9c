// Accumulator of one antenna, placed in its pin channel. It holds the input
// register, four bank engines and this channel's stage of the drain claims and
// of the street. A claim reaches accumulator a one cycle after accumulator a-1
// and waits another a cycles, so each antenna reads two cycles after the one
// west of it and its word joins the street just behind the word that passes.
// The tags of a word travel with it: the west-most channel takes them from
// the drain, and every other channel copies those of the word just ahead.
module prs_accumulator #(
  parameter int ANTENNA = 0
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_se,
  input  prs_pkg::bist_bus_t  bist_bus,

  // Lane output
  input  logic                acc_valid,
  input  logic [31:0]         acc_value,
  input  logic [11:0]         acc_slot_index,
  input  logic [5:0]          acc_resource,

  // Block clear command
  input  logic                clear_start,
  input  logic [7:0]          clear_first,
  input  logic [7:0]          clear_last,

  // Drain claims, west to east
  input  logic                claim_valid_in,
  input  logic [1:0]          claim_bank_in,
  input  logic [7:0]          claim_row_in,
  output logic                claim_valid_out,
  output logic [1:0]          claim_bank_out,
  output logic [7:0]          claim_row_out,

  // Street, west to east; the west-most channel gets the tags of its word
  // on the tag inputs, in the cycle the word joins
  input  logic                street_valid_in,
  input  logic [127:0]        street_data_in,
  input  logic [5:0]          street_resource_in,
  input  logic [1:0]          street_antenna_in,
  input  logic [9:0]          street_word_in,
  input  logic                street_final_in,
  output logic                street_valid_out,
  output logic [127:0]        street_data_out,
  output logic [5:0]          street_resource_out,
  output logic [1:0]          street_antenna_out,
  output logic [9:0]          street_word_out,
  output logic                street_final_out,

  output logic [3:0]          bank_busy,
  output logic                acc_busy,
  output logic                clear_busy,
  output logic [3:0]          sat_valid,
  output logic [3:0][5:0]     sat_resource,
  output logic [3:0]          bist_fail,
  output logic [3:0][7:0]     bist_fail_addr,
  output logic [3:0][2:0]     bist_fail_element
);

  // Claim timeline: entry j holds the claim whose read is ANTENNA + 5 - j
  // cycles after the port cycle chosen now. Entry 0 is this channel's stage.
  // The row is needed up to the clearing write, and the bank up to the
  // street selects.
  localparam int READ_ENTRY = ANTENNA + 4;
  localparam int ENTRIES = ANTENNA + 8;
  localparam int ROW_ENTRIES = READ_ENTRY + 2;
  localparam int BANK_ENTRIES = ENTRIES - 1;

  logic         bist_ce_q;
  logic         bist_we_q;
  logic         bist_data_q;
  logic [7:0]   bist_addr_q;
  logic [2:0]   bist_element_q;
  logic         street_hold_q;
  logic [3:0]   in_valid_q;
  logic [11:0]  in_slot_q [4];
  logic [31:0]  in_value_q;
  logic [5:0]   in_resource_q;
  logic         in_clk;
  logic         clear_go_q;
  logic [7:0]   clear_first_q;
  logic [7:0]   clear_last_q;

  logic [ENTRIES-1:0]      claim_valid_q;
  logic [1:0]              claim_bank_q [BANK_ENTRIES];
  logic [7:0]              claim_row_q [ROW_ENTRIES];
  logic [7:0]              claim_row;

  logic [3:0][127:0] bank_rdata;
  logic [3:0]   bank_clear_busy;
  logic         local_valid;
  logic [3:0][3:0] street_pick_q;
  logic [3:0]   street_pass_q;
  logic [127:0] street_next;
  logic [5:0]   local_resource;
  logic [9:0]   local_word;
  logic         local_final;
  logic         street_valid_q;
  logic [127:0] street_data_q;
  logic [5:0]   street_resource_q;
  logic [1:0]   street_antenna_q;
  logic [9:0]   street_word_q;
  logic         street_final_q;
  logic         street_clk;

  // Self-test bus, registered once in the channel
  // The banks register the active bit themselves.
  always_ff @(posedge clk) begin
    bist_ce_q <= bist_bus.ce;
    bist_we_q <= bist_bus.we;
    bist_data_q <= bist_bus.data;
    bist_addr_q <= bist_bus.addr;
    bist_element_q <= bist_bus.element;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      street_hold_q <= 1'b0;
    end else begin
      street_hold_q <= bist_bus.active;
    end
  end

  // Input register
  // Each bank has its own copy of the valid bit and the slot index, which
  // feed its slot choice and row compares.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= {4{acc_valid}};
    end
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (test_se),
    .gclk        (in_clk)
  );

  always_ff @(posedge in_clk) begin
    for (int b = 0; b < 4; b++) begin
      in_slot_q[b] <= acc_slot_index;
    end
    in_value_q <= acc_value;
    in_resource_q <= acc_resource;
  end

  // Block clear command
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_go_q <= 1'b0;
    end else begin
      clear_go_q <= clear_start;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_first_q <= clear_first;
      clear_last_q <= clear_last;
    end
  end

  // Claim timeline
  always_ff @(posedge clk) begin
    if (reset) begin
      claim_valid_q <= '0;
    end else begin
      claim_valid_q <= {claim_valid_q[ENTRIES-2:0], claim_valid_in};
    end
  end

  always_ff @(posedge clk) begin
    claim_bank_q[0] <= claim_bank_in;
    claim_row_q[0] <= claim_row_in;
    for (int j = 1; j < BANK_ENTRIES; j++) begin
      claim_bank_q[j] <= claim_bank_q[j-1];
    end
    for (int j = 1; j < ROW_ENTRIES; j++) begin
      claim_row_q[j] <= claim_row_q[j-1];
    end
  end

  assign claim_valid_out = claim_valid_q[0];
  assign claim_bank_out = claim_bank_q[0];
  assign claim_row_out = claim_row_q[0];

  // Claims are four cycles apart at least, so a read and a clear never meet
  assign claim_row = claim_valid_q[READ_ENTRY] ? claim_row_q[READ_ENTRY] : claim_row_q[READ_ENTRY+1];

  // Bank engines
  // An accumulation read chosen now has its write chosen four cycles later,
  // so a claim whose read or clearing write comes then blocks it.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic claim_read;
    logic claim_clear;
    logic claim_block;

    assign claim_read = claim_valid_q[READ_ENTRY] & (claim_bank_q[READ_ENTRY] == 2'(b));
    assign claim_clear = claim_valid_q[READ_ENTRY+1] & (claim_bank_q[READ_ENTRY+1] == 2'(b));
    assign claim_block = (claim_valid_q[READ_ENTRY-4] & (claim_bank_q[READ_ENTRY-4] == 2'(b)))
                       | (claim_valid_q[READ_ENTRY-3] & (claim_bank_q[READ_ENTRY-3] == 2'(b)));

    prs_bank_engine u_bank (
      .clk               (clk),
      .reset             (reset),
      .test_se           (test_se),
      .bist_active       (bist_bus.active),
      .bist_ce           (bist_ce_q),
      .bist_we           (bist_we_q),
      .bist_data         (bist_data_q),
      .bist_addr         (bist_addr_q),
      .bist_element      (bist_element_q),
      .in_valid          (in_valid_q[b] & (in_slot_q[b][3:2] == 2'(b))),
      .in_position       (in_slot_q[b][1:0]),
      .in_row            (in_slot_q[b][11:4]),
      .in_value          (in_value_q),
      .in_resource       (in_resource_q),
      .in_elsewhere      (in_valid_q[b] & (in_slot_q[b][3:2] != 2'(b))),
      .claim_read        (claim_read),
      .claim_row         (claim_row),
      .claim_clear       (claim_clear),
      .claim_block       (claim_block),
      .clear_go          (clear_go_q),
      .clear_first       (clear_first_q),
      .clear_last        (clear_last_q),
      .rdata_q           (bank_rdata[b]),
      .busy              (bank_busy[b]),
      .clear_busy        (bank_clear_busy[b]),
      .sat_valid         (sat_valid[b]),
      .sat_resource      (sat_resource[b]),
      .bist_fail         (bist_fail[b]),
      .bist_fail_addr    (bist_fail_addr[b]),
      .bist_fail_element (bist_fail_element[b])
    );
  end

  // Street stage
  // The claimed word is in its bank's read register two cycles after the
  // read. The word just ahead, antenna ANTENNA - 1 of the same claim, is in
  // this stage's register in that cycle.
  assign local_valid = claim_valid_q[ENTRIES-1];

  // Word selects, registered a cycle ahead as one-hot sets, one set for
  // each quarter of the word
  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int b = 0; b < 4; b++) begin
        street_pick_q[quarter][b] <= claim_valid_q[ENTRIES-2] & (claim_bank_q[ENTRIES-2] == 2'(b));
      end
      street_pass_q[quarter] <= ~claim_valid_q[ENTRIES-2];
    end
  end

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      street_next[32*quarter +: 32] = {32{street_pass_q[quarter]}} & street_data_in[32*quarter +: 32];
      for (int b = 0; b < 4; b++) begin
        street_next[32*quarter +: 32] = street_next[32*quarter +: 32]
                                      | ({32{street_pick_q[quarter][b]}} & bank_rdata[b][32*quarter +: 32]);
      end
    end
  end

  if (ANTENNA == 0) begin : g_first_tags
    assign local_resource = street_resource_in;
    assign local_word = street_word_in;
    assign local_final = street_final_in;
  end else begin : g_copied_tags
    assign local_resource = street_resource_q;
    assign local_word = street_word_q;
    assign local_final = street_final_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      street_valid_q <= 1'b0;
    end else begin
      street_valid_q <= local_valid | street_valid_in;
    end
  end

  clock_gate u_street_gate (
    .clk         (clk),
    .enable      (local_valid | street_valid_in),
    .test_enable (test_se),
    .gclk        (street_clk)
  );

  always_ff @(posedge street_clk) begin
    street_data_q <= street_next;
    if (local_valid) begin
      street_resource_q <= local_resource;
      street_antenna_q <= 2'(ANTENNA);
      street_word_q <= local_word;
      street_final_q <= local_final;
    end else begin
      street_resource_q <= street_resource_in;
      street_antenna_q <= street_antenna_in;
      street_word_q <= street_word_in;
      street_final_q <= street_final_in;
    end
  end

  // A self-test stops every word on the street, so est_valid stays low
  assign street_valid_out = street_valid_q & ~street_hold_q;
  assign street_data_out = street_data_q;
  assign street_resource_out = street_resource_q;
  assign street_antenna_out = street_antenna_q;
  assign street_word_out = street_word_q;
  assign street_final_out = street_final_q;
  assign acc_busy = in_valid_q[0] | |bank_busy;
  assign clear_busy = |bank_clear_busy;

endmodule
