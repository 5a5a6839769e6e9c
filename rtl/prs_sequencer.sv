// Sequencer group: contexts, their preparation and the per-resource state.
module prs_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_se,

  // Beat at S1
  input  logic         s1_valid,
  input  logic [9:0]   s1_frame,
  input  logic [7:0]   s1_slot,
  input  logic [3:0]   s1_symbol,
  input  logic [11:0]  s1_prb,
  input  logic [3:0]   s1_sc,

  // Configuration and banks
  input  logic [1:0]   cfg_mu,
  input  logic [1:0]   bank_armed,
  input  logic [1:0][17:0] bank_tag,
  input  logic [1:0][63:0] bank_mask,
  input  logic         prep_restart,
  input  logic [63:0]  done_clear,

  // Descriptor table
  output logic         desc_rd_en,
  output logic [6:0]   desc_rd_addr,
  input  logic [63:0]  desc_rdata,

  // Winning context at S3
  output logic         s3_match,
  output logic         s3_overlap,
  output logic [5:0]   s3_resource,
  output logic [1:0]   s3_qpsk,
  output logic [15:0]  s3_phase,
  output logic [11:0]  s3_slot_index,
  output logic [2:0]   s3_scale,
  output logic         s3_blocked,

  // Accumulate decision at S4
  input  logic         s4_acc_valid,
  input  logic [5:0]   s4_acc_resource,

  // Resource state
  output logic [63:0]  done,
  output logic [63:0]  pending,
  output logic         seq_active,

  // Drain
  output logic         drain_req_valid,
  output logic [5:0]   drain_req_resource,
  output logic [11:0]  drain_req_first_slot,
  output logic [9:0]   drain_req_words,
  input  logic         drain_take,
  input  logic         drain_done_valid,
  input  logic [5:0]   drain_done_resource,

  // Events
  output logic         ev_miss,
  output logic         ev_context_limit,
  output logic         ev_refused,
  output logic [5:0]   refused_index,

  // Self-test
  input  logic         bist_running,
  input  logic         bist_clear
);

  // Preparation to contexts
  logic        swap;
  logic        target_valid;
  logic [9:0]  target_frame;
  logic [7:0]  target_slot;
  logic [3:0]  target_symbol;
  logic        shadow_ready;
  logic        shadow_clear;
  logic [11:0] static_write;
  logic [11:0] write_prb_first;
  logic [12:0] write_prb_last;
  logic [11:0] write_sc_mask;
  logic [3:0]  write_last_sc;
  logic [5:0]  write_resource;
  logic [11:0] write_slot_offset;
  logic [2:0]  write_scale;
  logic        write_last_symbol;
  logic [15:0] write_phase;
  logic [15:0] write_phase_next;
  logic [15:0] write_phase_step;
  logic [11:0] sequence_write;
  logic [30:0] write_x1;
  logic [30:0] write_x2;

  // Resource state
  logic [63:0] complete;
  logic [63:0] final_repetition;
  logic [63:0] retire_resources;
  logic        retire_with_s4;
  logic        retire_busy;
  logic        any_active;
  logic [63:0] reference_valid;
  logic [5:0]  reference_index;
  logic [20:0] reference_symbol;
  logic        reference_load;
  logic [5:0]  reference_load_index;
  logic [20:0] reference_load_symbol;
  logic [4:0]  reference_load_repetitions;

  // Descriptor port requests
  logic        prep_read_en;
  logic [6:0]  prep_read_addr;
  logic        drain_read_en;
  logic [6:0]  drain_read_addr;

  prs_contexts u_contexts (
    .clk               (clk),
    .reset             (reset),
    .test_se           (test_se),
    .s1_valid          (s1_valid),
    .s1_frame          (s1_frame),
    .s1_slot           (s1_slot),
    .s1_symbol         (s1_symbol),
    .s1_prb            (s1_prb),
    .s1_sc             (s1_sc),
    .bist_running      (bist_running),
    .target_valid      (target_valid),
    .target_frame      (target_frame),
    .target_slot       (target_slot),
    .target_symbol     (target_symbol),
    .shadow_ready      (shadow_ready),
    .shadow_clear      (shadow_clear),
    .swap              (swap),
    .static_write      (static_write),
    .write_prb_first   (write_prb_first),
    .write_prb_last    (write_prb_last),
    .write_sc_mask     (write_sc_mask),
    .write_last_sc     (write_last_sc),
    .write_resource    (write_resource),
    .write_slot_offset (write_slot_offset),
    .write_scale       (write_scale),
    .write_last_symbol (write_last_symbol),
    .write_phase       (write_phase),
    .write_phase_next  (write_phase_next),
    .write_phase_step  (write_phase_step),
    .sequence_write    (sequence_write),
    .write_x1          (write_x1),
    .write_x2          (write_x2),
    .complete          (complete),
    .final_repetition  (final_repetition),
    .retire_resources  (retire_resources),
    .retire_with_s4    (retire_with_s4),
    .retire_busy       (retire_busy),
    .any_active        (any_active),
    .s3_match          (s3_match),
    .s3_overlap        (s3_overlap),
    .s3_resource       (s3_resource),
    .s3_qpsk           (s3_qpsk),
    .s3_phase          (s3_phase),
    .s3_slot_index     (s3_slot_index),
    .s3_scale          (s3_scale),
    .s3_blocked        (s3_blocked)
  );

  prs_context_prep u_prep (
    .clk                        (clk),
    .reset                      (reset),
    .test_se                    (test_se),
    .s1_valid                   (s1_valid),
    .s1_frame                   (s1_frame),
    .s1_slot                    (s1_slot),
    .s1_symbol                  (s1_symbol),
    .cfg_mu                     (cfg_mu),
    .bank_armed                 (bank_armed),
    .bank_tag                   (bank_tag),
    .bank_mask                  (bank_mask),
    .prep_restart               (prep_restart),
    .bist_running               (bist_running),
    .bist_clear                 (bist_clear),
    .done                       (done),
    .done_clear                 (done_clear),
    .reference_valid            (reference_valid),
    .reference_index            (reference_index),
    .reference_symbol           (reference_symbol),
    .reference_load             (reference_load),
    .reference_load_index       (reference_load_index),
    .reference_load_symbol      (reference_load_symbol),
    .reference_load_repetitions (reference_load_repetitions),
    .read_en                    (prep_read_en),
    .read_addr                  (prep_read_addr),
    .desc_rdata                 (desc_rdata),
    .swap                       (swap),
    .target_valid               (target_valid),
    .target_frame               (target_frame),
    .target_slot                (target_slot),
    .target_symbol              (target_symbol),
    .shadow_ready               (shadow_ready),
    .shadow_clear               (shadow_clear),
    .static_write               (static_write),
    .write_prb_first            (write_prb_first),
    .write_prb_last             (write_prb_last),
    .write_sc_mask              (write_sc_mask),
    .write_last_sc              (write_last_sc),
    .write_resource             (write_resource),
    .write_slot_offset          (write_slot_offset),
    .write_scale                (write_scale),
    .write_last_symbol          (write_last_symbol),
    .write_phase                (write_phase),
    .write_phase_next           (write_phase_next),
    .write_phase_step           (write_phase_step),
    .sequence_write             (sequence_write),
    .write_x1                   (write_x1),
    .write_x2                   (write_x2),
    .ev_miss                    (ev_miss),
    .ev_context_limit           (ev_context_limit),
    .ev_refused                 (ev_refused),
    .refused_index              (refused_index)
  );

  prs_resource_state u_resources (
    .clk                        (clk),
    .reset                      (reset),
    .test_se                    (test_se),
    .bist_running               (bist_running),
    .bist_clear                 (bist_clear),
    .retire_resources           (retire_resources),
    .retire_with_s4             (retire_with_s4),
    .s4_acc_valid               (s4_acc_valid),
    .s4_acc_resource            (s4_acc_resource),
    .reference_index            (reference_index),
    .reference_symbol           (reference_symbol),
    .reference_valid            (reference_valid),
    .reference_load             (reference_load),
    .reference_load_index       (reference_load_index),
    .reference_load_symbol      (reference_load_symbol),
    .reference_load_repetitions (reference_load_repetitions),
    .done_clear                 (done_clear),
    .complete                   (complete),
    .final_repetition           (final_repetition),
    .pending                    (pending),
    .done                       (done),
    .read_en                    (drain_read_en),
    .read_addr                  (drain_read_addr),
    .read_grant                 (!prep_read_en),
    .read_p_start               (desc_rdata[prs_pkg::D0_P_START_LSB +: 2]),
    .read_n                     (desc_rdata[prs_pkg::D0_N_LSB +: 9]),
    .read_base_block            (desc_rdata[prs_pkg::D1_BASE_BLOCK_LSB +: 8]),
    .drain_req_valid            (drain_req_valid),
    .drain_req_resource         (drain_req_resource),
    .drain_req_first_slot       (drain_req_first_slot),
    .drain_req_words            (drain_req_words),
    .drain_take                 (drain_take),
    .drain_done_valid           (drain_done_valid),
    .drain_done_resource        (drain_done_resource)
  );

  // Descriptor port register, preparation first
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_rd_en <= 1'b0;
    end else begin
      desc_rd_en <= prep_read_en || drain_read_en;
    end
  end

  always_ff @(posedge clk) begin
    desc_rd_addr <= prep_read_en ? prep_read_addr : drain_read_addr;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_active <= 1'b0;
    end else begin
      seq_active <= any_active || target_valid || retire_busy;
    end
  end

endmodule
