// Register map, record codes and arithmetic of the bench
package prs_tb_pkg;

  // Registers
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_CONFIG = 13'h004;
  localparam logic [12:0] REG_COMMAND = 13'h008;
  localparam logic [12:0] REG_CLEAR_RANGE = 13'h00C;
  localparam logic [12:0] REG_STATUS = 13'h010;
  localparam logic [12:0] REG_IRQ_ENABLE = 13'h014;
  localparam logic [12:0] REG_REFUSED_INDEX = 13'h018;
  localparam logic [12:0] REG_OVERRUN_COUNT = 13'h01C;
  localparam logic [12:0] REG_DONE_LO = 13'h020;
  localparam logic [12:0] REG_DONE_HI = 13'h024;
  localparam logic [12:0] REG_SAT_LO = 13'h028;
  localparam logic [12:0] REG_SAT_HI = 13'h02C;
  localparam logic [12:0] REG_PENDING_LO = 13'h030;
  localparam logic [12:0] REG_PENDING_HI = 13'h034;
  localparam logic [12:0] REG_BANK0_SLOT = 13'h040;
  localparam logic [12:0] REG_BIST_MACRO = 13'h080;
  localparam logic [12:0] TABLE_DESC = 13'h400;
  localparam logic [12:0] TABLE_MAP0 = 13'h800;
  localparam logic [12:0] TABLE_MAP1 = 13'hC00;

  // Bank j registers: SLOT, MASK_LO, MASK_HI, ARM
  function automatic logic [12:0] bank_reg(int bank, int index);
    return 13'h040 + 13'(16 * bank + 4 * index);
  endfunction

  // STATUS bits
  localparam int ST_OVERLAP = 0;
  localparam int ST_MAP_RESERVED = 1;
  localparam int ST_MISS = 2;
  localparam int ST_OVERRUN = 3;
  localparam int ST_CONTEXT_LIMIT = 4;
  localparam int ST_REFUSED = 5;
  localparam int ST_SATURATED = 6;
  localparam int ST_BIST_REFUSED = 7;
  localparam int ST_ARM_REFUSED = 8;
  localparam int ST_BIST_DONE = 9;
  localparam int ST_BIST_RUNNING = 16;
  localparam int ST_BIST_FAIL = 17;
  localparam int ST_DRAIN_BUSY = 18;
  localparam int ST_CLEAR_BUSY = 19;
  localparam int ST_ACTIVE = 20;
  localparam int ST_BANK0_ARMED = 21;
  localparam int ST_BANK1_ARMED = 22;

  localparam int MACROS = 19;

  // Vector records
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_BEATS = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_EXPECT_DRAIN = 8'h05;
  localparam logic [7:0] OP_EXPECT_PUNCTURE = 8'h06;
  localparam logic [7:0] OP_WAIT_DRAINED = 8'h07;
  localparam logic [7:0] OP_END = 8'h08;
  localparam logic [7:0] OP_BACKGROUND = 8'h10;
  localparam logic [7:0] OP_BG_WAIT = 8'h11;
  localparam logic [7:0] OP_POLL_DONE = 8'h12;
  localparam logic [7:0] OP_BIST_PIN = 8'h13;
  localparam logic [7:0] OP_BIST_PINS = 8'h14;
  localparam logic [7:0] OP_CORE_RESET = 8'h15;
  localparam logic [7:0] OP_AHB_RESET = 8'h16;

  localparam logic [31:0] FNV_BASIS = 32'd2166136261;
  localparam logic [31:0] FNV_PRIME = 32'd16777619;

  function automatic logic [31:0] fnv_step(logic [31:0] hash, logic [31:0] value);
    return (hash ^ value) * FNV_PRIME;
  endfunction

  function automatic logic [31:0] xorshift32(logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // Descriptor word 0
  function automatic logic [63:0] desc_word0(int p_start, int n, int comb_code, int k_offset,
                                             logic [13:0] symbols, int n_id, int repetitions,
                                             int scale);
    logic [63:0] word;
    word = '0;
    word[11:0] = 12'(p_start);
    word[20:12] = 9'(n);
    word[22:21] = 2'(comb_code);
    word[26:23] = 4'(k_offset);
    word[40:27] = symbols;
    word[52:41] = 12'(n_id);
    word[57:53] = 5'(repetitions);
    word[60:58] = 3'(scale);
    return word;
  endfunction

  // Descriptor word 1
  function automatic logic [63:0] desc_word1(int base_block, int phase0, int step_sc,
                                             int step_sym);
    logic [63:0] word;
    word = '0;
    word[7:0] = 8'(base_block);
    word[23:8] = 16'(phase0);
    word[39:24] = 16'(step_sc);
    word[55:40] = 16'(step_sym);
    return word;
  endfunction

  function automatic int comb_size(logic [1:0] code);
    case (code)
      2'd0: return 2;
      2'd1: return 4;
      2'd2: return 6;
      default: return 12;
    endcase
  endfunction

  // Comb staggering k' of TS 38.211, table 7.4.1.7.3-1, by symbol distance
  function automatic int comb_stagger(int comb, int distance);
    int pattern_4[4] = '{0, 2, 1, 3};
    int pattern_6[6] = '{0, 3, 1, 4, 2, 5};
    int pattern_12[12] = '{0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11};
    int index;
    index = distance % 12;
    case (comb)
      2: return index % 2;
      4: return pattern_4[index % 4];
      6: return pattern_6[index % 6];
      default: return pattern_12[index];
    endcase
  endfunction

endpackage
