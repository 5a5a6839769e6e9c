// Per-descriptor state: repetitions still to count, the accumulated flag,
// the reference symbol, PENDING and DONE, and the drain queue. A repetition
// is counted when the context of the resource's last symbol retires with the
// flag set. The count runs down from REPETITIONS, loaded when the reference
// symbol is set, and a count at zero completes the resource. The drain
// request reads the descriptor again for its geometry.
module prs_resource_state (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_se,
  input  logic        bist_running,
  input  logic        bist_clear,

  // Retire events and accumulate decisions, both at S4
  input  logic [63:0] retire_resources,
  input  logic        retire_with_s4,
  input  logic        s4_acc_valid,
  input  logic [5:0]  s4_acc_resource,

  // Reference symbol
  input  logic [5:0]  reference_index,
  output logic [20:0] reference_symbol,
  output logic [63:0] reference_valid,
  input  logic        reference_load,
  input  logic [5:0]  reference_load_index,
  input  logic [20:0] reference_load_symbol,
  input  logic [4:0]  reference_load_repetitions,

  input  logic [63:0] done_clear,
  output logic [63:0] complete,
  output logic [63:0] final_repetition,
  output logic [63:0] pending,
  output logic [63:0] done,

  // Descriptor port, below preparation
  output logic        read_en,
  output logic [6:0]  read_addr,
  input  logic        read_grant,
  input  logic [1:0]  read_p_start,
  input  logic [8:0]  read_n,
  input  logic [7:0]  read_base_block,

  // Drain
  output logic        drain_req_valid,
  output logic [5:0]  drain_req_resource,
  output logic [11:0] drain_req_first_slot,
  output logic [9:0]  drain_req_words,
  input  logic        drain_take,
  input  logic        drain_done_valid,
  input  logic [5:0]  drain_done_resource
);

  import prs_pkg::*;

  logic [4:0]  remaining [DESCRIPTORS];
  logic [20:0] reference [DESCRIPTORS];
  logic [63:0] accumulated;
  logic [63:0] taken;
  logic [63:0] s4_hit;
  logic [63:0] counted;
  logic [63:0] cleared;
  logic [63:0] load;
  logic [63:0] finished;

  assign s4_hit = s4_acc_valid ? 64'd1 << s4_acc_resource : '0;
  // A complete or done resource keeps its contexts but counts nothing
  assign counted = retire_resources & ~complete & (accumulated | (retire_with_s4 ? s4_hit : '0));
  assign cleared = done_clear & done;
  assign load = reference_load ? 64'd1 << reference_load_index : '0;
  assign finished = drain_done_valid ? 64'd1 << drain_done_resource : '0;

  // Repetition count
  // The complete and final-repetition vectors are registers of their own, as
  // they feed the S3 blocked decision.
  logic [63:0] pending_next;
  logic [63:0] done_next;

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (counted[d] && remaining[d] == 5'd0) begin
        pending_next[d] = 1'b1;
      end else if (finished[d]) begin
        pending_next[d] = 1'b0;
      end else begin
        pending_next[d] = pending[d];
      end

      if (finished[d]) begin
        done_next[d] = 1'b1;
      end else if (cleared[d]) begin
        done_next[d] = 1'b0;
      end else begin
        done_next[d] = done[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || bist_clear) begin
      accumulated <= '0;
      pending <= '0;
      done <= '0;
      complete <= '0;
      reference_valid <= '0;
    end else begin
      pending <= pending_next;
      done <= done_next;
      complete <= pending_next | done_next;
      for (int d = 0; d < DESCRIPTORS; d++) begin
        if (cleared[d]) begin
          accumulated[d] <= 1'b0;
        end else if (retire_resources[d]) begin
          accumulated[d] <= s4_hit[d] && !retire_with_s4;
        end else if (s4_hit[d]) begin
          accumulated[d] <= 1'b1;
        end

        if (load[d]) begin
          reference_valid[d] <= 1'b1;
        end else if (cleared[d]) begin
          reference_valid[d] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (reset || bist_clear || cleared[d]) begin
        remaining[d] <= '0;
        final_repetition[d] <= 1'b1;
      end else if (load[d]) begin
        remaining[d] <= reference_load_repetitions;
        final_repetition[d] <= reference_load_repetitions == 5'd0;
      end else if (counted[d] && remaining[d] != 5'd0) begin
        remaining[d] <= remaining[d] - 5'd1;
        final_repetition[d] <= remaining[d] == 5'd1;
      end
    end
  end

  // Reference symbols, written once per repetition run
  for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_reference
    logic reference_clock;

    clock_gate u_reference_gate (
      .clk         (clk),
      .enable      (load[d]),
      .test_enable (test_se),
      .gclk        (reference_clock)
    );

    logic [20:0] symbol;

    always_ff @(posedge reference_clock) begin
      symbol <= reference_load_symbol;
    end

    assign reference[d] = symbol;
  end

  always_ff @(posedge clk) begin
    reference_symbol <= reference[reference_index];
  end

  // Drain queue
  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_READ0,
    DRAIN_READ1,
    DRAIN_WAIT,
    DRAIN_OFFER
  } drain_state_t;

  drain_state_t drain_state;
  logic [63:0]  waiting;
  logic [63:0]  waiting_first;
  logic [5:0]   waiting_index;
  logic [63:0]  below_q;
  logic         lower_waiting;
  logic [2:0]   pipe_valid;
  logic [2:0]   pipe_word;

  assign waiting = pending & ~taken;
  assign waiting_first = waiting & (~waiting + 64'd1);

  always_comb begin
    waiting_index = '0;
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (waiting_first[d]) begin
        waiting_index = waiting_index | 6'(d);
      end
    end
  end

  // A lower index that becomes pending while a request waits for the drain
  // withdraws the request, which then starts again from the lowest index.
  assign lower_waiting = |(waiting & below_q);

  assign read_en = drain_state == DRAIN_READ0 || drain_state == DRAIN_READ1;
  assign read_addr = {drain_req_resource, drain_state == DRAIN_READ1};

  always_ff @(posedge clk) begin
    if (reset || bist_running || bist_clear) begin
      drain_state <= DRAIN_IDLE;
      taken <= '0;
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], read_en && read_grant};
      if (finished != '0) begin
        taken <= taken & ~finished;
      end
      case (drain_state)
        DRAIN_IDLE: begin
          if (waiting != '0) begin
            drain_state <= DRAIN_READ0;
          end
        end
        DRAIN_READ0: begin
          if (read_grant) begin
            drain_state <= DRAIN_READ1;
          end
        end
        DRAIN_READ1: begin
          if (read_grant) begin
            drain_state <= DRAIN_WAIT;
          end
        end
        DRAIN_WAIT: begin
          if (pipe_valid[2] && pipe_word[2]) begin
            drain_state <= DRAIN_OFFER;
          end
        end
        default: begin
          if (drain_take) begin
            drain_state <= DRAIN_IDLE;
            taken[drain_req_resource] <= 1'b1;
          end else if (lower_waiting) begin
            drain_state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    pipe_word <= {pipe_word[1:0], drain_state == DRAIN_READ1};
    if (drain_state == DRAIN_IDLE) begin
      drain_req_resource <= waiting_index;
      below_q <= waiting_first - 64'd1;
    end
    if (pipe_valid[2]) begin
      if (pipe_word[2]) begin
        drain_req_first_slot[11:4] <= read_base_block;
      end else begin
        drain_req_first_slot[3:0] <= 4'({read_p_start, 2'b00} + {read_p_start, 3'b000});
        drain_req_words <= {1'b0, read_n} + {read_n, 1'b0};
      end
    end
  end

  assign drain_req_valid = (drain_state == DRAIN_OFFER) & ~lower_waiting;

endmodule
