// AHB-Lite slave on fab_clk. Word transfers are handed to the core through a
// four-phase request and acknowledge, with hreadyout low until the answer has
// come back. After ahb_hresetn the slave waits four cycles, and then for the
// acknowledge to fall, before it raises a request, so a late answer to an
// access cut short by the reset is never taken for the next one.
module prs_ahb_slave (
  input  logic         fab_clk,
  input  logic         hresetn,
  input  logic         test_se,

  // AHB-Lite
  input  logic         hsel,
  input  logic [12:0]  haddr,
  // SEQ and NONSEQ are served alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Crossing to the core
  output logic         cross_req,
  output logic [10:0]  cross_addr,
  output logic         cross_write,
  output logic [31:0]  cross_wdata,
  input  logic         core_ack,
  input  logic         core_error,
  input  logic [31:0]  core_rdata,

  // Interrupt
  input  logic         core_irq,
  output logic         irq
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    HOLD,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state_q;
  logic        ack_synced;
  logic        irq_synced;
  logic        take;
  logic        bad_size;
  logic [2:0]  wait_count_q;
  logic        may_request;
  logic        addr_load;
  logic        addr_clk;
  logic        wdata_clk;
  logic        req_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        rdata_load;
  logic [31:0] hrdata_q;
  logic        irq_q;
  logic [10:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  sync_cell u_ack_sync (
    .clk (fab_clk),
    .d   (core_ack),
    .q   (ack_synced)
  );

  sync_cell u_irq_sync (
    .clk (fab_clk),
    .d   (core_irq),
    .q   (irq_synced)
  );

  // Address phase
  assign take = hsel & htrans[1] & hready & hreadyout_q;
  assign bad_size = (hsize != 3'd2) | (haddr[1:0] != 2'd0);

  // Hold-off after reset and between requests
  always_ff @(posedge fab_clk) begin
    if (!hresetn) begin
      wait_count_q <= 3'd4;
    end else if (wait_count_q != 3'd0) begin
      wait_count_q <= wait_count_q - 3'd1;
    end
  end

  assign may_request = (wait_count_q == 3'd0) & !ack_synced;

  // Transfer state
  always_ff @(posedge fab_clk) begin
    if (!hresetn) begin
      state_q <= IDLE;
      req_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE, ERROR_SECOND: begin
          hresp_q <= 1'b0;
          hreadyout_q <= 1'b1;
          state_q <= IDLE;
          if (take) begin
            hreadyout_q <= 1'b0;
            if (bad_size) begin
              hresp_q <= 1'b1;
              state_q <= ERROR_FIRST;
            end else if (hwrite) begin
              state_q <= WRITE_DATA;
            end else if (may_request) begin
              req_q <= 1'b1;
              state_q <= REQUEST;
            end else begin
              state_q <= HOLD;
            end
          end
        end

        WRITE_DATA, HOLD: begin
          if (may_request) begin
            req_q <= 1'b1;
            state_q <= REQUEST;
          end else begin
            state_q <= HOLD;
          end
        end

        REQUEST: begin
          if (ack_synced) begin
            req_q <= 1'b0;
            hresp_q <= core_error;
            hreadyout_q <= !core_error;
            if (core_error) begin
              state_q <= ERROR_FIRST;
            end else begin
              state_q <= IDLE;
            end
          end
        end

        ERROR_FIRST: begin
          hreadyout_q <= 1'b1;
          state_q <= ERROR_SECOND;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Crossing data
  // Address, direction and write data are never reset. They change only in
  // the address and data phases of a new transfer, which come after the
  // previous request has fallen, and the core copies them when it takes one.
  assign addr_load = hresetn & take & !bad_size & (state_q == IDLE || state_q == ERROR_SECOND);

  clock_gate u_addr_gate (
    .clk         (fab_clk),
    .enable      (addr_load),
    .test_enable (test_se),
    .gclk        (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_q <= haddr[12:2];
    write_q <= hwrite;
  end

  clock_gate u_wdata_gate (
    .clk         (fab_clk),
    .enable      (hresetn & (state_q == WRITE_DATA)),
    .test_enable (test_se),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= hwdata;
  end

  // Read data of the answer
  assign rdata_load = (state_q == REQUEST) & ack_synced & !core_error;

  always_ff @(posedge fab_clk) begin
    if (rdata_load) begin
      hrdata_q <= core_rdata;
    end
  end

  // Interrupt output register
  always_ff @(posedge fab_clk) begin
    if (!hresetn) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_synced;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;
  assign cross_req = req_q;
  assign cross_addr = addr_q;
  assign cross_write = write_q;
  assign cross_wdata = wdata_q;
  assign irq = irq_q;

endmodule
