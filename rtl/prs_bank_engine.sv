// Read, add and write loop of one buffer macro. REs wait in two group slots,
// and each word operation takes the oldest waiting RE and every waiting RE
// of its row in its slot, reads the row, adds over two stages and writes the
// word back four cycles after the read. The next operation is chosen a cycle
// before it is granted the port, a drain claim is seen five cycles before its
// port cycle, and a block clear uses cycles in which the bank holds no
// accumulation.
//
// Each position has one entry in each slot. An RE takes any entry of its
// position that is neither waiting nor issued, and the operations go in
// order of arrival, so an RE could only be lost where both entries of its
// position are held, which the plan shows never happens.
module prs_bank_engine (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_se,

  // Self-test bus: the active bit comes straight from the bus and is
  // registered here, the other fields are registered once in the channel
  input  logic                bist_active,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic                bist_data,
  input  logic [7:0]          bist_addr,
  input  logic [2:0]          bist_element,

  // RE from the accumulator input register
  input  logic                in_valid,
  input  logic [1:0]          in_position,
  input  logic [7:0]          in_row,
  input  logic [31:0]         in_value,
  input  logic [5:0]          in_resource,
  input  logic                in_elsewhere,

  // Drain claim, relative to the port cycle chosen now; claim_row is the row
  // of the claimed read and then of its clearing write
  input  logic                claim_read,
  input  logic [7:0]          claim_row,
  input  logic                claim_clear,
  input  logic                claim_block,

  // Block clear
  input  logic                clear_go,
  input  logic [7:0]          clear_first,
  input  logic [7:0]          clear_last,

  output logic [127:0]        rdata_q,
  output logic                busy,
  output logic                clear_busy,
  output logic                sat_valid,
  output logic [5:0]          sat_resource,
  output logic                bist_fail,
  output logic [7:0]          bist_fail_addr,
  output logic [2:0]          bist_fail_element
);

  import prs_pkg::*;

  // Local copies of reset and the self-test active bit
  // Each bank keeps its own, so that no one register drives the state of all
  // sixteen banks. The macro multiplexer has a copy of its own as well.
  logic            reset_q;
  logic            active_q;
  logic            macro_active_q;
  bist_bus_t       bus_q;

  // Group slots
  logic [1:0][3:0] pend_q;
  logic [1:0][3:0] issued_q;
  logic [1:0]      sealed_q;
  logic            tail_q;
  logic            idle_q;
  logic [7:0]      row_q [2][4];
  logic [31:0]     value_q [2][4];
  logic [5:0]      resource_q [2][4];

  logic            other;
  logic            tail_empty;
  logic            other_empty;
  logic            other_free;
  logic            tail_free;
  logic            fits_tail;
  logic            enqueue;
  logic            target;
  logic [1:0][3:0] load;
  logic [1:0][3:0] entry_clk;
  logic [1:0][3:0] in_match;
  logic [1:0][5:0] same_row_q;
  logic [1:0][3:0][3:0] same_row;

  // Next word operation
  logic [7:0][7:0] older;
  logic [7:0]      ready;
  logic [7:0]      oldest;
  logic [1:0]      next_first;
  logic            next_ready;
  logic            next_slot;
  logic [3:0]      next_mask;
  logic [7:0]      next_row;
  logic            advance;
  logic            take;
  logic            candidate_valid_q;
  logic            candidate_slot_q;
  logic [3:0]      candidate_mask_q;
  logic [7:0]      candidate_row_q;
  logic            hazard;
  logic            acc_work;

  // Port choice
  logic            sel_write;
  logic            sel_claim_read;
  logic            sel_claim_clear;
  logic            grant;
  logic            sel_clear;
  logic            port_ce_q;
  logic            port_we_q;
  logic [7:0]      port_addr_q;
  logic [127:0]    port_wdata_q;
  logic            wdata_clk;

  // Pipeline behind the port
  logic            port_acc_q;
  logic            port_slot_q;
  logic [3:0]      port_mask_q;
  logic            read_acc_q;
  logic            read_slot_q;
  logic [3:0]      read_mask_q;
  logic [7:0]      read_row_q;
  logic            add_valid_q;
  logic            add_slot_q;
  logic [3:0]      add_mask_q;
  logic [7:0]      add_row_q;
  logic            merge_valid_q;
  logic            merge_slot_q;
  logic [7:0]      merge_row_q;

  // Add and merge stages
  // The increment is picked by one-hot selects, one set for each half of a
  // position, so that the adders start after a single AND-OR gate.
  logic [1:0][1:0][3:0] pick_q;
  logic [16:0]     total [4][2];
  logic [16:0]     total_q [4][2];
  logic            total_clk;
  logic [127:0]    merged;
  logic [3:0]      saturated;
  logic [5:0]      saturated_resource;

  logic            clear_active_q;
  logic [7:0]      clear_row_q;
  logic            busy_q;
  logic            sat_valid_q;
  logic [5:0]      sat_resource_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      macro_active_q <= 1'b0;
    end else begin
      active_q <= bist_active;
      macro_active_q <= bist_active;
    end
  end

  assign bus_q.active = active_q;
  assign bus_q.ce = bist_ce;
  assign bus_q.we = bist_we;
  assign bus_q.data = bist_data;
  assign bus_q.addr = bist_addr;
  assign bus_q.element = bist_element;

  // Index of the pair of positions low < high
  function automatic int pair(input int low, input int high);
    return low * (7 - low) / 2 + high - low - 1;
  endfunction

  // Slot for an incoming RE
  // An open tail takes the next RE of its group. Otherwise the RE takes the
  // entry of its position in the other slot or in the sealed tail, whichever
  // is free, and a sealed slot stays sealed. A slot other than the tail is
  // always sealed or empty.
  assign other = ~tail_q;
  assign tail_empty = ~|pend_q[tail_q] & ~|issued_q[tail_q];
  assign other_empty = ~|pend_q[other] & ~|issued_q[other];
  assign other_free = ~pend_q[other][in_position] & ~issued_q[other][in_position];
  assign tail_free = ~pend_q[tail_q][in_position] & ~issued_q[tail_q][in_position];
  assign fits_tail = (~sealed_q[tail_q] | tail_empty) & ~pend_q[tail_q][in_position];
  assign enqueue = in_valid & ~active_q & (fits_tail | other_free | tail_free);
  assign target = (fits_tail | ~other_free) ? tail_q : other;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar p = 0; p < 4; p++) begin : g_position
      assign load[s][p] = enqueue & (target == 1'(s)) & (in_position == 2'(p));

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load[s][p]),
        .test_enable (test_se),
        .gclk        (entry_clk[s][p])
      );

      logic [7:0]  row_entry_q;
      logic [31:0] value_entry_q;
      logic [5:0]  resource_entry_q;

      always_ff @(posedge entry_clk[s][p]) begin
        row_entry_q <= in_row;
        value_entry_q <= in_value;
        resource_entry_q <= in_resource;
      end

      assign row_q[s][p] = row_entry_q;
      assign value_q[s][p] = value_entry_q;
      assign resource_q[s][p] = resource_entry_q;
    end
  end

  // Equal rows within a slot
  // Each pair of positions keeps whether their rows are equal, found when
  // the later of the two loads. The choice of the next operation then needs
  // no row compare.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < 4; q++) begin
        in_match[s][q] = (in_row == row_q[s][q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int low = 0; low < 3; low++) begin
        for (int high = low + 1; high < 4; high++) begin
          if (load[s][low]) begin
            same_row_q[s][pair(low, high)] <= in_match[s][high];
          end else if (load[s][high]) begin
            same_row_q[s][pair(low, high)] <= in_match[s][low];
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int first = 0; first < 4; first++) begin
        for (int p = 0; p < 4; p++) begin
          if (first == p) begin
            same_row[s][first][p] = 1'b1;
          end else if (first < p) begin
            same_row[s][first][p] = same_row_q[s][pair(first, p)];
          end else begin
            same_row[s][first][p] = same_row_q[s][pair(p, first)];
          end
        end
      end
    end
  end

  // Age order of the entries
  // Entry 4s+p is position p of slot s. Bit (a, b) of the matrix, a < b, is
  // set when entry a loaded before entry b. An RE can take a free entry of
  // either slot, so the slots alone do not keep the order of arrival.
  for (genvar a = 0; a < 8; a++) begin : g_age_row
    for (genvar b = a + 1; b < 8; b++) begin : g_age_column
      logic before_q;

      always_ff @(posedge clk) begin
        if (load[b / 4][b % 4]) begin
          before_q <= 1'b1;
        end else if (load[a / 4][a % 4]) begin
          before_q <= 1'b0;
        end
      end

      assign older[a][b] = before_q;
      assign older[b][a] = ~before_q;
    end
    assign older[a][a] = 1'b0;
  end

  // Oldest waiting RE
  // REs in an open tail wait for the rest of their group.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      ready[e] = pend_q[e / 4][e % 4] & ((1'(e / 4) != tail_q) | sealed_q[tail_q]);
    end
    for (int e = 0; e < 8; e++) begin
      oldest[e] = ready[e];
      for (int f = 0; f < 8; f++) begin
        if (ready[f] && older[f][e]) begin
          oldest[e] = 1'b0;
        end
      end
    end
  end

  // Next operation: the oldest waiting RE and every waiting RE of its row in
  // its slot
  assign next_ready = |ready;
  assign next_slot = |oldest[7:4];
  assign next_first = {|oldest[3:2] | |oldest[7:6], oldest[1] | oldest[3] | oldest[5] | oldest[7]};

  always_comb begin
    next_row = row_q[next_slot][next_first];
    for (int p = 0; p < 4; p++) begin
      next_mask[p] = pend_q[next_slot][p] & same_row[next_slot][next_first][p];
    end
  end

  // Candidate operation
  // The candidate register is refilled when it is empty or granted now. It
  // loads in every such cycle, so that the long path from the slot state
  // meets only a multiplexer.
  assign advance = ~candidate_valid_q | grant;
  assign take = next_ready & advance;

  always_ff @(posedge clk) begin
    if (reset_q || active_q) begin
      candidate_valid_q <= 1'b0;
    end else if (advance) begin
      candidate_valid_q <= next_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      candidate_slot_q <= next_slot;
      candidate_mask_q <= next_mask;
      candidate_row_q <= next_row;
    end
  end

  // A read waits while an earlier operation on the same row has not written.
  // The operation in its merge stage writes in the next cycle, and its write
  // select keeps the read off the port now.
  assign hazard = (port_acc_q & (port_addr_q == candidate_row_q))
                | (read_acc_q & (read_row_q == candidate_row_q))
                | (add_valid_q & (add_row_q == candidate_row_q));
  assign acc_work = |pend_q | |issued_q;

  // Port choice for the next cycle
  // The write four cycles after a read cannot move, so an accumulation read
  // is held back where its write would meet a claimed read or clear.
  assign sel_write = merge_valid_q;
  assign sel_claim_read = ~sel_write & claim_read;
  assign sel_claim_clear = ~sel_write & ~claim_read & claim_clear;
  assign grant = candidate_valid_q & ~sel_write & ~claim_read & ~claim_clear & ~claim_block & ~hazard
               & ~active_q;
  assign sel_clear = ~sel_write & ~claim_read & ~claim_clear & ~acc_work & clear_active_q & ~active_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      port_ce_q <= 1'b0;
      port_we_q <= 1'b0;
    end else begin
      port_ce_q <= sel_write | sel_claim_read | sel_claim_clear | grant | sel_clear;
      port_we_q <= sel_write | sel_claim_clear | sel_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_write) begin
      port_addr_q <= merge_row_q;
    end else if (sel_claim_read || sel_claim_clear) begin
      port_addr_q <= claim_row;
    end else if (sel_clear) begin
      port_addr_q <= clear_row_q;
    end else begin
      port_addr_q <= candidate_row_q;
    end
  end

  // Write word, loaded only for a write
  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (sel_write | sel_claim_clear | sel_clear),
    .test_enable (test_se),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    port_wdata_q <= sel_write ? merged : '0;
  end

  sram_256x128 u_ram (
    .clk         (clk),
    .reset       (reset_q),
    .test_se     (test_se),
    .bist_active (macro_active_q),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .ce          (port_ce_q),
    .we          (port_we_q),
    .addr        (port_addr_q),
    .wdata       (port_wdata_q),
    .rdata_q     (rdata_q)
  );

  // Operation tags behind the port
  always_ff @(posedge clk) begin
    if (reset_q || active_q) begin
      port_acc_q <= 1'b0;
      read_acc_q <= 1'b0;
      add_valid_q <= 1'b0;
      merge_valid_q <= 1'b0;
    end else begin
      port_acc_q <= grant;
      read_acc_q <= port_acc_q;
      add_valid_q <= read_acc_q;
      merge_valid_q <= add_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    port_slot_q <= candidate_slot_q;
    port_mask_q <= candidate_mask_q;
    read_slot_q <= port_slot_q;
    read_mask_q <= port_mask_q;
    read_row_q <= port_addr_q;
    add_slot_q <= read_slot_q;
    add_mask_q <= read_mask_q;
    add_row_q <= read_row_q;
    merge_slot_q <= add_slot_q;
    merge_row_q <= add_row_q;
    for (int h = 0; h < 2; h++) begin
      for (int s = 0; s < 2; s++) begin
        pick_q[h][s] <= read_mask_q & {4{read_slot_q == 1'(s)}};
      end
    end
  end

  // Add stage
  // Sign-extended sums, so that the merge stage sees an overflow as bits 16
  // and 15 differing. A position outside the operation adds zero.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int h = 0; h < 2; h++) begin
        logic [15:0] word;
        logic [15:0] increment;
        word = rdata_q[32*p + 16*h +: 16];
        increment = ({16{pick_q[h][0][p]}} & value_q[0][p][16*h +: 16])
                  | ({16{pick_q[h][1][p]}} & value_q[1][p][16*h +: 16]);
        total[p][h] = {word[15], word} + {increment[15], increment};
      end
    end
  end

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (add_valid_q),
    .test_enable (test_se),
    .gclk        (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_q <= total;
  end

  // Merge stage: saturate I and Q apart
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      saturated[p] = 1'b0;
      for (int h = 0; h < 2; h++) begin
        logic [16:0] sum;
        sum = total_q[p][h];
        if (sum[16] != sum[15]) begin
          merged[32*p + 16*h +: 16] = {sum[16], {15{~sum[16]}}};
          saturated[p] = 1'b1;
        end else begin
          merged[32*p + 16*h +: 16] = sum[15:0];
        end
      end
    end
  end

  // Saturation pulse
  // The slot entries still hold their resources in the merge stage.
  always_comb begin
    if (saturated[0]) begin
      saturated_resource = resource_q[merge_slot_q][0];
    end else if (saturated[1]) begin
      saturated_resource = resource_q[merge_slot_q][1];
    end else if (saturated[2]) begin
      saturated_resource = resource_q[merge_slot_q][2];
    end else begin
      saturated_resource = resource_q[merge_slot_q][3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sat_valid_q <= 1'b0;
    end else begin
      sat_valid_q <= merge_valid_q & |saturated;
    end
  end

  always_ff @(posedge clk) begin
    sat_resource_q <= saturated_resource;
  end

  // Slot state
  // An RE leaves pend_q when its operation becomes the candidate and stays
  // in issued_q until its add stage. The slot can take a new RE at the end
  // of the merge stage at the earliest, after the saturation select has read
  // the resource.
  always_ff @(posedge clk) begin
    if (reset_q || active_q) begin
      pend_q <= '0;
      issued_q <= '0;
      sealed_q <= '0;
      tail_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int p = 0; p < 4; p++) begin
          if (load[s][p]) begin
            pend_q[s][p] <= 1'b1;
          end else if (take && next_slot == 1'(s) && next_mask[p]) begin
            pend_q[s][p] <= 1'b0;
          end

          if (take && next_slot == 1'(s) && next_mask[p]) begin
            issued_q[s][p] <= 1'b1;
          end else if (add_valid_q && add_slot_q == 1'(s) && add_mask_q[p]) begin
            issued_q[s][p] <= 1'b0;
          end
        end
      end

      // Sealing: position 3 ends a group, and so do an RE for another
      // bank, a second cycle with no RE and an RE that the tail cannot take.
      if (enqueue) begin
        idle_q <= 1'b0;
        if (target == tail_q) begin
          if (fits_tail) begin
            sealed_q[tail_q] <= (in_position == 2'd3);
          end
        end else begin
          sealed_q[tail_q] <= 1'b1;
          if (other_empty) begin
            tail_q <= other;
            sealed_q[other] <= (in_position == 2'd3);
          end
        end
      end else begin
        idle_q <= 1'b1;
        if (|pend_q[tail_q] && (in_elsewhere || idle_q)) begin
          sealed_q[tail_q] <= 1'b1;
        end
      end
    end
  end

  // Block clear, one row per idle cycle
  always_ff @(posedge clk) begin
    if (reset_q || active_q) begin
      clear_active_q <= 1'b0;
    end else if (clear_go) begin
      clear_active_q <= (clear_first <= clear_last);
    end else if (sel_clear && clear_row_q == clear_last) begin
      clear_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_go) begin
      clear_row_q <= clear_first;
    end else if (sel_clear) begin
      clear_row_q <= clear_row_q + 8'd1;
    end
  end

  // Accumulation present, for the drain and buffer_busy
  always_ff @(posedge clk) begin
    if (reset_q) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= (in_valid & ~active_q) | acc_work;
    end
  end

  prs_bist_compare u_compare (
    .clk          (clk),
    .bus_q        (bus_q),
    .rdata_q      (rdata_q),
    .fail         (bist_fail),
    .fail_addr    (bist_fail_addr),
    .fail_element (bist_fail_element)
  );

  assign busy = busy_q;
  assign clear_busy = clear_active_q;
  assign sat_valid = sat_valid_q;
  assign sat_resource = sat_resource_q;

endmodule
