`timescale 1ns / 1ps

// Scan shift through every chain of the stitched netlist
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime CORE_HALF = 1.0;
  localparam realtime FAB_HALF = 2.9;
  localparam int MARGIN = 64;
  localparam int REPORT_LIMIT = 5;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic [16:0]  test_si = '0;
  logic [16:0]  test_so;

  // Scan shift mode: every other input held
  rebec_prs dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .fab_clk        (fab_clk),
    .fft_valid      (1'b0),
    .fft_data       (128'd0),
    .fft_frame      (10'd0),
    .fft_slot       (8'd0),
    .fft_symbol     (4'd0),
    .fft_prb        (12'd0),
    .fft_sc         (4'd0),
    .pt_valid       (),
    .pt_data        (),
    .pt_frame       (),
    .pt_slot        (),
    .pt_symbol      (),
    .pt_prb         (),
    .pt_sc          (),
    .pt_puncture    (),
    .est_valid      (),
    .est_data       (),
    .est_resource   (),
    .est_antenna    (),
    .est_word       (),
    .est_last       (),
    .ahb_hresetn    (1'b1),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (13'd0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .ahb_hrdata     (),
    .irq            (),
    .test_mode      (1'b1),
    .test_se        (1'b1),
    .test_si        (test_si),
    .test_so        (test_so),
    .test_bist_en   (1'b0),
    .test_bist_done (),
    .test_bist_fail ()
  );

  always #(CORE_HALF) core_clk = !core_clk;
  always #(FAB_HALF) fab_clk = !fab_clk;

  bit   pattern [CHAINS][$];
  logic observed [CHAINS][$];

  function automatic int cycles_of(int chain);
    return 2 * CHAIN_LENGTH[chain] + MARGIN;
  endfunction

  // Drive the next bit and sample the output mid-cycle, before the rising edge
  task automatic shift_domain(bit fabric);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_FABRIC[chain] == fabric && cycles_of(chain) > cycles) begin
        cycles = cycles_of(chain);
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (fabric) begin
        @(negedge fab_clk);
      end else begin
        @(negedge core_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_FABRIC[chain] == fabric && cycle < cycles_of(chain)) begin
          observed[chain].push_back(test_so[chain]);
          pattern[chain].push_back(1'($urandom_range(1)));
          test_si[chain] = pattern[chain][cycle];
        end
      end
    end
  endtask

  // Offset at which the pattern shows at the output, or -1
  function automatic int apparent_length(int chain, bit inverted);
    for (int offset = 1; offset < cycles_of(chain) - MARGIN; offset++) begin
      bit found = 1'b1;
      for (int cycle = offset; cycle < cycles_of(chain); cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - offset] ^ inverted)) begin
          found = 1'b0;
          break;
        end
      end
      if (found) return offset;
    end
    return -1;
  endfunction

  initial begin
    automatic int failed = 0;
    automatic int checked = 0;

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic bit inverted = CHAIN_INVERTING[chain];
      automatic int errors = 0;
      for (int cycle = length; cycle < cycles_of(chain); cycle++) begin
        automatic logic expected = pattern[chain][cycle - length] ^ inverted;
        checked++;
        if (observed[chain][cycle] !== expected) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("scan shift: chain %0d, cycle %0d: test_so is %b, expected %b", chain, cycle,
                     observed[chain][cycle], expected);
          end
        end
      end
      if (errors != 0) begin
        automatic int same = apparent_length(chain, inverted);
        automatic int complement = apparent_length(chain, !inverted);
        failed++;
        $error("scan shift: chain %0d (length %0d%s) has %0d wrong bits; the pattern shows after %0d cycles, its complement after %0d (-1: never)",
               chain, length, inverted ? ", inverting" : "", errors, same, complement);
      end else begin
        $display("scan shift: chain %0d passed, %0d bits after exactly %0d cycles%s", chain,
                 cycles_of(chain) - length, length, inverted ? ", inverted" : "");
      end
    end

    if (failed == 0) begin
      $display("scan shift passed: %0d chains, %0d bits checked", CHAINS, checked);
    end else begin
      $error("scan shift failed: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
