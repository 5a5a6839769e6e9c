// Context preparation. After each swap, miss or restart we scan word 0 of
// every descriptor of the armed banks and keep, per bank, the earliest symbol
// after the current position and the descriptors that carry it. The
// earlier bank gives the target symbol. Its descriptors are then read again in
// index order, checked, and turned into shadow contexts: c_init and the phase
// come from small serial multipliers, and the Gold state from the pipelined
// jump engine, which takes a context while the next is being built. A restart
// from a register write keeps the shadow set when nothing it was built from
// has changed.
module prs_context_prep (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_se,

  input  logic        s1_valid,
  input  logic [9:0]  s1_frame,
  input  logic [7:0]  s1_slot,
  input  logic [3:0]  s1_symbol,

  input  logic [1:0]  cfg_mu,
  input  logic [1:0]  bank_armed,
  input  logic [1:0][17:0] bank_tag,
  input  logic [1:0][63:0] bank_mask,
  input  logic        prep_restart,
  input  logic        bist_running,
  input  logic        bist_clear,

  // Resource state
  input  logic [63:0] done,
  input  logic [63:0] done_clear,
  input  logic [63:0] reference_valid,
  output logic [5:0]  reference_index,
  input  logic [20:0] reference_symbol,
  output logic        reference_load,
  output logic [5:0]  reference_load_index,
  output logic [20:0] reference_load_symbol,
  output logic [4:0]  reference_load_repetitions,

  // Descriptor port
  output logic        read_en,
  output logic [6:0]  read_addr,
  input  logic [63:0] desc_rdata,

  // Contexts
  input  logic        swap,
  output logic        target_valid,
  output logic [9:0]  target_frame,
  output logic [7:0]  target_slot,
  output logic [3:0]  target_symbol,
  output logic        shadow_ready,
  output logic        shadow_clear,
  output logic [11:0] static_write,
  output logic [11:0] write_prb_first,
  output logic [12:0] write_prb_last,
  output logic [11:0] write_sc_mask,
  output logic [3:0]  write_last_sc,
  output logic [5:0]  write_resource,
  output logic [11:0] write_slot_offset,
  output logic [2:0]  write_scale,
  output logic        write_last_symbol,
  output logic [15:0] write_phase,
  output logic [15:0] write_phase_next,
  output logic [15:0] write_phase_step,
  output logic [11:0] sequence_write,
  output logic [30:0] write_x1,
  output logic [30:0] write_x2,

  // Events
  output logic        ev_miss,
  output logic        ev_context_limit,
  output logic        ev_refused,
  output logic [5:0]  refused_index
);

  import prs_pkg::*;

  localparam logic [3:0] NO_SYMBOL = 4'd15;

  // Slot a lies 1 to 512 x 10 x 2^MU - 1 slots after slot b
  function automatic logic slot_after(input logic [9:0] frame_a, input logic [7:0] slot_a,
                                      input logic [9:0] frame_b, input logic [7:0] slot_b);
    logic [9:0] frames;
    frames = frame_a - frame_b;
    if (frames == 10'd0) begin
      return slot_a > slot_b;
    end
    if (frames == 10'd512) begin
      return slot_a < slot_b;
    end
    return !frames[9];
  endfunction

  function automatic logic [3:0] lowest_symbol(input logic [13:0] symbols);
    logic [3:0] index;
    index = NO_SYMBOL;
    for (int l = 13; l >= 0; l--) begin
      if (symbols[l]) begin
        index = 4'(l);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] highest_symbol(input logic [13:0] symbols);
    logic [3:0] index;
    index = '0;
    for (int l = 0; l < 14; l++) begin
      if (symbols[l]) begin
        index = 4'(l);
      end
    end
    return index;
  endfunction

  function automatic logic [5:0] lowest_index(input logic [63:0] bits);
    logic [63:0] first;
    logic [5:0] index;
    first = bits & (~bits + 64'd1);
    index = '0;
    for (int d = 0; d < 64; d++) begin
      if (first[d]) begin
        index = index | 6'(d);
      end
    end
    return index;
  endfunction

  // Block of k0 = 16 x floor(12 x P_START / 16), modulo 256
  function automatic logic [7:0] element_slot_block(input logic [11:0] p_start);
    return 8'(({2'b00, p_start, 1'b0} + {3'b000, p_start}) >> 2);
  endfunction

  // Radix-4 step of the serial multipliers
  function automatic logic [20:0] partial(input logic [20:0] multiplicand, input logic [1:0] digit);
    logic [20:0] sum;
    sum = digit[0] ? multiplicand : '0;
    if (digit[1]) begin
      sum = sum + {multiplicand[19:0], 1'b0};
    end
    return sum;
  endfunction

  typedef enum logic [2:0] {
    PREP_IDLE,
    PREP_SETUP,
    PREP_FILL,
    PREP_SCAN,
    PREP_SELECT,
    PREP_PLACE,
    PREP_ALLOCATE,
    PREP_READY
  } prep_state_t;

  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_DERIVE,
    BUILD_DECIDE,
    BUILD_MULTIPLY,
    BUILD_SUM,
    BUILD_FINISH
  } build_state_t;

  prep_state_t  state;
  build_state_t build_state;

  // Position, the tag of the last beat
  logic       position_valid;
  logic [9:0] position_frame;
  logic [7:0] position_slot;
  logic [3:0] position_symbol;

  always_ff @(posedge clk) begin
    if (reset) begin
      position_valid <= 1'b0;
    end else if (s1_valid) begin
      position_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      position_frame <= s1_frame;
      position_slot <= s1_slot;
      position_symbol <= s1_symbol;
    end
  end

  // Miss check
  // The beat in S1 is checked against the target, and so is the position, which
  // covers a beat that came while the target was being chosen. A swap clears
  // target_valid on the same edge that moves the position onto the target.
  logic on_slot;
  logic beat_miss;
  logic position_on_slot;
  logic position_on_target;
  logic position_after_target;
  logic miss_seen;
  logic miss;

  assign on_slot = {s1_frame, s1_slot} == {target_frame, target_slot};
  assign beat_miss = s1_valid && !bist_running
                     && ((on_slot && s1_symbol == target_symbol && !shadow_ready)
                         || slot_after(s1_frame, s1_slot, target_frame, target_slot)
                         || (on_slot && s1_symbol > target_symbol));
  assign position_on_slot = {position_frame, position_slot} == {target_frame, target_slot};
  assign position_on_target = position_valid && position_on_slot && position_symbol == target_symbol;
  assign position_after_target = position_valid
                                 && (slot_after(position_frame, position_slot, target_frame, target_slot)
                                     || (position_on_slot && position_symbol > target_symbol));

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_seen <= 1'b0;
    end else begin
      miss_seen <= !miss_seen && target_valid && !bist_running
                   && (beat_miss || position_on_target || position_after_target);
    end
  end

  assign miss = miss_seen;

  // Restart
  logic start_pending;
  logic write_restart;
  logic restart;

  assign restart = swap || miss || write_restart || bist_clear || start_pending;

  // Scan state
  logic [1:0][13:0] symbol_mask;
  logic [63:0]      scan_mask;
  logic [1:0][3:0]  first_symbol;
  logic [1:0][63:0] bank_hits;
  logic [63:0]      hits;

  // Read pipeline, three cycles from request to data
  logic [2:0]      pipe_valid;
  logic [2:0]      pipe_scan;
  logic [2:0]      pipe_word;
  logic [2:0][5:0] pipe_index;
  logic            scan_issue;
  logic            pair_issue;
  logic            pair_second;
  logic [5:0]      pair_index;
  logic [5:0]      scan_next;
  logic [5:0]      hit_next;
  logic            data_valid;
  logic            data_scan;

  // Fetched descriptor
  logic        fetch_valid;
  logic [5:0]  fetch_index;
  logic [63:0] fetch_word0;
  logic [63:0] fetch_word1;
  logic        build_take;

  // Builder
  logic        alloc_done;
  logic        limit_reached;
  logic [3:0]  contexts_used;
  logic        decide_refuse;
  logic        decide_limit;
  logic        decide_allocate;

  // Jump engine
  logic        jump_start;
  logic        jump_busy;
  logic        jump_finish;
  logic [3:0]  jump_context;

  assign scan_next = lowest_index(scan_mask);
  assign hit_next = lowest_index(hits);
  assign data_valid = pipe_valid[2];
  assign data_scan = pipe_scan[2];

  assign scan_issue = state == PREP_SCAN && |scan_mask;
  assign pair_issue = state == PREP_ALLOCATE && |hits && !pair_second && !(|pipe_valid) && !fetch_valid
                      && !limit_reached;
  assign read_en = (scan_issue || pair_issue || pair_second) && !restart && !bist_running;

  always_comb begin
    if (scan_issue) begin
      read_addr = {scan_next, 1'b0};
    end else if (pair_second) begin
      read_addr = {pair_index, 1'b1};
    end else begin
      read_addr = {hit_next, 1'b0};
    end
  end

  // Main sequence
  logic [1:0] place_count;
  logic       select_bank;
  logic       select_same;
  logic [1:0] select_has;
  logic [3:0] select_symbol;

  assign select_has[0] = first_symbol[0] != NO_SYMBOL;
  assign select_has[1] = first_symbol[1] != NO_SYMBOL;
  assign select_same = select_has[0] && select_has[1] && bank_tag[0] == bank_tag[1];
  assign select_bank = !select_has[0]
                       || (select_has[1] && !select_same
                           && slot_after(bank_tag[0][17:8], bank_tag[0][7:0], bank_tag[1][17:8], bank_tag[1][7:0]));

  always_comb begin
    if (select_same) begin
      select_symbol = first_symbol[0] < first_symbol[1] ? first_symbol[0] : first_symbol[1];
    end else begin
      select_symbol = first_symbol[select_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || bist_running) begin
      state <= PREP_IDLE;
      start_pending <= 1'b1;
      target_valid <= 1'b0;
    end else if (restart) begin
      state <= PREP_SETUP;
      start_pending <= 1'b0;
      target_valid <= 1'b0;
    end else begin
      case (state)
        PREP_SETUP: begin
          state <= PREP_FILL;
        end
        PREP_FILL: begin
          state <= PREP_SCAN;
        end
        PREP_SCAN: begin
          if (!(|scan_mask) && !(|pipe_valid)) begin
            state <= PREP_SELECT;
          end
        end
        PREP_SELECT: begin
          if (|select_has) begin
            state <= PREP_PLACE;
            target_valid <= 1'b1;
          end else begin
            state <= PREP_IDLE;
          end
        end
        PREP_PLACE: begin
          if (place_count == 2'd2) begin
            state <= PREP_ALLOCATE;
          end
        end
        PREP_ALLOCATE: begin
          if (alloc_done) begin
            state <= PREP_READY;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREP_SELECT) begin
      target_frame <= bank_tag[select_bank][17:8];
      target_slot <= bank_tag[select_bank][7:0];
      target_symbol <= select_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREP_PLACE) begin
      place_count <= place_count + 2'd1;
    end else begin
      place_count <= '0;
    end
  end

  assign shadow_clear = state == PREP_SETUP;
  assign shadow_ready = state == PREP_READY && !position_on_target;

  // Bank registers as the scan read them
  logic             snapshot_clock;
  logic [1:0]       snapshot_armed;
  logic [1:0][17:0] snapshot_tag;
  logic [1:0][63:0] snapshot_mask;
  logic [1:0]       snapshot_mu;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (state == PREP_SETUP),
    .test_enable (test_se),
    .gclk        (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_armed <= bank_armed;
    snapshot_tag <= bank_tag;
    snapshot_mask <= bank_mask;
    snapshot_mu <= cfg_mu;
  end

  // Restart by a register write
  // A write restarts preparation only if it can change the shadow set: the
  // numerology changed, or a bank that is or was armed for a slot up to the
  // target's slot changed or had a DONE bit of its mask cleared. Banks for
  // later slots and banks disarmed after an earlier slot cannot move the
  // target, so firmware can arm the next slot while the shadow waits. The
  // decision is registered, since restart fans out to the whole preparation.
  logic [1:0] bank_changed;
  logic [1:0] bank_cleared;
  logic [1:0] cleared_since;
  logic [1:0] held_for_target;
  logic [1:0] armed_up_to_target;
  logic [1:0] bank_spoils;
  logic       keep_shadow;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      bank_changed[j] = bank_armed[j] != snapshot_armed[j] || bank_tag[j] != snapshot_tag[j]
                        || bank_mask[j] != snapshot_mask[j];
      bank_cleared[j] = |(done_clear & done & bank_mask[j]);
      held_for_target[j] = snapshot_armed[j] && snapshot_tag[j] == {target_frame, target_slot};
      armed_up_to_target[j] = bank_armed[j]
                              && !slot_after(bank_tag[j][17:8], bank_tag[j][7:0], target_frame, target_slot);
      bank_spoils[j] = (bank_changed[j] || bank_cleared[j] || cleared_since[j])
                       && (held_for_target[j] || armed_up_to_target[j]);
    end
  end

  assign keep_shadow = target_valid && !(|bank_spoils) && cfg_mu == snapshot_mu;

  always_ff @(posedge clk) begin
    if (reset || state == PREP_SETUP) begin
      cleared_since <= '0;
    end else begin
      cleared_since <= cleared_since | bank_cleared;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_restart <= 1'b0;
    end else begin
      write_restart <= prep_restart && !keep_shadow;
    end
  end

  // Symbol mask of each bank, from the position at the start
  always_ff @(posedge clk) begin
    if (state == PREP_SETUP) begin
      for (int j = 0; j < 2; j++) begin
        if (!bank_armed[j]) begin
          symbol_mask[j] <= '0;
        end else if (!position_valid) begin
          symbol_mask[j] <= '1;
        end else if (bank_tag[j] == {position_frame, position_slot}) begin
          symbol_mask[j] <= ~((14'd2 << position_symbol) - 14'd1);
        end else if (slot_after(bank_tag[j][17:8], bank_tag[j][7:0], position_frame, position_slot)) begin
          symbol_mask[j] <= '1;
        end else begin
          symbol_mask[j] <= '0;
        end
      end
    end
  end

  // Scan of word 0
  logic [13:0]      data_symbols;
  logic [1:0][13:0] data_candidates;
  logic [1:0][3:0]  data_first;

  assign data_symbols = desc_rdata[D0_SYMBOLS_LSB +: 14];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      data_candidates[j] = bank_mask[j][pipe_index[2]] ? data_symbols & symbol_mask[j] : '0;
      data_first[j] = lowest_symbol(data_candidates[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREP_FILL) begin
      scan_mask <= (|symbol_mask[0] ? bank_mask[0] : '0) | (|symbol_mask[1] ? bank_mask[1] : '0);
      first_symbol <= {NO_SYMBOL, NO_SYMBOL};
      bank_hits <= '0;
    end else begin
      if (scan_issue) begin
        scan_mask[scan_next] <= 1'b0;
      end
      if (data_valid && data_scan) begin
        for (int j = 0; j < 2; j++) begin
          if (data_first[j] < first_symbol[j]) begin
            first_symbol[j] <= data_first[j];
            bank_hits[j] <= 64'd1 << pipe_index[2];
          end else if (data_first[j] == first_symbol[j] && data_first[j] != NO_SYMBOL) begin
            bank_hits[j][pipe_index[2]] <= 1'b1;
          end
        end
      end
    end
  end

  // Descriptors carrying the target, read again in index order
  always_ff @(posedge clk) begin
    if (reset || restart || bist_running) begin
      hits <= '0;
      pair_second <= 1'b0;
    end else begin
      if (state == PREP_SELECT) begin
        if (select_same) begin
          hits <= (first_symbol[0] == select_symbol ? bank_hits[0] : '0)
                  | (first_symbol[1] == select_symbol ? bank_hits[1] : '0);
        end else begin
          hits <= bank_hits[select_bank];
        end
      end else if (decide_limit) begin
        hits <= '0;
      end else if (pair_issue) begin
        hits[hit_next] <= 1'b0;
      end
      pair_second <= pair_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_issue) begin
      pair_index <= hit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart || bist_running) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], read_en};
    end
  end

  always_ff @(posedge clk) begin
    pipe_scan <= {pipe_scan[1:0], scan_issue};
    pipe_word <= {pipe_word[1:0], pair_second};
    pipe_index <= {pipe_index[1:0], read_addr[6:1]};
  end

  always_ff @(posedge clk) begin
    if (reset || restart || bist_running) begin
      fetch_valid <= 1'b0;
    end else if (data_valid && !data_scan && pipe_word[2] && !limit_reached && !decide_limit) begin
      fetch_valid <= 1'b1;
    end else if (decide_limit) begin
      fetch_valid <= 1'b0;
    end else if (build_take) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && !data_scan) begin
      if (pipe_word[2]) begin
        fetch_word1 <= desc_rdata;
        fetch_index <= pipe_index[2];
      end else begin
        fetch_word0 <= desc_rdata;
      end
    end
  end

  // Target time
  // A = (frame x 10 x 2^MU + slot) x 14 + symbol, and c_init takes
  // 14 x slot + symbol + 1. The registers follow the target and settle
  // during PLACE.
  logic [13:0] frame_tens;
  logic [16:0] slot_count;
  logic [20:0] symbol_count;
  logic [20:0] reference_count;
  logic [15:0] symbol_wrapped;
  logic [15:0] period;
  logic [11:0] init_factor;

  // The reference registers of all descriptors load from their own copy of
  // the symbol count, to keep that fan-out off the subtractors.
  always_ff @(posedge clk) begin
    frame_tens <= {1'b0, target_frame, 3'b000} + {3'b000, target_frame, 1'b0};
    init_factor <= {target_slot, 4'b0000} - {3'b000, target_slot, 1'b0} + {8'd0, target_symbol} + 12'd1;
    slot_count <= ({3'b000, frame_tens} << cfg_mu) + {9'd0, target_slot};
    symbol_count <= {slot_count, 4'b0000} - {3'b000, slot_count, 1'b0} + {17'd0, target_symbol};
    reference_count <= {slot_count, 4'b0000} - {3'b000, slot_count, 1'b0} + {17'd0, target_symbol};
    symbol_wrapped <= symbol_count[15:0] + period;
    period <= 16'(21'd143360 << cfg_mu);
  end

  // Builder
  desc_word0_t build_word0;
  desc_word1_t build_word1;
  logic [5:0]  build_index;
  logic        build_reference_valid;
  logic [3:0]  build_first_symbol;
  logic [3:0]  build_last_symbol;

  assign build_take = state == PREP_ALLOCATE && build_state == BUILD_IDLE && fetch_valid && !restart;
  // The reference symbol comes from a register in the resource state, a
  // cycle after the index, so it is read in DERIVE
  assign reference_index = fetch_index;

  always_ff @(posedge clk) begin
    if (build_take) begin
      build_word0 <= unpack_word0(fetch_word0);
      build_word1 <= unpack_word1(fetch_word1);
      build_index <= fetch_index;
      build_reference_valid <= reference_valid[fetch_index];
      build_first_symbol <= lowest_symbol(fetch_word0[D0_SYMBOLS_LSB +: 14]);
      build_last_symbol <= highest_symbol(fetch_word0[D0_SYMBOLS_LSB +: 14]);
    end
  end

  // Derived fields
  logic [3:0]  comb;
  logic [15:0] symbols_wide;
  logic [3:0]  stagger;
  logic [14:0] element_first;
  logic [14:0] half_jump;
  logic [13:0] block_end;
  logic [3:0]  k0_remainder;

  logic [3:0]  derive_comb;
  logic        derive_has_target;
  logic        derive_last_symbol;
  logic [4:0]  derive_offset_sum;
  logic        derive_refuse_count;
  logic        derive_refuse_offset;
  logic        derive_refuse_range;
  logic        derive_refuse_jump;
  logic [13:0] derive_steps;
  logic        derive_before_reference;
  logic [15:0] derive_symbol_difference;
  logic [15:0] derive_wrapped_difference;
  logic [15:0] derive_phase_step;
  logic [12:0] derive_prb_last;
  logic [11:0] derive_slot_offset;

  assign comb = comb_size(build_word0.comb);
  assign symbols_wide = {2'b00, build_word0.symbols};
  assign stagger = comb_stagger(build_word0.comb, target_symbol - build_first_symbol);
  assign k0_remainder = 4'({build_word0.p_start[1:0], 2'b00} + {build_word0.p_start[1:0], 3'b000});
  assign block_end = {2'b00, build_word1.base_block, 4'b0000}
                     + {2'b00, build_word0.n, 3'b000} + {3'b000, build_word0.n, 2'b00}
                     + {10'd0, k0_remainder};

  // m_first = P_START x 12 / comb
  always_comb begin
    case (build_word0.comb)
      2'd0: element_first = {1'b0, build_word0.p_start, 2'b00} + {2'b00, build_word0.p_start, 1'b0};
      2'd1: element_first = {2'b00, build_word0.p_start, 1'b0} + {3'd0, build_word0.p_start};
      2'd2: element_first = {2'b00, build_word0.p_start, 1'b0};
      default: element_first = {3'd0, build_word0.p_start};
    endcase
  end

  // J = 1600 + 2 x m_first is even, so we carry J / 2
  assign half_jump = 15'd800 + element_first;

  always_ff @(posedge clk) begin
    if (build_state == BUILD_DERIVE) begin
      derive_comb <= comb;
      derive_has_target <= symbols_wide[target_symbol];
      derive_last_symbol <= target_symbol == build_last_symbol;
      derive_offset_sum <= {1'b0, build_word0.k_offset} + {1'b0, stagger};
      derive_refuse_count <= build_word0.n == 9'd0 || build_word0.n > 9'd275;
      derive_refuse_offset <= build_word0.k_offset >= comb;
      derive_refuse_range <= block_end > 14'd4096;
      derive_refuse_jump <= half_jump[14];
      derive_steps <= half_jump[13:0];
      derive_before_reference <= symbol_count < reference_symbol;
      derive_symbol_difference <= symbol_count[15:0] - reference_symbol[15:0];
      derive_wrapped_difference <= symbol_wrapped - reference_symbol[15:0];
      derive_prb_last <= {1'b0, build_word0.p_start} + {4'd0, build_word0.n} - 13'd1;
      derive_slot_offset <= {build_word1.base_block - element_slot_block(build_word0.p_start), 4'b0000};
      case (build_word0.comb)
        2'd0: derive_phase_step <= {build_word1.step_sc[14:0], 1'b0};
        2'd1: derive_phase_step <= {build_word1.step_sc[13:0], 2'b00};
        2'd2: derive_phase_step <= {build_word1.step_sc[13:0], 2'b00} + {build_word1.step_sc[14:0], 1'b0};
        default: derive_phase_step <= {build_word1.step_sc[12:0], 3'b000} + {build_word1.step_sc[13:0], 2'b00};
      endcase
    end
  end

  // Decision
  logic [3:0]  offset;
  logic [15:0] elapsed;

  assign offset = derive_offset_sum >= {1'b0, derive_comb} ? 4'(derive_offset_sum - {1'b0, derive_comb})
                                                            : derive_offset_sum[3:0];
  assign elapsed = !build_reference_valid ? '0
                 : derive_before_reference ? derive_wrapped_difference
                 : derive_symbol_difference;

  // Complete and done resources get contexts as well. Their REs are blocked
  // at S3 but still match, puncture and take a place among the twelve.
  assign decide_refuse = build_state == BUILD_DECIDE && derive_has_target
                         && (derive_refuse_count || derive_refuse_offset || derive_refuse_range
                             || derive_refuse_jump);
  assign decide_limit = build_state == BUILD_DECIDE && derive_has_target && !decide_refuse
                        && contexts_used == 4'(CONTEXTS);
  assign decide_allocate = build_state == BUILD_DECIDE && derive_has_target && !decide_refuse && !decide_limit;

  assign reference_load = decide_allocate && !build_reference_valid;
  assign reference_load_index = build_index;
  assign reference_load_symbol = reference_count;
  assign reference_load_repetitions = build_word0.repetitions;

  // Serial multipliers
  logic [2:0]  multiply_count;
  logic [15:0] phase_symbol;
  logic [15:0] phase_symbol_factor;
  logic [15:0] phase_symbol_digits;
  logic [15:0] phase_offset;
  logic [15:0] phase_offset_factor;
  logic [3:0]  phase_offset_digits;
  logic [20:0] init_high;
  logic [20:0] init_multiplicand;
  logic [11:0] init_digits;
  logic [11:0] context_mask;
  logic [3:0]  context_index;
  logic [11:0] sc_mask;

  always_ff @(posedge clk) begin
    if (reset || restart || bist_running) begin
      build_state <= BUILD_IDLE;
    end else begin
      case (build_state)
        BUILD_IDLE: begin
          if (build_take) begin
            build_state <= BUILD_DERIVE;
          end
        end
        BUILD_DERIVE: begin
          build_state <= BUILD_DECIDE;
        end
        BUILD_DECIDE: begin
          build_state <= decide_allocate ? BUILD_MULTIPLY : BUILD_IDLE;
        end
        BUILD_MULTIPLY: begin
          if (multiply_count == 3'd7) begin
            build_state <= BUILD_SUM;
          end
        end
        BUILD_SUM: begin
          build_state <= BUILD_FINISH;
        end
        default: begin
          build_state <= BUILD_IDLE;
        end
      endcase
    end
  end

  // A thirteenth resource ends the target's list, including a descriptor
  // already on its way from the table
  always_ff @(posedge clk) begin
    if (state == PREP_FILL) begin
      contexts_used <= '0;
      limit_reached <= 1'b0;
    end else begin
      if (decide_allocate) begin
        contexts_used <= contexts_used + 4'd1;
      end
      if (decide_limit) begin
        limit_reached <= 1'b1;
      end
    end
  end

  always_comb begin
    case (build_word0.comb)
      2'd0: sc_mask = offset[0] ? 12'hAAA : 12'h555;
      2'd1: sc_mask = 12'h111 << offset;
      2'd2: sc_mask = 12'h041 << offset;
      default: sc_mask = 12'h001 << offset;
    endcase
  end

  always_ff @(posedge clk) begin
    if (decide_allocate) begin
      multiply_count <= '0;
      context_index <= contexts_used;
      write_sc_mask <= sc_mask;
      write_last_sc <= offset + 4'd12 - derive_comb;
      phase_symbol <= build_word1.phase0;
      phase_symbol_factor <= build_word1.step_sym;
      phase_symbol_digits <= elapsed;
      phase_offset <= '0;
      phase_offset_factor <= build_word1.step_sc;
      phase_offset_digits <= offset;
      init_high <= {7'd0, build_word0.n_id[11:10], 12'd0};
      init_multiplicand <= {10'd0, build_word0.n_id[9:0], 1'b1};
      init_digits <= init_factor;
    end else if (build_state == BUILD_MULTIPLY) begin
      multiply_count <= multiply_count + 3'd1;
      phase_symbol <= phase_symbol + 16'(partial({5'd0, phase_symbol_factor}, phase_symbol_digits[1:0]));
      phase_symbol_factor <= {phase_symbol_factor[13:0], 2'b00};
      phase_symbol_digits <= {2'b00, phase_symbol_digits[15:2]};
      phase_offset <= phase_offset + 16'(partial({5'd0, phase_offset_factor}, phase_offset_digits[1:0]));
      phase_offset_factor <= {phase_offset_factor[13:0], 2'b00};
      phase_offset_digits <= {2'b00, phase_offset_digits[3:2]};
      init_high <= init_high + partial(init_multiplicand, init_digits[1:0]);
      init_multiplicand <= {init_multiplicand[18:0], 2'b00};
      init_digits <= {2'b00, init_digits[11:2]};
    end
  end

  // Phase of the first element, and of the second for a swap on the first
  always_ff @(posedge clk) begin
    if (build_state == BUILD_SUM) begin
      write_phase <= phase_symbol + phase_offset;
      write_phase_next <= phase_symbol + phase_offset + derive_phase_step;
    end
  end

  // Shadow writes
  assign jump_start = build_state == BUILD_FINISH && !restart && !bist_running;
  assign context_mask = 12'd1 << context_index;
  assign static_write = jump_start ? context_mask : '0;
  assign write_prb_first = build_word0.p_start;
  assign write_prb_last = derive_prb_last;
  assign write_resource = build_index;
  assign write_slot_offset = derive_slot_offset;
  assign write_scale = build_word0.scale;
  assign write_last_symbol = derive_last_symbol;
  assign write_phase_step = derive_phase_step;

  prs_gold_jump u_jump (
    .clk            (clk),
    .reset          (reset),
    .cancel         (restart || bist_running),
    .start          (jump_start),
    .start_x2       ({init_high, build_word0.n_id[9:0]}),
    .start_steps    (derive_steps),
    .start_context  (context_index),
    .busy           (jump_busy),
    .finish         (jump_finish),
    .finish_context (jump_context),
    .x1             (write_x1),
    .x2             (write_x2)
  );

  assign sequence_write = jump_finish ? 12'd1 << jump_context : '0;

  assign alloc_done = !(|hits) && !pair_second && !(|pipe_valid) && !fetch_valid
                      && build_state == BUILD_IDLE && !jump_busy;

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_miss <= 1'b0;
      ev_context_limit <= 1'b0;
      ev_refused <= 1'b0;
    end else begin
      ev_miss <= miss;
      ev_context_limit <= decide_limit;
      ev_refused <= decide_refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_refuse) begin
      refused_index <= build_index;
    end
  end

endmodule
