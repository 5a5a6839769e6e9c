// Read, add and write loop of one buffer macro. REs wait in two group slots,
// and each word operation reads one row, adds every waiting RE of that row in
// the oldest slot and writes the word back three cycles after the read. The
// drain claims port cycles that are announced four cycles ahead, and a block
// clear uses cycles in which the bank holds no accumulation.
//
// Queue bound: at four lanes a bank gets at most four REs (four word
// operations of two port cycles) and one drain read and clearing write in
// every 16 cycles, so at most 10 of 16 port cycles are busy. The two groups
// that a symbol boundary sends to one bank four cycles apart fill both slots,
// and the older slot is empty again 16 cycles after its first RE, ahead of
// the next group for the bank at 20 cycles.
module prs_bank_engine (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_se,
  input  prs_pkg::bist_bus_t  bist_q,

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
  logic            other_free;
  logic            fits_tail;
  logic            queue_full;
  logic            enqueue;
  logic            target;
  logic [1:0][3:0] load;
  logic [1:0][3:0] entry_clk;

  // Head word operation
  logic            older_ready;
  logic            tail_ready;
  logic            head;
  logic            head_ready;
  logic [3:0]      head_pend;
  logic [1:0]      first;
  logic [7:0]      op_row;
  logic [3:0]      op_mask;
  logic            hazard;
  logic            acc_work;

  // Port choice
  logic            sel_write;
  logic            sel_claim_read;
  logic            sel_claim_clear;
  logic            sel_acc;
  logic            sel_clear;
  logic            port_ce_q;
  logic            port_we_q;
  logic [7:0]      port_addr_q;
  logic [127:0]    port_wdata_q;
  logic            wdata_clk;

  // Pipeline behind the port
  // The add stage keeps a copy of its slot number for each position, so that
  // no one register drives all 128 selects in front of the adders.
  logic            port_acc_q;
  logic            port_slot_q;
  logic [3:0]      port_mask_q;
  logic            read_acc_q;
  logic            read_slot_q;
  logic [3:0]      read_mask_q;
  logic [7:0]      read_row_q;
  logic            add_valid_q;
  logic [3:0]      add_slot_q;
  logic [3:0]      add_mask_q;
  logic [7:0]      add_row_q;

  // Add stage
  logic [127:0]    sum;
  logic [3:0]      saturated;
  logic            saturated_any_q;
  logic [2:0]      saturated_q;
  logic            saturated_slot_q;
  logic [5:0]      saturated_resource;

  logic            clear_active_q;
  logic [7:0]      clear_row_q;
  logic            busy_q;
  logic            sat_valid_q;
  logic [5:0]      sat_resource_q;

  function automatic logic [16:0] add_saturate(input logic [15:0] word, input logic [15:0] increment);
    logic [15:0] total;
    logic        overflow;
    total = word + increment;
    overflow = (word[15] == increment[15]) && (total[15] != word[15]);
    if (!overflow) begin
      return {1'b0, total};
    end
    return {1'b1, word[15] ? 16'h8000 : 16'h7fff};
  endfunction

  // Slot for an incoming RE
  // The tail slot takes REs until it is sealed. A sealed tail is sealed
  // for good until it is empty, so a word operation never misses an RE.
  assign other = ~tail_q;
  assign tail_empty = ~|pend_q[tail_q] & ~|issued_q[tail_q];
  assign other_free = ~|pend_q[other] & ~|issued_q[other];
  assign fits_tail = (~sealed_q[tail_q] | tail_empty) & ~pend_q[tail_q][in_position];
  assign queue_full = ~fits_tail & ~other_free;
  assign enqueue = in_valid & ~bist_q.active & ~queue_full;
  assign target = fits_tail ? tail_q : other;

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

  // Oldest ready word
  assign older_ready = |pend_q[other];
  assign tail_ready = |pend_q[tail_q] & sealed_q[tail_q];
  assign head = older_ready ? other : tail_q;
  assign head_ready = older_ready | tail_ready;
  assign head_pend = pend_q[head];

  always_comb begin
    if (head_pend[0]) begin
      first = 2'd0;
    end else if (head_pend[1]) begin
      first = 2'd1;
    end else if (head_pend[2]) begin
      first = 2'd2;
    end else begin
      first = 2'd3;
    end
  end

  assign op_row = row_q[head][first];

  for (genvar p = 0; p < 4; p++) begin : g_mask
    assign op_mask[p] = head_pend[p] & (row_q[head][p] == op_row);
  end

  // A read waits while an earlier operation on the same row has not written
  assign hazard = (port_acc_q & (port_addr_q == op_row)) | (read_acc_q & (read_row_q == op_row));
  assign acc_work = |pend_q | |issued_q;

  // Port choice for the next cycle
  // The write three cycles after a read cannot move, so an accumulation read
  // is held back where its write would meet a claimed read or clear.
  assign sel_write = add_valid_q;
  assign sel_claim_read = ~sel_write & claim_read;
  assign sel_claim_clear = ~sel_write & ~claim_read & claim_clear;
  assign sel_acc = ~sel_write & ~claim_read & ~claim_clear & ~claim_block & head_ready & ~hazard
                 & ~bist_q.active;
  assign sel_clear = ~sel_write & ~claim_read & ~claim_clear & ~acc_work & clear_active_q
                   & ~bist_q.active;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_ce_q <= 1'b0;
      port_we_q <= 1'b0;
    end else begin
      port_ce_q <= sel_write | sel_claim_read | sel_claim_clear | sel_acc | sel_clear;
      port_we_q <= sel_write | sel_claim_clear | sel_clear;
    end
  end

  // The address loads in every cycle, idle ones included, so that no clock
  // gate enable lies at the end of the head selection path.
  always_ff @(posedge clk) begin
    if (sel_write) begin
      port_addr_q <= add_row_q;
    end else if (sel_claim_read || sel_claim_clear) begin
      port_addr_q <= claim_row;
    end else if (sel_clear) begin
      port_addr_q <= clear_row_q;
    end else begin
      port_addr_q <= op_row;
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
    port_wdata_q <= sel_write ? sum : '0;
  end

  sram_256x128 u_ram (
    .clk         (clk),
    .reset       (reset),
    .test_se     (test_se),
    .bist_active (bist_q.active),
    .bist_ce     (bist_q.ce),
    .bist_we     (bist_q.we),
    .bist_addr   (bist_q.addr),
    .bist_data   (bist_q.data),
    .ce          (port_ce_q),
    .we          (port_we_q),
    .addr        (port_addr_q),
    .wdata       (port_wdata_q),
    .rdata_q     (rdata_q)
  );

  // Operation tags behind the port
  always_ff @(posedge clk) begin
    if (reset || bist_q.active) begin
      port_acc_q <= 1'b0;
      read_acc_q <= 1'b0;
      add_valid_q <= 1'b0;
    end else begin
      port_acc_q <= sel_acc;
      read_acc_q <= port_acc_q;
      add_valid_q <= read_acc_q;
    end
  end

  always_ff @(posedge clk) begin
    port_slot_q <= head;
    port_mask_q <= op_mask;
    read_slot_q <= port_slot_q;
    read_mask_q <= port_mask_q;
    read_row_q <= port_addr_q;
    add_slot_q <= {4{read_slot_q}};
    add_mask_q <= read_mask_q;
    add_row_q <= read_row_q;
  end

  // Saturating add, I and Q apart
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [31:0] word;
      logic [31:0] increment;
      logic [16:0] in_phase;
      logic [16:0] quadrature;
      word = rdata_q[32*p +: 32];
      increment = value_q[add_slot_q[p]][p];
      in_phase = add_saturate(word[31:16], increment[31:16]);
      quadrature = add_saturate(word[15:0], increment[15:0]);
      if (add_mask_q[p]) begin
        sum[32*p +: 32] = {in_phase[15:0], quadrature[15:0]};
      end else begin
        sum[32*p +: 32] = word;
      end
      saturated[p] = add_mask_q[p] & (in_phase[16] | quadrature[16]);
    end
  end

  // Saturation pulse, a cycle after the add to keep the resource select off
  // the adder path. The slot entries still hold their resources then.
  always_ff @(posedge clk) begin
    if (reset) begin
      saturated_any_q <= 1'b0;
      sat_valid_q <= 1'b0;
    end else begin
      saturated_any_q <= add_valid_q & |saturated;
      sat_valid_q <= saturated_any_q;
    end
  end

  always_ff @(posedge clk) begin
    saturated_q <= saturated[2:0];
    saturated_slot_q <= add_slot_q[0];
    sat_resource_q <= saturated_resource;
  end

  always_comb begin
    if (saturated_q[0]) begin
      saturated_resource = resource_q[saturated_slot_q][0];
    end else if (saturated_q[1]) begin
      saturated_resource = resource_q[saturated_slot_q][1];
    end else if (saturated_q[2]) begin
      saturated_resource = resource_q[saturated_slot_q][2];
    end else begin
      saturated_resource = resource_q[saturated_slot_q][3];
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (reset || bist_q.active) begin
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
          end else if (sel_acc && head == 1'(s) && op_mask[p]) begin
            pend_q[s][p] <= 1'b0;
          end

          if (sel_acc && head == 1'(s) && op_mask[p]) begin
            issued_q[s][p] <= 1'b1;
          end else if (add_valid_q && add_slot_q[p] == 1'(s) && add_mask_q[p]) begin
            issued_q[s][p] <= 1'b0;
          end
        end
      end

      // Sealing: position 3 ends a group, and so do an RE for another
      // bank and a second cycle with no RE.
      if (enqueue) begin
        tail_q <= target;
        sealed_q[target] <= (in_position == 2'd3);
        idle_q <= 1'b0;
        if (target != tail_q) begin
          sealed_q[tail_q] <= 1'b1;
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
    if (reset || bist_q.active) begin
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
    if (reset) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= (in_valid & ~bist_q.active) | acc_work;
    end
  end

  prs_bist_compare u_compare (
    .clk          (clk),
    .bus_q        (bist_q),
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
