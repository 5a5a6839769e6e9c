// Port of one 128x64 table macro. The primary reader (sequencer or classifier)
// owns the macro whenever it reads, and a pending access from the register file
// takes the next cycle the primary leaves free. During the self-test the
// channel-registered bus drives the macro and the comparator checks every read.
module prs_table_port (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_se,

  // Primary reader
  input  logic                pri_rd_en,
  input  logic [6:0]          pri_rd_addr,
  output logic [63:0]         pri_rdata,

  // Register file access
  input  logic                sec_start,
  input  logic                sec_we,
  input  logic [6:0]          sec_addr,
  input  logic [63:0]         sec_wdata,
  output logic                sec_write,
  output logic                sec_done,
  output logic [63:0]         sec_rdata,

  // Self-test
  input  prs_pkg::bist_bus_t  bist_bus,
  output logic                bist_fail,
  output logic [7:0]          bist_fail_addr,
  output logic [2:0]          bist_fail_element
);

  import prs_pkg::*;

  bist_bus_t   bus_q;
  logic        sec_pending_q;
  logic        sec_grant;
  logic        pri_read_q;
  logic        sec_read_q;
  logic        check_read_q;
  logic        sec_done_q;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        pri_rdata_clk;
  logic        sec_rdata_clk;
  logic [63:0] pri_rdata_q;
  logic [63:0] sec_rdata_q;

  // Self-test channel register
  // The upper half of the March address space does not exist here, so those
  // operations are turned into idle cycles before the macro and the comparator.
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_q.active <= 1'b0;
    end else begin
      bus_q.active <= bist_bus.active;
    end
  end

  always_ff @(posedge clk) begin
    bus_q.ce <= bist_bus.ce & !bist_bus.addr[7];
    bus_q.we <= bist_bus.we;
    bus_q.data <= bist_bus.data;
    bus_q.addr <= bist_bus.addr;
    bus_q.element <= bist_bus.element;
  end

  // Register file request
  always_ff @(posedge clk) begin
    if (reset || bus_q.active) begin
      sec_pending_q <= 1'b0;
    end else if (sec_start) begin
      sec_pending_q <= 1'b1;
    end else if (sec_grant) begin
      sec_pending_q <= 1'b0;
    end
  end

  assign sec_grant = sec_pending_q & !pri_rd_en & !bus_q.active;
  assign sec_write = sec_grant & sec_we;

  // Self-test multiplexer
  always_comb begin
    if (bus_q.active) begin
      macro_ce = bus_q.ce;
      macro_we = bus_q.we;
      macro_addr = bus_q.addr[6:0];
      macro_wdata = {64{bus_q.data}};
    end else begin
      macro_ce = pri_rd_en | sec_pending_q;
      macro_we = sec_write;
      macro_addr = pri_rd_en ? pri_rd_addr : sec_addr;
      macro_wdata = sec_wdata;
    end
  end

  sram_128x64 u_ram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // Read bookkeeping
  always_ff @(posedge clk) begin
    if (reset) begin
      pri_read_q <= 1'b0;
      sec_read_q <= 1'b0;
      check_read_q <= 1'b0;
      sec_done_q <= 1'b0;
    end else begin
      pri_read_q <= pri_rd_en & !bus_q.active;
      sec_read_q <= sec_grant & !sec_we;
      check_read_q <= (sec_grant & !sec_we) | (bus_q.active & bus_q.ce & !bus_q.we);
      sec_done_q <= sec_write | sec_read_q;
    end
  end

  // Read registers next to the macro
  clock_gate u_pri_rdata_gate (
    .clk         (clk),
    .enable      (pri_read_q),
    .test_enable (test_se),
    .gclk        (pri_rdata_clk)
  );

  always_ff @(posedge pri_rdata_clk) begin
    pri_rdata_q <= macro_rdata;
  end

  // The self-test reads land in the secondary register, since firmware gets
  // ERROR for table accesses while the test runs and the primary word must hold.
  clock_gate u_sec_rdata_gate (
    .clk         (clk),
    .enable      (check_read_q),
    .test_enable (test_se),
    .gclk        (sec_rdata_clk)
  );

  always_ff @(posedge sec_rdata_clk) begin
    sec_rdata_q <= macro_rdata;
  end

  assign pri_rdata = pri_rdata_q;
  assign sec_rdata = sec_rdata_q;
  assign sec_done = sec_done_q;

  // Comparator next to the macro
  prs_bist_compare #(
    .WIDTH (64)
  ) u_bist_compare (
    .clk          (clk),
    .bus_q        (bus_q),
    .rdata_q      (sec_rdata_q),
    .fail         (bist_fail),
    .fail_addr    (bist_fail_addr),
    .fail_element (bist_fail_element)
  );

endmodule
