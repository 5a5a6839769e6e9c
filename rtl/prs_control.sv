// Control group. The AHB slave runs on fab_clk, and the register file, the
// ports of the descriptor table and the two map banks and the self-test
// controller run on core_clk. The two halves meet only through the request,
// acknowledge and interrupt synchronisers.
module prs_control (
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                fab_clk,
  input  logic                ahb_hresetn,
  input  logic                test_se,

  // AHB-Lite slave and interrupt
  input  logic                ahb_hsel,
  input  logic [12:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [31:0]         ahb_hrdata,
  output logic                irq,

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

  // Resource state
  input  logic [63:0]         done,
  input  logic [63:0]         pending,
  input  logic                seq_active,

  // Tables
  input  logic                desc_rd_en,
  input  logic [6:0]          desc_rd_addr,
  output logic [63:0]         desc_rdata,
  input  logic [1:0]          map_rd_en,
  input  logic [6:0]          map_rd_addr,
  output logic [1:0][63:0]    map_rdata,
  output logic [1:0]          map_wr_commit,
  output logic [6:0]          map_wr_addr,

  // Buffer
  output logic                clear_start,
  output logic [7:0]          clear_first,
  output logic [7:0]          clear_last,
  input  logic                buffer_busy,
  input  logic                drain_busy,
  input  logic                clear_busy,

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

  // Self-test
  output prs_pkg::bist_bus_t  bist_bus,
  output logic                bist_running,
  output logic                bist_clear,
  input  logic [15:0]         buffer_bist_fail,
  input  logic [15:0][7:0]    buffer_bist_addr,
  input  logic [15:0][2:0]    buffer_bist_element,
  input  logic                test_bist_en,
  output logic                test_bist_done,
  output logic                test_bist_fail,

  input  logic [7:0]          lanes_id
);

  import prs_pkg::*;

  // Crossing
  logic        cross_req;
  logic [10:0] cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        core_irq;

  // Table ports
  logic [2:0]        table_start;
  logic              table_we;
  logic [6:0]        table_addr;
  logic [63:0]       table_wdata;
  logic [2:0]        table_done;
  logic [2:0][63:0]  table_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]        table_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]        table_bist_fail;
  logic [2:0][7:0]   table_bist_addr;
  logic [2:0][2:0]   table_bist_element;

  // Self-test results
  bist_bus_t         bus;
  logic              bist_start;
  logic [18:0]       result_fail;
  logic [18:0][7:0]  result_addr;
  logic [18:0][2:0]  result_element;
  logic              any_fail;

  prs_ahb_slave u_ahb_slave (
    .fab_clk     (fab_clk),
    .hresetn     (ahb_hresetn),
    .test_se     (test_se),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .hrdata      (ahb_hrdata),
    .cross_req   (cross_req),
    .cross_addr  (cross_addr),
    .cross_write (cross_write),
    .cross_wdata (cross_wdata),
    .core_ack    (core_ack),
    .core_error  (core_error),
    .core_rdata  (core_rdata),
    .core_irq    (core_irq),
    .irq         (irq)
  );

  prs_regfile u_regfile (
    .clk                 (core_clk),
    .reset               (core_reset),
    .test_se             (test_se),
    .cross_req           (cross_req),
    .cross_addr          (cross_addr),
    .cross_write         (cross_write),
    .cross_wdata         (cross_wdata),
    .core_ack            (core_ack),
    .core_error          (core_error),
    .core_rdata          (core_rdata),
    .core_irq            (core_irq),
    .s1_valid            (s1_valid),
    .s1_frame            (s1_frame),
    .s1_slot             (s1_slot),
    .cfg_mu              (cfg_mu),
    .cfg_bwp_start       (cfg_bwp_start),
    .bank_armed          (bank_armed),
    .bank_tag            (bank_tag),
    .bank_mask           (bank_mask),
    .prep_restart        (prep_restart),
    .done_clear          (done_clear),
    .done                (done),
    .pending             (pending),
    .seq_active          (seq_active),
    .buffer_busy         (buffer_busy),
    .drain_busy          (drain_busy),
    .clear_busy          (clear_busy),
    .clear_start         (clear_start),
    .clear_first         (clear_first),
    .clear_last          (clear_last),
    .ev_overlap          (ev_overlap),
    .ev_map_reserved     (ev_map_reserved),
    .ev_overrun          (ev_overrun),
    .ev_miss             (ev_miss),
    .ev_context_limit    (ev_context_limit),
    .ev_refused          (ev_refused),
    .refused_index       (refused_index),
    .lane_sat_valid      (lane_sat_valid),
    .lane_sat_resource   (lane_sat_resource),
    .acc_sat_valid       (acc_sat_valid),
    .acc_sat_resource    (acc_sat_resource),
    .table_start         (table_start),
    .table_we            (table_we),
    .table_addr          (table_addr),
    .table_wdata         (table_wdata),
    .table_done          (table_done),
    .table_rdata         (table_rdata),
    .bist_running        (bist_running),
    .bist_clear          (bist_clear),
    .bist_start          (bist_start),
    .bist_result_fail    (result_fail),
    .bist_result_addr    (result_addr),
    .bist_result_element (result_element),
    .bist_any_fail       (any_fail),
    .lanes_id            (lanes_id)
  );

  // Descriptor table, read by the sequencer
  prs_table_port u_desc_table (
    .clk               (core_clk),
    .reset             (core_reset),
    .test_se           (test_se),
    .pri_rd_en         (desc_rd_en),
    .pri_rd_addr       (desc_rd_addr),
    .pri_rdata         (desc_rdata),
    .sec_start         (table_start[0]),
    .sec_we            (table_we),
    .sec_addr          (table_addr),
    .sec_wdata         (table_wdata),
    .sec_write         (table_write[0]),
    .sec_done          (table_done[0]),
    .sec_rdata         (table_rdata[0]),
    .bist_bus          (bus),
    .bist_fail         (table_bist_fail[0]),
    .bist_fail_addr    (table_bist_addr[0]),
    .bist_fail_element (table_bist_element[0])
  );

  // Map banks, read by the classifier
  for (genvar bank = 0; bank < 2; bank++) begin : g_map_bank
    prs_table_port u_map_bank (
      .clk               (core_clk),
      .reset             (core_reset),
      .test_se           (test_se),
      .pri_rd_en         (map_rd_en[bank]),
      .pri_rd_addr       (map_rd_addr),
      .pri_rdata         (map_rdata[bank]),
      .sec_start         (table_start[bank + 1]),
      .sec_we            (table_we),
      .sec_addr          (table_addr),
      .sec_wdata         (table_wdata),
      .sec_write         (table_write[bank + 1]),
      .sec_done          (table_done[bank + 1]),
      .sec_rdata         (table_rdata[bank + 1]),
      .bist_bus          (bus),
      .bist_fail         (table_bist_fail[bank + 1]),
      .bist_fail_addr    (table_bist_addr[bank + 1]),
      .bist_fail_element (table_bist_element[bank + 1])
    );
  end

  // Map commits for the classifier
  assign map_wr_commit = table_write[2:1];
  assign map_wr_addr = table_addr;

  prs_bist_ctrl u_bist_ctrl (
    .clk                (core_clk),
    .reset              (core_reset),
    .test_se            (test_se),
    .test_bist_en       (test_bist_en),
    .command_start      (bist_start),
    .bist_bus           (bus),
    .bist_running       (bist_running),
    .bist_clear         (bist_clear),
    .macro_fail         ({table_bist_fail, buffer_bist_fail}),
    .macro_fail_addr    ({table_bist_addr, buffer_bist_addr}),
    .macro_fail_element ({table_bist_element, buffer_bist_element}),
    .result_fail        (result_fail),
    .result_addr        (result_addr),
    .result_element     (result_element),
    .any_fail           (any_fail),
    .test_bist_done     (test_bist_done),
    .test_bist_fail     (test_bist_fail)
  );

  assign bist_bus = bus;

endmodule
