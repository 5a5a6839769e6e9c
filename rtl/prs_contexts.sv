// Active and shadow context sets. In the cycle after S1 loads a beat, every
// context of the set that the beat belongs to compares its PRB range and
// comb offset and, on a match, steps its Gold state by two and its phase by
// one step. The first beat of the prepared symbol takes the shadow set
// instead, which then becomes the active set. S3 picks the lowest matching
// context and retire events go to the repetition count aligned with S4.
module prs_contexts (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_se,

  input  logic        s1_valid,
  input  logic [9:0]  s1_frame,
  input  logic [7:0]  s1_slot,
  input  logic [3:0]  s1_symbol,
  input  logic [11:0] s1_prb,
  input  logic [3:0]  s1_sc,
  input  logic        bist_running,

  // Prepared symbol
  input  logic        target_valid,
  input  logic [9:0]  target_frame,
  input  logic [7:0]  target_slot,
  input  logic [3:0]  target_symbol,
  input  logic        shadow_ready,
  input  logic        shadow_clear,
  output logic        swap,

  // Shadow writes from preparation
  input  logic [11:0] static_write,
  input  logic [11:0] write_prb_first,
  input  logic [12:0] write_prb_last,
  input  logic [11:0] write_sc_mask,
  input  logic [3:0]  write_last_sc,
  input  logic [5:0]  write_resource,
  input  logic [11:0] write_slot_offset,
  input  logic [2:0]  write_scale,
  input  logic        write_last_symbol,
  input  logic [15:0] write_phase,
  input  logic [15:0] write_phase_next,
  input  logic [15:0] write_phase_step,
  input  logic [11:0] sequence_write,
  input  logic [30:0] write_x1,
  input  logic [30:0] write_x2,

  // Resource state
  input  logic [63:0] complete,
  input  logic [63:0] final_repetition,
  output logic [63:0] retire_resources,
  output logic        retire_with_s4,
  output logic        retire_busy,
  output logic        any_active,

  // Winning context at S3
  output logic        s3_match,
  output logic        s3_overlap,
  output logic [5:0]  s3_resource,
  output logic [1:0]  s3_qpsk,
  output logic [15:0] s3_phase,
  output logic [11:0] s3_slot_index,
  output logic [2:0]  s3_scale,
  output logic        s3_blocked
);

  localparam int CONTEXTS = prs_pkg::CONTEXTS;

  function automatic logic [30:0] step_x1(input logic [30:0] x);
    return {x[4] ^ x[1], x[3] ^ x[0], x[30:2]};
  endfunction

  function automatic logic [30:0] step_x2(input logic [30:0] x);
    return {x[4] ^ x[3] ^ x[2] ^ x[1], x[3] ^ x[2] ^ x[1] ^ x[0], x[30:2]};
  endfunction

  // Active set
  logic [CONTEXTS-1:0] active_valid;
  logic [30:0] active_x1 [CONTEXTS];
  logic [30:0] active_x2 [CONTEXTS];
  logic [15:0] active_phase [CONTEXTS];
  logic [15:0] active_phase_step [CONTEXTS];
  logic [11:0] active_prb_first [CONTEXTS];
  logic [12:0] active_prb_last [CONTEXTS];
  logic [11:0] active_sc_mask [CONTEXTS];
  logic [3:0]  active_last_sc [CONTEXTS];
  logic [5:0]  active_resource [CONTEXTS];
  logic [11:0] active_slot_offset [CONTEXTS];
  logic [2:0]  active_scale [CONTEXTS];
  logic [CONTEXTS-1:0] active_last_symbol;
  logic [9:0]  active_frame;
  logic [7:0]  active_slot;
  logic [3:0]  active_symbol;

  // Shadow set
  logic [CONTEXTS-1:0] shadow_valid;
  logic [30:0] shadow_x1 [CONTEXTS];
  logic [30:0] shadow_x2 [CONTEXTS];
  logic [15:0] shadow_phase [CONTEXTS];
  logic [15:0] shadow_phase_next [CONTEXTS];
  logic [15:0] shadow_phase_step [CONTEXTS];
  logic [11:0] shadow_prb_first [CONTEXTS];
  logic [12:0] shadow_prb_last [CONTEXTS];
  logic [11:0] shadow_sc_mask [CONTEXTS];
  logic [3:0]  shadow_last_sc [CONTEXTS];
  logic [5:0]  shadow_resource [CONTEXTS];
  logic [11:0] shadow_slot_offset [CONTEXTS];
  logic [2:0]  shadow_scale [CONTEXTS];
  logic [CONTEXTS-1:0] shadow_last_symbol;

  // Beat against the two sets
  logic beat;
  logic on_active_tag;
  logic on_target_tag;
  logic leave_active;
  logic [11:0] sc_onehot;
  logic [CONTEXTS-1:0] active_hit;
  logic [CONTEXTS-1:0] shadow_hit;
  logic [CONTEXTS-1:0] active_end;
  logic [CONTEXTS-1:0] shadow_end;
  logic [CONTEXTS-1:0] hit;
  logic [CONTEXTS-1:0] last_element;

  assign beat = s1_valid && !bist_running;
  assign on_active_tag = {s1_frame, s1_slot, s1_symbol} == {active_frame, active_slot, active_symbol};
  assign on_target_tag = {s1_frame, s1_slot, s1_symbol} == {target_frame, target_slot, target_symbol};
  assign swap = beat && target_valid && shadow_ready && on_target_tag;
  assign leave_active = beat && (swap || !on_active_tag);
  assign sc_onehot = 12'd1 << s1_sc;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      active_hit[i] = beat && active_valid[i] && on_active_tag
                      && s1_prb >= active_prb_first[i]
                      && {1'b0, s1_prb} <= active_prb_last[i]
                      && |(sc_onehot & active_sc_mask[i]);
      shadow_hit[i] = shadow_valid[i]
                      && s1_prb >= shadow_prb_first[i]
                      && {1'b0, s1_prb} <= shadow_prb_last[i]
                      && |(sc_onehot & shadow_sc_mask[i]);
      active_end[i] = {1'b0, s1_prb} == active_prb_last[i] && s1_sc == active_last_sc[i];
      shadow_end[i] = {1'b0, s1_prb} == shadow_prb_last[i] && s1_sc == shadow_last_sc[i];
    end
  end

  assign hit = swap ? shadow_hit : active_hit;
  assign last_element = swap ? (shadow_hit & shadow_end) : (active_hit & active_end);

  // Active state, stepped on every matching beat
  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (swap) begin
        active_x1[i] <= shadow_hit[i] ? step_x1(shadow_x1[i]) : shadow_x1[i];
        active_x2[i] <= shadow_hit[i] ? step_x2(shadow_x2[i]) : shadow_x2[i];
        active_phase[i] <= shadow_hit[i] ? shadow_phase_next[i] : shadow_phase[i];
      end else if (active_hit[i]) begin
        active_x1[i] <= step_x1(active_x1[i]);
        active_x2[i] <= step_x2(active_x2[i]);
        active_phase[i] <= active_phase[i] + active_phase_step[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || bist_running) begin
      active_valid <= '0;
    end else if (swap) begin
      active_valid <= shadow_valid & ~last_element;
    end else if (leave_active) begin
      active_valid <= '0;
    end else begin
      active_valid <= active_valid & ~last_element;
    end
  end

  // Active parameters, loaded only on a swap
  logic active_clock;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (test_se),
    .gclk        (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active_frame <= target_frame;
    active_slot <= target_slot;
    active_symbol <= target_symbol;
    active_last_symbol <= shadow_last_symbol;
    for (int i = 0; i < CONTEXTS; i++) begin
      active_phase_step[i] <= shadow_phase_step[i];
      active_prb_first[i] <= shadow_prb_first[i];
      active_prb_last[i] <= shadow_prb_last[i];
      active_sc_mask[i] <= shadow_sc_mask[i];
      active_last_sc[i] <= shadow_last_sc[i];
      active_resource[i] <= shadow_resource[i];
      active_slot_offset[i] <= shadow_slot_offset[i];
      active_scale[i] <= shadow_scale[i];
    end
  end

  // Shadow set, written one context at a time
  always_ff @(posedge clk) begin
    if (reset || bist_running || shadow_clear || swap) begin
      shadow_valid <= '0;
    end else begin
      shadow_valid <= shadow_valid | sequence_write;
    end
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_shadow
    logic static_clock;
    logic sequence_clock;

    clock_gate u_static_gate (
      .clk         (clk),
      .enable      (static_write[i]),
      .test_enable (test_se),
      .gclk        (static_clock)
    );

    clock_gate u_sequence_gate (
      .clk         (clk),
      .enable      (sequence_write[i]),
      .test_enable (test_se),
      .gclk        (sequence_clock)
    );

    logic [11:0] prb_first;
    logic [12:0] prb_last;
    logic [11:0] sc_mask;
    logic [3:0]  last_sc;
    logic [5:0]  resource;
    logic [11:0] slot_offset;
    logic [2:0]  scale;
    logic        last_symbol;
    logic [15:0] phase;
    logic [15:0] phase_next;
    logic [15:0] phase_step;
    logic [30:0] x1;
    logic [30:0] x2;

    always_ff @(posedge static_clock) begin
      prb_first <= write_prb_first;
      prb_last <= write_prb_last;
      sc_mask <= write_sc_mask;
      last_sc <= write_last_sc;
      resource <= write_resource;
      slot_offset <= write_slot_offset;
      scale <= write_scale;
      last_symbol <= write_last_symbol;
      phase <= write_phase;
      phase_next <= write_phase_next;
      phase_step <= write_phase_step;
    end

    always_ff @(posedge sequence_clock) begin
      x1 <= write_x1;
      x2 <= write_x2;
    end

    assign shadow_prb_first[i] = prb_first;
    assign shadow_prb_last[i] = prb_last;
    assign shadow_sc_mask[i] = sc_mask;
    assign shadow_last_sc[i] = last_sc;
    assign shadow_resource[i] = resource;
    assign shadow_slot_offset[i] = slot_offset;
    assign shadow_scale[i] = scale;
    assign shadow_last_symbol[i] = last_symbol;
    assign shadow_phase[i] = phase;
    assign shadow_phase_next[i] = phase_next;
    assign shadow_phase_step[i] = phase_step;
    assign shadow_x1[i] = x1;
    assign shadow_x2[i] = x2;
  end

  // S2 registers
  logic [CONTEXTS-1:0] match_q;
  logic [CONTEXTS-1:0] end_q;
  logic [1:0]  qpsk_q [CONTEXTS];
  logic [15:0] phase_q [CONTEXTS];
  logic [11:0] subcarrier_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_q <= '0;
      end_q <= '0;
    end else begin
      match_q <= hit;
      end_q <= last_element;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (swap) begin
        qpsk_q[i] <= shadow_x1[i][1:0] ^ shadow_x2[i][1:0];
        phase_q[i] <= shadow_phase[i];
      end else begin
        qpsk_q[i] <= active_x1[i][1:0] ^ active_x2[i][1:0];
        phase_q[i] <= active_phase[i];
      end
    end
    subcarrier_q <= {s1_prb[9:0], 2'b00} + {s1_prb[8:0], 3'b000} + {8'd0, s1_sc};
  end

  // Retire pipeline
  logic [63:0] retire_now;
  logic [63:0] retire_q1;
  logic [63:0] retire_q2;
  logic [63:0] retire_q3;
  logic        s4_end;

  // S3 selection, lowest index first
  logic [CONTEXTS-1:0] winner;
  logic [5:0]  winner_resource;
  logic [1:0]  winner_qpsk;
  logic [15:0] winner_phase;
  logic [11:0] winner_offset;
  logic [2:0]  winner_scale;

  assign winner = match_q & (~match_q + 1'b1);

  always_comb begin
    winner_resource = '0;
    winner_qpsk = '0;
    winner_phase = '0;
    winner_offset = '0;
    winner_scale = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (winner[i]) begin
        winner_resource = winner_resource | active_resource[i];
        winner_qpsk = winner_qpsk | qpsk_q[i];
        winner_phase = winner_phase | phase_q[i];
        winner_offset = winner_offset | active_slot_offset[i];
        winner_scale = winner_scale | active_scale[i];
      end
    end
  end

  logic        s3_end;
  logic [63:0] blocked;
  logic [CONTEXTS-1:0] context_blocked;

  // A retire that completes its resource is counted three cycles later, so
  // the next elements of that resource are blocked while the event waits.
  // Last-element events of this beat are left out, since the element that
  // retired the context must pass. A context that leaves is retired by a
  // beat of another symbol (retire_q1 here), and that beat is blocked too,
  // because the resource may already carry a context for the new symbol.
  assign blocked = complete | ((retire_q1 | retire_q2 | retire_q3) & final_repetition);

  // Every context looks up its own resource while the winner is chosen
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      context_blocked[i] = blocked[active_resource[i]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_match <= 1'b0;
      s3_overlap <= 1'b0;
      s3_end <= 1'b0;
    end else begin
      s3_match <= |match_q && !bist_running;
      s3_overlap <= |(match_q & ~winner);
      s3_end <= |(winner & end_q);
    end
  end

  always_ff @(posedge clk) begin
    s3_resource <= winner_resource;
    s3_qpsk <= winner_qpsk;
    s3_phase <= winner_phase;
    s3_slot_index <= subcarrier_q + winner_offset;
    s3_scale <= winner_scale;
    s3_blocked <= |(winner & context_blocked);
  end

  // Retire events
  // A context of a resource's last symbol retires after its last element or
  // when a beat of another symbol arrives. Contexts that leave are decoded in
  // the beat's own cycle, while those at their last element are decoded a cycle
  // later from end_q, when the active set holds the context the beat used. The
  // event then waits until the accumulate decision of that beat shows at S4,
  // so the count sees every element of the symbol.
  logic [63:0] retire_late;

  always_comb begin
    retire_now = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (leave_active && active_valid[i] && active_last_symbol[i]) begin
        retire_now[active_resource[i]] = 1'b1;
      end
    end
  end

  always_comb begin
    retire_late = retire_q1;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (end_q[i] && active_last_symbol[i]) begin
        retire_late[active_resource[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || bist_running) begin
      retire_q1 <= '0;
      retire_q2 <= '0;
      retire_q3 <= '0;
      s4_end <= 1'b0;
    end else begin
      retire_q1 <= retire_now;
      retire_q2 <= retire_late;
      retire_q3 <= retire_q2;
      s4_end <= s3_end;
    end
  end

  assign retire_resources = retire_q3;
  assign retire_with_s4 = s4_end;
  assign retire_busy = |{retire_q1, end_q, retire_q2, retire_q3};
  assign any_active = |active_valid;

endmodule
