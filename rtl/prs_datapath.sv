// Datapath group: the FFT input registers, the classifier, the pass-through
// to the east edge and the PRS lanes. Every beat reaches the pt_* registers
// eight edges after it is sampled, whatever the engine is doing, while REs
// that the classifier accumulates leave S4 for the lanes and the buffer.
module prs_datapath #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_se,

  // FFT input
  input  logic              fft_valid,
  input  logic [127:0]      fft_data,
  input  logic [9:0]        fft_frame,
  input  logic [7:0]        fft_slot,
  input  logic [3:0]        fft_symbol,
  input  logic [11:0]       fft_prb,
  input  logic [3:0]        fft_sc,

  // Beat at S1
  output logic              s1_valid,
  output logic [9:0]        s1_frame,
  output logic [7:0]        s1_slot,
  output logic [3:0]        s1_symbol,
  output logic [11:0]       s1_prb,
  output logic [3:0]        s1_sc,

  // Winning context at S3
  input  logic              s3_match,
  input  logic              s3_overlap,
  input  logic [5:0]        s3_resource,
  input  logic [1:0]        s3_qpsk,
  // The sine table takes the top 12 phase bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       s3_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]       s3_slot_index,
  input  logic [2:0]        s3_scale,
  input  logic              s3_blocked,

  // Configuration and map banks
  input  logic [11:0]       cfg_bwp_start,
  input  logic [1:0]        bank_armed,
  input  logic [1:0][17:0]  bank_tag,
  output logic [1:0]        map_rd_en,
  output logic [6:0]        map_rd_addr,
  input  logic [1:0][63:0]  map_rdata,
  input  logic [1:0]        map_wr_commit,
  input  logic [6:0]        map_wr_addr,

  // Self-test
  input  logic              bist_running,
  input  logic              bist_clear,

  // Accumulate decision at S4
  output logic              s4_acc_valid,
  output logic [5:0]        s4_acc_resource,

  // Lane outputs
  output logic [3:0]        acc_valid,
  output logic [3:0][31:0]  acc_value,
  output logic [3:0][11:0]  acc_slot_index,
  output logic [3:0][5:0]   acc_resource,
  output logic [3:0]        lane_sat_valid,

  // Events
  output logic              ev_overlap,
  output logic              ev_map_reserved,
  output logic              ev_overrun,

  // Pass-through
  output logic              pt_valid,
  output logic [127:0]      pt_data,
  output logic [9:0]        pt_frame,
  output logic [7:0]        pt_slot,
  output logic [3:0]        pt_symbol,
  output logic [11:0]       pt_prb,
  output logic [3:0]        pt_sc,
  output logic              pt_puncture
);

  logic [127:0] s1_data;
  logic [1:0]   s1_map_hit;
  logic [6:0]   s1_map_address;
  logic [4:0]   s1_map_bit;
  logic         s1_new_slot;

  logic         s4_valid;
  logic [127:0] s4_data;
  logic [9:0]   s4_frame;
  logic [7:0]   s4_slot;
  logic [3:0]   s4_symbol;
  logic [11:0]  s4_prb;
  logic [3:0]   s4_sc;
  logic         s4_puncture;
  logic [1:0]   s4_qpsk;
  logic [11:0]  s4_phase_index;
  logic [11:0]  s4_slot_index;
  logic [2:0]   s4_scale;

  prs_input_stage u_input_stage (
    .clk            (clk),
    .reset          (reset),
    .fft_valid      (fft_valid),
    .fft_data       (fft_data),
    .fft_frame      (fft_frame),
    .fft_slot       (fft_slot),
    .fft_symbol     (fft_symbol),
    .fft_prb        (fft_prb),
    .fft_sc         (fft_sc),
    .cfg_bwp_start  (cfg_bwp_start),
    .bank_armed     (bank_armed),
    .bank_tag       (bank_tag),
    .s1_valid       (s1_valid),
    .s1_data        (s1_data),
    .s1_frame       (s1_frame),
    .s1_slot        (s1_slot),
    .s1_symbol      (s1_symbol),
    .s1_prb         (s1_prb),
    .s1_sc          (s1_sc),
    .s1_map_hit     (s1_map_hit),
    .s1_map_address (s1_map_address),
    .s1_map_bit     (s1_map_bit),
    .s1_new_slot    (s1_new_slot)
  );

  prs_classifier #(
    .LANES (LANES)
  ) u_classifier (
    .clk             (clk),
    .reset           (reset),
    .test_se         (test_se),
    .s1_valid        (s1_valid),
    .s1_data         (s1_data),
    .s1_frame        (s1_frame),
    .s1_slot         (s1_slot),
    .s1_symbol       (s1_symbol),
    .s1_prb          (s1_prb),
    .s1_sc           (s1_sc),
    .s1_map_hit      (s1_map_hit),
    .s1_map_address  (s1_map_address),
    .s1_map_bit      (s1_map_bit),
    .s1_new_slot     (s1_new_slot),
    .map_rd_en       (map_rd_en),
    .map_rd_addr     (map_rd_addr),
    .map_rdata       (map_rdata),
    .map_wr_commit   (map_wr_commit),
    .map_wr_addr     (map_wr_addr),
    .s3_match        (s3_match),
    .s3_overlap      (s3_overlap),
    .s3_resource     (s3_resource),
    .s3_qpsk         (s3_qpsk),
    .s3_phase_index  (s3_phase[15:4]),
    .s3_slot_index   (s3_slot_index),
    .s3_scale        (s3_scale),
    .s3_blocked      (s3_blocked),
    .bist_running    (bist_running),
    .bist_clear      (bist_clear),
    .s4_valid        (s4_valid),
    .s4_data         (s4_data),
    .s4_frame        (s4_frame),
    .s4_slot         (s4_slot),
    .s4_symbol       (s4_symbol),
    .s4_prb          (s4_prb),
    .s4_sc           (s4_sc),
    .s4_puncture     (s4_puncture),
    .s4_acc_valid    (s4_acc_valid),
    .s4_acc_resource (s4_acc_resource),
    .s4_qpsk         (s4_qpsk),
    .s4_phase_index  (s4_phase_index),
    .s4_slot_index   (s4_slot_index),
    .s4_scale        (s4_scale),
    .ev_overlap      (ev_overlap),
    .ev_map_reserved (ev_map_reserved),
    .ev_overrun      (ev_overrun)
  );

  prs_passthrough u_passthrough (
    .clk         (clk),
    .reset       (reset),
    .s4_valid    (s4_valid),
    .s4_data     (s4_data),
    .s4_frame    (s4_frame),
    .s4_slot     (s4_slot),
    .s4_symbol   (s4_symbol),
    .s4_prb      (s4_prb),
    .s4_sc       (s4_sc),
    .s4_puncture (s4_puncture),
    .pt_valid    (pt_valid),
    .pt_data     (pt_data),
    .pt_frame    (pt_frame),
    .pt_slot     (pt_slot),
    .pt_symbol   (pt_symbol),
    .pt_prb      (pt_prb),
    .pt_sc       (pt_sc),
    .pt_puncture (pt_puncture)
  );

  prs_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk             (clk),
    .reset           (reset),
    .test_se         (test_se),
    .s4_acc_valid    (s4_acc_valid),
    .s4_data         (s4_data),
    .s4_acc_resource (s4_acc_resource),
    .s4_qpsk         (s4_qpsk),
    .s4_phase_index  (s4_phase_index),
    .s4_slot_index   (s4_slot_index),
    .s4_scale        (s4_scale),
    .acc_valid       (acc_valid),
    .acc_value       (acc_value),
    .acc_slot_index  (acc_slot_index),
    .acc_resource    (acc_resource),
    .lane_sat_valid  (lane_sat_valid)
  );

endmodule
