package prs_pkg;

  // Sizes
  localparam int ANTENNAS = 4;
  localparam int BANKS = 4;
  localparam int CONTEXTS = 12;
  localparam int DESCRIPTORS = 64;
  localparam int MACROS = 19;

  // Descriptor word 0
  localparam int D0_P_START_LSB = 0;
  localparam int D0_N_LSB = 12;
  localparam int D0_COMB_LSB = 21;
  localparam int D0_K_OFFSET_LSB = 23;
  localparam int D0_SYMBOLS_LSB = 27;
  localparam int D0_N_ID_LSB = 41;
  localparam int D0_REPETITIONS_LSB = 53;
  localparam int D0_SCALE_LSB = 58;

  // Descriptor word 1
  localparam int D1_BASE_BLOCK_LSB = 0;
  localparam int D1_PHASE0_LSB = 8;
  localparam int D1_STEP_SC_LSB = 24;
  localparam int D1_STEP_SYM_LSB = 40;

  typedef struct packed {
    logic [11:0] p_start;
    logic [8:0] n;
    logic [1:0] comb;
    logic [3:0] k_offset;
    logic [13:0] symbols;
    logic [11:0] n_id;
    logic [4:0] repetitions;
    logic [2:0] scale;
  } desc_word0_t;

  typedef struct packed {
    logic [7:0] base_block;
    logic [15:0] phase0;
    logic [15:0] step_sc;
    logic [15:0] step_sym;
  } desc_word1_t;

  function automatic desc_word0_t unpack_word0(input logic [63:0] word);
    desc_word0_t fields;
    fields.p_start = word[D0_P_START_LSB +: 12];
    fields.n = word[D0_N_LSB +: 9];
    fields.comb = word[D0_COMB_LSB +: 2];
    fields.k_offset = word[D0_K_OFFSET_LSB +: 4];
    fields.symbols = word[D0_SYMBOLS_LSB +: 14];
    fields.n_id = word[D0_N_ID_LSB +: 12];
    fields.repetitions = word[D0_REPETITIONS_LSB +: 5];
    fields.scale = word[D0_SCALE_LSB +: 3];
    return fields;
  endfunction

  function automatic desc_word1_t unpack_word1(input logic [63:0] word);
    desc_word1_t fields;
    fields.base_block = word[D1_BASE_BLOCK_LSB +: 8];
    fields.phase0 = word[D1_PHASE0_LSB +: 16];
    fields.step_sc = word[D1_STEP_SC_LSB +: 16];
    fields.step_sym = word[D1_STEP_SYM_LSB +: 16];
    return fields;
  endfunction

  // Comb size from its code
  function automatic logic [3:0] comb_size(input logic [1:0] code);
    case (code)
      2'd0: return 4'd2;
      2'd1: return 4'd4;
      2'd2: return 4'd6;
      default: return 4'd12;
    endcase
  endfunction

  // Staggering offset k' of TS 38.211, section 7.4.1.7.3
  function automatic logic [3:0] comb_stagger(input logic [1:0] code, input logic [3:0] index);
    logic [3:0] row;
    row = (index >= 4'd12) ? index - 4'd12 : index;
    case (code)
      2'd0: return {3'd0, row[0]};
      2'd1: begin
        case (row[1:0])
          2'd0: return 4'd0;
          2'd1: return 4'd2;
          2'd2: return 4'd1;
          default: return 4'd3;
        endcase
      end
      2'd2: begin
        case (row)
          4'd0, 4'd6: return 4'd0;
          4'd1, 4'd7: return 4'd3;
          4'd2, 4'd8: return 4'd1;
          4'd3, 4'd9: return 4'd4;
          4'd4, 4'd10: return 4'd2;
          default: return 4'd5;
        endcase
      end
      default: begin
        case (row)
          4'd0: return 4'd0;
          4'd1: return 4'd6;
          4'd2: return 4'd3;
          4'd3: return 4'd9;
          4'd4: return 4'd1;
          4'd5: return 4'd7;
          4'd6: return 4'd4;
          4'd7: return 4'd10;
          4'd8: return 4'd2;
          4'd9: return 4'd8;
          4'd10: return 4'd5;
          default: return 4'd11;
        endcase
      end
    endcase
  endfunction

  // Self-test bus, as the controller drives it
  typedef struct packed {
    logic active;
    logic ce;
    logic we;
    logic data;
    logic [7:0] addr;
    logic [2:0] element;
  } bist_bus_t;

endpackage
