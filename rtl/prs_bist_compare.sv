// Self-test comparator next to one macro. It checks every read of the test
// against the solid background and keeps the address and element of the first
// failing read until the next test starts.
//
// Alignment: an operation on bus_q in cycle c is latched by the macro at the
// edge ending c, rdata_q loads at the edge ending c+1, and the compare runs in
// cycle c+2 against the operation delayed by two registers here. The results
// clear in the first cycle of a test (bus_q.active rising); they have no reset,
// so they are unknown until the first test after power-up. A macro with fewer
// than 256 words expects bus_q.ce already cleared for the addresses it lacks.
module prs_bist_compare #(
  parameter int WIDTH = 128
) (
  input  logic                clk,
  input  prs_pkg::bist_bus_t  bus_q,
  input  logic [WIDTH-1:0]    rdata_q,
  output logic                fail,
  output logic [7:0]          fail_addr,
  output logic [2:0]          fail_element
);

  logic       active_q;
  logic       start;
  logic       read_op;
  logic [1:0] check;
  logic [1:0] expect_bit;
  logic [7:0] addr_delay [2];
  logic [2:0] element_delay [2];
  logic       mismatch;

  assign read_op = bus_q.active & bus_q.ce & ~bus_q.we;

  assign start = bus_q.active & ~active_q;

  // Expected value, two cycles behind the bus
  always_ff @(posedge clk) begin
    active_q <= bus_q.active;
    check <= {check[0], read_op};
    expect_bit <= {expect_bit[0], bus_q.data};
    addr_delay[0] <= bus_q.addr;
    addr_delay[1] <= addr_delay[0];
    element_delay[0] <= bus_q.element;
    element_delay[1] <= element_delay[0];
  end

  // Reduce the word first and pick by the expected bit last, so that the
  // expected bit drives one gate rather than every bit of the word.
  assign mismatch = check[1] & (expect_bit[1] ? ~&rdata_q : |rdata_q);

  // First failing read
  always_ff @(posedge clk) begin
    if (start) begin
      fail <= 1'b0;
      fail_addr <= '0;
      fail_element <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_addr <= addr_delay[1];
      fail_element <= element_delay[1];
    end
  end

endmodule
