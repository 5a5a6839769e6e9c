`timescale 1ns / 1ps

// Four-state reset check: no control output of rebec_prs is unknown once reset has acted
module xcheck_tb;

  localparam realtime CORE_HALF = 0.3448;
  localparam realtime FAB_HALF = 1.25;
  localparam int RESET_CORE_CYCLES = 24;
  localparam int RESET_FAB_CYCLES = 8;
  localparam int CORE_CHECK_FROM = 12;
  localparam int FAB_CHECK_FROM = 2;
  localparam int RUN_CORE_CYCLES = 400;
  localparam int BEATS = 24;
  localparam int READ_WAIT_LIMIT = 200;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;

  logic         fft_valid = 1'b0;
  logic [127:0] fft_data = '0;
  logic [9:0]   fft_frame = '0;
  logic [7:0]   fft_slot = '0;
  logic [3:0]   fft_symbol = '0;
  logic [11:0]  fft_prb = '0;
  logic [3:0]   fft_sc = '0;

  logic         pt_valid;
  logic [127:0] pt_data;
  logic [9:0]   pt_frame;
  logic [7:0]   pt_slot;
  logic [3:0]   pt_symbol;
  logic [11:0]  pt_prb;
  logic [3:0]   pt_sc;
  logic         pt_puncture;

  logic         est_valid;
  logic [127:0] est_data;
  logic [5:0]   est_resource;
  logic [1:0]   est_antenna;
  logic [9:0]   est_word;
  logic         est_last;

  logic         ahb_hsel = 1'b0;
  logic [12:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;

  logic         test_mode = 1'b0;
  logic         test_se = 1'b0;
  logic [16:0]  test_si = '0;
  logic [16:0]  test_so;
  logic         test_bist_en = 1'b0;
  logic         test_bist_done;
  logic         test_bist_fail;

  // The slave is alone on the bus, so hready follows hreadyout
  assign ahb_hready = ahb_hreadyout;

  rebec_prs dut (.*);

  always #(CORE_HALF) core_clk = !core_clk;
  always #(FAB_HALF) fab_clk = !fab_clk;

  int core_cycle = 0;
  int fab_cycle = 0;
  int core_samples = 0;
  int fab_samples = 0;
  int unknowns = 0;
  int beats_seen = 0;
  int words_seen = 0;
  bit read_data_phase = 1'b0;
  bit read_done = 1'b0;

  // First unknown of each output, and the count of all
  bit reported [string];

  task automatic report_unknown(string name, string clock, int cycle);
    unknowns++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("xcheck: %s is unknown from %s cycle %0d (%0t) on", name, clock, cycle, $realtime);
    end
  endtask

  // Core domain, sampled mid-cycle
  always @(negedge core_clk) begin
    core_cycle++;
    if (core_cycle >= CORE_CHECK_FROM) begin
      core_samples++;
      if ($isunknown(pt_valid)) report_unknown("pt_valid", "core", core_cycle);
      if ($isunknown(pt_puncture)) report_unknown("pt_puncture", "core", core_cycle);
      if ($isunknown(est_valid)) report_unknown("est_valid", "core", core_cycle);
      if ($isunknown(est_last)) report_unknown("est_last", "core", core_cycle);
      if ($isunknown(test_bist_done)) report_unknown("test_bist_done", "core", core_cycle);
      if ($isunknown(test_bist_fail)) report_unknown("test_bist_fail", "core", core_cycle);
      if (pt_valid === 1'b1) begin
        beats_seen++;
        if ($isunknown(pt_data)) report_unknown("pt_data", "core", core_cycle);
        if ($isunknown({pt_frame, pt_slot, pt_symbol, pt_prb, pt_sc})) begin
          report_unknown("pt_frame/slot/symbol/prb/sc", "core", core_cycle);
        end
      end
      if (est_valid === 1'b1) begin
        words_seen++;
        if ($isunknown(est_data)) report_unknown("est_data", "core", core_cycle);
        if ($isunknown({est_resource, est_antenna, est_word})) begin
          report_unknown("est_resource/antenna/word", "core", core_cycle);
        end
      end
    end
  end

  // Fabric domain, sampled mid-cycle
  always @(negedge fab_clk) begin
    fab_cycle++;
    if (fab_cycle >= FAB_CHECK_FROM) begin
      fab_samples++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", "fabric", fab_cycle);
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", "fabric", fab_cycle);
      if ($isunknown(irq)) report_unknown("irq", "fabric", fab_cycle);
      if (read_data_phase && ahb_hreadyout === 1'b1 && $isunknown(ahb_hrdata)) begin
        report_unknown("ahb_hrdata", "fabric", fab_cycle);
      end
    end
  end

  // Resets
  initial begin
    fork
      begin
        repeat (RESET_CORE_CYCLES) @(posedge core_clk);
        #0.1 core_rst_n = 1'b1;
      end
      begin
        repeat (RESET_FAB_CYCLES) @(posedge fab_clk);
        #0.2 ahb_hresetn = 1'b1;
      end
    join
  end

  // FFT beats with known contents after reset
  initial begin
    wait (core_rst_n);
    repeat (8) @(negedge core_clk);
    for (int beat = 0; beat < BEATS; beat++) begin
      fft_valid = 1'b1;
      fft_data = {4{16'(beat), 16'(-beat)}};
      fft_frame = 10'd5;
      fft_slot = 8'd3;
      fft_symbol = 4'(beat / 12);
      fft_prb = 12'd20;
      fft_sc = 4'(beat % 12);
      @(negedge core_clk);
      fft_valid = 1'b0;
      @(negedge core_clk);
    end
  end

  // One register read (ID) across the crossing
  initial begin
    int waits;
    wait (ahb_hresetn && core_rst_n);
    repeat (12) @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 13'h000;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    read_data_phase = 1'b1;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < READ_WAIT_LIMIT) begin
      @(negedge fab_clk);
      waits++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      $error("xcheck: the ID read had no response after %0d fabric cycles", waits);
    end else if (ahb_hresp !== 1'b0 || ahb_hrdata[31:8] !== 24'h5052_01) begin
      $error("xcheck: the ID read gave response %b, data %h", ahb_hresp, ahb_hrdata);
    end else begin
      read_done = 1'b1;
    end
    @(negedge fab_clk);
    read_data_phase = 1'b0;
  end

  // End of run
  initial begin
    wait (core_rst_n);
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    if (!read_done) begin
      $error("xcheck: the ID read did not complete");
    end
    if (unknowns != 0) begin
      $error("xcheck failed: %0d unknown output samples", unknowns);
    end else if (read_done) begin
      $display("xcheck passed: %0d core and %0d fabric samples (%0d pass-through beats, %0d estimate words), no unknown output",
               core_samples, fab_samples, beats_seen, words_seen);
    end
    $finish;
  end

endmodule
