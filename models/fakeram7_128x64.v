// Simulation model of the 128x64 single-port macro
module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input       [6:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:127];

  // Read before write, output unknown without an access
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | stuck_bits(addr_in);
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 64'bx;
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

  function [63:0] stuck_bits;
    input [6:0] address;
    begin
      stuck_bits = 64'd0;
      if (fault_on && address == fault_addr[6:0]) stuck_bits[fault_bit[5:0]] = 1'b1;
    end
  endfunction

endmodule
