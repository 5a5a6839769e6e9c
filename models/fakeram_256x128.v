// Behavioural model of the 256x128 buffer macro: one port, whole-word writes,
// read data valid after the edge that latched the address.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  // An idle cycle leaves the output unknown, so no reader may rely on it
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | stuck_bits(addr_in);
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

  // Fault hook for the bench's self-test run, apart from the model above.
  // With +fault_macro=TEXT (and +fault_bank=TEXT, if given) found in this
  // instance's path, bit +fault_bit of word +fault_addr reads as 1 whatever
  // is written.
  reg [8*256-1:0] fault_path;
  reg [8*64-1:0]  fault_text;
  reg             fault_on;
  integer         fault_addr;
  integer         fault_bit;

  function fault_path_has;
    input [8*256-1:0] path;
    input [8*64-1:0]  text;
    integer path_length;
    integer text_length;
    integer start;
    integer k;
    reg     same;
    begin
      path_length = 0;
      while (path_length < 256 && path[8*path_length +: 8] != 8'd0) path_length = path_length + 1;
      text_length = 0;
      while (text_length < 64 && text[8*text_length +: 8] != 8'd0) text_length = text_length + 1;
      fault_path_has = 1'b0;
      for (start = 0; start + text_length <= path_length; start = start + 1) begin
        same = text_length > 0;
        for (k = 0; k < text_length; k = k + 1)
          if (path[8*(start+k) +: 8] != text[8*k +: 8]) same = 1'b0;
        if (same) fault_path_has = 1'b1;
      end
    end
  endfunction

  initial begin
    fault_on = 1'b0;
    fault_addr = 0;
    fault_bit = 0;
    fault_text = 0;
    $sformat(fault_path, "%m");
    if ($value$plusargs("fault_macro=%s", fault_text)) begin
      fault_on = fault_path_has(fault_path, fault_text);
      fault_text = 0;
      if ($value$plusargs("fault_bank=%s", fault_text))
        fault_on = fault_on && fault_path_has(fault_path, fault_text);
      if (!$value$plusargs("fault_addr=%d", fault_addr)) fault_addr = 0;
      if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
      if (fault_on)
        $display("fault hook: bit %0d of word %0d stuck at 1 in %m", fault_bit, fault_addr);
    end
  end

  function [127:0] stuck_bits;
    input [7:0] address;
    begin
      stuck_bits = 128'd0;
      if (fault_on && address == fault_addr[7:0]) stuck_bits[fault_bit[6:0]] = 1'b1;
    end
  endfunction

endmodule
