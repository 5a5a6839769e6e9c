// Core side of the register access. It takes a request from the fabric,
// carries out the register or table access and answers with an acknowledge
// that holds until the request falls. It also keeps the configuration, bank,
// status and interrupt registers, and disarms a bank once its slot has passed.
module prs_regfile (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_se,

  // Crossing from the fabric
  input  logic                cross_req,
  input  logic [10:0]         cross_addr,
  input  logic                cross_write,
  input  logic [31:0]         cross_wdata,
  output logic                core_ack,
  output logic                core_error,
  output logic [31:0]         core_rdata,
  output logic                core_irq,

  // Beat tags at S1
  input  logic                s1_valid,
  input  logic [9:0]          s1_frame,
  input  logic [7:0]          s1_slot,

  // Configuration and banks
  output logic [1:0]          cfg_mu,
  output logic [11:0]         cfg_bwp_start,
  output logic [1:0]          bank_armed,
  output logic [1:0][17:0]    bank_tag,
  output logic [1:0][63:0]    bank_mask,
  output logic                prep_restart,
  output logic [63:0]         done_clear,

  // Engine state
  input  logic [63:0]         done,
  input  logic [63:0]         pending,
  input  logic                seq_active,
  input  logic                buffer_busy,
  input  logic                drain_busy,
  input  logic                clear_busy,
  output logic                clear_start,
  output logic [7:0]          clear_first,
  output logic [7:0]          clear_last,

  // Events
  input  logic                ev_overlap,
  input  logic                ev_map_reserved,
  input  logic                ev_overrun,
  input  logic                ev_miss,
  input  logic                ev_context_limit,
  input  logic                ev_refused,
  input  logic [5:0]          refused_index,
  input  logic [3:0]          lane_sat_valid,
  input  logic [3:0][5:0]     lane_sat_resource,
  input  logic [15:0]         acc_sat_valid,
  input  logic [15:0][5:0]    acc_sat_resource,

  // Table ports (descriptors, map bank 0, map bank 1)
  output logic [2:0]          table_start,
  output logic                table_we,
  output logic [6:0]          table_addr,
  output logic [63:0]         table_wdata,
  input  logic [2:0]          table_done,
  input  logic [2:0][63:0]    table_rdata,

  // Self-test
  input  logic                bist_running,
  input  logic                bist_clear,
  output logic                bist_start,
  input  logic [18:0]         bist_result_fail,
  input  logic [18:0][7:0]    bist_result_addr,
  input  logic [18:0][2:0]    bist_result_element,
  input  logic                bist_any_fail,

  input  logic [7:0]          lanes_id
);

  // Register word offsets
  localparam logic [5:0] REG_ID            = 6'd0;
  localparam logic [5:0] REG_CONFIG        = 6'd1;
  localparam logic [5:0] REG_COMMAND       = 6'd2;
  localparam logic [5:0] REG_CLEAR_RANGE   = 6'd3;
  localparam logic [5:0] REG_STATUS        = 6'd4;
  localparam logic [5:0] REG_IRQ_ENABLE    = 6'd5;
  localparam logic [5:0] REG_REFUSED_INDEX = 6'd6;
  localparam logic [5:0] REG_OVERRUN_COUNT = 6'd7;
  localparam logic [5:0] REG_DONE_LO       = 6'd8;
  localparam logic [5:0] REG_DONE_HI       = 6'd9;
  localparam logic [5:0] REG_SAT_LO        = 6'd10;
  localparam logic [5:0] REG_SAT_HI        = 6'd11;
  localparam logic [5:0] REG_PENDING_LO    = 6'd12;
  localparam logic [5:0] REG_PENDING_HI    = 6'd13;
  localparam logic [5:0] REG_BANK0         = 6'd16;
  localparam logic [5:0] REG_BANK1         = 6'd20;
  localparam logic [5:0] REG_BIST_MACRO    = 6'd32;
  localparam int         BIST_MACROS       = 19;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    EXECUTE,
    TABLE_WAIT
  } state_t;

  // Handshake
  logic        req_synced;
  logic        take;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;
  logic        ack_q;
  logic        error_q;
  logic        rdata_clk;
  logic [31:0] rdata_q;
  state_t      state_q;
  logic        abandoned_q;

  // Request copy
  logic        cmd_clk;
  logic [10:0] cmd_addr_q;
  logic        cmd_write_q;
  logic [31:0] cmd_wdata_q;

  // Decode
  logic        is_register;
  logic [2:0]  is_table;
  logic [5:0]  reg_index;
  logic        reg_known;
  logic        reg_known_q;
  logic [2:0]  table_q;
  logic        table_access;
  logic [6:0]  table_word;
  logic        table_high;
  logic [1:0]  table_index;

  // Register accesses
  logic        reg_write;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic [1:0]  bank_select;
  logic [1:0]  bank_field;
  logic        bist_allowed;

  // Table accesses
  logic        table_error;
  logic        table_finish_now;
  logic [31:0] table_finish_rdata;
  logic        table_needs_macro;
  logic        table_done_here;
  logic [63:0] table_word_data;
  logic [2:0]  table_start_q;
  logic        table_we_q;
  logic        write_hold_valid_q;
  logic [1:0]  write_hold_table_q;
  logic [6:0]  write_hold_word_q;
  logic [31:0] write_hold_low_q;
  logic        write_hold_clk;
  logic        write_hold_match;
  logic        read_hold_valid_q;
  logic [1:0]  read_hold_table_q;
  logic [6:0]  read_hold_word_q;
  logic [31:0] read_hold_high_q;
  logic        read_hold_clk;
  logic        read_hold_load;
  logic        read_hold_match;

  // Configuration and status
  logic [1:0]  mu_q;
  logic [11:0] bwp_start_q;
  logic [7:0]  clear_first_q;
  logic [7:0]  clear_last_q;
  logic [9:0]  irq_enable_q;
  logic        irq_done_enable_q;
  logic [9:0]  status_q;
  logic [9:0]  status_set;
  logic [9:0]  status_clear;
  logic [5:0]  refused_index_q;
  logic [15:0] overrun_count_q;
  logic [63:0] sat_q;
  logic [63:0] sat_clear;
  logic        irq_q;

  // Banks
  logic [1:0]        armed_q;
  logic [1:0][17:0]  slot_q;
  logic [1:0][31:0]  mask_low_q;
  logic [1:0][31:0]  mask_high_q;
  logic [1:0]        slot_write;
  logic [1:0]        mask_low_write;
  logic [1:0]        mask_high_write;
  logic [1:0]        arm_write;
  logic [1:0]        arm_refused;
  logic [1:0]        slot_clk;
  logic [1:0]        mask_low_clk;
  logic [1:0]        mask_high_clk;

  // Pulses to the engine
  logic        restart_write;
  logic        prep_restart_q;
  logic [63:0] done_clear_q;
  logic        clear_start_q;
  logic        bist_start_q;
  logic        bist_refused;
  logic        arm_refused_any;

  // Events
  logic        ev_overlap_q;
  logic        ev_map_reserved_q;
  logic        ev_overrun_q;
  logic        ev_miss_q;
  logic        ev_context_limit_q;
  logic        ev_refused_q;
  logic [5:0]  refused_index_in_q;
  logic [19:0]       sat_valid_q;
  logic [19:0][5:0]  sat_resource_q;
  logic [63:0]       sat_set_q;

  // Disarm pipeline
  logic              beat_valid0_q;
  logic [9:0]        tag_frame_q;
  logic [7:0]        tag_slot_q;
  logic              beat_valid1_q;
  logic [13:0]       beat_frame_ten_q;
  logic [7:0]        beat_slot_q;
  logic              beat_valid2_q;
  logic [16:0]       beat_count_q;
  logic              beat_valid3_q;
  logic [17:0]       half_range;
  logic [1:0]        disarm;

  // Request handshake

  sync_cell u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (req_synced)
  );

  assign take = (state_q == IDLE) & req_synced & !ack_q & !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      abandoned_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          abandoned_q <= 1'b0;
          if (take) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          state_q <= EXECUTE;
        end
        EXECUTE: begin
          if (finish) begin
            state_q <= IDLE;
          end else begin
            state_q <= TABLE_WAIT;
          end
        end
        default: begin
          if (finish) begin
            state_q <= IDLE;
          end
        end
      endcase
      if (state_q != IDLE && !req_synced) begin
        abandoned_q <= 1'b1;
      end
    end
  end

  // Acknowledge, response and read data are not reset. A request seen during
  // core reset is answered with ERROR at once, so a short reset pulse can
  // neither hang the slave nor let an access end OKAY with cleared state.
  always_ff @(posedge clk) begin
    if (!req_synced) begin
      ack_q <= 1'b0;
    end else if (!ack_q && reset) begin
      ack_q <= 1'b1;
      error_q <= 1'b1;
    end else if (!ack_q && finish && !abandoned_q) begin
      ack_q <= 1'b1;
      error_q <= finish_error;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (finish & !finish_error),
    .test_enable (test_se),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= finish_rdata;
  end

  // Request copy
  clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_se),
    .gclk        (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_addr_q <= cross_addr;
    cmd_write_q <= cross_write;
    cmd_wdata_q <= cross_wdata;
  end

  // Decode

  // Byte address bit 12 is outside the map, and bits 11 and 10 pick the
  // registers or one of the three tables.
  assign is_register = (cmd_addr_q[10:8] == 3'b000) & (cmd_addr_q[7:6] == 2'b00);
  assign is_table[0] = (cmd_addr_q[10:8] == 3'b001);
  assign is_table[1] = (cmd_addr_q[10:8] == 3'b010);
  assign is_table[2] = (cmd_addr_q[10:8] == 3'b011);
  assign reg_index = cmd_addr_q[5:0];

  always_comb begin
    reg_known = 1'b0;
    if (reg_index <= REG_PENDING_HI) begin
      reg_known = 1'b1;
    end else if (reg_index >= REG_BANK0 && reg_index < REG_BANK1 + 6'd4) begin
      reg_known = 1'b1;
    end else if (reg_index >= REG_BIST_MACRO && reg_index < REG_BIST_MACRO + 6'(BIST_MACROS)) begin
      reg_known = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == DECODE) begin
      reg_known_q <= is_register & reg_known;
      table_q <= is_table;
    end
  end

  assign table_access = |table_q;
  assign table_word = cmd_addr_q[7:1];
  assign table_high = cmd_addr_q[0];
  assign table_index = table_q[2] ? 2'd2 : (table_q[1] ? 2'd1 : 2'd0);

  // Register read

  assign bank_select = reg_index[2] ? 2'b10 : 2'b01;
  assign bank_field = reg_index[1:0];

  always_comb begin
    reg_rdata = '0;
    case (reg_index)
      REG_ID: reg_rdata = {16'h5052, 8'h01, lanes_id};
      REG_CONFIG: reg_rdata = {4'd0, bwp_start_q, 14'd0, mu_q};
      REG_CLEAR_RANGE: reg_rdata = {16'd0, clear_last_q, clear_first_q};
      REG_STATUS: reg_rdata = {9'd0, armed_q[1], armed_q[0], seq_active, clear_busy, drain_busy,
                               bist_any_fail, bist_running, 6'd0, status_q};
      REG_IRQ_ENABLE: reg_rdata = {irq_done_enable_q, 21'd0, irq_enable_q};
      REG_REFUSED_INDEX: reg_rdata = {26'd0, refused_index_q};
      REG_OVERRUN_COUNT: reg_rdata = {16'd0, overrun_count_q};
      REG_DONE_LO: reg_rdata = done[31:0];
      REG_DONE_HI: reg_rdata = done[63:32];
      REG_SAT_LO: reg_rdata = sat_q[31:0];
      REG_SAT_HI: reg_rdata = sat_q[63:32];
      REG_PENDING_LO: reg_rdata = pending[31:0];
      REG_PENDING_HI: reg_rdata = pending[63:32];
      default: begin
        if (reg_index >= REG_BIST_MACRO) begin
          for (int macro = 0; macro < BIST_MACROS; macro++) begin
            if (reg_index == REG_BIST_MACRO + 6'(macro)) begin
              reg_rdata = {16'd0, bist_result_addr[macro], 1'b0, bist_result_element[macro],
                           3'd0, bist_result_fail[macro]};
            end
          end
        end else if (reg_index[5:3] == REG_BANK0[5:3]) begin
          for (int bank = 0; bank < 2; bank++) begin
            if (bank_select[bank]) begin
              case (bank_field)
                2'd0: reg_rdata = {14'd0, slot_q[bank]};
                2'd1: reg_rdata = mask_low_q[bank];
                2'd2: reg_rdata = mask_high_q[bank];
                default: reg_rdata = {31'd0, armed_q[bank]};
              endcase
            end
          end
        end
      end
    endcase
  end

  // Register write

  assign reg_write = (state_q == EXECUTE) & reg_known_q & cmd_write_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_write
    logic selected;

    assign selected = reg_write & (reg_index[5:2] == (bank == 0 ? REG_BANK0[5:2] : REG_BANK1[5:2]));
    assign slot_write[bank] = selected & (bank_field == 2'd0) & !armed_q[bank];
    assign mask_low_write[bank] = selected & (bank_field == 2'd1) & !armed_q[bank];
    assign mask_high_write[bank] = selected & (bank_field == 2'd2) & !armed_q[bank];
    assign arm_write[bank] = selected & (bank_field == 2'd3) & !(cmd_wdata_q[0] & bist_running);
    assign arm_refused[bank] = selected & (bank_field == 2'd3) & cmd_wdata_q[0] & bist_running;
  end

  assign arm_refused_any = |arm_refused;

  // SLOT and MASK of an armed bank, and arming during the self-test, get ERROR
  always_comb begin
    reg_error = !reg_known_q;
    for (int bank = 0; bank < 2; bank++) begin
      if (reg_known_q && cmd_write_q && reg_index[5:2] == (bank == 0 ? REG_BANK0[5:2] : REG_BANK1[5:2])) begin
        if (bank_field != 2'd3 && armed_q[bank]) begin
          reg_error = 1'b1;
        end
        if (bank_field == 2'd3 && cmd_wdata_q[0] && bist_running) begin
          reg_error = 1'b1;
        end
      end
    end
  end

  assign bist_allowed = !(|armed_q) & !seq_active & !(|pending) & !drain_busy & !clear_busy
                        & !buffer_busy & !bist_running;

  assign restart_write = reg_write & !reg_error
                         & ((reg_index == REG_CONFIG) | (reg_index == REG_DONE_LO) | (reg_index == REG_DONE_HI)
                            | (reg_index[5:3] == REG_BANK0[5:3]));

  assign bist_refused = reg_write & (reg_index == REG_COMMAND) & cmd_wdata_q[0] & !bist_allowed;

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      mu_q <= '0;
      bwp_start_q <= '0;
      clear_first_q <= '0;
      clear_last_q <= '0;
      irq_enable_q <= '0;
      irq_done_enable_q <= 1'b0;
    end else if (reg_write) begin
      if (reg_index == REG_CONFIG) begin
        mu_q <= cmd_wdata_q[1:0];
        bwp_start_q <= cmd_wdata_q[27:16];
      end
      if (reg_index == REG_CLEAR_RANGE) begin
        clear_first_q <= cmd_wdata_q[7:0];
        clear_last_q <= cmd_wdata_q[15:8];
      end
      if (reg_index == REG_IRQ_ENABLE) begin
        irq_enable_q <= cmd_wdata_q[9:0];
        irq_done_enable_q <= cmd_wdata_q[31];
      end
    end
  end

  // Pulses
  // A CLEAR_START is dropped while the self-test runs or starts, because the
  // self-test owns the buffer macros and leaves them at zero anyway.
  always_ff @(posedge clk) begin
    if (reset) begin
      prep_restart_q <= 1'b0;
      done_clear_q <= '0;
      clear_start_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      prep_restart_q <= restart_write | (|disarm);
      done_clear_q <= '0;
      if (reg_write && reg_index == REG_DONE_LO) begin
        done_clear_q[31:0] <= cmd_wdata_q;
      end
      if (reg_write && reg_index == REG_DONE_HI) begin
        done_clear_q[63:32] <= cmd_wdata_q;
      end
      bist_start_q <= reg_write & (reg_index == REG_COMMAND) & cmd_wdata_q[0] & bist_allowed;
      clear_start_q <= reg_write & (reg_index == REG_COMMAND) & cmd_wdata_q[1] & !bist_running
                       & !(cmd_wdata_q[0] & bist_allowed);
    end
  end

  // Banks

  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      armed_q <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (arm_write[bank]) begin
          armed_q[bank] <= cmd_wdata_q[0];
        end else if (disarm[bank]) begin
          armed_q[bank] <= 1'b0;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [17:0] slot_value_q;
    logic [31:0] mask_low_value_q;
    logic [31:0] mask_high_value_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[bank] | reset | bist_clear),
      .test_enable (test_se),
      .gclk        (slot_clk[bank])
    );

    clock_gate u_mask_low_gate (
      .clk         (clk),
      .enable      (mask_low_write[bank] | reset | bist_clear),
      .test_enable (test_se),
      .gclk        (mask_low_clk[bank])
    );

    clock_gate u_mask_high_gate (
      .clk         (clk),
      .enable      (mask_high_write[bank] | reset | bist_clear),
      .test_enable (test_se),
      .gclk        (mask_high_clk[bank])
    );

    always_ff @(posedge slot_clk[bank]) begin
      if (reset || bist_clear) begin
        slot_value_q <= '0;
      end else begin
        slot_value_q <= cmd_wdata_q[17:0];
      end
    end

    always_ff @(posedge mask_low_clk[bank]) begin
      if (reset || bist_clear) begin
        mask_low_value_q <= '0;
      end else begin
        mask_low_value_q <= cmd_wdata_q;
      end
    end

    always_ff @(posedge mask_high_clk[bank]) begin
      if (reset || bist_clear) begin
        mask_high_value_q <= '0;
      end else begin
        mask_high_value_q <= cmd_wdata_q;
      end
    end

    assign slot_q[bank] = slot_value_q;
    assign mask_low_q[bank] = mask_low_value_q;
    assign mask_high_q[bank] = mask_high_value_q;
    assign bank_tag[bank] = slot_value_q;
    assign bank_mask[bank] = {mask_high_value_q, mask_low_value_q};
  end

  assign bank_armed = armed_q;

  // Hardware disarm
  // The tags are registered here first, because S1 sits at the west edge.
  // Slot counts are frame x 10 x 2^MU + slot. A beat is later than a bank when
  // the difference d = beat - bank lies in 1 to half - 1 or below -half, with
  // half = 512 x 10 x 2^MU, which is the half-range rule modulo 1024 frames.

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid0_q <= 1'b0;
      beat_valid1_q <= 1'b0;
      beat_valid2_q <= 1'b0;
      beat_valid3_q <= 1'b0;
    end else begin
      beat_valid0_q <= s1_valid;
      beat_valid1_q <= beat_valid0_q;
      beat_valid2_q <= beat_valid1_q;
      beat_valid3_q <= beat_valid2_q;
    end
  end

  always_ff @(posedge clk) begin
    tag_frame_q <= s1_frame;
    tag_slot_q <= s1_slot;
    beat_frame_ten_q <= {1'b0, tag_frame_q, 3'd0} + {3'd0, tag_frame_q, 1'b0};
    beat_slot_q <= tag_slot_q;
    beat_count_q <= ({3'd0, beat_frame_ten_q} << mu_q) + {9'd0, beat_slot_q};
  end

  assign half_range = 18'd5120 << mu_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_disarm
    logic [13:0] frame_ten_q;
    logic [16:0] count_q;
    logic [17:0] distance_q;
    logic        ahead;
    logic        behind;

    always_ff @(posedge clk) begin
      frame_ten_q <= {1'b0, slot_q[bank][17:8], 3'd0} + {3'd0, slot_q[bank][17:8], 1'b0};
      count_q <= ({3'd0, frame_ten_q} << mu_q) + {9'd0, slot_q[bank][7:0]};
      distance_q <= {1'b0, beat_count_q} - {1'b0, count_q};
    end

    assign ahead = !distance_q[17] & (distance_q != 18'd0) & (distance_q < half_range);
    assign behind = distance_q[17] & ((-distance_q) > half_range);
    assign disarm[bank] = beat_valid3_q & armed_q[bank] & (ahead | behind);
  end

  // Events

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_overlap_q <= 1'b0;
      ev_map_reserved_q <= 1'b0;
      ev_overrun_q <= 1'b0;
      ev_miss_q <= 1'b0;
      ev_context_limit_q <= 1'b0;
      ev_refused_q <= 1'b0;
      sat_valid_q <= '0;
      sat_set_q <= '0;
    end else begin
      ev_overlap_q <= ev_overlap;
      ev_map_reserved_q <= ev_map_reserved;
      ev_overrun_q <= ev_overrun;
      ev_miss_q <= ev_miss;
      ev_context_limit_q <= ev_context_limit;
      ev_refused_q <= ev_refused;
      sat_valid_q <= {acc_sat_valid, lane_sat_valid};
      sat_set_q <= '0;
      for (int source = 0; source < 20; source++) begin
        if (sat_valid_q[source]) begin
          sat_set_q[sat_resource_q[source]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    refused_index_in_q <= refused_index;
    sat_resource_q <= {acc_sat_resource, lane_sat_resource};
  end

  // Sticky status
  // An event in the same cycle as the W1C write leaves its bit set.
  assign status_set = {bist_clear, arm_refused_any, bist_refused, |sat_set_q, ev_refused_q,
                       ev_context_limit_q, ev_overrun_q, ev_miss_q, ev_map_reserved_q, ev_overlap_q};
  assign status_clear = (reg_write && reg_index == REG_STATUS) ? cmd_wdata_q[9:0] : 10'd0;

  always_comb begin
    sat_clear = '0;
    if (reg_write && reg_index == REG_SAT_LO) begin
      sat_clear[31:0] = cmd_wdata_q;
    end
    if (reg_write && reg_index == REG_SAT_HI) begin
      sat_clear[63:32] = cmd_wdata_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_q <= '0;
      sat_q <= '0;
      refused_index_q <= '0;
      overrun_count_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      sat_q <= (sat_q & ~sat_clear) | sat_set_q;
      if (ev_refused_q) begin
        refused_index_q <= refused_index_in_q;
      end
      if (reg_write && reg_index == REG_OVERRUN_COUNT && cmd_wdata_q[0]) begin
        overrun_count_q <= {15'd0, ev_overrun_q};
      end else if (ev_overrun_q && overrun_count_q != 16'hFFFF) begin
        overrun_count_q <= overrun_count_q + 16'd1;
      end
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= (|(status_q & irq_enable_q)) | (irq_done_enable_q & (|done));
    end
  end

  // Table access

  assign write_hold_match = write_hold_valid_q & (write_hold_table_q == table_index)
                            & (write_hold_word_q == table_word);
  assign read_hold_match = read_hold_valid_q & (read_hold_table_q == table_index)
                           & (read_hold_word_q == table_word);

  // What the execute cycle can answer at once, and what needs the macro
  always_comb begin
    table_error = 1'b0;
    table_finish_now = 1'b0;
    table_finish_rdata = read_hold_high_q;
    table_needs_macro = 1'b0;
    if (bist_running) begin
      table_error = 1'b1;
      table_finish_now = 1'b1;
    end else if (cmd_write_q && !table_high) begin
      table_finish_now = 1'b1;
    end else if (cmd_write_q) begin
      if (write_hold_match) begin
        table_needs_macro = 1'b1;
      end else begin
        table_error = 1'b1;
        table_finish_now = 1'b1;
      end
    end else if (table_high && read_hold_match) begin
      table_finish_now = 1'b1;
    end else begin
      table_needs_macro = 1'b1;
    end
  end

  assign table_done_here = |(table_done & table_q);
  assign table_word_data = table_q[2] ? table_rdata[2] : (table_q[1] ? table_rdata[1] : table_rdata[0]);

  // Finish and answer
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_rdata = '0;
    if (state_q == EXECUTE) begin
      if (!table_access) begin
        finish = 1'b1;
        finish_error = reg_error;
        finish_rdata = cmd_write_q ? 32'd0 : reg_rdata;
      end else if (table_finish_now) begin
        finish = 1'b1;
        finish_error = table_error;
        finish_rdata = cmd_write_q ? 32'd0 : table_finish_rdata;
      end
    end else if (state_q == TABLE_WAIT) begin
      if (bist_running) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end else if (table_done_here) begin
        finish = 1'b1;
        finish_rdata = table_high ? table_word_data[63:32] : table_word_data[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_start_q <= '0;
    end else if (state_q == EXECUTE && table_access && table_needs_macro) begin
      table_start_q <= table_q;
    end else begin
      table_start_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == EXECUTE) begin
      table_we_q <= cmd_write_q;
    end
  end

  // Write holding register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_hold_valid_q <= 1'b0;
    end else if (state_q == EXECUTE && table_access && !bist_running && cmd_write_q && !table_high) begin
      write_hold_valid_q <= 1'b1;
    end else if (state_q == TABLE_WAIT && table_done_here && cmd_write_q) begin
      write_hold_valid_q <= 1'b0;
    end
  end

  clock_gate u_write_hold_gate (
    .clk         (clk),
    .enable      ((state_q == EXECUTE) & table_access & !bist_running & cmd_write_q & !table_high),
    .test_enable (test_se),
    .gclk        (write_hold_clk)
  );

  always_ff @(posedge write_hold_clk) begin
    write_hold_table_q <= table_index;
    write_hold_word_q <= table_word;
    write_hold_low_q <= cmd_wdata_q;
  end

  // Read holding register
  // A committed word clears the read holding register when it is the same word.
  assign read_hold_load = (state_q == TABLE_WAIT) & !bist_running & table_done_here & !cmd_write_q & !table_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_hold_valid_q <= 1'b0;
    end else if (read_hold_load) begin
      read_hold_valid_q <= 1'b1;
    end else if (state_q == TABLE_WAIT && table_done_here && cmd_write_q && read_hold_match) begin
      read_hold_valid_q <= 1'b0;
    end
  end

  clock_gate u_read_hold_gate (
    .clk         (clk),
    .enable      (read_hold_load),
    .test_enable (test_se),
    .gclk        (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    read_hold_table_q <= table_index;
    read_hold_word_q <= table_word;
    read_hold_high_q <= table_word_data[63:32];
  end

  // Outputs

  assign core_ack = ack_q;
  assign core_error = error_q;
  assign core_rdata = rdata_q;
  assign core_irq = irq_q;
  assign cfg_mu = mu_q;
  assign cfg_bwp_start = bwp_start_q;
  assign prep_restart = prep_restart_q;
  assign done_clear = done_clear_q;
  assign clear_start = clear_start_q;
  assign clear_first = clear_first_q;
  assign clear_last = clear_last_q;
  assign table_start = table_start_q;
  assign table_we = table_we_q;
  assign table_addr = table_word;
  assign table_wdata = {cmd_wdata_q, write_hold_low_q};
  assign bist_start = bist_start_q;

endmodule
