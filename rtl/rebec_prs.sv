// Rebec-PRS: PRS processing-window engine, inline between the FFT and the
// demodulator. Every beat passes east in eight cycles; PRS REs are descrambled,
// rotated and accumulated in the SRAM buffer, and completed resources drain east.
module rebec_prs #(
  parameter int LANES = 2
) (
  // Clocks and core reset
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,

  // FFT input
  input  logic         fft_valid,
  input  logic [127:0] fft_data,
  input  logic [9:0]   fft_frame,
  input  logic [7:0]   fft_slot,
  input  logic [3:0]   fft_symbol,
  input  logic [11:0]  fft_prb,
  input  logic [3:0]   fft_sc,

  // Pass-through
  output logic         pt_valid,
  output logic [127:0] pt_data,
  output logic [9:0]   pt_frame,
  output logic [7:0]   pt_slot,
  output logic [3:0]   pt_symbol,
  output logic [11:0]  pt_prb,
  output logic [3:0]   pt_sc,
  output logic         pt_puncture,

  // Estimate drain
  output logic         est_valid,
  output logic [127:0] est_data,
  output logic [5:0]   est_resource,
  output logic [1:0]   est_antenna,
  output logic [9:0]   est_word,
  output logic         est_last,

  // AHB-Lite slave
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [12:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // Test
  input  logic         test_mode,
  input  logic         test_se,
  input  logic [16:0]  test_si,
  output logic [16:0]  test_so,
  input  logic         test_bist_en,
  output logic         test_bist_done,
  output logic         test_bist_fail
);

  import prs_pkg::*;

  logic core_reset;

  // Input beat at S1
  logic         s1_valid;
  logic [9:0]   s1_frame;
  logic [7:0]   s1_slot;
  logic [3:0]   s1_symbol;
  logic [11:0]  s1_prb;
  logic [3:0]   s1_sc;

  // Winning context at S3
  logic         s3_match;
  logic         s3_overlap;
  logic [5:0]   s3_resource;
  logic [1:0]   s3_qpsk;
  logic [15:0]  s3_phase;
  logic [11:0]  s3_slot_index;
  logic [2:0]   s3_scale;
  logic         s3_blocked;

  // Accumulate decision at S4
  logic         s4_acc_valid;
  logic [5:0]   s4_acc_resource;

  // Lane outputs, one per antenna
  logic [3:0]        acc_valid;
  logic [3:0][31:0]  acc_value;
  logic [3:0][11:0]  acc_slot_index;
  logic [3:0][5:0]   acc_resource;
  logic [3:0]        lane_sat_valid;

  // Tables
  logic         desc_rd_en;
  logic [6:0]   desc_rd_addr;
  logic [63:0]  desc_rdata;
  logic [1:0]   map_rd_en;
  logic [6:0]   map_rd_addr;
  logic [1:0][63:0] map_rdata;
  logic [1:0]   map_wr_commit;
  logic [6:0]   map_wr_addr;

  // Configuration and banks
  logic [1:0]   cfg_mu;
  logic [11:0]  cfg_bwp_start;
  logic [1:0]   bank_armed;
  logic [1:0][17:0] bank_tag;
  logic [1:0][63:0] bank_mask;
  logic         prep_restart;
  logic [63:0]  done_clear;

  // Resource state
  logic [63:0]  done;
  logic [63:0]  pending;
  logic         seq_active;

  // Drain
  logic         drain_req_valid;
  logic [5:0]   drain_req_resource;
  logic [11:0]  drain_req_first_slot;
  logic [9:0]   drain_req_words;
  logic         drain_take;
  logic         drain_done_valid;
  logic [5:0]   drain_done_resource;
  logic         clear_start;
  logic [7:0]   clear_first;
  logic [7:0]   clear_last;
  logic         buffer_busy;
  logic         drain_busy;
  logic         clear_busy;

  // Events
  logic         ev_overlap;
  logic         ev_map_reserved;
  logic         ev_overrun;
  logic         ev_miss;
  logic         ev_context_limit;
  logic         ev_refused;
  logic [5:0]   refused_index;
  logic [15:0]       acc_sat_valid;
  logic [15:0][5:0]  acc_sat_resource;

  // Self-test
  bist_bus_t    bist_bus;
  logic         bist_running;
  logic         bist_clear;
  logic [15:0]       buffer_bist_fail;
  logic [15:0][7:0]  buffer_bist_addr;
  logic [15:0][2:0]  buffer_bist_element;

  // Scan chains are stitched in the layout
  assign test_so = '0;

  prs_core_reset u_core_reset (
    .clk        (core_clk),
    .rst_n_pin  (core_rst_n),
    .test_mode  (test_mode),
    .core_reset (core_reset)
  );

  prs_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk              (core_clk),
    .reset            (core_reset),
    .test_se          (test_se),
    .fft_valid        (fft_valid),
    .fft_data         (fft_data),
    .fft_frame        (fft_frame),
    .fft_slot         (fft_slot),
    .fft_symbol       (fft_symbol),
    .fft_prb          (fft_prb),
    .fft_sc           (fft_sc),
    .s1_valid         (s1_valid),
    .s1_frame         (s1_frame),
    .s1_slot          (s1_slot),
    .s1_symbol        (s1_symbol),
    .s1_prb           (s1_prb),
    .s1_sc            (s1_sc),
    .s3_match         (s3_match),
    .s3_overlap       (s3_overlap),
    .s3_resource      (s3_resource),
    .s3_qpsk          (s3_qpsk),
    .s3_phase         (s3_phase),
    .s3_slot_index    (s3_slot_index),
    .s3_scale         (s3_scale),
    .s3_blocked       (s3_blocked),
    .cfg_bwp_start    (cfg_bwp_start),
    .bank_armed       (bank_armed),
    .bank_tag         (bank_tag),
    .map_rd_en        (map_rd_en),
    .map_rd_addr      (map_rd_addr),
    .map_rdata        (map_rdata),
    .map_wr_commit    (map_wr_commit),
    .map_wr_addr      (map_wr_addr),
    .bist_running     (bist_running),
    .bist_clear       (bist_clear),
    .s4_acc_valid     (s4_acc_valid),
    .s4_acc_resource  (s4_acc_resource),
    .acc_valid        (acc_valid),
    .acc_value        (acc_value),
    .acc_slot_index   (acc_slot_index),
    .acc_resource     (acc_resource),
    .lane_sat_valid   (lane_sat_valid),
    .ev_overlap       (ev_overlap),
    .ev_map_reserved  (ev_map_reserved),
    .ev_overrun       (ev_overrun),
    .pt_valid         (pt_valid),
    .pt_data          (pt_data),
    .pt_frame         (pt_frame),
    .pt_slot          (pt_slot),
    .pt_symbol        (pt_symbol),
    .pt_prb           (pt_prb),
    .pt_sc            (pt_sc),
    .pt_puncture      (pt_puncture)
  );

  prs_sequencer u_sequencer (
    .clk                  (core_clk),
    .reset                (core_reset),
    .test_se              (test_se),
    .s1_valid             (s1_valid),
    .s1_frame             (s1_frame),
    .s1_slot              (s1_slot),
    .s1_symbol            (s1_symbol),
    .s1_prb               (s1_prb),
    .s1_sc                (s1_sc),
    .cfg_mu               (cfg_mu),
    .bank_armed           (bank_armed),
    .bank_tag             (bank_tag),
    .bank_mask            (bank_mask),
    .prep_restart         (prep_restart),
    .done_clear           (done_clear),
    .desc_rd_en           (desc_rd_en),
    .desc_rd_addr         (desc_rd_addr),
    .desc_rdata           (desc_rdata),
    .s3_match             (s3_match),
    .s3_overlap           (s3_overlap),
    .s3_resource          (s3_resource),
    .s3_qpsk              (s3_qpsk),
    .s3_phase             (s3_phase),
    .s3_slot_index        (s3_slot_index),
    .s3_scale             (s3_scale),
    .s3_blocked           (s3_blocked),
    .s4_acc_valid         (s4_acc_valid),
    .s4_acc_resource      (s4_acc_resource),
    .done                 (done),
    .pending              (pending),
    .seq_active           (seq_active),
    .drain_req_valid      (drain_req_valid),
    .drain_req_resource   (drain_req_resource),
    .drain_req_first_slot (drain_req_first_slot),
    .drain_req_words      (drain_req_words),
    .drain_take           (drain_take),
    .drain_done_valid     (drain_done_valid),
    .drain_done_resource  (drain_done_resource),
    .ev_miss              (ev_miss),
    .ev_context_limit     (ev_context_limit),
    .ev_refused           (ev_refused),
    .refused_index        (refused_index),
    .bist_running         (bist_running),
    .bist_clear           (bist_clear)
  );

  prs_buffer u_buffer (
    .clk                  (core_clk),
    .reset                (core_reset),
    .test_se              (test_se),
    .acc_valid            (acc_valid),
    .acc_value            (acc_value),
    .acc_slot_index       (acc_slot_index),
    .acc_resource         (acc_resource),
    .drain_req_valid      (drain_req_valid),
    .drain_req_resource   (drain_req_resource),
    .drain_req_first_slot (drain_req_first_slot),
    .drain_req_words      (drain_req_words),
    .drain_take           (drain_take),
    .drain_done_valid     (drain_done_valid),
    .drain_done_resource  (drain_done_resource),
    .clear_start          (clear_start),
    .clear_first          (clear_first),
    .clear_last           (clear_last),
    .buffer_busy          (buffer_busy),
    .drain_busy           (drain_busy),
    .clear_busy           (clear_busy),
    .acc_sat_valid        (acc_sat_valid),
    .acc_sat_resource     (acc_sat_resource),
    .bist_bus             (bist_bus),
    .bist_fail            (buffer_bist_fail),
    .bist_fail_addr       (buffer_bist_addr),
    .bist_fail_element    (buffer_bist_element),
    .est_valid            (est_valid),
    .est_data             (est_data),
    .est_resource         (est_resource),
    .est_antenna          (est_antenna),
    .est_word             (est_word),
    .est_last             (est_last)
  );

  prs_control u_control (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .fab_clk              (fab_clk),
    .ahb_hresetn          (ahb_hresetn),
    .test_se              (test_se),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .irq                  (irq),
    .s1_valid             (s1_valid),
    .s1_frame             (s1_frame),
    .s1_slot              (s1_slot),
    .cfg_mu               (cfg_mu),
    .cfg_bwp_start        (cfg_bwp_start),
    .bank_armed           (bank_armed),
    .bank_tag             (bank_tag),
    .bank_mask            (bank_mask),
    .prep_restart         (prep_restart),
    .done_clear           (done_clear),
    .done                 (done),
    .pending              (pending),
    .seq_active           (seq_active),
    .desc_rd_en           (desc_rd_en),
    .desc_rd_addr         (desc_rd_addr),
    .desc_rdata           (desc_rdata),
    .map_rd_en            (map_rd_en),
    .map_rd_addr          (map_rd_addr),
    .map_rdata            (map_rdata),
    .map_wr_commit        (map_wr_commit),
    .map_wr_addr          (map_wr_addr),
    .clear_start          (clear_start),
    .clear_first          (clear_first),
    .clear_last           (clear_last),
    .buffer_busy          (buffer_busy),
    .drain_busy           (drain_busy),
    .clear_busy           (clear_busy),
    .ev_overlap           (ev_overlap),
    .ev_map_reserved      (ev_map_reserved),
    .ev_overrun           (ev_overrun),
    .ev_miss              (ev_miss),
    .ev_context_limit     (ev_context_limit),
    .ev_refused           (ev_refused),
    .refused_index        (refused_index),
    .lane_sat_valid       (lane_sat_valid),
    .lane_sat_resource    (acc_resource),
    .acc_sat_valid        (acc_sat_valid),
    .acc_sat_resource     (acc_sat_resource),
    .bist_bus             (bist_bus),
    .bist_running         (bist_running),
    .bist_clear           (bist_clear),
    .buffer_bist_fail     (buffer_bist_fail),
    .buffer_bist_addr     (buffer_bist_addr),
    .buffer_bist_element  (buffer_bist_element),
    .test_bist_en         (test_bist_en),
    .test_bist_done       (test_bist_done),
    .test_bist_fail       (test_bist_fail),
    .lanes_id             (8'(LANES))
  );

endmodule
