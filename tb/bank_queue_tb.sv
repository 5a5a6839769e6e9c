`timescale 1ns / 1ps

// Stress of one bank engine: no RE lost and every buffer word right
module bank_queue_tb;

  localparam int CYCLES = 50000;
  localparam int ROWS = 200;
  localparam int CLAIM_SPACING = 16;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         reset;
  logic         in_valid;
  logic         in_elsewhere;
  logic [1:0]   in_position;
  logic [7:0]   in_row;
  logic [31:0]  in_value;
  logic [5:0]   in_resource;
  logic         claim_read;
  logic         claim_clear;
  logic         claim_block;
  logic [7:0]   claim_row;
  logic         clear_go;
  logic [7:0]   clear_first;
  logic [7:0]   clear_last;
  logic [127:0] rdata_q;
  logic         busy;
  logic         clear_busy;
  logic         sat_valid;
  logic [5:0]   sat_resource;
  logic         bist_fail;
  logic [7:0]   bist_fail_addr;
  logic [2:0]   bist_fail_element;

  prs_bank_engine dut (
    .clk               (clk),
    .reset             (reset),
    .test_se           (1'b0),
    .bist_active       (1'b0),
    .bist_ce           (1'b0),
    .bist_we           (1'b0),
    .bist_data         (1'b0),
    .bist_addr         (8'd0),
    .bist_element      (3'd0),
    .in_valid          (in_valid),
    .in_position       (in_position),
    .in_row            (in_row),
    .in_value          (in_value),
    .in_resource       (in_resource),
    .in_elsewhere      (in_elsewhere),
    .claim_read        (claim_read),
    .claim_row         (claim_row),
    .claim_clear       (claim_clear),
    .claim_block       (claim_block),
    .clear_go          (clear_go),
    .clear_first       (clear_first),
    .clear_last        (clear_last),
    .rdata_q           (rdata_q),
    .busy              (busy),
    .clear_busy        (clear_busy),
    .sat_valid         (sat_valid),
    .sat_resource      (sat_resource),
    .bist_fail         (bist_fail),
    .bist_fail_addr    (bist_fail_addr),
    .bist_fail_element (bist_fail_element)
  );

  // Beat stream of one run, a cycle an entry
  typedef enum int {IDLE, HERE, ELSEWHERE, OTHER} beat_kind_t;

  beat_kind_t beat_kind [$];
  int         beat_position [$];
  int         beat_row [$];

  int lanes;
  int interleaved;
  int spacing;
  int claim_delay;
  int failures;
  int runs;
  int lost;
  int longest_hold;
  int least_margin;
  int total_res;
  logic [15:0] expected [ROWS][4][2];

  function automatic int pick(int range);
    return int'($urandom % range);
  endfunction

  task automatic push(beat_kind_t kind, int position, int row);
    beat_kind.push_back(kind);
    beat_position.push_back(position);
    beat_row.push_back(row);
  endtask

  // Symbols of whole PRBs in rising k, with PRBs skipped between ranges.
  // A PRS symbol starts 288 cycles after the one before at the earliest.
  // interleaved = 1 makes every subcarrier an RE of one of four comb-4
  // resources, so each group of four holds four rows, and interleaved = 2
  // leaves one random offset of the four without a resource, so a group has
  // a cycle without an RE at any position. spacing 0 puts
  // random idle cycles between beats, 1 none and 2 one before every odd
  // subcarrier. At two lanes PRS REs are two cycles apart at least.
  task automatic make_stream();
    int cycle;
    int symbol_start;
    int last_re;
    int resources;
    int comb [4];
    int offset [4];
    int base [4];
    int combs [4];
    int prb;
    int missing;
    combs = '{2, 4, 6, 12};
    beat_kind.delete();
    beat_position.delete();
    beat_row.delete();
    cycle = 0;
    last_re = -10;
    symbol_start = -1000;
    while (cycle < CYCLES) begin
      while (cycle < symbol_start + 288) begin
        push(IDLE, 0, 0);
        cycle++;
      end
      if (pick(2) == 0) begin
        repeat (pick(300)) begin
          push(IDLE, 0, 0);
          cycle++;
        end
      end
      symbol_start = cycle;
      resources = interleaved == 2 ? 3 : 1 + pick(4);
      missing = pick(4);
      for (int r = 0; r < 4; r++) begin
        comb[r] = interleaved != 0 ? 4 : combs[pick(4)];
        offset[r] = interleaved == 1 ? r : interleaved == 2 ? (missing + 1 + r) % 4 : pick(comb[r]);
        base[r] = 16 * pick(12);
      end
      prb = pick(8);
      repeat (1 + pick(40)) begin
        for (int sc = 0; sc < 12; sc++) begin
          int k;
          int gap;
          int re;
          int resource;
          k = 12 * prb + sc;
          re = 0;
          resource = 0;
          for (int r = 0; r < resources; r++) begin
            if (re == 0 && k % comb[r] == offset[r]) begin
              re = 1;
              resource = r;
            end
          end
          if (spacing == 1) gap = 0;
          else if (spacing == 2) gap = sc % 2;
          else gap = pick(10) < 7 ? 0 : 1 + pick(8);
          if (lanes == 2 && re == 1 && cycle + gap - last_re < 2) gap = last_re + 2 - cycle;
          repeat (gap) begin
            push(IDLE, 0, 0);
            cycle++;
          end
          if (re == 1) last_re = cycle;
          if (re == 0) push(OTHER, k % 4, 0);
          else if ((k / 4) % 4 == 0) push(HERE, k % 4, (base[resource] + 3 * resource + k / 16 + 1) % ROWS);
          else push(ELSEWHERE, k % 4, 0);
          cycle++;
        end
        prb += pick(2) == 0 ? 1 : 2 + pick(4);
      end
    end
  endtask

  // Worst burst: two groups back to back, each of four REs in four rows,
  // with a drain claim made in the cycle of the first RE or up to two
  // cycles earlier. An entry of the first group must be free 16 cycles after
  // its load, when the RE two places behind can come, and one of the second
  // group 24 cycles after. With positions = 3 the last subcarrier of each
  // group carries no RE, so the first group is sealed only by the first RE
  // of the second.
  task automatic run_burst(int delay, int lead, int positions);
    reset = 1'b1;
    in_valid = 1'b0;
    in_elsewhere = 1'b0;
    claim_read = 1'b0;
    claim_clear = 1'b0;
    claim_block = 1'b0;
    claim_row = 8'd250;
    clear_go = 1'b0;
    in_value = 32'h0001_0001;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (20) @(negedge clk);
    slot_wait = '{0, 0};
    for (int cycle = 0; cycle < 40; cycle++) begin
      in_valid = cycle < 8 && cycle % 4 < positions;
      in_position = 2'(cycle % 4);
      in_row = 8'(cycle + 1);
      claim_read = cycle == delay - lead;
      claim_clear = cycle == delay - lead + 1;
      claim_block = cycle == delay - lead - 4 || cycle == delay - lead - 3;
      @(negedge clk);
    end
    $display("bank-queue: burst of %0d REs a group, claim delay %2d, claim made in cycle %0d: first group free within %0d cycles, second within %0d",
             positions, delay, -lead, slot_wait[0], slot_wait[1]);
    runs++;
    if (lost != 0 || slot_wait[0] > 16 || slot_wait[1] > 24) failures++;
  endtask

  // One run: the stream, drain claims to rows above the accumulated ones,
  // block clears of those rows, and the buffer compared at the end
  task automatic run_once(int seed);
    int claim_at [$];
    int claim_rows [$];
    int last_claim;
    int mismatches;
    void'($urandom(seed));
    make_stream();
    lost = 0;
    longest_hold = 0;
    least_margin = 1 << 30;
    reset = 1'b1;
    in_valid = 1'b0;
    in_elsewhere = 1'b0;
    in_position = '0;
    in_row = '0;
    in_value = '0;
    in_resource = '0;
    claim_read = 1'b0;
    claim_clear = 1'b0;
    claim_block = 1'b0;
    claim_row = '0;
    clear_go = 1'b0;
    clear_first = '0;
    clear_last = '0;
    for (int row = 0; row < ROWS; row++)
      for (int position = 0; position < 4; position++)
        expected[row][position] = '{16'd0, 16'd0};
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    clear_go = 1'b1;
    clear_first = 8'd0;
    clear_last = 8'd255;
    @(negedge clk);
    clear_go = 1'b0;
    while (clear_busy !== 1'b0) @(negedge clk);
    repeat (4) @(negedge clk);

    last_claim = -100;
    for (int cycle = 0; cycle < beat_kind.size(); cycle++) begin
      in_valid = beat_kind[cycle] == HERE;
      in_elsewhere = beat_kind[cycle] == ELSEWHERE;
      in_position = 2'(beat_position[cycle]);
      in_row = 8'(beat_row[cycle]);
      in_value = {10'd0, 6'($urandom), 10'd0, 6'($urandom)};
      in_resource = 6'(beat_row[cycle] % 64);
      if (in_valid) begin
        total_res++;
        expected[in_row][in_position][0] += in_value[15:0];
        expected[in_row][in_position][1] += in_value[31:16];
      end

      // The drain claims only a bank that held no accumulation in the cycle
      // before, and the read comes claim_delay cycles after the claim. It
      // claims a word at most every fourth cycle and the words rotate over
      // the four banks, and it waits 16 cycles after taking a resource, so
      // the claims of one bank are 16 cycles apart at least.
      claim_read = 1'b0;
      claim_clear = 1'b0;
      claim_block = 1'b0;
      if (busy == 1'b0 && cycle - last_claim >= CLAIM_SPACING && pick(2) == 0) begin
        claim_at.push_back(cycle + claim_delay);
        claim_rows.push_back(ROWS + pick(256 - ROWS));
        last_claim = cycle;
      end
      foreach (claim_at[i]) begin
        if (claim_at[i] == cycle) begin
          claim_read = 1'b1;
          claim_row = 8'(claim_rows[i]);
        end
        if (claim_at[i] + 1 == cycle) begin
          claim_clear = 1'b1;
          claim_row = 8'(claim_rows[i]);
        end
        if (claim_at[i] - 4 == cycle || claim_at[i] - 3 == cycle) claim_block = 1'b1;
      end

      clear_go = pick(2000) == 0;
      if (clear_go) begin
        clear_first = 8'(ROWS + pick(20));
        clear_last = 8'(ROWS + 20 + pick(36));
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_elsewhere = 1'b0;
    claim_read = 1'b0;
    claim_clear = 1'b0;
    claim_block = 1'b0;
    clear_go = 1'b0;
    repeat (100) @(negedge clk);

    mismatches = 0;
    for (int row = 0; row < ROWS; row++)
      for (int position = 0; position < 4; position++)
        for (int half = 0; half < 2; half++)
          if (dut.u_ram.u_macro.mem[row][32 * position + 16 * half +: 16] !== expected[row][position][half]) begin
            if (mismatches == 0)
              $display("bank-queue: row %0d position %0d half %0d holds %h, expected %h", row, position, half,
                       dut.u_ram.u_macro.mem[row][32 * position + 16 * half +: 16],
                       expected[row][position][half]);
            mismatches++;
          end
    $display("bank-queue: lanes %0d interleaved %0d spacing %0d claim delay %2d: %0d lost, %0d words wrong, longest hold %0d cycles, least margin %0d cycles",
             lanes, interleaved, spacing, claim_delay, lost, mismatches, longest_hold, least_margin);
    runs++;
    if (lost != 0 || mismatches != 0) failures++;
  endtask

  // Lost REs, and how long entries are held
  // The margin is how long the entry an RE takes has been free, where the
  // other entry of its position is held.
  logic [1:0][3:0] held_q;
  int              held_since [2][4];
  int              free_since [2][4];
  int              loaded_at [2][4];
  int              slot_wait [2];
  int              now;

  initial now = 0;

  always @(posedge clk) begin
    now++;
    if (!reset && dut.in_valid && !dut.enqueue) begin
      if (lost == 0) $display("bank-queue: RE lost at cycle %0d, position %0d", now, dut.in_position);
      lost++;
    end
    for (int slot = 0; slot < 2; slot++) begin
      for (int position = 0; position < 4; position++) begin
        logic held;
        held = dut.pend_q[slot][position] | dut.issued_q[slot][position];
        if (dut.load[slot][position]) loaded_at[slot][position] = now;
        if (held && !held_q[slot][position]) held_since[slot][position] = now;
        if (!held && held_q[slot][position]) begin
          free_since[slot][position] = now;
          if (now - loaded_at[slot][position] > slot_wait[slot]) slot_wait[slot] = now - loaded_at[slot][position];
          if (now - held_since[slot][position] > longest_hold) longest_hold = now - held_since[slot][position];
        end
        if (dut.load[slot][position] && (dut.pend_q[1 - slot][position] || dut.issued_q[1 - slot][position])
            && now - free_since[slot][position] < least_margin)
          least_margin = now - free_since[slot][position];
        held_q[slot][position] <= held;
      end
    end
  end

  initial begin
    int seed;
    failures = 0;
    runs = 0;
    total_res = 0;
    held_q = '0;
    // +seed=N sets the first stream's seed, 1 unless given
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    lost = 0;
    for (int delay = 6; delay <= 12; delay += 2)
      for (int lead = 0; lead < 3; lead++)
        for (int positions = 4; positions >= 3; positions--)
          run_burst(delay, lead, positions);
    for (int slot = 0; slot < 2; slot++)
      for (int position = 0; position < 4; position++)
        free_since[slot][position] = -1000;
    foreach (lanes_list[l]) begin
      lanes = lanes_list[l];
      for (interleaved = 0; interleaved < 3; interleaved++) begin
        for (spacing = 0; spacing < 3; spacing++) begin
          for (claim_delay = 6; claim_delay <= 12; claim_delay += 2) begin
            run_once(seed);
            seed++;
          end
        end
      end
    end
    if (failures == 0) $display("bank-queue passed: %0d REs", total_res);
    else $display("bank-queue failed: %0d of %0d runs", failures, runs);
    $finish;
  end

  int lanes_list [2] = '{2, 4};

endmodule
