// Buffer macro with its self-test multiplexer and read register
module sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_se,

  // Channel-registered self-test bus
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,

  // Functional port, from registers
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata_q
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic         access_q;
  logic         rdata_clk;

  // Self-test multiplexer
  always_comb begin
    if (bist_active) begin
      macro_ce = bist_ce;
      macro_we = bist_we;
      macro_addr = bist_addr;
      macro_wdata = {128{bist_data}};
    end else begin
      macro_ce = ce;
      macro_we = we;
      macro_addr = addr;
      macro_wdata = wdata;
    end
  end

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Read register next to the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      access_q <= 1'b0;
    end else begin
      access_q <= macro_ce;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access_q),
    .test_enable (test_se),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= macro_rdata;
  end

endmodule
