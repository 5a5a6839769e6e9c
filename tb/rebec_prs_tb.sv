`timescale 1ns / 1ps

// Self-checking bench of rebec_prs, one run for each +test=NAME
module rebec_prs_tb;

  import prs_tb_pkg::*;

  // Clocks
  real  core_period_ns;
  int   core_high_ps;
  int   core_low_ps;
  logic core_clk;
  logic fab_clk;

  initial begin
    core_period_ns = 0.6896;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ps = int'(core_period_ns * 500.0);
    core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
    core_clk = 1'b0;
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #(core_high_ps * 1ps) core_clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    forever #1.25ns fab_clk = ~fab_clk;
  end

  // Design
  logic         core_rst_n;
  logic         fft_valid;
  logic [127:0] fft_data;
  logic [9:0]   fft_frame;
  logic [7:0]   fft_slot;
  logic [3:0]   fft_symbol;
  logic [11:0]  fft_prb;
  logic [3:0]   fft_sc;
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
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [12:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         test_mode;
  logic         test_se;
  logic [16:0]  test_si;
  logic [16:0]  test_so;
  logic         test_bist_en;
  logic         test_bist_done;
  logic         test_bist_fail;

  rebec_prs dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fft_valid     (fft_valid),
    .fft_data      (fft_data),
    .fft_frame     (fft_frame),
    .fft_slot      (fft_slot),
    .fft_symbol    (fft_symbol),
    .fft_prb       (fft_prb),
    .fft_sc        (fft_sc),
    .pt_valid      (pt_valid),
    .pt_data       (pt_data),
    .pt_frame      (pt_frame),
    .pt_slot       (pt_slot),
    .pt_symbol     (pt_symbol),
    .pt_prb        (pt_prb),
    .pt_sc         (pt_sc),
    .pt_puncture   (pt_puncture),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .est_resource  (est_resource),
    .est_antenna   (est_antenna),
    .est_word      (est_word),
    .est_last      (est_last),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .test_se       (test_se),
    .test_si       (test_si),
    .test_so       (test_so),
    .test_bist_en  (test_bist_en),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail)
  );

  // One slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  ahb_master u_ahb (
    .hclk     (fab_clk),
    .hresetn  (ahb_hresetn),
    .hsel     (ahb_hsel),
    .haddr    (ahb_haddr),
    .htrans   (ahb_htrans),
    .hwrite   (ahb_hwrite),
    .hsize    (ahb_hsize),
    .hwdata   (ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp    (ahb_hresp),
    .hrdata   (ahb_hrdata)
  );

  // Checks and verdict
  string test_name;
  int    check_errors;
  string first_error;
  int    lanes;
  longint cycle;
  logic  monitors_on;

  function automatic void fail(string text);
    if (check_errors == 0) first_error = text;
    check_errors++;
    if (check_errors <= 200) $display("%t CHECK FAILED: %s", $realtime, text);
    if (check_errors == 200) $display("%t further failures are counted, not printed", $realtime);
  endfunction

  function automatic void note(string text);
    $display("%t %s", $realtime, text);
  endfunction

  always @(posedge core_clk) cycle <= cycle + 1;

  // FFT beats and their bench tags
  typedef struct packed {
    logic         valid;
    logic [127:0] data;
    logic [9:0]   frame;
    logic [7:0]   slot;
    logic [3:0]   symbol;
    logic [11:0]  prb;
    logic [3:0]   sc;
    logic [15:0]  record;
    logic [15:0]  index;
    logic         last;
    logic [1:0]   puncture;
    logic         measure_first;
    logic         measure_last;
  } beat_t;

  localparam logic [15:0] NO_RECORD = 16'hFFFF;
  localparam logic [1:0]  PUNCTURE_ANY = 2'd2;
  localparam int FIFO_DEPTH = 256;

  beat_t beat_fifo [FIFO_DEPTH];
  int    fifo_head;
  int    fifo_tail;
  beat_t fft_tag;
  longint measure_first_cycle;
  longint symbol_cycles;

  task automatic push_beat(input beat_t beat);
    while (fifo_tail - fifo_head >= 16) @(posedge core_clk);
    beat_fifo[fifo_tail % FIFO_DEPTH] = beat;
    fifo_tail++;
  endtask

  task automatic push_idle(input int cycles);
    beat_t idle;
    idle = '0;
    idle.record = NO_RECORD;
    repeat (cycles) push_beat(idle);
  endtask

  // Waits until every queued beat has been sampled by the design
  task automatic fft_flush();
    while (fifo_tail != fifo_head) @(posedge core_clk);
    @(posedge core_clk);
  endtask

  always @(posedge core_clk) begin
    beat_t beat;
    if (fifo_tail != fifo_head) begin
      beat = beat_fifo[fifo_head % FIFO_DEPTH];
      fifo_head++;
    end else begin
      beat = fft_tag;
      beat.valid = 1'b0;
      beat.record = NO_RECORD;
      beat.last = 1'b0;
      beat.measure_first = 1'b0;
      beat.measure_last = 1'b0;
    end
    if (beat.valid && beat.measure_first) measure_first_cycle = cycle + 1;
    if (beat.valid && beat.measure_last && symbol_cycles == 0)
      symbol_cycles = cycle + 1 - measure_first_cycle + 1;
    fft_valid <= beat.valid;
    fft_data <= beat.data;
    fft_frame <= beat.frame;
    fft_slot <= beat.slot;
    fft_symbol <= beat.symbol;
    fft_prb <= beat.prb;
    fft_sc <= beat.sc;
    fft_tag <= beat;
  end

  // Core reset as the design sees it: two synchroniser stages and one
  // distribution register. Model b is the same one edge later, which the pin
  // being asynchronous allows.
  logic [3:0] reset_stages;
  beat_t      pipe_a [8];
  beat_t      pipe_b [8];
  longint     last_rise_cycle;
  longint     first_beat_after_reset;
  logic       watch_first_beat;

  // Puncture per vector record
  localparam int RECORD_SLOTS = 256;
  int          record_punctures [RECORD_SLOTS];
  logic [31:0] record_hash [RECORD_SLOTS];
  logic        record_expected [RECORD_SLOTS];
  int          record_expected_count [RECORD_SLOTS];
  logic [31:0] record_expected_hash [RECORD_SLOTS];
  int          puncture_checks;

  function automatic logic beat_on_port(beat_t expected);
    if (!expected.valid) return !pt_valid;
    return pt_valid && pt_data == expected.data && pt_frame == expected.frame &&
           pt_slot == expected.slot && pt_symbol == expected.symbol &&
           pt_prb == expected.prb && pt_sc == expected.sc;
  endfunction

  function automatic string beat_text(beat_t beat);
    return $sformatf("valid %0d frame %0d slot %0d symbol %0d prb %0d sc %0d data %h",
                     beat.valid, beat.frame, beat.slot, beat.symbol, beat.prb, beat.sc,
                     beat.data);
  endfunction

  function automatic string port_text();
    return $sformatf("valid %0d frame %0d slot %0d symbol %0d prb %0d sc %0d data %h",
                     pt_valid, pt_frame, pt_slot, pt_symbol, pt_prb, pt_sc, pt_data);
  endfunction

  function automatic void account_puncture(beat_t beat);
    int slot;
    if (beat.puncture != PUNCTURE_ANY && pt_puncture !== beat.puncture[0])
      fail($sformatf("pt_puncture %b, expected %0d (frame %0d slot %0d symbol %0d prb %0d sc %0d)",
                     pt_puncture, beat.puncture[0], beat.frame, beat.slot, beat.symbol,
                     beat.prb, beat.sc));
    if (beat.puncture != PUNCTURE_ANY) puncture_checks++;
    if (beat.record == NO_RECORD) return;
    slot = beat.record % RECORD_SLOTS;
    if (beat.index == 0) begin
      record_punctures[slot] = 0;
      record_hash[slot] = FNV_BASIS;
    end
    if (pt_puncture === 1'b1) begin
      record_punctures[slot]++;
      record_hash[slot] = fnv_step(record_hash[slot], 32'(beat.index));
    end
    if (beat.last && record_expected[slot]) begin
      record_expected[slot] = 1'b0;
      puncture_checks++;
      if (record_punctures[slot] != record_expected_count[slot] ||
          record_hash[slot] != record_expected_hash[slot])
        fail($sformatf("record %0d: %0d punctured beats with hash %h, expected %0d with hash %h",
                       beat.record, record_punctures[slot], record_hash[slot],
                       record_expected_count[slot], record_expected_hash[slot]));
    end
  endfunction

  // Pass-through latency assertion: a beat sampled at edge t is on pt_* at
  // edge t+8 with identical fields, and pt_valid is never high without one.
  always @(posedge core_clk) begin
    beat_t sampled;
    beat_t expected_a;
    beat_t expected_b;
    logic  match_a;
    logic  match_b;
    sampled = fft_tag;
    sampled.valid = fft_valid;
    expected_a = pipe_a[7];
    expected_b = pipe_b[7];
    if (monitors_on) begin
      if ($isunknown(pt_valid) || (pt_valid && $isunknown({pt_frame, pt_slot, pt_symbol,
                                                           pt_prb, pt_sc, pt_puncture}))) begin
        fail("pass-through outputs unknown");
      end else begin
        match_a = beat_on_port(expected_a);
        match_b = beat_on_port(expected_b);
        if (!match_a && !match_b) begin
          fail($sformatf("pass-through: port has %s, expected %s", port_text(),
                         beat_text(expected_a)));
        end else if (match_a && expected_a.valid) begin
          account_puncture(expected_a);
        end else if (match_b && expected_b.valid) begin
          account_puncture(expected_b);
        end
        if (pt_valid && watch_first_beat) begin
          watch_first_beat = 1'b0;
          first_beat_after_reset = cycle - 8 - last_rise_cycle;
        end
      end
    end

    for (int stage = 7; stage > 0; stage--) begin
      pipe_a[stage] = reset_stages[2] ? '0 : pipe_a[stage - 1];
      pipe_b[stage] = reset_stages[3] ? '0 : pipe_b[stage - 1];
    end
    pipe_a[0] = reset_stages[2] ? '0 : sampled;
    pipe_b[0] = reset_stages[3] ? '0 : sampled;
    if (reset_stages[0] && core_rst_n) begin
      last_rise_cycle = cycle;
      watch_first_beat = 1'b1;
    end
    reset_stages = {reset_stages[2:0], !core_rst_n};
  end

  // Estimate drain checks
  localparam int EXPECT_DEPTH = 4;
  localparam logic [1:0] DRAIN_HASH = 2'd0;
  localparam logic [1:0] DRAIN_SHAPE = 2'd1;
  localparam logic [1:0] DRAIN_PATTERN = 2'd2;

  logic [1:0]   drain_kind [64][EXPECT_DEPTH];
  int           drain_total [64][EXPECT_DEPTH];
  logic [31:0]  drain_hash_expected [64][EXPECT_DEPTH];
  int           drain_comb [64][EXPECT_DEPTH];
  logic [11:0]  drain_offsets [64][EXPECT_DEPTH];
  logic [287:0] drain_prbs [64][EXPECT_DEPTH];
  int           drain_head [64];
  int           drain_tail [64];
  int           drains_seen [64];
  realtime      drain_last_time [64];
  logic         drain_open;
  logic [5:0]   drain_resource;
  int           drain_count;
  logic [31:0]  drain_hash;
  logic         drain_quiet;
  int           drain_words;

  function automatic void expect_drain(int resource, logic [1:0] kind, int total,
                                       logic [31:0] hash, int comb = 0,
                                       logic [11:0] offsets = '0, logic [287:0] prbs = '0);
    int slot;
    if (drain_tail[resource] - drain_head[resource] >= EXPECT_DEPTH) begin
      fail($sformatf("too many drains expected for resource %0d", resource));
      return;
    end
    slot = drain_tail[resource] % EXPECT_DEPTH;
    drain_kind[resource][slot] = kind;
    drain_total[resource][slot] = total;
    drain_hash_expected[resource][slot] = hash;
    drain_comb[resource][slot] = comb;
    drain_offsets[resource][slot] = offsets;
    drain_prbs[resource][slot] = prbs;
    drain_tail[resource]++;
  endfunction

  function automatic int drains_outstanding();
    int count;
    count = 0;
    for (int resource = 0; resource < 64; resource++)
      count += drain_tail[resource] - drain_head[resource];
    return count;
  endfunction

  always @(posedge core_clk) begin
    int slot;
    int total;
    logic [31:0] position_value;
    int relative;
    logic filled;
    if (monitors_on) begin
      if ($isunknown(est_valid)) fail("est_valid unknown");
      if (est_valid === 1'b1 && reset_stages[2] && reset_stages[3])
        fail("est_valid high while the core is in reset");
      if (est_valid === 1'b1 && drain_quiet) fail("est_valid high during the self-test");
    end
    if (monitors_on && est_valid === 1'b1) begin
      drain_words++;
      if (!drain_open) begin
        drain_resource = est_resource;
        drain_count = 0;
        drain_hash = FNV_BASIS;
        drain_open = 1'b1;
        if (drain_head[drain_resource] == drain_tail[drain_resource])
          fail($sformatf("drain of resource %0d that no test expects", drain_resource));
      end
      slot = drain_head[drain_resource] % EXPECT_DEPTH;
      total = drain_total[drain_resource][slot];
      if (est_resource != drain_resource || est_antenna != 2'(drain_count % 4) ||
          est_word != 10'(drain_count / 4))
        fail($sformatf("drain word %0d of resource %0d came as resource %0d word %0d antenna %0d",
                       drain_count, drain_resource, est_resource, est_word, est_antenna));
      for (int i = 0; i < 4; i++) drain_hash = fnv_step(drain_hash, est_data[32 * i +: 32]);
      drain_hash = fnv_step(drain_hash, {19'b0, est_last, est_antenna, est_word});

      if (drain_head[drain_resource] != drain_tail[drain_resource] &&
          drain_kind[drain_resource][slot] == DRAIN_PATTERN) begin
        for (int position = 0; position < 4; position++) begin
          relative = 4 * (drain_count / 4) + position;
          position_value = est_data[32 * position +: 32];
          filled = drain_prbs[drain_resource][slot][relative / 12] &&
                   drain_offsets[drain_resource][slot][relative % drain_comb[drain_resource][slot]];
          if (filled && position_value == 0)
            fail($sformatf("resource %0d word %0d antenna %0d slot %0d is zero, expected an accumulated RE",
                           drain_resource, est_word, est_antenna, position));
          if (!filled && position_value != 0)
            fail($sformatf("resource %0d word %0d antenna %0d slot %0d is %h, expected zero",
                           drain_resource, est_word, est_antenna, position, position_value));
        end
      end

      if (est_last) begin
        if (drain_head[drain_resource] != drain_tail[drain_resource]) begin
          if (drain_count + 1 != total)
            fail($sformatf("resource %0d drained %0d words, expected %0d", drain_resource,
                           drain_count + 1, total));
          if (drain_kind[drain_resource][slot] == DRAIN_HASH &&
              drain_hash != drain_hash_expected[drain_resource][slot])
            fail($sformatf("resource %0d drain hash %h, expected %h", drain_resource, drain_hash,
                           drain_hash_expected[drain_resource][slot]));
          drain_head[drain_resource]++;
        end
        drains_seen[drain_resource]++;
        drain_last_time[drain_resource] = $realtime;
        drain_open = 1'b0;
      end else if (drain_count + 1 >= total && drain_head[drain_resource] != drain_tail[drain_resource]) begin
        fail($sformatf("resource %0d word %0d has no est_last, expected %0d words", drain_resource,
                       drain_count, total));
        drain_open = 1'b0;
        drain_head[drain_resource]++;
      end
      drain_count++;
    end
  end

  task automatic wait_drained(input int resource, input int timeout_cycles);
    int waited;
    waited = 0;
    while (drain_head[resource] != drain_tail[resource] && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (drain_head[resource] != drain_tail[resource])
      fail($sformatf("resource %0d not drained within %0d cycles", resource, timeout_cycles));
  endtask

  // Vector player
  localparam int VECTOR_DEPTH = 1 << 16;

  // Register records that run beside the main player
  int   background_first;
  int   background_count;
  logic background_busy;


  logic [191:0] vectors [VECTOR_DEPTH];
  string        vector_dir;
  int           record_sequence;
  int           min_spacing;

  task automatic play_case(input string name);
    string path;
    int file;
    int index;
    logic [191:0] entry;
    logic [7:0] opcode;
    logic done;
    path = {vector_dir, "/", name, ".vec"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("vector file %s missing", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < VECTOR_DEPTH; i++) vectors[i] = '0;
    $readmemh(path, vectors);
    note($sformatf("playing %s", path));

    done = 1'b0;
    index = 0;
    while (!done) begin
      if (index >= VECTOR_DEPTH) begin
        fail($sformatf("%s: no END record", path));
        break;
      end
      entry = vectors[index];
      opcode = entry[191:184];
      if ($isunknown(entry)) begin
        fail($sformatf("%s: record %0d unreadable", path, index));
        break;
      end
      case (opcode)
        OP_WRITE: play_write(entry, index);
        OP_READ: play_read(entry, index);
        OP_BEATS: play_beats(entry, index);
        OP_IDLE: push_idle(int'(entry[159:128]));
        OP_EXPECT_DRAIN:
          expect_drain(int'(entry[133:128]), DRAIN_HASH, int'(entry[127:112]), entry[111:80]);
        OP_EXPECT_PUNCTURE: begin
          if (index == 0 || vectors[index - 1][191:184] != OP_BEATS)
            fail($sformatf("%s: record %0d expects punctures with no beats before it", path,
                           index));
        end
        OP_WAIT_DRAINED: begin
          fft_flush();
          wait_drained(int'(entry[133:128]), int'(entry[127:96]));
        end
        OP_END: begin
          fft_flush();
          done = 1'b1;
        end
        OP_BACKGROUND: begin
          background_first = index + 1;
          background_count = int'(entry[135:128]);
          index += background_count;
          background_busy = 1'b1;
          fork
            play_background();
          join_none
        end
        OP_BG_WAIT: wait_background(int'(entry[127:96]));
        OP_POLL_DONE: poll_done(int'(entry[133:128]), int'(entry[127:96]));
        OP_BIST_PIN: begin
          @(negedge core_clk);
          test_bist_en = 1'b1;
          repeat (int'(entry[143:128])) @(negedge core_clk);
          test_bist_en = 1'b0;
        end
        OP_BIST_PINS: wait_bist_pins(entry[128], int'(entry[127:96]));
        OP_CORE_RESET: begin
          fft_flush();
          wait_core(10);
          core_reset(int'(entry[143:128]));
          wait_core(8);
        end
        OP_AHB_RESET: begin
          fork
            u_ahb.bus_reset(int'(entry[143:128]));
          join_none
          #0;
        end
        default: begin
          fail($sformatf("%s: record %0d has opcode %h", path, index, opcode));
          break;
        end
      endcase
      index++;
    end
  endtask

  task automatic play_write(input logic [191:0] entry, input int index, input logic flush = 1'b1);
    logic error;
    if (flush) fft_flush();
    u_ahb.write(entry[172:160], entry[159:128], error);
    if (error !== entry[127])
      fail($sformatf("record %0d: write of %h to 0x%h got %s", index, entry[159:128],
                     entry[172:160], error ? "ERROR" : "OKAY"));
  endtask

  task automatic play_read(input logic [191:0] entry, input int index, input logic flush = 1'b1);
    logic error;
    logic [31:0] data;
    logic [31:0] mask;
    if (flush) fft_flush();
    u_ahb.read(entry[172:160], data, error);
    mask = entry[127:96];
    if (error !== entry[95])
      fail($sformatf("record %0d: read of 0x%h got %s", index, entry[172:160],
                     error ? "ERROR" : "OKAY"));
    else if (!error && (data & mask) !== (entry[159:128] & mask))
      fail($sformatf("record %0d: read of 0x%h gave %h, expected %h under mask %h", index,
                     entry[172:160], data, entry[159:128], mask));
  endtask

  task automatic play_background();
    logic [191:0] entry;
    for (int index = background_first; index < background_first + background_count; index++) begin
      entry = vectors[index];
      case (entry[191:184])
        OP_WRITE: play_write(entry, index, 1'b0);
        OP_READ: play_read(entry, index, 1'b0);
        default: fail($sformatf("record %0d: opcode %h cannot run in the background", index,
                                entry[191:184]));
      endcase
    end
    background_busy = 1'b0;
  endtask

  task automatic wait_background(input int timeout_cycles);
    int waited;
    waited = 0;
    while (background_busy && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (background_busy) fail($sformatf("background records not done in %0d cycles", timeout_cycles));
  endtask

  // DONE polled back to back, clear in every read that ended before est_last
  task automatic poll_done(input int resource, input int timeout_cycles);
    int seen;
    int tickets [2];
    logic [31:0] data;
    logic error;
    longint start;
    logic [12:0] addr;
    addr = resource < 32 ? REG_DONE_LO : REG_DONE_HI;
    seen = drains_seen[resource];
    start = cycle;
    u_ahb.issue(addr, 1'b0, 32'h0, tickets[0]);
    forever begin
      u_ahb.issue(addr, 1'b0, 32'h0, tickets[1]);
      u_ahb.collect(tickets[0], data, error);
      if (error) fail($sformatf("DONE poll of resource %0d got ERROR", resource));
      if (data[resource % 32] &&
          (drains_seen[resource] == seen ||
           u_ahb.result_finished[tickets[0] % 256] <= drain_last_time[resource]))
        fail($sformatf("DONE of resource %0d read as set before its est_last", resource));
      if (drains_seen[resource] != seen &&
          u_ahb.result_finished[tickets[0] % 256] > drain_last_time[resource])
        break;
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("est_last of resource %0d not seen while polling DONE", resource));
        break;
      end
      tickets[0] = tickets[1];
    end
    u_ahb.collect(tickets[1], data, error);
  endtask

  task automatic wait_bist_pins(input logic expect_fail, input int timeout_cycles);
    int waited;
    waited = 0;
    while (test_bist_done !== 1'b1 && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (test_bist_done !== 1'b1) fail("test_bist_done did not rise");
    else if (test_bist_fail !== expect_fail)
      fail($sformatf("test_bist_fail is %b, expected %b", test_bist_fail, expect_fail));
  endtask

  task automatic play_beats(input logic [191:0] entry, input int index);
    beat_t beat;
    logic [31:0] state;
    int count;
    int spacing;
    int record;
    logic [191:0] next;
    count = int'(entry[143:135]);
    spacing = int'(entry[134:128]);
    if (count < 1 || count > 288 || spacing < 1) begin
      fail($sformatf("record %0d: beats with count %0d and spacing %0d", index, count, spacing));
      return;
    end
    if (spacing < min_spacing) spacing = min_spacing;
    record = record_sequence;
    record_sequence++;
    next = index + 1 < VECTOR_DEPTH ? vectors[index + 1] : '0;
    if (next[191:184] == OP_EXPECT_PUNCTURE) begin
      record_expected[record % RECORD_SLOTS] = 1'b1;
      record_expected_count[record % RECORD_SLOTS] = int'(next[143:128]);
      record_expected_hash[record % RECORD_SLOTS] = next[127:96];
    end

    state = entry[127:96] == 0 ? 32'd1 : entry[127:96];
    beat = '0;
    beat.valid = 1'b1;
    beat.frame = entry[177:168];
    beat.slot = entry[167:160];
    beat.symbol = entry[159:156];
    beat.record = 16'(record);
    beat.puncture = PUNCTURE_ANY;
    for (int prb = 0; prb < count; prb++) begin
      for (int sc = 0; sc < 12; sc++) begin
        for (int antenna = 0; antenna < 4; antenna++) begin
          state = xorshift32(state);
          beat.data[32 * antenna +: 32] = state;
        end
        beat.prb = entry[155:144] + 12'(prb);
        beat.sc = 4'(sc);
        beat.index = 16'(12 * prb + sc);
        beat.last = prb == count - 1 && sc == 11;
        beat.measure_first = count == 272 && beat.index == 0;
        beat.measure_last = count == 272 && beat.last;
        push_beat(beat);
        if (spacing > 1) push_idle(spacing - 1);
        else if (min_spacing > 1) push_idle(min_spacing - 1);
      end
    end
  endtask

  // Register access with checked responses
  task automatic reg_write(input logic [12:0] addr, input logic [31:0] data,
                           input logic expect_error = 1'b0, input string what = "");
    logic error;
    u_ahb.write(addr, data, error);
    if (error !== expect_error)
      fail($sformatf("%s write %h to 0x%h got %s, expected %s", what, data, addr,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_read(input logic [12:0] addr, output logic [31:0] data,
                          input logic expect_error = 1'b0, input string what = "");
    logic error;
    u_ahb.read(addr, data, error);
    if (error !== expect_error)
      fail($sformatf("%s read of 0x%h got %s, expected %s", what, addr,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_expect(input logic [12:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic error;
    u_ahb.read(addr, data, error);
    if (error)
      fail($sformatf("%s: read of 0x%h got ERROR", what, addr));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%h reads %h, expected %h under mask %h", what, addr, data,
                     expected, mask));
  endtask

  task automatic status_expect(input logic [31:0] set_bits, input logic [31:0] clear_bits,
                               input string what);
    reg_expect(REG_STATUS, set_bits, set_bits | clear_bits, what);
  endtask

  // Table words go low half first, then high half
  task automatic table_write(input logic [12:0] base, input int word, input logic [63:0] value,
                             input string what = "table");
    reg_write(base + 13'(8 * word), value[31:0], 1'b0, what);
    reg_write(base + 13'(8 * word + 4), value[63:32], 1'b0, what);
  endtask

  task automatic table_read(input logic [12:0] base, input int word, output logic [63:0] value,
                            input string what = "table");
    reg_read(base + 13'(8 * word), value[31:0], 1'b0, what);
    reg_read(base + 13'(8 * word + 4), value[63:32], 1'b0, what);
  endtask

  task automatic table_expect(input logic [12:0] base, input int word, input logic [63:0] expected,
                              input string what);
    logic [63:0] value;
    table_read(base, word, value, what);
    if (value !== expected)
      fail($sformatf("%s: table 0x%h word %0d reads %h, expected %h", what, base, word, value,
                     expected));
  endtask

  // Firmware state that the puncture expectation follows
  logic [63:0] shadow_word0 [64];
  logic [63:0] shadow_word1 [64];
  logic [63:0] shadow_map [2][128];
  logic        shadow_armed [2];
  logic [17:0] shadow_tag [2];
  logic [63:0] shadow_mask [2];
  logic [63:0] shadow_refused;
  int          shadow_mu;
  int          shadow_bwp;
  logic        shadow_quiet;

  task automatic write_descriptor(input int index, input logic [63:0] word0,
                                  input logic [63:0] word1);
    table_write(TABLE_DESC, 2 * index, word0, "descriptor");
    table_write(TABLE_DESC, 2 * index + 1, word1, "descriptor");
    shadow_word0[index] = word0;
    shadow_word1[index] = word1;
  endtask

  task automatic write_map(input int bank, input int word, input logic [63:0] value);
    table_write(bank == 0 ? TABLE_MAP0 : TABLE_MAP1, word, value, "map");
    shadow_map[bank][word] = value;
  endtask

  // Map codes of one symbol, nine words
  task automatic write_map_symbol(input int bank, input int symbol, input logic [575:0] codes);
    for (int word = 0; word < 9; word++) write_map(bank, 9 * symbol + word, codes[64 * word +: 64]);
  endtask

  function automatic logic [575:0] map_codes(int first, int last, logic [1:0] code,
                                             logic [575:0] base = '0);
    logic [575:0] codes;
    codes = base;
    for (int prb = first; prb <= last; prb++) codes[2 * prb +: 2] = code;
    return codes;
  endfunction

  task automatic set_config(input int mu, input int bwp_start);
    reg_write(REG_CONFIG, 32'(mu) | (32'(bwp_start) << 16), 1'b0, "CONFIG");
    shadow_mu = mu;
    shadow_bwp = bwp_start;
  endtask

  task automatic arm_bank(input int bank, input int frame, input int slot, input logic [63:0] mask);
    reg_write(bank_reg(bank, 0), 32'(slot) | (32'(frame) << 8), 1'b0, "bank slot");
    reg_write(bank_reg(bank, 1), mask[31:0], 1'b0, "bank mask");
    reg_write(bank_reg(bank, 2), mask[63:32], 1'b0, "bank mask");
    reg_write(bank_reg(bank, 3), 32'd1, 1'b0, "bank arm");
    shadow_armed[bank] = 1'b1;
    shadow_tag[bank] = {10'(frame), 8'(slot)};
    shadow_mask[bank] = mask;
  endtask

  task automatic clear_blocks(input int first, input int last);
    logic [31:0] status;
    int polls;
    reg_write(REG_CLEAR_RANGE, 32'(first) | (32'(last) << 8), 1'b0, "CLEAR_RANGE");
    reg_write(REG_COMMAND, 32'h2, 1'b0, "CLEAR_START");
    polls = 0;
    do begin
      reg_read(REG_STATUS, status, 1'b0, "STATUS");
      polls++;
    end while (status[ST_CLEAR_BUSY] && polls < 400);
    if (status[ST_CLEAR_BUSY]) fail("CLEAR_BUSY did not fall");
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h3FF, 1'b0, "STATUS clear");
  endtask

  // Puncture that the specification gives for one RE
  function automatic int slot_count(int frame, int slot);
    return frame * 10 * (1 << shadow_mu) + slot;
  endfunction

  function automatic logic expected_puncture(int frame, int slot, int symbol, int prb, int sc);
    int map_bank;
    int offset;
    logic [1:0] code;
    logic matched;
    int kept;
    logic [63:0] armed_mask;
    logic [63:0] word0;
    int comb;
    int first_symbol;
    if (shadow_quiet) return 1'b0;
    map_bank = -1;
    armed_mask = '0;
    for (int bank = 1; bank >= 0; bank--) begin
      if (shadow_armed[bank] && shadow_tag[bank] == {10'(frame), 8'(slot)}) begin
        map_bank = bank;
        armed_mask |= shadow_mask[bank];
      end
    end
    if (map_bank < 0) return 1'b0;
    offset = prb - shadow_bwp;
    code = (offset >= 0 && offset < 288) ? shadow_map[map_bank][9 * symbol + offset / 32][2 * (offset % 32) +: 2] : 2'd0;
    if (code != 2'd1) return 1'b0;
    matched = 1'b0;
    kept = 0;
    for (int index = 0; index < 64; index++) begin
      word0 = shadow_word0[index];
      if (!armed_mask[index] || shadow_refused[index] || !word0[27 + symbol]) continue;
      kept++;
      if (kept > 12) break;
      comb = comb_size(word0[22:21]);
      first_symbol = 0;
      while (!word0[27 + first_symbol]) first_symbol++;
      if (prb >= int'(word0[11:0]) && prb < int'(word0[11:0]) + int'(word0[20:12]) &&
          sc % comb == (int'(word0[26:23]) + comb_stagger(comb, symbol - first_symbol)) % comb)
        matched = 1'b1;
    end
    return matched;
  endfunction

  // Disarm as the design does on the first beat of a later slot
  function automatic void shadow_beat(int frame, int slot);
    int period;
    int difference;
    period = 1024 * 10 * (1 << shadow_mu);
    for (int bank = 0; bank < 2; bank++) begin
      if (!shadow_armed[bank]) continue;
      difference = (slot_count(frame, slot) - slot_count(shadow_tag[bank][17:8], shadow_tag[bank][7:0]) + period) % period;
      if (difference >= 1 && difference <= period / 2 - 1) shadow_armed[bank] = 1'b0;
    end
  endfunction

  // One symbol of beats in PRB order, with the punctures checked when asked
  task automatic push_symbol(input int frame, input int slot, input int symbol, input int first_prb,
                             input int count, input int spacing, input logic [31:0] seed,
                             input logic check_puncture = 1'b1);
    beat_t beat;
    logic [31:0] state;
    shadow_beat(frame, slot);
    state = seed == 0 ? 32'd1 : seed;
    beat = '0;
    beat.valid = 1'b1;
    beat.frame = 10'(frame);
    beat.slot = 8'(slot);
    beat.symbol = 4'(symbol);
    beat.record = NO_RECORD;
    for (int prb = first_prb; prb < first_prb + count; prb++) begin
      for (int sc = 0; sc < 12; sc++) begin
        for (int antenna = 0; antenna < 4; antenna++) begin
          state = xorshift32(state);
          beat.data[32 * antenna +: 32] = state;
        end
        beat.prb = 12'(prb);
        beat.sc = 4'(sc);
        beat.puncture = check_puncture ? {1'b0, expected_puncture(frame, slot, symbol, prb, sc)}
                                       : PUNCTURE_ANY;
        push_beat(beat);
        if (spacing > 1) push_idle(spacing - 1);
        else if (min_spacing > 1) push_idle(min_spacing - 1);
      end
    end
  endtask

  // Beats of the slot before an armed one, after time for preparation
  task automatic lead_in(input int frame, input int slot);
    push_idle(400);
    push_symbol(frame, slot, 13, 0, 24, 1, 32'h1234_5678);
    fft_flush();
  endtask

  // Drain expectation of a one-symbol resource, from its descriptor
  function automatic void expect_pattern(int index, logic [287:0] prbs, int symbol_distance = 0);
    logic [63:0] word0;
    int comb;
    logic [11:0] offsets;
    word0 = shadow_word0[index];
    comb = comb_size(word0[22:21]);
    offsets = '0;
    offsets[(int'(word0[26:23]) + comb_stagger(comb, symbol_distance)) % comb] = 1'b1;
    expect_drain(index, DRAIN_PATTERN, 12 * int'(word0[20:12]), '0, comb, offsets, prbs);
  endfunction

  function automatic logic [287:0] prb_range(int first, int last);
    logic [287:0] prbs;
    prbs = '0;
    for (int prb = first; prb <= last; prb++) prbs[prb] = 1'b1;
    return prbs;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // Core reset pulse, with the pin changed between edges
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Registers back at their reset values after a core reset
  task automatic after_core_reset();
    wait_core(8);
    shadow_armed[0] = 1'b0;
    shadow_armed[1] = 1'b0;
    shadow_mu = 0;
    shadow_bwp = 0;
    shadow_refused = '0;
  endtask

  // Background traffic for the reset and self-test runs
  logic traffic_on;
  logic traffic_running;
  int   traffic_frame;
  int   traffic_slot;

  task automatic start_traffic(input int frame, input int slot);
    traffic_on = 1'b1;
    traffic_running = 1'b1;
    traffic_frame = frame;
    traffic_slot = slot;
    fork
      begin
        int symbol;
        symbol = 0;
        while (traffic_on) begin
          push_symbol(traffic_frame, traffic_slot, symbol, 0, 2, 1, 32'(cycle) ^ 32'h5A5A_0F0F);
          symbol++;
          if (symbol == 14) begin
            symbol = 0;
            traffic_slot++;
            if (traffic_slot == 10 * (1 << shadow_mu)) begin
              traffic_slot = 0;
              traffic_frame = (traffic_frame + 1) % 1024;
            end
          end
        end
        traffic_running = 1'b0;
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running) @(posedge core_clk);
    fft_flush();
  endtask

  // Common start of every run
  task automatic bring_up();
    logic [31:0] id;
    reg_read(REG_ID, id, 1'b0, "ID");
    if (id[31:8] !== 24'h5052_01 || (id[7:0] != 8'd2 && id[7:0] != 8'd4))
      fail($sformatf("ID reads %h", id));
    lanes = id[7:0] == 8'd2 ? 2 : 4;
    set_config(0, 0);
    clear_blocks(0, 255);
    clear_status();
  endtask

  task automatic check_first_cycle(input int ticket, input string what);
    if (u_ahb.result_accepted[ticket % 256] != u_ahb.release_time + 2.5)
      fail($sformatf("%s was taken at %t, not in the first cycle after the AHB reset (%t)", what,
                     u_ahb.result_accepted[ticket % 256], u_ahb.release_time + 2.5));
  endtask

  task automatic wait_data_phase(input int ticket);
    while (!u_ahb.in_data_phase(ticket) && !u_ahb.result_done[ticket % 256]) @(posedge core_clk);
  endtask

  // irq must be low after every fab_clk edge that samples ahb_hresetn low
  task automatic irq_across_ahb_reset(input int cycles);
    int checked;
    fork u_ahb.bus_reset(cycles); join_none
    while (ahb_hresetn !== 1'b0) @(negedge fab_clk);
    checked = 0;
    @(negedge fab_clk);
    while (ahb_hresetn === 1'b0) begin
      if (irq !== 1'b0) fail($sformatf("irq is %b during the AHB reset", irq));
      checked++;
      @(negedge fab_clk);
    end
    if (checked == 0) fail("irq never checked during the AHB reset");
  endtask

  // Resets run, each domain alone
  task automatic test_resets();
    int tickets [4];
    logic [31:0] data;
    logic error;
    logic [63:0] word;
    logic [63:0] old_word;
    logic [63:0] new_word;
    int waits;
    int refused;
    bring_up();

    // Interrupt through an AHB reset, raised by a refused self-test
    reg_write(bank_reg(0, 3), 32'h1, 1'b0, "BANK0_ARM");
    reg_write(REG_COMMAND, 32'h1, 1'b0, "BIST_START");
    reg_write(bank_reg(0, 3), 32'h0, 1'b0, "BANK0_ARM");
    reg_write(REG_IRQ_ENABLE, 32'(1) << ST_BIST_REFUSED, 1'b0, "IRQ_ENABLE");
    wait_fab(4);
    if (irq !== 1'b1) fail("irq low with BIST_REFUSED set and enabled");
    irq_across_ahb_reset(4);
    wait_fab(4);
    if (irq !== 1'b1) fail("irq did not return after the AHB reset");
    reg_write(REG_STATUS, 32'(1) << ST_BIST_REFUSED, 1'b0, "BIST_REFUSED clear");
    reg_write(REG_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
    wait_fab(4);
    if (irq !== 1'b0) fail("irq high after BIST_REFUSED was cleared");

    // AHB reset in mid-traffic, a write and a read in its first cycles
    start_traffic(5, 0);
    wait_core(200);
    fork u_ahb.bus_reset(3); join_none
    wait_fab(1);
    u_ahb.issue(REG_CLEAR_RANGE, 1'b1, 32'h0000_2A15, tickets[0]);
    u_ahb.issue(REG_CLEAR_RANGE, 1'b0, 32'h0, tickets[1]);
    u_ahb.collect(tickets[0], data, error);
    if (error) fail("write in the first cycle after the AHB reset got ERROR");
    check_first_cycle(tickets[0], "write");
    u_ahb.collect(tickets[1], data, error);
    if (error || data[15:0] !== 16'h2A15)
      fail($sformatf("read after the first-cycle write gave %h (%s)", data, error ? "ERROR" : "OKAY"));

    fork u_ahb.bus_reset(2); join_none
    wait_fab(1);
    u_ahb.issue(REG_CLEAR_RANGE, 1'b0, 32'h0, tickets[0]);
    u_ahb.collect(tickets[0], data, error);
    if (error || data[15:0] !== 16'h2A15)
      fail($sformatf("read in the first cycle after the AHB reset gave %h (%s)", data,
                     error ? "ERROR" : "OKAY"));
    check_first_cycle(tickets[0], "read");
    stop_traffic();

    // AHB reset while a descriptor write waits for preparation
    write_descriptor(0, desc_word0(0, 24, 1, 0, 14'h1, 11, 0, 0), desc_word1(0, 0, 0, 0));
    old_word = 64'h0123_4567_89AB_CDEF;
    table_write(TABLE_DESC, 18, old_word);
    new_word = 64'h1EAD_0F0F_3355_7799;
    waits = 0;
    for (int trial = 0; trial < 2; trial++) begin
      reg_write(TABLE_DESC + 13'(8 * 18), new_word[31:0], 1'b0, "descriptor low half");
      u_ahb.issue(bank_reg(0, 0), 1'b1, 32'(2) | (32'(40 + trial) << 8), tickets[0]);
      u_ahb.issue(bank_reg(0, 1), 1'b1, 32'hFFFF_FFFF, tickets[0]);
      u_ahb.issue(bank_reg(0, 2), 1'b1, 32'hFFFF_FFFF, tickets[0]);
      u_ahb.issue(bank_reg(0, 3), 1'b1, 32'h1, tickets[0]);
      u_ahb.issue(TABLE_DESC + 13'(8 * 18 + 4), 1'b1, new_word[63:32], tickets[1]);
      if (trial == 0) begin
        u_ahb.collect(tickets[1], data, error);
        waits = u_ahb.result_waits[tickets[1] % 256];
        note($sformatf("descriptor write behind preparation waited %0d fabric cycles", waits));
        if (error) fail("descriptor write behind preparation got ERROR");
        if (waits < 12) fail("descriptor write was not held off by preparation");
      end else begin
        wait_data_phase(tickets[1]);
        wait_fab(4);
        fork u_ahb.bus_reset(2); join_none
        wait_fab(1);
        u_ahb.issue(REG_ID, 1'b0, 32'h0, tickets[2]);
        u_ahb.issue(REG_CLEAR_RANGE, 1'b1, 32'h0000_0B0A, tickets[3]);
        u_ahb.collect(tickets[2], data, error);
        check_first_cycle(tickets[2], "read after the held-off write");
        if (error || data[31:8] !== 24'h5052_01)
          fail($sformatf("ID read after the held-off write gave %h (%s)", data,
                         error ? "ERROR" : "OKAY"));
        u_ahb.collect(tickets[3], data, error);
        if (error) fail("write after the held-off write got ERROR");
        reg_expect(REG_CLEAR_RANGE, 32'h0B0A, 32'hFFFF, "CLEAR_RANGE after the AHB reset");
        table_expect(TABLE_DESC, 18, new_word, "descriptor write finished across the AHB reset");
      end
      // Disarm with a beat of a later slot
      push_symbol(40 + trial, 5, 0, 0, 1, 1, 32'h77);
      fft_flush();
      wait_core(20);
      shadow_armed[0] = 1'b0;
      new_word = ~new_word;
    end

    // Short core reset during an open read
    refused = 0;
    for (int offset = 0; offset < 36; offset += 3) begin
      reg_write(REG_CLEAR_RANGE, 32'h1100 + 32'(offset), 1'b0, "CLEAR_RANGE");
      u_ahb.issue(REG_CLEAR_RANGE, 1'b0, 32'h0, tickets[0]);
      wait_data_phase(tickets[0]);
      wait_core(offset);
      core_reset(2);
      u_ahb.collect(tickets[0], data, error);
      if (error) refused++;
      else if (data[15:0] !== 16'h1100 + 16'(offset))
        fail($sformatf("open read across a core reset completed OKAY with %h", data));
      after_core_reset();
      reg_expect(REG_ID, 32'h5052_0100, 32'hFFFF_FF00, "ID after a short core reset");
    end
    if (refused == 0) fail("no open read met the short core reset");

    // Short core reset during an open register write
    refused = 0;
    for (int offset = 0; offset < 36; offset += 3) begin
      u_ahb.issue(REG_CLEAR_RANGE, 1'b1, 32'h2200 + 32'(offset), tickets[0]);
      wait_data_phase(tickets[0]);
      wait_core(offset);
      core_reset(2);
      u_ahb.collect(tickets[0], data, error);
      after_core_reset();
      reg_read(REG_CLEAR_RANGE, data, 1'b0, "CLEAR_RANGE");
      if (error) begin
        refused++;
        if (data[15:0] !== 16'h0) fail($sformatf("write answered ERROR still landed (%h)", data));
      end else if (data[15:0] !== 16'h0 && data[15:0] !== 16'h2200 + 16'(offset)) begin
        fail($sformatf("CLEAR_RANGE reads %h after a write across a core reset", data));
      end
    end
    if (refused == 0) fail("no open write met the short core reset");

    // Short core reset during an open table write
    refused = 0;
    for (int offset = 0; offset < 36; offset += 3) begin
      old_word = {32'h0D0D_0000 + 32'(offset), 32'h0C0C_0000 + 32'(offset)};
      new_word = ~old_word;
      table_write(TABLE_DESC, 20, old_word);
      reg_write(TABLE_DESC + 13'(8 * 20), new_word[31:0], 1'b0, "descriptor low half");
      u_ahb.issue(TABLE_DESC + 13'(8 * 20 + 4), 1'b1, new_word[63:32], tickets[0]);
      wait_data_phase(tickets[0]);
      wait_core(offset);
      core_reset(2);
      u_ahb.collect(tickets[0], data, error);
      after_core_reset();
      table_read(TABLE_DESC, 20, word);
      if (error) refused++;
      if (!error && word !== new_word)
        fail($sformatf("table write across a core reset got OKAY but the word is %h, not %h", word,
                       new_word));
      if (error && word !== new_word && word !== old_word)
        fail($sformatf("table write across a core reset left %h (old %h, new %h)", word, old_word,
                       new_word));
    end
    if (refused == 0) fail("no open table write met the short core reset");

    // Short core reset between the two halves of a table write
    old_word = 64'h4444_3333_2222_1111;
    table_write(TABLE_DESC, 21, old_word);
    reg_write(TABLE_DESC + 13'(8 * 21), 32'hAAAA_AAAA, 1'b0, "descriptor low half");
    core_reset(2);
    after_core_reset();
    reg_write(TABLE_DESC + 13'(8 * 21 + 4), 32'h5555_5555, 1'b1,
              "high half after a core reset");
    table_expect(TABLE_DESC, 21, old_word, "table word after halves split by a core reset");

    // Core reset alone in mid-traffic, beats through it
    start_traffic(7, 0);
    wait_core(300);
    fork
      core_reset(60);
      begin
        wait_core(12);
        reg_read(REG_ID, data, 1'b1, "read during a core reset");
      end
    join
    wait_core(200);
    stop_traffic();
    note($sformatf("first beat passed on edge %0d after the core reset pin rose",
                   first_beat_after_reset + 1));
    if (first_beat_after_reset + 1 != 4 && first_beat_after_reset + 1 != 5)
      fail($sformatf("first beat after the core reset was sampled on edge %0d after the rise",
                     first_beat_after_reset + 1));
    after_core_reset();

    // Collision codes on the first symbol after a core reset
    for (int pass = 0; pass < 2; pass++) begin
      core_reset(2);
      after_core_reset();
      set_config(0, 0);
      write_descriptor(0, desc_word0(0, 24, 1, 1, 14'h1, 77, 0, 0), desc_word1(0, 0, 0, 0));
      write_map_symbol(0, 0, map_codes(12, 17, 2'd2, map_codes(0, 11, 2'd1)));
      arm_bank(0, 0, 0, 64'h1);
      push_idle(600);
      expect_pattern(0, prb_range(0, 11) | prb_range(18, 23));
      push_symbol(0, 0, 0, 0, 24, 1, 32'h0BAD_CAFE);
      fft_flush();
      wait_drained(0, 4000);
      wait_core(40);
      reg_expect(REG_DONE_LO, 32'h1, 32'h1, "DONE after the drain");
    end
  endtask

  // Self-test runs
  task automatic run_bist(input string how, input logic [MACROS-1:0] faulty,
                          input int fault_address);
    logic [31:0] data;
    longint start_cycle;
    longint cycles;
    int failing;
    logic any_fault;
    any_fault = |faulty;
    if (how == "register") begin
      reg_write(REG_COMMAND, 32'h1, 1'b0, "BIST_START");
    end else begin
      @(negedge fab_clk);
      test_bist_en = 1'b1;
      wait_fab(3);
      test_bist_en = 1'b0;
    end
    start_cycle = cycle;
    while (test_bist_done !== 1'b0 && cycle - start_cycle < 200) @(posedge core_clk);
    if (test_bist_done !== 1'b0) fail("test_bist_done did not fall at the start of the self-test");
    start_cycle = cycle;
    shadow_quiet = 1'b1;
    drain_quiet = 1'b1;
    status_expect(32'(1) << ST_BIST_RUNNING, 32'h0, "BIST_RUNNING during the self-test");

    // Refusals during the test
    reg_read(TABLE_DESC, data, 1'b1, "table read during the self-test");
    reg_write(TABLE_MAP0 + 13'h10, 32'h1, 1'b1, "table write during the self-test");
    reg_write(bank_reg(1, 3), 32'h1, 1'b1, "ARMED write during the self-test");
    status_expect(32'(1) << ST_ARM_REFUSED, 32'(1) << ST_BANK1_ARMED, "ARM_REFUSED");

    while (test_bist_done !== 1'b1 && cycle - start_cycle < 6000) @(posedge core_clk);
    cycles = cycle - start_cycle;
    note($sformatf("self-test took %0d core cycles", cycles));
    if (test_bist_done !== 1'b1) fail("self-test did not end");
    else if (cycles < 3500 || cycles > 3700) fail($sformatf("self-test took %0d cycles", cycles));
    wait_core(4);
    drain_quiet = 1'b0;
    shadow_quiet = 1'b0;
    shadow_armed[0] = 1'b0;
    shadow_armed[1] = 1'b0;
    if (test_bist_fail !== any_fault)
      fail($sformatf("test_bist_fail is %b after the self-test", test_bist_fail));
    status_expect((32'(1) << ST_BIST_DONE) | (32'(any_fault) << ST_BIST_FAIL),
                  (32'(1) << ST_BIST_RUNNING) | (32'(!any_fault) << ST_BIST_FAIL),
                  "STATUS after the self-test");

    failing = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      reg_read(REG_BIST_MACRO + 13'(4 * macro), data, 1'b0, "BIST_MACRO");
      if (data[0]) failing++;
      if (faulty[macro]) begin
        if (data[15:0] !== {8'(fault_address), 1'b0, 3'd1, 3'b0, 1'b1})
          fail($sformatf("BIST_MACRO_%0d reads %h, expected fail in element 1 at address %0d",
                         macro, data, fault_address));
      end else if (data[15:0] !== 16'h0) begin
        fail($sformatf("BIST_MACRO_%0d reads %h, expected a pass", macro, data));
      end
    end
    if (failing != $countones(faulty))
      fail($sformatf("%0d macros failed the self-test, expected %0d", failing, $countones(faulty)));
    reg_write(REG_STATUS, 32'(1) << ST_BIST_DONE, 1'b0, "BIST_DONE clear");
  endtask

  task automatic test_bist();
    logic [31:0] data;
    int index;
    bring_up();

    // Self-test from the register while traffic runs
    reg_write(bank_reg(1, 1), 32'hFFFF_0000, 1'b0, "BANK1_MASK_LO");
    reg_write(bank_reg(0, 0), 32'h0003_0405, 1'b0, "BANK0_SLOT");
    write_descriptor(1, 64'h0FED_CBA9_8765_4321, 64'h1122_3344_5566_7788);
    write_map(1, 3, 64'hFFFF_EEEE_DDDD_CCCC);
    start_traffic(9, 0);
    wait_core(100);
    run_bist("register", '0, 0);
    wait_core(100);
    stop_traffic();
    reg_expect(bank_reg(1, 1), 32'h0, 32'hFFFF_FFFF, "bank mask cleared by the self-test");
    reg_expect(bank_reg(0, 0), 32'h0, 32'hFFFF_FFFF, "bank slot cleared by the self-test");
    table_expect(TABLE_DESC, 2, 64'h0, "descriptor zeroed by the self-test");
    table_expect(TABLE_DESC, 3, 64'h0, "descriptor zeroed by the self-test");
    table_expect(TABLE_MAP1, 3, 64'h0, "map zeroed by the self-test");
    table_expect(TABLE_MAP0, 125, 64'h0, "map zeroed by the self-test");

    // Refused with a descriptor armed
    set_config(0, 0);
    clear_status();
    write_descriptor(0, desc_word0(0, 24, 0, 0, 14'h4, 5, 0, 0), desc_word1(0, 0, 0, 0));
    arm_bank(0, 20, 3, 64'h1);
    reg_write(REG_COMMAND, 32'h1, 1'b0, "BIST_START");
    wait_core(40);
    if (test_bist_done !== 1'b1) fail("refused self-test started");
    status_expect((32'(1) << ST_BIST_REFUSED) | (32'(1) << ST_BANK0_ARMED),
                  32'(1) << ST_BIST_RUNNING, "BIST_START with a bank armed");
    push_symbol(20, 4, 0, 0, 1, 1, 32'h99);
    fft_flush();
    wait_core(20);
    clear_status();

    // Refused while a drain is pending, no bank armed
    write_descriptor(2, desc_word0(0, 272, 0, 1, 14'h1, 300, 0, 0), desc_word1(40, 0, 0, 0));
    write_map_symbol(1, 0, '0);
    arm_bank(1, 21, 5, 64'h4);
    lead_in(21, 4);
    expect_pattern(2, prb_range(0, 271));
    push_symbol(21, 5, 0, 0, 272, 1, 32'hFACE);
    push_symbol(21, 6, 0, 0, 1, 1, 32'h51);
    fft_flush();
    reg_read(REG_STATUS, data, 1'b0, "STATUS");
    if (data[ST_BANK0_ARMED] || data[ST_BANK1_ARMED] || !data[ST_DRAIN_BUSY])
      fail($sformatf("STATUS %h: the drain is not pending with no bank armed", data));
    reg_expect(REG_PENDING_LO, 32'h4, 32'h4, "PENDING during the drain");
    reg_write(REG_COMMAND, 32'h1, 1'b0, "BIST_START");
    status_expect(32'(1) << ST_BIST_REFUSED, 32'(1) << ST_BIST_RUNNING,
                  "BIST_START during a drain");
    wait_drained(2, 8000);
    wait_core(40);
    reg_expect(REG_DONE_LO, 32'h4, 32'h4, "DONE after the drain");
    reg_expect(REG_PENDING_LO, 32'h0, 32'h4, "PENDING after the drain");
    if (test_bist_done !== 1'b1) fail("refused self-test started");
    clear_status();

    // From test_bist_en, with a bank armed
    write_descriptor(3, desc_word0(0, 24, 0, 0, 14'h1, 5, 0, 0), desc_word1(0, 0, 0, 0));
    arm_bank(0, 22, 5, 64'h8);
    run_bist("pin", '0, 0);
    reg_expect(bank_reg(0, 3), 32'h0, 32'h1, "bank disarmed by the self-test");
    reg_expect(bank_reg(0, 1), 32'h0, 32'hFFFF_FFFF, "bank mask cleared by the self-test");
    reg_expect(REG_DONE_LO, 32'h0, 32'hFFFF_FFFF, "DONE cleared by the self-test");
  endtask

  task automatic test_bist_fault();
    string macro_text;
    string bank_text;
    int antenna;
    int bank;
    int address;
    int macro;
    macro = -1;
    address = 0;
    if (!$value$plusargs("fault_macro=%s", macro_text)) begin
      fail("bist_fault needs +fault_macro");
      return;
    end
    void'($value$plusargs("fault_addr=%d", address));
    if ($sscanf(macro_text, "g_antenna[%d]", antenna) == 1 &&
        $value$plusargs("fault_bank=%s", bank_text) &&
        $sscanf(bank_text, "g_bank[%d]", bank) == 1)
      macro = 4 * antenna + bank;
    else if (macro_text == "u_desc_table")
      macro = 16;
    else if ($sscanf(macro_text, "g_map_bank[%d]", bank) == 1)
      macro = 17 + bank;
    if (macro < 0) begin
      fail($sformatf("cannot name the macro of +fault_macro=%s", macro_text));
      return;
    end
    note($sformatf("fault expected in macro %0d at address %0d", macro, address));
    bring_up();
    run_bist("register", MACROS'(1) << macro, address);
  endtask

  // The same stuck bit in every macro, so that every comparator must see it
  task automatic test_bist_every();
    string macro_text;
    int address;
    address = 0;
    if (!$value$plusargs("fault_macro=%s", macro_text)) begin
      fail("bist_every needs +fault_macro");
      return;
    end
    void'($value$plusargs("fault_addr=%d", address));
    if (address > 127) begin
      fail($sformatf("+fault_addr=%0d lies beyond the 128-word macros", address));
      return;
    end
    note($sformatf("fault expected in every macro at address %0d", address));
    bring_up();
    run_bist("register", '1, address);
  endtask

  // Errors run: bus errors, refusals and limits
  task automatic test_errors();
    int ticket;
    logic [31:0] data;
    logic error;
    logic [12:0] unmapped [6] = '{13'h038, 13'h03C, 13'h060, 13'h07C, 13'h0CC, 13'h3FC};
    logic [63:0] mask;
    logic [31:0] status;
    bring_up();

    // Size and alignment
    reg_write(REG_CLEAR_RANGE, 32'h0304, 1'b0, "CLEAR_RANGE");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      u_ahb.issue(REG_CLEAR_RANGE, 1'b1, 32'h0102, ticket, 3'(size));
      u_ahb.collect(ticket, data, error);
      if (!error) fail($sformatf("write of size %0d got OKAY", size));
      u_ahb.issue(REG_CLEAR_RANGE, 1'b0, 32'h0, ticket, 3'(size));
      u_ahb.collect(ticket, data, error);
      if (!error) fail($sformatf("read of size %0d got OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(REG_CLEAR_RANGE + 13'(offset), 32'h0506, 1'b1, "misaligned");
      reg_read(REG_CLEAR_RANGE + 13'(offset), data, 1'b1, "misaligned");
    end
    reg_expect(REG_CLEAR_RANGE, 32'h0304, 32'hFFFF, "CLEAR_RANGE after refused writes");

    // Unmapped addresses, read only and write only
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, "unmapped");
      reg_read(unmapped[i], data, 1'b1, "unmapped");
    end
    reg_write(REG_ID, 32'h0, 1'b0, "ID");
    reg_expect(REG_ID, 32'h5052_0100 | 32'(lanes), 32'hFFFF_FFFF, "ID after a write");
    reg_expect(REG_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND reads 0");

    // IDLE and BUSY get a zero-wait OKAY, back-to-back transfers
    u_ahb.issue(REG_STATUS, 1'b0, 32'h0, ticket, 3'd2, 2'b00);
    u_ahb.collect(ticket, data, error);
    if (error || u_ahb.result_waits[ticket % 256] != 0) fail("IDLE transfer not a zero-wait OKAY");
    u_ahb.issue(REG_STATUS, 1'b1, 32'h0, ticket, 3'd2, 2'b01);
    u_ahb.collect(ticket, data, error);
    if (error || u_ahb.result_waits[ticket % 256] != 0) fail("BUSY transfer not a zero-wait OKAY");
    begin
      int batch [8];
      for (int i = 0; i < 4; i++) u_ahb.issue(bank_reg(1, 0), 1'b1, 32'(i * 3 + 1), batch[i]);
      u_ahb.issue(bank_reg(1, 0), 1'b0, 32'h0, batch[4]);
      u_ahb.issue(REG_ID, 1'b0, 32'h0, batch[5]);
      u_ahb.issue(13'h038, 1'b0, 32'h0, batch[6]);
      u_ahb.issue(REG_CLEAR_RANGE, 1'b0, 32'h0, batch[7]);
      for (int i = 0; i < 8; i++) begin
        u_ahb.collect(batch[i], data, error);
        if (error != (i == 6)) fail($sformatf("back-to-back transfer %0d got %s", i,
                                              error ? "ERROR" : "OKAY"));
        if (i == 4 && data[17:0] !== 18'd10) fail($sformatf("back-to-back read gave %h", data));
        if (i == 5 && data[31:8] !== 24'h5052_01) fail($sformatf("back-to-back ID gave %h", data));
        if (i == 7 && data[15:0] !== 16'h0304) fail($sformatf("back-to-back read gave %h", data));
      end
    end

    // High half without its low half
    table_write(TABLE_DESC, 40, 64'h0000_0001_0000_0002);
    table_write(TABLE_DESC, 41, 64'h0000_0003_0000_0004);
    reg_write(TABLE_DESC + 13'(8 * 41 + 4), 32'hBBBB_BBBB, 1'b1, "high half alone");
    reg_write(TABLE_DESC + 13'(8 * 40), 32'hCCCC_CCCC, 1'b0, "low half");
    reg_write(TABLE_DESC + 13'(8 * 41 + 4), 32'hDDDD_DDDD, 1'b1, "high half of another word");
    reg_write(TABLE_DESC + 13'(8 * 40 + 4), 32'hEEEE_EEEE, 1'b0, "matching high half");
    reg_write(TABLE_DESC + 13'(8 * 40 + 4), 32'hFFFF_FFFF, 1'b1, "second high half");
    table_expect(TABLE_DESC, 40, 64'hEEEE_EEEE_CCCC_CCCC, "word after its two halves");
    table_expect(TABLE_DESC, 41, 64'h0000_0003_0000_0004, "word after a refused high half");

    // Refused allocations, REFUSED_INDEX and the interrupt
    reg_write(REG_IRQ_ENABLE, 32'(1) << ST_REFUSED, 1'b0, "IRQ_ENABLE");
    begin
      logic [63:0] words [6];
      int expect_refused [6] = '{0, 1, 1, 1, 1, 1};
      words[0] = desc_word0(0, 24, 0, 0, 14'h1, 1, 0, 0);
      words[1] = desc_word0(0, 24, 0, 0, 14'h1, 1, 0, 0);
      words[2] = desc_word0(0, 24, 0, 2, 14'h1, 1, 0, 0);
      words[3] = desc_word0(0, 0, 0, 0, 14'h1, 1, 0, 0);
      words[4] = desc_word0(0, 276, 3, 0, 14'h1, 1, 0, 0);
      words[5] = desc_word0(4000, 24, 0, 0, 14'h1, 1, 0, 0);
      for (int i = 0; i < 6; i++) begin
        int index;
        int slot;
        index = 10 + i;
        slot = 2 * i + 1;
        write_descriptor(index, words[i], desc_word1(i == 1 ? 239 : (i == 0 ? 238 : 0), 0, 0, 0));
        shadow_refused[index] = expect_refused[i] != 0;
        write_map_symbol(i % 2, 0, map_codes(0, 287, 2'd2));
        arm_bank(i % 2, 30, slot, 64'(1) << index);
        lead_in(30, slot - 1);
        push_symbol(30, slot, 0, i == 5 ? 4000 : 0, 24, 1, 32'(i + 3));
        fft_flush();
        wait_core(20);
        reg_read(REG_STATUS, status, 1'b0, "STATUS");
        if (status[ST_REFUSED] != (expect_refused[i] != 0))
          fail($sformatf("descriptor %0d: REFUSED is %b", index, status[ST_REFUSED]));
        if (expect_refused[i] != 0) begin
          reg_expect(REG_REFUSED_INDEX, 32'(index), 32'h3F, "REFUSED_INDEX");
          wait_fab(4);
          if (irq !== 1'b1) fail("irq low with REFUSED set and enabled");
          reg_write(REG_STATUS, 32'(1) << ST_REFUSED, 1'b0, "REFUSED clear");
          wait_fab(4);
          if (irq !== 1'b0) fail("irq high after REFUSED was cleared");
        end
      end
      push_symbol(30, 13, 0, 0, 1, 1, 32'h1);
      fft_flush();
    end
    reg_write(REG_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
    shadow_refused = '0;

    // Twelve resources in one symbol at comb 12, and a thirteenth
    clear_status();
    mask = '0;
    for (int index = 0; index < 13; index++) begin
      write_descriptor(index, desc_word0(0, 24, 3, index % 12, 14'h4, 100 + index, 0, 0),
                       desc_word1(index < 12 ? 18 * index : 220, 16'h1000 * index, 16'h0100, 0));
      mask[index] = 1'b1;
    end
    write_map_symbol(0, 2, map_codes(0, 5, 2'd1));
    arm_bank(0, 31, 3, mask);
    lead_in(31, 2);
    for (int index = 0; index < 12; index++) expect_pattern(index, prb_range(0, 23));
    push_symbol(31, 3, 2, 0, 24, 1, 32'hC0FFEE);
    fft_flush();
    for (int index = 0; index < 12; index++) wait_drained(index, 8000);
    wait_core(40);
    status_expect(32'(1) << ST_CONTEXT_LIMIT, (32'(1) << ST_OVERLAP) | (32'(1) << ST_MISS),
                  "twelve contexts and a thirteenth");
    reg_expect(REG_DONE_LO, 32'h0FFF, 32'h1FFF, "DONE of the twelve");
    reg_expect(REG_PENDING_LO, 32'h0, 32'h1FFF, "PENDING of the twelve");
    reg_write(REG_DONE_LO, 32'hFFFF_FFFF, 1'b0, "DONE clear");

    // High CRB index
    clear_status();
    set_config(0, 3990);
    write_descriptor(20, desc_word0(4000, 24, 1, 3, 14'h2, 4000, 0, 0), desc_word1(100, 0, 0, 0));
    write_map_symbol(1, 1, map_codes(20, 22, 2'd2, map_codes(10, 15, 2'd1)));
    arm_bank(1, 32, 5, 64'(1) << 20);
    lead_in(32, 4);
    expect_pattern(20, prb_range(0, 9) | prb_range(13, 23));
    push_symbol(32, 5, 1, 3995, 34, 1, 32'h4000);
    fft_flush();
    wait_drained(20, 4000);
    status_expect(32'h0, (32'(1) << ST_MISS) | (32'(1) << ST_REFUSED), "high CRB index");
    push_symbol(32, 6, 0, 0, 1, 1, 32'h4001);
    fft_flush();
    set_config(0, 0);

    // A half-written mask is not used before ARMED
    clear_status();
    write_descriptor(30, desc_word0(0, 24, 0, 0, 14'h8, 30, 0, 0), desc_word1(0, 0, 0, 0));
    write_map_symbol(1, 3, map_codes(0, 23, 2'd1));
    reg_write(bank_reg(1, 0), 32'(9) | (32'(33) << 8), 1'b0, "BANK1_SLOT");
    reg_write(bank_reg(1, 1), 32'(1) << 30, 1'b0, "BANK1_MASK_LO");
    lead_in(33, 8);
    push_symbol(33, 9, 3, 0, 24, 1, 32'h30);
    fft_flush();
    wait_core(100);
    reg_expect(REG_PENDING_LO, 32'h0, 32'(1) << 30, "PENDING of an unarmed descriptor");
    status_expect(32'h0, 32'(1) << ST_BANK1_ARMED, "bank with half a mask");
    reg_write(bank_reg(1, 0), 32'(1) | (32'(34) << 8), 1'b0, "BANK1_SLOT");
    reg_write(bank_reg(1, 2), 32'h0, 1'b0, "BANK1_MASK_HI");
    reg_write(bank_reg(1, 3), 32'h1, 1'b0, "BANK1_ARM");
    shadow_armed[1] = 1'b1;
    shadow_tag[1] = {10'd34, 8'd1};
    shadow_mask[1] = 64'(1) << 30;
    reg_write(bank_reg(1, 1), 32'hFFFF_FFFF, 1'b1, "mask of an armed bank");
    reg_write(bank_reg(1, 0), 32'h0, 1'b1, "slot of an armed bank");
    reg_expect(bank_reg(1, 1), 32'(1) << 30, 32'hFFFF_FFFF, "mask of an armed bank");
    reg_expect(bank_reg(1, 0), 32'(1) | (32'(34) << 8), 32'h3FFFF, "slot of an armed bank");
    lead_in(34, 0);
    expect_pattern(30, prb_range(0, 23));
    push_symbol(34, 1, 3, 0, 24, 1, 32'h31);
    fft_flush();
    wait_drained(30, 4000);

    // A resource completes while firmware rewrites the masks
    write_descriptor(31, desc_word0(0, 100, 0, 1, 14'h1, 31, 0, 0), desc_word1(0, 0, 0, 0));
    write_descriptor(40, desc_word0(200, 20, 0, 1, 14'h2, 40, 0, 0), desc_word1(100, 0, 0, 0));
    write_map_symbol(0, 0, '0);
    arm_bank(0, 35, 3, (64'(1) << 31) | (64'(1) << 40));
    lead_in(35, 2);
    expect_pattern(31, prb_range(0, 99));
    push_symbol(35, 3, 0, 0, 100, 1, 32'h310);
    push_symbol(35, 4, 0, 0, 1, 1, 32'h311);
    fork
      wait_drained(31, 6000);
      begin
        for (int i = 0; i < 12; i++) begin
          reg_read(bank_reg(1, 1), data, 1'b0, "BANK1_MASK_LO");
          reg_write(bank_reg(1, 1), data ^ (32'h1 << i), 1'b0, "BANK1_MASK_LO");
          reg_read(bank_reg(1, 2), data, 1'b0, "BANK1_MASK_HI");
          reg_write(bank_reg(1, 2), data | (32'h1 << i), 1'b0, "BANK1_MASK_HI");
        end
      end
    join
    wait_core(40);
    reg_expect(bank_reg(1, 1), (32'(1) << 30) ^ 32'h0FFF, 32'hFFFF_FFFF, "BANK1_MASK_LO");
    reg_expect(bank_reg(1, 2), 32'h0FFF, 32'hFFFF_FFFF, "BANK1_MASK_HI");
    reg_expect(bank_reg(0, 1), 32'(1) << 31, 32'hFFFF_FFFF, "BANK0_MASK_LO after the drain");
    reg_expect(bank_reg(0, 2), 32'(1) << 8, 32'hFFFF_FFFF, "BANK0_MASK_HI after the drain");
    reg_expect(REG_DONE_LO, 32'(1) << 31, 32'(1) << 31, "DONE after the drain");
    reg_expect(REG_DONE_HI, 32'h0, 32'h1 << 8, "DONE of the resource without REs");

    // DONE only after the drain's last word
    reg_write(REG_IRQ_ENABLE, 32'h8000_0000, 1'b0, "DONE_ENABLE");
    reg_write(REG_DONE_LO, 32'hFFFF_FFFF, 1'b0, "DONE clear");
    reg_write(REG_DONE_HI, 32'hFFFF_FFFF, 1'b0, "DONE clear");
    wait_fab(4);
    if (irq !== 1'b0) fail("irq high with no done bit");
    write_descriptor(33, desc_word0(0, 200, 0, 0, 14'h1, 33, 0, 0), desc_word1(0, 0, 0, 0));
    write_map_symbol(1, 0, '0);
    arm_bank(1, 36, 3, 64'(1) << 33);
    lead_in(36, 2);
    expect_pattern(33, prb_range(0, 199));
    push_symbol(36, 3, 0, 0, 200, 1, 32'h330);
    push_symbol(36, 4, 0, 0, 1, 1, 32'h331);
    fft_flush();
    begin
      logic seen_pending;
      logic seen_done;
      int polls;
      int ticket_pending;
      int ticket_done;
      logic [31:0] pending;
      seen_pending = 1'b0;
      seen_done = 1'b0;
      polls = 0;
      while (!seen_done && polls < 400) begin
        u_ahb.issue(REG_PENDING_HI, 1'b0, 32'h0, ticket_pending);
        u_ahb.issue(REG_DONE_HI, 1'b0, 32'h0, ticket_done);
        u_ahb.collect(ticket_pending, pending, error);
        u_ahb.collect(ticket_done, data, error);
        polls++;
        if (pending[1]) seen_pending = 1'b1;
        if (data[1]) begin
          seen_done = 1'b1;
          if (drains_seen[33] == 0 ||
              drain_last_time[33] >= u_ahb.result_finished[ticket_done % 256])
            fail("DONE read as set before the drain's last word");
        end
        if (!data[1] && irq !== 1'b0) fail("irq high before DONE");
      end
      if (!seen_pending) fail("PENDING never seen during the drain");
      if (!seen_done) fail("DONE never set after the drain");
    end
    reg_expect(REG_PENDING_HI, 32'h0, 32'h2, "PENDING after DONE");
    wait_fab(4);
    if (irq !== 1'b1) fail("irq low with DONE set and DONE_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
    wait_fab(4);
    if (irq !== 1'b0) fail("irq high with DONE set and DONE_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 32'h8000_0000, 1'b0, "DONE_ENABLE");
    wait_fab(4);
    if (irq !== 1'b1) fail("irq low after DONE_ENABLE was set again");
    reg_write(REG_DONE_HI, 32'h2, 1'b0, "DONE clear");
    wait_fab(4);
    if (irq !== 1'b0) fail("irq high after DONE was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");
  endtask

  // Captured punctures of one symbol, by beat index
  logic [3455:0] capture_puncture;
  realtime       capture_time [3456];
  logic [3455:0] capture_seen;
  int            capture_slot;
  int            capture_symbol;

  always @(posedge core_clk) begin
    int index;
    if (monitors_on && pt_valid === 1'b1 && int'(pt_slot) == capture_slot &&
        int'(pt_symbol) == capture_symbol) begin
      index = 12 * int'(pt_prb) + int'(pt_sc);
      if (index < 3456) begin
        capture_puncture[index] = pt_puncture;
        capture_time[index] = $realtime - 8.0 * core_period_ns;
        capture_seen[index] = 1'b1;
      end
    end
  end

  // Tables run
  task automatic test_tables();
    logic [31:0] data;
    logic [63:0] old_word;
    logic [63:0] new_word;
    int ticket;
    realtime issued;
    realtime committed;
    logic error;
    bring_up();

    // Read between the halves of a write, on each table
    for (int table_index = 0; table_index < 3; table_index++) begin
      logic [12:0] base;
      base = table_index == 0 ? TABLE_DESC : (table_index == 1 ? TABLE_MAP0 : TABLE_MAP1);
      old_word = 64'h1111_2222_3333_4444 + 64'(table_index);
      new_word = 64'h9999_AAAA_BBBB_CCCC + 64'(table_index);
      table_write(base, 50, old_word);
      table_write(base, 51, 64'h5151_5151_5151_5151);
      reg_write(base + 13'(8 * 50), new_word[31:0], 1'b0, "low half");
      reg_expect(base + 13'(8 * 50), old_word[31:0], 32'hFFFF_FFFF, "low half between halves");
      reg_expect(base + 13'(8 * 51 + 4), 32'h5151_5151, 32'hFFFF_FFFF, "high half of another word");
      reg_expect(base + 13'(8 * 50 + 4), old_word[63:32], 32'hFFFF_FFFF, "held high half");
      reg_write(base + 13'(8 * 50 + 4), new_word[63:32], 1'b0, "high half");
      reg_expect(base + 13'(8 * 50 + 4), new_word[63:32], 32'hFFFF_FFFF,
                 "high half after the commit cleared the read holding register");
      reg_expect(base + 13'(8 * 50), new_word[31:0], 32'hFFFF_FFFF, "low half after the commit");
      table_expect(base, 51, 64'h5151_5151_5151_5151, "neighbour word");
    end

    // Map word written while the classifier reads it
    write_descriptor(5, desc_word0(0, 272, 0, 0, 14'h10, 55, 0, 0), desc_word1(0, 0, 0, 0));
    write_map_symbol(0, 4, '0);
    arm_bank(0, 40, 2, 64'h20);
    lead_in(40, 1);
    capture_slot = 2;
    capture_symbol = 4;
    capture_seen = '0;
    expect_pattern(5, prb_range(0, 271));
    fork
      push_symbol(40, 2, 4, 0, 272, 1, 32'h4242, 1'b0);
      begin
        wait_core(12 * 34);
        reg_write(TABLE_MAP0 + 13'(8 * (36 + 1)), 32'h5555_5555, 1'b0, "map low half");
        u_ahb.issue(TABLE_MAP0 + 13'(8 * (36 + 1) + 4), 1'b1, 32'h5555_5555, ticket);
        u_ahb.collect(ticket, data, error);
        if (error) fail("map write during the symbol got ERROR");
        issued = u_ahb.result_accepted[ticket % 256];
        committed = u_ahb.result_finished[ticket % 256];
        reg_write(TABLE_MAP0 + 13'(8 * (36 + 7)), 32'h5555_5555, 1'b0, "map low half");
        reg_write(TABLE_MAP0 + 13'(8 * (36 + 7) + 4), 32'h5555_5555, 1'b0, "map high half");
      end
    join
    fft_flush();
    wait_core(20);
    begin
      int switches;
      logic previous;
      logic expected_new;
      note($sformatf("map word written from %t to %t, its beats from %t to %t", issued, committed,
                     capture_time[12 * 32], capture_time[12 * 64 - 1]));
      switches = 0;
      previous = 1'b0;
      for (int index = 0; index < 272 * 12; index++) begin
        int prb;
        logic even;
        prb = index / 12;
        even = index % 2 == 0;
        if (!capture_seen[index]) begin
          fail($sformatf("beat %0d of the captured symbol not seen", index));
          break;
        end
        if (prb >= 224 && prb < 256) begin
          if (capture_puncture[index] !== even)
            fail($sformatf("prb %0d sc %0d: puncture %b with the rewritten map word", prb,
                           index % 12, capture_puncture[index]));
        end else if (prb >= 32 && prb < 64) begin
          if (!even) begin
            if (capture_puncture[index] !== 1'b0)
              fail($sformatf("prb %0d sc %0d punctured off the comb", prb, index % 12));
          end else begin
            if (capture_puncture[index] !== previous) switches++;
            previous = capture_puncture[index];
            expected_new = capture_time[index] > committed;
            if (expected_new && capture_puncture[index] !== 1'b1)
              fail($sformatf("prb %0d sc %0d after the map write used the old code", prb,
                             index % 12));
            if (capture_time[index] < issued && capture_puncture[index] !== 1'b0)
              fail($sformatf("prb %0d sc %0d before the map write used the new code", prb,
                             index % 12));
          end
        end else if (capture_puncture[index] !== 1'b0) begin
          fail($sformatf("prb %0d sc %0d punctured with code 0", prb, index % 12));
        end
      end
      if (switches > 1) fail($sformatf("map code changed %0d times within the word", switches));
    end
    wait_drained(5, 8000);

    push_symbol(40, 3, 0, 0, 1, 1, 32'h4243);
    fft_flush();

    // DONE clear: a write to a clear bit does nothing, a real clear restarts
    write_descriptor(40, desc_word0(12, 24, 1, 2, 14'h2, 400, 1, 0), desc_word1(60, 0, 0, 0));
    write_map_symbol(0, 1, '0);
    write_map_symbol(1, 1, '0);
    for (int repetition = 0; repetition < 4; repetition++) begin
      int slot;
      slot = 2 * repetition + 1;
      arm_bank(repetition % 2, 41, slot, 64'(1) << 40);
      lead_in(41, slot - 1);
      if (repetition % 2 == 1) expect_pattern(40, prb_range(0, 23));
      push_symbol(41, slot, 1, 12, 24, 1, 32'(500 + repetition));
      fft_flush();
      if (repetition % 2 == 0) begin
        wait_core(60);
        reg_expect(REG_DONE_HI, 32'h0, 32'h100, "DONE after one of two repetitions");
        reg_write(REG_DONE_HI, 32'h100, 1'b0, "clear of a DONE bit that is not set");
      end else begin
        wait_drained(40, 4000);
        wait_core(40);
        reg_expect(REG_DONE_HI, 32'h100, 32'h100, "DONE after two repetitions");
        reg_write(REG_DONE_HI, 32'h100, 1'b0, "DONE clear");
        reg_expect(REG_DONE_HI, 32'h0, 32'h100, "DONE after its clear");
      end
    end
    push_symbol(41, 9, 0, 0, 1, 1, 32'h9);
    fft_flush();
  endtask

  // Map word of a later PRB range rewritten while a symbol streams with no gap
  task automatic test_map_stream();
    int ticket;
    logic [31:0] data;
    logic error;
    realtime committed;
    bring_up();

    write_descriptor(6, desc_word0(0, 96, 1, 0, 14'h10, 77, 0, 0), desc_word1(0, 0, 0, 0));
    write_map_symbol(0, 4, '0);
    arm_bank(0, 40, 2, 64'h40);
    lead_in(40, 1);
    capture_slot = 2;
    capture_symbol = 4;
    capture_seen = '0;
    expect_pattern(6, prb_range(0, 95));

    // At two lanes only PRS REs need two cycles, and comb 4 keeps them four
    // apart, so the other beats fill every cycle. The classifier then reads
    // the map once per word and leaves the port free in all other cycles.
    min_spacing = 1;
    committed = 0;
    fork
      push_symbol(40, 2, 4, 0, 96, 1, 32'h7171, 1'b0);
      begin
        wait_core(12 * 8);
        reg_write(TABLE_MAP0 + 13'(8 * (36 + 2)), 32'h5555_5555, 1'b0, "map low half");
        u_ahb.issue(TABLE_MAP0 + 13'(8 * (36 + 2) + 4), 1'b1, 32'h5555_5555, ticket);
        u_ahb.collect(ticket, data, error);
        if (error) fail("map write during the symbol got ERROR");
        committed = u_ahb.result_finished[ticket % 256];
      end
    join
    fft_flush();
    wait_core(20);
    min_spacing = 4 / lanes;

    note($sformatf("map word 38 written by %t, its first beat at %t", committed,
                   capture_time[12 * 64]));
    if (committed > capture_time[12 * 64])
      fail("map write to a word not yet read waited for the stream to end");
    for (int index = 0; index < 96 * 12; index++) begin
      logic expected;
      expected = index >= 12 * 64 && index % 4 == 0;
      if (!capture_seen[index]) begin
        fail($sformatf("beat %0d of the captured symbol not seen", index));
        break;
      end
      if (capture_puncture[index] !== expected)
        fail($sformatf("prb %0d sc %0d: puncture %b, expected %b after the map write", index / 12,
                       index % 12, capture_puncture[index], expected));
    end
    wait_drained(6, 8000);
  endtask

  // Directed part of the collision run
  task automatic test_collisions_directed();
    bring_up();
    clear_status();

    // Every code against two overlapping resources
    write_descriptor(0, desc_word0(0, 48, 0, 0, 14'h1, 10, 0, 0), desc_word1(0, 0, 0, 0));
    write_descriptor(1, desc_word0(0, 48, 1, 0, 14'h1, 11, 0, 0), desc_word1(40, 0, 0, 0));
    write_map_symbol(0, 0, map_codes(24, 31, 2'd3, map_codes(16, 23, 2'd2, map_codes(8, 15, 2'd1))));
    arm_bank(0, 50, 3, 64'h3);
    lead_in(50, 2);
    expect_pattern(0, prb_range(0, 15) | prb_range(32, 47));
    push_symbol(50, 3, 0, 0, 48, 1, 32'h5000);
    push_symbol(50, 4, 0, 0, 1, 1, 32'h5001);
    fft_flush();
    wait_drained(0, 4000);
    wait_core(40);
    status_expect((32'(1) << ST_OVERLAP) | (32'(1) << ST_MAP_RESERVED), 32'(1) << ST_MISS,
                  "codes and overlap");
    reg_expect(REG_PENDING_LO, 32'h0, 32'h3, "PENDING after the overlap");
    reg_expect(REG_DONE_LO, 32'h1, 32'h3, "DONE after the overlap");
    reg_write(REG_DONE_LO, 32'h3, 1'b0, "DONE clear");
    clear_status();

    // Same comb and offset: the lower index takes PRBs 0 to 23
    write_descriptor(0, desc_word0(0, 24, 1, 0, 14'h1, 20, 0, 0), desc_word1(0, 0, 0, 0));
    write_descriptor(1, desc_word0(0, 272, 1, 0, 14'h1, 21, 0, 0), desc_word1(20, 0, 0, 0));
    write_map_symbol(1, 0, map_codes(100, 110, 2'd2));
    arm_bank(1, 51, 3, 64'h3);
    lead_in(51, 2);
    expect_pattern(0, prb_range(0, 23));
    expect_pattern(1, prb_range(24, 99) | prb_range(111, 271));
    fork
      begin
        push_symbol(51, 3, 0, 0, 272, 1, 32'h5100);
        push_symbol(51, 4, 0, 0, 1, 1, 32'h5101);
      end
      begin
        wait_core(2000);
        status_expect(32'(1) << ST_ACTIVE, 32'h0, "ACTIVE during an armed symbol");
      end
    join
    fft_flush();
    wait_drained(0, 4000);
    wait_drained(1, 8000);
    wait_core(40);
    status_expect(32'(1) << ST_OVERLAP, (32'(1) << ST_MISS) | (32'(1) << ST_MAP_RESERVED),
                  "same comb and offset");
    reg_write(REG_DONE_LO, 32'h3, 1'b0, "DONE clear");
    status_expect(32'h0, (32'(1) << ST_ACTIVE) | (32'(1) << ST_BANK0_ARMED) |
                  (32'(1) << ST_BANK1_ARMED) | (32'(1) << ST_DRAIN_BUSY),
                  "ACTIVE with every bank disarmed and every drain done");
  endtask

  // Directed part of the TDD run, MU = 1 with DDDSU
  task automatic test_tdd_directed();
    bring_up();
    set_config(1, 0);
    clear_status();

    // Symbol 0 of the slot after the uplink slot
    write_descriptor(0, desc_word0(0, 24, 1, 2, 14'h1, 60, 0, 0), desc_word1(0, 0, 0, 0));
    write_map_symbol(0, 0, map_codes(0, 23, 2'd1));
    arm_bank(0, 60, 5, 64'h1);
    for (int slot = 0; slot < 4; slot++)
      for (int symbol = 0; symbol < (slot == 3 ? 10 : 14); symbol++)
        push_symbol(60, slot, symbol, 0, 2, 1, 32'(symbol));
    expect_pattern(0, prb_range(0, 23));
    push_symbol(60, 5, 0, 0, 24, 1, 32'h6005);
    push_symbol(60, 5, 1, 0, 2, 1, 32'h6006);
    fft_flush();
    wait_drained(0, 4000);
    wait_core(40);
    status_expect(32'h0, 32'(1) << ST_MISS, "symbol after the uplink gap");
    reg_write(REG_DONE_LO, 32'h1, 1'b0, "DONE clear");

    // A bank left armed for a slot that never came, then the frame wraps
    write_descriptor(1, desc_word0(0, 24, 0, 0, 14'h1, 61, 0, 0), desc_word1(20, 0, 0, 0));
    write_map_symbol(1, 0, map_codes(0, 23, 2'd1));
    arm_bank(1, 100, 5, 64'h2);
    push_symbol(100, 4, 13, 0, 2, 1, 32'h61);
    for (int frame = 400; frame < 1024; frame += 300) push_symbol(frame, 0, 0, 0, 2, 1, 32'(frame));
    push_symbol(1023, 19, 13, 0, 2, 1, 32'h62);
    fft_flush();
    status_expect(32'h0, 32'(1) << ST_BANK1_ARMED, "bank after its slot passed");
    reg_expect(bank_reg(1, 3), 32'h0, 32'h1, "ARMED after the slot passed");
    push_symbol(100, 5, 0, 0, 24, 1, 32'h63);
    push_symbol(100, 6, 0, 0, 2, 1, 32'h64);
    fft_flush();
    wait_core(200);
    reg_expect(REG_PENDING_LO, 32'h0, 32'h2, "PENDING after the wrap");
    set_config(0, 0);
  endtask

  // Beats placed cycle by cycle
  int          stream_prs;
  logic [31:0] stream_state;

  // Context match of one RE in the armed banks, as preparation builds them
  function automatic logic prs_re(int frame, int slot, int symbol, int prb, int sc);
    logic [63:0] armed_mask;
    logic [63:0] word0;
    int comb;
    int first_symbol;
    int kept;
    armed_mask = '0;
    for (int bank = 0; bank < 2; bank++)
      if (shadow_armed[bank] && shadow_tag[bank] == {10'(frame), 8'(slot)})
        armed_mask |= shadow_mask[bank];
    kept = 0;
    for (int index = 0; index < 64; index++) begin
      word0 = shadow_word0[index];
      if (!armed_mask[index] || shadow_refused[index] || !word0[27 + symbol]) continue;
      kept++;
      if (kept > 12) break;
      comb = comb_size(word0[22:21]);
      first_symbol = 0;
      while (!word0[27 + first_symbol]) first_symbol++;
      if (prb >= int'(word0[11:0]) && prb < int'(word0[11:0]) + int'(word0[20:12]) &&
          sc % comb == (int'(word0[26:23]) + comb_stagger(comb, symbol - first_symbol)) % comb)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // One beat at FIFO position `earliest`, or later where the lanes need PRS
  // beats further apart. FIFO positions are core cycles while the FIFO is
  // kept full, which push_beat does.
  task automatic push_re(input int frame, input int slot, input int symbol, input int prb,
                         input int sc, input int earliest);
    beat_t beat;
    int position;
    logic prs;
    shadow_beat(frame, slot);
    prs = prs_re(frame, slot, symbol, prb, sc);
    position = earliest > fifo_tail ? earliest : fifo_tail;
    if (prs && position < stream_prs + min_spacing) position = stream_prs + min_spacing;
    if (position > fifo_tail) push_idle(position - fifo_tail);
    beat = '0;
    beat.valid = 1'b1;
    for (int antenna = 0; antenna < 4; antenna++) begin
      stream_state = xorshift32(stream_state);
      beat.data[32 * antenna +: 32] = stream_state;
    end
    beat.frame = 10'(frame);
    beat.slot = 8'(slot);
    beat.symbol = 4'(symbol);
    beat.prb = 12'(prb);
    beat.sc = 4'(sc);
    beat.record = NO_RECORD;
    beat.puncture = {1'b0, expected_puncture(frame, slot, symbol, prb, sc)};
    if (prs) stream_prs = position;
    push_beat(beat);
  endtask

  // Whole PRBs at one beat per cycle, apart from the PRS spacing
  task automatic push_run(input int frame, input int slot, input int symbol, input int first_prb,
                          input int count);
    for (int prb = first_prb; prb < first_prb + count; prb++)
      for (int sc = 0; sc < 12; sc++) push_re(frame, slot, symbol, prb, sc, fifo_tail);
  endtask

  // Drains of every resource in a mask, then their DONE bits cleared
  task automatic drain_and_release(input logic [63:0] mask, input int timeout_cycles);
    fft_flush();
    for (int index = 0; index < 64; index++)
      if (mask[index]) wait_drained(index, timeout_cycles);
    wait_core(40);
    reg_expect(REG_DONE_LO, mask[31:0], mask[31:0], "DONE after the drain");
    reg_expect(REG_DONE_HI, mask[63:32], mask[63:32], "DONE after the drain");
    reg_write(REG_DONE_LO, mask[31:0], 1'b0, "DONE clear");
    reg_write(REG_DONE_HI, mask[63:32], 1'b0, "DONE clear");
  endtask

  // Status events that legal traffic never raises. SATURATED is left out,
  // because full-scale random samples can saturate a lane output.
  task automatic status_clean(input string what);
    status_expect(32'h0, (32'(1) << ST_OVERLAP) | (32'(1) << ST_MISS) | (32'(1) << ST_OVERRUN) |
                  (32'(1) << ST_CONTEXT_LIMIT) | (32'(1) << ST_REFUSED), what);
  endtask

  // Slots of the sweep, from frame 70 on
  function automatic void slot_of(int slot_index, output int frame, output int slot);
    frame = 70 + slot_index / 10;
    slot = slot_index % 10;
  endfunction

  // PRB 0 of symbol 3 with sc 1 and sc 3 placed after sc 0, the rest of the
  // PRB five cycles apart, then one beat of the next slot
  task automatic gaps_slot(input int slot_index, input logic [63:0] mask, input int second,
                           input int third);
    int frame;
    int slot;
    int start;
    int errors_before;
    errors_before = check_errors;
    slot_of(slot_index, frame, slot);
    arm_bank(0, frame, slot, mask);
    push_idle(500);
    for (int index = 0; index < 64; index++)
      if (mask[index]) expect_pattern(index, prb_range(0, 0));

    start = fifo_tail;
    push_re(frame, slot, 3, 0, 0, start);
    push_re(frame, slot, 3, 0, 1, start + second);
    push_re(frame, slot, 3, 0, 2, start + second + 1);
    push_re(frame, slot, 3, 0, 3, start + third);
    for (int sc = 4; sc < 12; sc++) push_re(frame, slot, 3, 0, sc, start + third + 5 * (sc - 3));
    slot_of(slot_index + 1, frame, slot);
    push_re(frame, slot, 0, 0, 0, fifo_tail);
    drain_and_release(mask, 2000);
    if (check_errors != errors_before)
      fail($sformatf("k = 0, 1 and 3 at cycles 0, %0d and %0d: drains above differ, %s", second,
                     third, "expected every RE accumulated"));
  endtask

  // Bank 0 of every antenna gets three REs of one row with idle cycles
  // between them, swept over the cycles of the second and the third
  task automatic test_queue_gaps();
    logic [63:0] pair_mask;
    logic [63:0] triple_mask;
    int slot_index;
    bring_up();
    clear_status();
    write_descriptor(12, desc_word0(0, 1, 1, 0, 14'h8, 120, 0, 0), desc_word1(0, 0, 0, 0));
    write_descriptor(55, desc_word0(0, 1, 0, 1, 14'h8, 550, 0, 0), desc_word1(40, 0, 0, 0));
    write_descriptor(31, desc_word0(0, 1, 3, 1, 14'h8, 310, 0, 0), desc_word1(80, 0, 0, 0));
    write_descriptor(56, desc_word0(0, 1, 1, 3, 14'h8, 560, 0, 0), desc_word1(120, 0, 0, 0));
    write_map_symbol(0, 3, '0);
    pair_mask = (64'(1) << 12) | (64'(1) << 55);
    triple_mask = (64'(1) << 12) | (64'(1) << 31) | (64'(1) << 56);

    // k = 0, 1 and 3 at cycles 0, 3 and 6, from two resources and from three
    slot_index = 0;
    gaps_slot(slot_index, pair_mask, 3, 6);
    slot_index += 2;
    gaps_slot(slot_index, triple_mask, 3, 6);
    slot_index += 2;

    for (int second = min_spacing; second <= 5; second++) begin
      for (int third = second + min_spacing; third <= 9; third++) begin
        if (second == 3 && third == 6) continue;
        gaps_slot(slot_index, pair_mask, second, third);
        slot_index += 2;
      end
    end
    note($sformatf("%0d spacings swept", slot_index / 2));
    status_clean("STATUS after the spacing sweep");
  endtask

  // Bank 0 REs packed at a symbol boundary and across skipped PRBs, with
  // one beat per cycle wherever the PRS spacing allows it
  task automatic test_queue_boundary();
    logic [63:0] mask;
    bring_up();
    clear_status();

    // The last RE of symbol 6, then k = 0 and k = 3 of symbol 7
    write_descriptor(4, desc_word0(0, 39, 1, 1, 14'h40, 40, 0, 0), desc_word1(0, 0, 0, 0));
    write_descriptor(9, desc_word0(0, 1, 1, 0, 14'h80, 90, 0, 0), desc_word1(40, 0, 0, 0));
    write_descriptor(10, desc_word0(0, 1, 1, 3, 14'h80, 100, 0, 0), desc_word1(60, 0, 0, 0));
    write_map_symbol(0, 6, '0);
    write_map_symbol(0, 7, '0);
    mask = (64'(1) << 4) | (64'(1) << 9) | (64'(1) << 10);
    arm_bank(0, 80, 3, mask);
    push_idle(500);
    expect_pattern(4, prb_range(0, 38));
    expect_pattern(9, prb_range(0, 0));
    expect_pattern(10, prb_range(0, 0));
    push_run(80, 3, 6, 0, 39);
    push_run(80, 3, 7, 0, 1);
    push_re(80, 4, 0, 0, 0, fifo_tail);
    drain_and_release(mask, 4000);

    // PRB 75 belongs to no resource and is left out, so that k = 896, 897,
    // 899, 912 and 915 reach bank 0 within a few cycles
    write_descriptor(21, desc_word0(70, 5, 0, 1, 14'h4, 210, 0, 0), desc_word1(0, 0, 0, 0));
    write_descriptor(22, desc_word0(74, 1, 1, 0, 14'h4, 220, 0, 0), desc_word1(20, 0, 0, 0));
    write_descriptor(23, desc_word0(76, 2, 1, 0, 14'h4, 230, 0, 0), desc_word1(40, 0, 0, 0));
    write_descriptor(24, desc_word0(76, 2, 3, 3, 14'h4, 240, 0, 0), desc_word1(60, 0, 0, 0));
    write_map_symbol(0, 2, '0);
    mask = (64'(1) << 21) | (64'(1) << 22) | (64'(1) << 23) | (64'(1) << 24);
    arm_bank(0, 81, 3, mask);
    push_idle(500);
    expect_pattern(21, prb_range(0, 4));
    expect_pattern(22, prb_range(0, 0));
    expect_pattern(23, prb_range(0, 1));
    expect_pattern(24, prb_range(0, 1));
    push_run(81, 3, 2, 70, 5);
    push_run(81, 3, 2, 76, 2);
    push_re(81, 4, 0, 0, 0, fifo_tail);
    drain_and_release(mask, 4000);
    status_clean("STATUS after the packed REs");
  endtask

  // Resources in the order their drains start
  int drain_order [16];
  int drain_order_count;

  always @(posedge core_clk) begin
    if (monitors_on && est_valid === 1'b1 && est_word == 10'd0 && est_antenna == 2'd0) begin
      if (drain_order_count < 16) drain_order[drain_order_count] = int'(est_resource);
      drain_order_count++;
    end
  end

  // Four small resources complete in falling index order while a large one
  // drains, and must then drain lowest index first
  task automatic test_drain_order();
    int expected [5] = '{60, 10, 20, 30, 40};
    logic [63:0] mask;
    string seen;
    string wanted;
    int waited;
    bring_up();
    clear_status();
    write_descriptor(60, desc_word0(0, 100, 0, 0, 14'h10, 600, 0, 0), desc_word1(0, 0, 0, 0));
    mask = 64'(1) << 60;
    for (int i = 0; i < 4; i++) begin
      write_descriptor(40 - 10 * i, desc_word0(i, 1, 3, i + 1, 14'h20, 400 - 100 * i, 0, 0),
                       desc_word1(100 + 4 * i, 0, 0, 0));
      mask[40 - 10 * i] = 1'b1;
    end
    write_map_symbol(0, 4, '0);
    write_map_symbol(0, 5, '0);
    arm_bank(0, 90, 5, mask);
    push_idle(500);
    expect_pattern(60, prb_range(0, 99));
    for (int i = 0; i < 4; i++) expect_pattern(40 - 10 * i, prb_range(0, 0));

    // Symbol 5 waits until resource 60 is draining. Sent at once, resource 40
    // completes before the drain can take 60, and 40 first is then correct.
    drain_order_count = 0;
    push_run(90, 5, 4, 0, 100);
    fft_flush();
    waited = 0;
    while (drain_order_count == 0 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (drain_order_count == 0) fail("resource 60 did not start to drain after its last RE");
    push_run(90, 5, 5, 0, 5);
    push_re(90, 6, 0, 0, 0, fifo_tail);
    fft_flush();
    reg_expect(REG_PENDING_LO, mask[31:0], 32'hFFFF_FFFF, "PENDING while resource 60 drains");
    reg_expect(REG_PENDING_HI, mask[63:32], 32'hFFFF_FFFF, "PENDING while resource 60 drains");
    drain_and_release(mask, 8000);

    seen = "";
    wanted = "";
    for (int i = 0; i < drain_order_count && i < 16; i++)
      seen = {seen, i == 0 ? "" : ", ", $sformatf("%0d", drain_order[i])};
    foreach (expected[i]) wanted = {wanted, i == 0 ? "" : ", ", $sformatf("%0d", expected[i])};
    note($sformatf("drain order %s", seen));
    if (seen != wanted)
      fail($sformatf("resources drained in the order %s, expected %s", seen, wanted));
    status_clean("STATUS after the drains");
  endtask

  // Stress slots
  localparam int STRESS_ROUNDS = 4;
  localparam int STRESS_SYMBOLS = 4;
  localparam int STRESS_CLUSTERS = 6;
  localparam int STRESS_PRBS = 3;
  localparam int STRESS_SLOT = 7;
  localparam int STRESS_ENTRIES = 12 * STRESS_PRBS;

  logic         stress_capture;
  int           stress_pass;
  logic [31:0]  stress_state;
  logic [127:0] stress_words [2][64][STRESS_ENTRIES];
  int           stress_count [2][64];
  int           cluster_first [STRESS_SYMBOLS][STRESS_CLUSTERS];
  int           cluster_hold [STRESS_SYMBOLS][STRESS_CLUSTERS];

  // Drained words by pass, resource, word and antenna
  always @(posedge core_clk) begin
    int entry;
    if (monitors_on && stress_capture && est_valid === 1'b1) begin
      entry = 4 * int'(est_word) + int'(est_antenna);
      if (entry < STRESS_ENTRIES) stress_words[stress_pass][est_resource][entry] = est_data;
      stress_count[stress_pass][est_resource]++;
    end
  end

  function automatic int stress_draw(int range);
    stress_state = xorshift32(stress_state);
    return int'(stress_state % 32'(range));
  endfunction

  // Every beat of the plan, then one beat of the next slot to retire the
  // last contexts. With spread 0 the gaps are random, except from
  // subcarrier 8 of a cluster's last PRB to subcarrier 3 of the next
  // cluster, where beats come back to back apart from the cluster's hold
  // before subcarrier 10. Otherwise spread idle cycles precede every beat.
  task automatic stress_traffic(input int frame, input int spread);
    int symbol_start;
    int first;
    int gap;
    logic last_prb;
    logic first_prb;
    symbol_start = fifo_tail - 300;
    for (int s = 0; s < STRESS_SYMBOLS; s++) begin
      // PRS symbols 300 cycles apart, above the 288 that preparation needs
      if (fifo_tail < symbol_start + 300) push_idle(symbol_start + 300 - fifo_tail);
      symbol_start = fifo_tail;
      for (int c = 0; c < STRESS_CLUSTERS; c++) begin
        first = cluster_first[s][c];
        for (int prb = first; prb < first + STRESS_PRBS; prb++) begin
          last_prb = prb == first + STRESS_PRBS - 1;
          first_prb = prb == first && c > 0;
          for (int sc = 0; sc < 12; sc++) begin
            if (spread > 0) gap = spread;
            else if (last_prb && sc == 10) gap = cluster_hold[s][c];
            else if ((last_prb && sc >= 8) || (first_prb && sc < 4)) gap = 0;
            else gap = stress_draw(10) < 7 ? 0 : 1 + stress_draw(8);
            push_re(frame, STRESS_SLOT, 3 * s + 2, prb, sc, fifo_tail + gap);
          end
        end
      end
    end
    push_re(frame, STRESS_SLOT + 1, 0, 0, 0, fifo_tail);
  endtask

  // Six clusters of three PRBs per symbol, one PRB apart, so that the last
  // four subcarriers of a cluster and the first four of the next reach one
  // bank within a few cycles. The first three clusters carry comb-4
  // resources at offsets 0 to 2 and hold subcarrier 10 back 2 to 6 cycles,
  // while the first two REs of its group are still in the bank. The last
  // three carry one comb-2 resource at offset 1. The slot is driven with
  // random gaps, then one frame later with eight idle cycles before every
  // beat. Every resource has one symbol, which is its reference symbol in
  // both frames, and every drained word must match.
  task automatic test_queue_stress();
    logic [63:0] mask;
    logic [31:0] data_state;
    int index;
    int base;
    int start;
    int first;
    int members;
    int k0;
    int mismatches;
    int frame;
    bring_up();
    clear_status();
    stress_state = 32'h6A09_E667;
    for (int s = 0; s < STRESS_SYMBOLS; s++) write_map_symbol(0, 3 * s + 2, '0);

    for (int round = 0; round < STRESS_ROUNDS; round++) begin
      // Plan and descriptors
      mask = '0;
      index = 0;
      base = 0;
      for (int s = 0; s < STRESS_SYMBOLS; s++) begin
        start = 4 * stress_draw(8) + stress_draw(4);
        for (int c = 0; c < STRESS_CLUSTERS; c++) begin
          first = start + 4 * c;
          cluster_first[s][c] = first;
          cluster_hold[s][c] = c < 3 ? 2 + stress_draw(5) : 0;
          k0 = 16 * (12 * first / 16);
          members = c < 3 ? 3 : 1;
          for (int i = 0; i < members; i++) begin
            write_descriptor(index,
                             desc_word0(first, STRESS_PRBS, c < 3 ? 1 : 0, c < 3 ? i : 1,
                                        14'(1) << (3 * s + 2), stress_draw(4096), 0, 0),
                             desc_word1(base, stress_draw(65536), stress_draw(65536),
                                        stress_draw(65536)));
            mask[index] = 1'b1;
            base += (12 * (first + STRESS_PRBS) - k0 + 15) / 16;
            index++;
          end
        end
      end

      // Random gaps, then the same beats spread out one frame later
      for (int r = 0; r < 64; r++) begin
        stress_count[0][r] = 0;
        stress_count[1][r] = 0;
      end
      data_state = stress_state;
      stress_capture = 1'b1;
      for (int pass = 0; pass < 2; pass++) begin
        frame = 100 + 2 * round + pass;
        stress_pass = pass;
        stream_state = data_state;
        arm_bank(0, frame, STRESS_SLOT, mask);
        push_idle(500);
        for (int r = 0; r < index; r++) expect_pattern(r, prb_range(0, STRESS_PRBS - 1));
        stress_traffic(frame, pass == 0 ? 0 : 8);
        drain_and_release(mask, 4000);
      end
      stress_capture = 1'b0;

      // Both passes word for word
      mismatches = 0;
      for (int r = 0; r < index; r++) begin
        if (stress_count[0][r] != STRESS_ENTRIES || stress_count[1][r] != STRESS_ENTRIES)
          fail($sformatf("round %0d resource %0d drained %0d and %0d words, expected %0d", round, r,
                         stress_count[0][r], stress_count[1][r], STRESS_ENTRIES));
        for (int entry = 0; entry < STRESS_ENTRIES; entry++) begin
          if (stress_words[0][r][entry] !== stress_words[1][r][entry]) begin
            if (mismatches < 8)
              fail($sformatf("round %0d resource %0d word %0d antenna %0d is %h with gaps, %h spread out",
                             round, r, entry / 4, entry % 4, stress_words[0][r][entry],
                             stress_words[1][r][entry]));
            mismatches++;
          end
        end
      end
      if (mismatches > 0)
        fail($sformatf("round %0d: %0d drained words differ between the passes", round, mismatches));
      note($sformatf("round %0d: %0d resources, %0d blocks", round, index, base));
    end
    status_clean("STATUS after the stress slots");
  endtask

  // COMMAND and the unused words below 0x080 against the bank registers
  task automatic test_command_read();
    logic [12:0] unused [10] = '{13'h038, 13'h03C, 13'h060, 13'h064, 13'h068, 13'h06C, 13'h070,
                                13'h074, 13'h078, 13'h07C};
    logic [31:0] written [8] = '{32'h0002_5A3C, 32'h1357_9BDF, 32'h4C3B_2A19, 32'h7654_3210,
                                 32'h0001_C3A5, 32'hF0E1_D2C3, 32'h2468_ACE0, 32'hFEDC_BA98};
    logic [31:0] field [4] = '{32'h0003_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0001};
    logic [31:0] data;

    // The first access after reset
    reg_write(bank_reg(0, 2), 32'h89AB_CDEF, 1'b0, "BANK0_MASK_HI");
    reg_expect(REG_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND after a BANK0_MASK_HI write");

    // Every bank register in turn, ARMED left clear
    for (int i = 0; i < 8; i++) begin
      reg_write(bank_reg(i / 4, i % 4), written[i], 1'b0, "bank register");
      reg_expect(REG_COMMAND, 32'h0, 32'hFFFF_FFFF,
                 $sformatf("COMMAND after a write to 0x%h", bank_reg(i / 4, i % 4)));
    end
    for (int i = 0; i < 8; i++)
      reg_expect(bank_reg(i / 4, i % 4), written[i], field[i % 4], "bank register read back");

    // The rest of the map below 0x080, at reset values
    reg_expect(REG_ID, 32'h5052_0100 | 32'(lanes), 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG");
    reg_expect(REG_CLEAR_RANGE, 32'h0, 32'hFFFF_FFFF, "CLEAR_RANGE");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    reg_expect(REG_REFUSED_INDEX, 32'h0, 32'hFFFF_FFFF, "REFUSED_INDEX");
    reg_expect(REG_OVERRUN_COUNT, 32'h0, 32'hFFFF_FFFF, "OVERRUN_COUNT");
    for (logic [12:0] addr = REG_DONE_LO; addr <= REG_PENDING_HI; addr += 13'h4)
      reg_expect(addr, 32'h0, 32'hFFFF_FFFF, "DONE, SAT and PENDING");
    foreach (unused[i]) reg_read(unused[i], data, 1'b1, "unused word");
    reg_expect(REG_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND at the end");
  endtask

  // Bench state at time zero, so that no check reads a random start
  task automatic init_bench();
    check_errors = 0;
    first_error = "";
    lanes = 4;
    cycle = 0;
    monitors_on = 1'b0;
    core_rst_n = 1'b0;
    fft_valid = 1'b0;
    fft_data = '0;
    fft_frame = '0;
    fft_slot = '0;
    fft_symbol = '0;
    fft_prb = '0;
    fft_sc = '0;
    test_mode = 1'b0;
    test_se = 1'b0;
    test_si = '0;
    test_bist_en = 1'b0;
    fifo_head = 0;
    fifo_tail = 0;
    fft_tag = '0;
    fft_tag.record = NO_RECORD;
    measure_first_cycle = 0;
    symbol_cycles = 0;
    reset_stages = 4'hF;
    last_rise_cycle = 0;
    first_beat_after_reset = 0;
    watch_first_beat = 1'b0;
    puncture_checks = 0;
    for (int stage = 0; stage < 8; stage++) begin
      pipe_a[stage] = '0;
      pipe_b[stage] = '0;
    end
    for (int slot = 0; slot < RECORD_SLOTS; slot++) begin
      record_punctures[slot] = 0;
      record_hash[slot] = FNV_BASIS;
      record_expected[slot] = 1'b0;
      record_expected_count[slot] = 0;
      record_expected_hash[slot] = '0;
    end
    for (int resource = 0; resource < 64; resource++) begin
      drain_head[resource] = 0;
      drain_tail[resource] = 0;
      drains_seen[resource] = 0;
      drain_last_time[resource] = 0;
      shadow_word0[resource] = '0;
      shadow_word1[resource] = '0;
    end
    drain_open = 1'b0;
    drain_resource = '0;
    drain_count = 0;
    drain_hash = FNV_BASIS;
    drain_quiet = 1'b0;
    drain_words = 0;
    for (int bank = 0; bank < 2; bank++) begin
      shadow_armed[bank] = 1'b0;
      shadow_tag[bank] = '0;
      shadow_mask[bank] = '0;
      for (int word = 0; word < 128; word++) shadow_map[bank][word] = '0;
    end
    shadow_refused = '0;
    shadow_mu = 0;
    shadow_bwp = 0;
    shadow_quiet = 1'b0;
    record_sequence = 0;
    vector_dir = "tests/cases";
    void'($value$plusargs("vector_dir=%s", vector_dir));
    background_first = 0;
    background_count = 0;
    background_busy = 1'b0;
    min_spacing = 1;
    traffic_on = 1'b0;
    traffic_running = 1'b0;
    traffic_frame = 0;
    traffic_slot = 0;
    capture_puncture = '0;
    capture_seen = '0;
    capture_slot = -1;
    capture_symbol = -1;
    stream_prs = -16;
    stream_state = 32'h2545_F491;
    drain_order_count = 0;
    stress_capture = 1'b0;
    stress_pass = 0;
    stress_state = 32'h6A09_E667;
  endtask

  // Both resets, as at power-up or between vector files
  task automatic reset_both();
    fork
      u_ahb.bus_reset(6);
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (24) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    after_core_reset();
    wait_core(8);
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    reg_read(REG_ID, id, 1'b0, "ID");
    if (id[31:8] !== 24'h5052_01 || (id[7:0] != 8'd2 && id[7:0] != 8'd4))
      fail($sformatf("ID reads %h", id));
    lanes = id[7:0] == 8'd2 ? 2 : 4;
  endtask

  task automatic wait_drains(input int timeout_cycles);
    int waited;
    fft_flush();
    wait_core(20);
    waited = 0;
    while (drains_outstanding() > 0 && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic finish_run();
    wait_drains(20000);
    for (int resource = 0; resource < 64; resource++)
      if (drain_head[resource] != drain_tail[resource])
        fail($sformatf("%0d expected drains of resource %0d never came",
                       drain_tail[resource] - drain_head[resource], resource));
    for (int slot = 0; slot < RECORD_SLOTS; slot++)
      if (record_expected[slot]) fail($sformatf("punctures of record slot %0d never checked", slot));
    if (u_ahb.protocol_errors != 0)
      fail($sformatf("%0d AHB protocol errors", u_ahb.protocol_errors));
    note($sformatf("%0d drain words, %0d puncture checks, longest register access %0d fabric cycles",
                   drain_words, puncture_checks, u_ahb.max_register_waits));
    verdict();
  endtask

  task automatic verdict();
    if (check_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d checks failed, the first: %s", test_name, check_errors,
               first_error);
      $fatal(1);
    end
  endtask

  // Watchdog
  initial begin
    string name;
    int limit_us;
    limit_us = 200;
    if ($value$plusargs("test=%s", name) && name == "workload") limit_us = 1000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: run not finished after %0d us", limit_us));
    verdict();
  end

  initial begin
    init_bench();
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    note($sformatf("test %s, core period %0.4f ns", test_name, core_period_ns));
    fork
      u_ahb.bus_reset(8);
      begin
        repeat (20) @(negedge core_clk);
        monitors_on = 1'b1;
        repeat (10) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    wait_core(8);

    // PRS beats come no closer than the lanes take them
    read_lanes();
    min_spacing = 4 / lanes;

    case (test_name)
      "workload": begin
        play_case("workload");
        fft_flush();
        if (symbol_cycles == 0) fail("workload has no 272-PRB symbol");
        $display("FIGURE symbol_cycles %0d", symbol_cycles);
        $display("FIGURE lanes %0d", lanes);
      end
      "collisions", "tdd", "errors", "tables", "resets", "bist": begin
        play_case(test_name);
        wait_drains(20000);
        reset_both();
        case (test_name)
          "collisions": test_collisions_directed();
          "tdd": test_tdd_directed();
          "errors": test_errors();
          "tables": test_tables();
          "resets": test_resets();
          default: test_bist();
        endcase
      end
      "bist_fault": test_bist_fault();
      "bist_every": test_bist_every();
      "descriptors": play_case("descriptors");
      "map_stream": test_map_stream();
      "queue_gaps": test_queue_gaps();
      "queue_boundary": test_queue_boundary();
      "drain_order": test_drain_order();
      "queue_stress": test_queue_stress();
      "command_read": test_command_read();
      "queues": begin
        test_command_read();
        wait_drains(20000);
        reset_both();
        test_queue_gaps();
        wait_drains(20000);
        reset_both();
        test_queue_boundary();
        wait_drains(20000);
        reset_both();
        test_drain_order();
        wait_drains(20000);
        reset_both();
        test_queue_stress();
      end
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end
endmodule
