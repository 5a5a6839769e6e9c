// Accumulator of one antenna, placed in its pin channel. It holds the input
// register, four bank engines and this channel's stage of the drain claims and
// of the street. A claim reaches accumulator a one cycle after accumulator a-1
// and waits another a cycles, so each antenna reads two cycles after the one
// west of it and its word joins the street just behind the word that passes.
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

  // Street, west to east
  input  logic                street_valid_in,
  input  logic [127:0]        street_data_in,
  output logic                street_valid_out,
  output logic [127:0]        street_data_out,

  output logic [3:0]          bank_busy,
  output logic                acc_busy,
  output logic                clear_busy,
  output logic [3:0]          sat_valid,
  output logic [3:0][5:0]     sat_resource,
  output logic [3:0]          bist_fail,
  output logic [3:0][7:0]     bist_fail_addr,
  output logic [3:0][2:0]     bist_fail_element
);

  import prs_pkg::*;

  // Claim timeline: entry j holds the claim whose read is ANTENNA + 4 - j
  // cycles after the port cycle chosen now. Entry 0 is this channel's stage.
  localparam int READ_ENTRY = ANTENNA + 3;
  localparam int ENTRIES = ANTENNA + 7;

  bist_bus_t    bist_q;
  logic         in_valid_q;
  logic [31:0]  in_value_q;
  logic [11:0]  in_slot_q;
  logic [5:0]   in_resource_q;
  logic         in_clk;
  logic         clear_go_q;
  logic [7:0]   clear_first_q;
  logic [7:0]   clear_last_q;

  logic [ENTRIES-1:0]      claim_valid_q;
  logic [1:0]              claim_bank_q [ENTRIES];
  logic [7:0]              claim_row_q [ENTRIES];
  logic [7:0]              claim_row;

  logic [3:0][127:0] bank_rdata;
  logic [3:0]   bank_clear_busy;
  logic         local_valid;
  logic [127:0] local_data;
  logic         street_valid_q;
  logic [127:0] street_data_q;
  logic         street_clk;

  // Self-test bus, registered once in the channel
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_q.active <= 1'b0;
    end else begin
      bist_q.active <= bist_bus.active;
    end
  end

  always_ff @(posedge clk) begin
    bist_q.ce <= bist_bus.ce;
    bist_q.we <= bist_bus.we;
    bist_q.data <= bist_bus.data;
    bist_q.addr <= bist_bus.addr;
    bist_q.element <= bist_bus.element;
  end

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= acc_valid;
    end
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (test_se),
    .gclk        (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_value_q <= acc_value;
    in_slot_q <= acc_slot_index;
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
    for (int j = 1; j < ENTRIES; j++) begin
      claim_bank_q[j] <= claim_bank_q[j-1];
      claim_row_q[j] <= claim_row_q[j-1];
    end
  end

  assign claim_valid_out = claim_valid_q[0];
  assign claim_bank_out = claim_bank_q[0];
  assign claim_row_out = claim_row_q[0];

  // Claims are four cycles apart at least, so a read and a clear never meet
  assign claim_row = claim_valid_q[READ_ENTRY] ? claim_row_q[READ_ENTRY] : claim_row_q[READ_ENTRY+1];

  // Bank engines
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic claim_read;
    logic claim_clear;
    logic claim_block;

    assign claim_read = claim_valid_q[READ_ENTRY] & (claim_bank_q[READ_ENTRY] == 2'(b));
    assign claim_clear = claim_valid_q[READ_ENTRY+1] & (claim_bank_q[READ_ENTRY+1] == 2'(b));
    assign claim_block = (claim_valid_q[READ_ENTRY-3] & (claim_bank_q[READ_ENTRY-3] == 2'(b)))
                       | (claim_valid_q[READ_ENTRY-2] & (claim_bank_q[READ_ENTRY-2] == 2'(b)));

    prs_bank_engine u_bank (
      .clk               (clk),
      .reset             (reset),
      .test_se           (test_se),
      .bist_q            (bist_q),
      .in_valid          (in_valid_q & (in_slot_q[3:2] == 2'(b))),
      .in_position       (in_slot_q[1:0]),
      .in_row            (in_slot_q[11:4]),
      .in_value          (in_value_q),
      .in_resource       (in_resource_q),
      .in_elsewhere      (in_valid_q & (in_slot_q[3:2] != 2'(b))),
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
  // The claimed word is in its bank's read register two cycles after the read.
  assign local_valid = claim_valid_q[ENTRIES-1];
  assign local_data = bank_rdata[claim_bank_q[ENTRIES-1]];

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
    street_data_q <= local_valid ? local_data : street_data_in;
  end

  assign street_valid_out = street_valid_q;
  assign street_data_out = street_data_q;
  assign acc_busy = in_valid_q | |bank_busy;
  assign clear_busy = |bank_clear_busy;

endmodule
