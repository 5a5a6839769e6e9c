// March C+ controller for all 19 macros. It drives one operation per cycle onto
// the self-test bus, 14 for each of the 256 addresses over the six elements.
// After the last read has reached every comparator it latches their results,
// clears the engine state through bist_clear and reports on test_bist_done
// and test_bist_fail.
module prs_bist_ctrl (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_se,

  // Start requests
  input  logic                     test_bist_en,
  input  logic                     command_start,

  // Bus and engine control
  output prs_pkg::bist_bus_t       bist_bus,
  output logic                     bist_running,
  output logic                     bist_clear,

  // Comparator results, macro m at index m
  input  logic [18:0]              macro_fail,
  input  logic [18:0][7:0]         macro_fail_addr,
  input  logic [18:0][2:0]         macro_fail_element,

  // Latched results
  output logic [18:0]              result_fail,
  output logic [18:0][7:0]         result_addr,
  output logic [18:0][2:0]         result_element,
  output logic                     any_fail,
  output logic                     test_bist_done,
  output logic                     test_bist_fail
);

  import prs_pkg::*;

  // Cycles from the last operation leaving this bus to a settled fail flag,
  // with room for the extra channel register of the buffer.
  localparam int DRAIN_CYCLES = 10;

  logic        start_synced;
  logic        start_synced_q;
  logic        start;
  logic        running_q;
  logic        sweeping_q;
  logic [3:0]  drain_count_q;
  logic [2:0]  element_q;
  logic [1:0]  step_q;
  logic [7:0]  addr_q;
  logic        last_step;
  logic        down;
  logic        last_addr;
  logic        last_op;
  logic        op_we;
  logic        op_data;
  logic        finish;
  logic        clear_next;
  logic        clear_q;
  logic        result_clk;
  logic [18:0] result_fail_q;
  logic [18:0][7:0] result_addr_q;
  logic [18:0][2:0] result_element_q;
  logic        any_fail_q;
  logic        done_q;
  bist_bus_t   bus_q;

  // Tester start
  // The rising edge is found after the synchroniser. The edge register is
  // not reset, so a pin held high through a core reset starts nothing.
  sync_cell u_start_sync (
    .clk (clk),
    .d   (test_bist_en),
    .q   (start_synced)
  );

  always_ff @(posedge clk) begin
    start_synced_q <= start_synced;
  end

  assign start = !running_q & ((start_synced & !start_synced_q) | command_start);

  // Operation of the current step
  // Elements 1 and 3 run r0, w1, r1 and elements 2 and 4 run r1, w0, r0.
  always_comb begin
    op_we = 1'b0;
    op_data = 1'b0;
    last_step = 1'b1;
    case (element_q)
      3'd0: begin
        op_we = 1'b1;
      end
      3'd1, 3'd3: begin
        op_we = (step_q == 2'd1);
        op_data = (step_q != 2'd0);
        last_step = (step_q == 2'd2);
      end
      3'd2, 3'd4: begin
        op_we = (step_q == 2'd1);
        op_data = (step_q == 2'd0);
        last_step = (step_q == 2'd2);
      end
      default: begin
      end
    endcase
  end

  assign down = (element_q >= 3'd3);
  assign last_addr = down ? (addr_q == 8'd0) : (addr_q == 8'd255);
  assign last_op = last_step & last_addr & (element_q == 3'd5);

  // Sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b0;
      sweeping_q <= 1'b0;
      drain_count_q <= '0;
      element_q <= '0;
      step_q <= '0;
      addr_q <= '0;
    end else if (start) begin
      running_q <= 1'b1;
      sweeping_q <= 1'b1;
      drain_count_q <= 4'(DRAIN_CYCLES);
      element_q <= '0;
      step_q <= '0;
      addr_q <= '0;
    end else if (sweeping_q) begin
      if (last_op) begin
        sweeping_q <= 1'b0;
      end else if (!last_step) begin
        step_q <= step_q + 2'd1;
      end else if (!last_addr) begin
        step_q <= '0;
        addr_q <= down ? addr_q - 8'd1 : addr_q + 8'd1;
      end else begin
        step_q <= '0;
        element_q <= element_q + 3'd1;
        addr_q <= (element_q >= 3'd2) ? 8'd255 : 8'd0;
      end
    end else if (running_q) begin
      if (drain_count_q == 4'd0) begin
        running_q <= 1'b0;
      end else begin
        drain_count_q <= drain_count_q - 4'd1;
      end
    end
  end

  assign finish = running_q & !sweeping_q & (drain_count_q == 4'd0);

  // The clear pulse is the last cycle of bist_running.
  assign clear_next = running_q & !sweeping_q & (drain_count_q == 4'd1);

  // Bus register
  // Active drops right after the last operation, well before bist_running,
  // so the channel registers have released the macros when the engine resumes.
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_q.active <= 1'b0;
      bus_q.ce <= 1'b0;
    end else begin
      bus_q.active <= sweeping_q;
      bus_q.ce <= sweeping_q;
    end
  end

  always_ff @(posedge clk) begin
    bus_q.we <= op_we;
    bus_q.data <= op_data;
    bus_q.addr <= addr_q;
    bus_q.element <= element_q;
  end

  // End of test
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      clear_q <= clear_next;
      if (start) begin
        done_q <= 1'b0;
      end else if (finish) begin
        done_q <= 1'b1;
      end
    end
  end

  // Results
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish | reset),
    .test_enable (test_se),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      result_fail_q <= '0;
      result_addr_q <= '0;
      result_element_q <= '0;
      any_fail_q <= 1'b0;
    end else begin
      result_fail_q <= macro_fail;
      result_addr_q <= macro_fail_addr;
      result_element_q <= macro_fail_element;
      any_fail_q <= |macro_fail;
    end
  end

  assign bist_bus = bus_q;
  assign bist_running = running_q;
  assign bist_clear = clear_q;
  assign result_fail = result_fail_q;
  assign result_addr = result_addr_q;
  assign result_element = result_element_q;
  assign any_fail = any_fail_q;
  assign test_bist_done = done_q;
  assign test_bist_fail = done_q & any_fail_q;

endmodule
