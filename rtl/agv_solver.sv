module agv_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_model_h,
  input  logic [15:0]  norm_cx1,
  input  logic [15:0]  norm_cy1,
  input  logic [15:0]  norm_cx2,
  input  logic [15:0]  norm_cy2,
  input  logic [4:0]   norm_shift,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [63:0]  smp_data,
  input  logic         smp_last,
  output logic         sol_valid,
  input  logic         sol_ready,
  output logic         sol_degenerate,
  output logic [143:0] sol_bfp,
  output logic [287:0] sol_fp,
  input  logic         dn_start,
  input  logic [287:0] dn_coef,
  output logic         dn_done,
  output logic [287:0] dn_result,
  output logic         scr_ren,
  output logic [5:0]   scr_raddr,
  input  logic [63:0]  scr_rdata,
  output logic         scr_wen,
  output logic [5:0]   scr_waddr,
  output logic [63:0]  scr_wdata,
  output logic [63:0]  scr_wmask
);

  typedef enum logic [2:0] {
    A_REG,
    A_SEED,
    A_COORD,
    A_SCRATCH,
    A_PIVOT,
    A_MULTIPLIER,
    A_COEF
  } a_source_t;

  typedef enum logic [1:0] {
    B_REG,
    B_SEED,
    B_CONST,
    B_COORD
  } b_source_t;

  typedef enum logic [2:0] {
    C_REG,
    C_SEED,
    C_SCRATCH,
    C_COEF,
    C_CONST,
    C_ZERO_FLAG
  } c_source_t;

  typedef enum logic [1:0] {
    ACT_NONE,
    ACT_SEARCH,
    ACT_MULTIPLIER
  } action_t;

  typedef struct packed {
    logic        issue;
    logic        last;
    logic        dest_reg_en;
    logic [5:0]  dest_reg;
    logic        dest_out_en;
    logic [4:0]  dest_out;
    logic        dest_scr_en;
    logic [5:0]  dest_scr_addr;
    logic        dest_scr_high;
    a_source_t   a_source;
    logic        a_negate;
    logic        a_absolute;
    logic        a_flag_negate;
    logic [5:0]  ra;
    b_source_t   b_source;
    logic [5:0]  rb;
    c_source_t   c_source;
    logic [5:0]  rc;
    logic        seed_rsqrt;
    logic        seed_pivot;
    logic        seed_from_c;
    logic        read_en;
    logic [5:0]  read_addr;
    logic        read_high;
    logic        set_sign_flag;
    logic        set_zero_flag;
    logic        check_collinear;
    action_t     action;
    logic [2:0]  action_row;
  } step_t;

  typedef struct packed {
    logic        dest_reg_en;
    logic [4:0]  dest_reg;
    logic        dest_out_en;
    logic [4:0]  dest_out;
    logic        dest_scr_en;
    logic [5:0]  dest_scr_addr;
    logic        dest_scr_high;
    logic        set_sign_flag;
    logic        set_zero_flag;
    logic        check_collinear;
    logic [7:0]  check_exponent;
  } tag_t;

  typedef enum logic [4:0] {
    S_LOAD,
    S_DRAIN,
    S_SEARCH,
    S_DECIDE,
    S_RECIP,
    S_NORMALIZE,
    S_UPDATE,
    S_NEXT_COLUMN,
    S_OUT_WAIT,
    S_EXTRACT,
    S_GRAM,
    S_ROTATE,
    S_SELECT,
    S_PROJECT,
    S_BFP,
    S_POST,
    S_DEGENERATE,
    S_DN_FIRST,
    S_DN_SECOND,
    S_DN_DONE,
    S_COLLINEAR,
    S_SCREEN
  } state_t;

  // constants of operand b and c
  localparam logic [5:0] K_ZERO = 6'd0;
  localparam logic [5:0] K_ONE = 6'd1;
  localparam logic [5:0] K_HALF = 6'd2;
  localparam logic [5:0] K_THREE_EIGHTHS = 6'd3;
  localparam logic [5:0] K_SCALE_DOWN = 6'd4;
  localparam logic [5:0] K_SCALE_UP = 6'd5;
  localparam logic [5:0] K_MINUS_ONE = 6'd3;

  // registers named relative to the rotation pair and the projection column
  localparam logic [5:0] GPP = 6'h20;
  localparam logic [5:0] GQQ = 6'h21;
  localparam logic [5:0] GPQ = 6'h22;
  localparam logic [5:0] GKP = 6'h23;
  localparam logic [5:0] GKQ = 6'h24;
  localparam logic [5:0] VP0 = 6'h25;
  localparam logic [5:0] VQ0 = 6'h26;
  localparam logic [5:0] VP1 = 6'h27;
  localparam logic [5:0] VQ1 = 6'h28;
  localparam logic [5:0] VP2 = 6'h29;
  localparam logic [5:0] VQ2 = 6'h2a;
  localparam logic [5:0] VM0 = 6'h2b;
  localparam logic [5:0] VM1 = 6'h2c;
  localparam logic [5:0] VM2 = 6'h2d;

  localparam logic [5:0] R_INVERSE = 6'd11;
  localparam logic [5:0] R_G00 = 6'd16;
  localparam logic [5:0] R_V00 = 6'd22;

  // microcode entry points
  localparam logic [7:0] U_RECIP = 8'd0;
  localparam logic [7:0] U_GRAM = 8'd3;
  localparam logic [7:0] U_ROTATE = 8'd30;
  localparam logic [7:0] U_PROJECT = 8'd70;
  localparam logic [7:0] U_DN_FIRST = 8'd88;
  localparam logic [7:0] U_DN_F = 8'd100;
  localparam logic [7:0] U_DN_H = 8'd112;
  localparam logic [7:0] U_COLLINEAR = 8'd127;

  function automatic step_t fma_step(
    input logic [5:0] dest,
    input a_source_t  a_source,
    input logic [5:0] ra,
    input b_source_t  b_source,
    input logic [5:0] rb,
    input c_source_t  c_source,
    input logic [5:0] rc
  );
    step_t step;
    step = '0;
    step.issue = 1'b1;
    step.dest_reg_en = 1'b1;
    step.dest_reg = dest;
    step.a_source = a_source;
    step.ra = ra;
    step.b_source = b_source;
    step.rb = rb;
    step.c_source = c_source;
    step.rc = rc;
    return step;
  endfunction

  function automatic step_t out_step(
    input logic [4:0] word,
    input a_source_t  a_source,
    input logic [5:0] ra,
    input b_source_t  b_source,
    input logic [5:0] rb,
    input c_source_t  c_source,
    input logic [5:0] rc
  );
    step_t step;
    step = fma_step(6'd0, a_source, ra, b_source, rb, c_source, rc);
    step.dest_reg_en = 1'b0;
    step.dest_out_en = 1'b1;
    step.dest_out = word;
    return step;
  endfunction

  // reciprocal square root of register x into register 9, temporaries 5 to 8
  // the seed is taken from read port a, or from port c where a and b carry other registers
  function automatic step_t rsqrt_step(input int index, input logic [5:0] x);
    step_t step;
    case (index)
      0: step = fma_step(6'd5, A_REG, x, B_SEED, 6'd0, C_CONST, K_ZERO);
      1: step = fma_step(6'd6, A_SEED, x, B_REG, 6'd5, C_CONST, K_ONE);
      2: step = fma_step(6'd7, A_REG, 6'd6, B_CONST, K_THREE_EIGHTHS, C_CONST, K_HALF);
      3: step = fma_step(6'd8, A_SEED, x, B_REG, 6'd6, C_CONST, K_ZERO);
      default: step = fma_step(6'd9, A_REG, 6'd8, B_REG, 6'd7, C_SEED, x);
    endcase
    if (index == 1) begin
      step.a_negate = 1'b1;
    end
    step.seed_from_c = (index == 4);
    step.seed_rsqrt = 1'b1;
    return step;
  endfunction

  // differences P1-P0, P2-P0, P3-P0, P2-P1, P3-P1 and the two sides of each triple
  function automatic int difference_a(input int index);
    return (index < 3) ? 0 : 1;
  endfunction

  function automatic int difference_b(input int index);
    return (index < 3) ? index + 1 : index - 1;
  endfunction

  function automatic int side_p(input int triple);
    case (triple)
      0, 1: return 0;
      2: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int side_q(input int triple);
    case (triple)
      0: return 1;
      1, 2: return 2;
      default: return 4;
    endcase
  endfunction

  function automatic step_t microcode(input logic [7:0] address);
    step_t step;
    int    offset;
    int    row;
    int    column;
    int    image;
    int    point_a;
    int    point_b;
    step = '0;
    if (address < U_GRAM) begin
      // reciprocal of the held pivot into R_INVERSE
      case (address)
        8'd0: begin
          step = fma_step(6'd9, A_PIVOT, 6'd0, B_SEED, 6'd0, C_CONST, K_ONE);
          step.a_negate = 1'b1;
        end
        8'd1: begin
          step = fma_step(6'd10, A_REG, 6'd9, B_REG, 6'd9, C_REG, 6'd9);
        end
        default: begin
          step = fma_step(R_INVERSE, A_SEED, 6'd0, B_REG, 6'd10, C_SEED, 6'd0);
          step.last = 1'b1;
        end
      endcase
      step.seed_pivot = 1'b1;
    end else if (address < U_ROTATE) begin
      // Gram matrix in three rounds of six, then V = I
      offset = int'(address - U_GRAM);
      if (offset < 18) begin
        row = offset / 6;
        column = offset % 6;
        case (column)
          0: step = fma_step(6'd9 + 6'(column), A_REG, 6'(3 * row), B_REG, 6'(3 * row), C_REG, 6'd0);
          1: step = fma_step(6'd9 + 6'(column), A_REG, 6'(3 * row + 1), B_REG, 6'(3 * row + 1), C_REG, 6'd0);
          2: step = fma_step(6'd9 + 6'(column), A_REG, 6'(3 * row + 2), B_REG, 6'(3 * row + 2), C_REG, 6'd0);
          3: step = fma_step(6'd9 + 6'(column), A_REG, 6'(3 * row), B_REG, 6'(3 * row + 1), C_REG, 6'd0);
          4: step = fma_step(6'd9 + 6'(column), A_REG, 6'(3 * row), B_REG, 6'(3 * row + 2), C_REG, 6'd0);
          default: step = fma_step(6'd9 + 6'(column), A_REG, 6'(3 * row + 1), B_REG, 6'(3 * row + 2), C_REG, 6'd0);
        endcase
        step.rc = 6'd9 + 6'(column);
        if (row == 0) begin
          step.c_source = C_CONST;
          step.rc = K_ZERO;
        end
        if (row == 2) begin
          step.dest_reg = R_G00 + 6'(column);
        end
      end else begin
        offset = offset - 18;
        step = fma_step(R_V00 + 6'(offset), A_REG, 6'd0, B_CONST, K_ZERO, C_CONST, (offset % 4 == 0) ? K_ONE : K_ZERO);
        step.last = (offset == 8);
      end
    end else if (address < U_PROJECT) begin
      // one Jacobi rotation of the pair (p, q)
      offset = int'(address - U_ROTATE);
      case (offset)
        0: step = fma_step(6'd0, A_REG, GQQ, B_CONST, K_HALF, C_CONST, K_ZERO);
        1: step = fma_step(6'd1, A_REG, GPQ, B_REG, GPQ, C_CONST, K_ZERO);
        2: begin
          step = fma_step(6'd2, A_REG, GPP, B_CONST, K_HALF, C_REG, 6'd0);
          step.a_negate = 1'b1;
          step.set_sign_flag = 1'b1;
        end
        3: step = fma_step(6'd3, A_REG, 6'd2, B_REG, 6'd2, C_CONST, K_ZERO);
        4: step = fma_step(6'd4, A_REG, GPQ, B_REG, GPQ, C_REG, 6'd3);
        5, 6, 7, 8, 9: step = rsqrt_step(offset - 5, 6'd4);
        10: step = fma_step(6'd10, A_REG, 6'd4, B_REG, 6'd9, C_CONST, K_ZERO);
        11: begin
          step = fma_step(6'd11, A_REG, 6'd2, B_CONST, K_ONE, C_REG, 6'd10);
          step.a_absolute = 1'b1;
        end
        12: begin
          step = fma_step(6'd12, A_REG, 6'd2, B_CONST, K_ONE, C_REG, 6'd10);
          step.a_absolute = 1'b1;
          step.a_negate = 1'b1;
        end
        13: begin
          step = fma_step(6'd13, A_REG, 6'd11, B_REG, 6'd11, C_REG, 6'd1);
          step.set_zero_flag = 1'b1;
        end
        14: begin
          step = fma_step(GPP, A_REG, 6'd12, B_CONST, K_ONE, C_REG, GPP);
          step.a_negate = 1'b1;
          step.a_flag_negate = 1'b1;
        end
        15: begin
          step = fma_step(GQQ, A_REG, 6'd12, B_CONST, K_ONE, C_REG, GQQ);
          step.a_flag_negate = 1'b1;
        end
        16, 17, 18, 19, 20: step = rsqrt_step(offset - 16, 6'd13);
        21: begin
          step = fma_step(6'd15, A_REG, GPQ, B_REG, 6'd9, C_CONST, K_ZERO);
          step.a_flag_negate = 1'b1;
        end
        22: step = fma_step(6'd14, A_REG, 6'd11, B_REG, 6'd9, C_ZERO_FLAG, 6'd0);
        23: begin
          step = fma_step(6'd0, A_REG, 6'd15, B_REG, GKQ, C_CONST, K_ZERO);
          step.a_negate = 1'b1;
        end
        24: step = fma_step(6'd1, A_REG, 6'd15, B_REG, GKP, C_CONST, K_ZERO);
        25: step = fma_step(GPQ, A_REG, GPQ, B_CONST, K_ZERO, C_CONST, K_ZERO);
        26, 28, 30: begin
          step = fma_step(6'(offset - 24), A_REG, 6'd15, B_REG, VQ0 + 6'(offset - 26), C_CONST, K_ZERO);
          step.a_negate = 1'b1;
        end
        27, 29, 31: step = fma_step(6'(offset - 24), A_REG, 6'd15, B_REG, VP0 + 6'(offset - 27), C_CONST, K_ZERO);
        32: step = fma_step(GKP, A_REG, 6'd14, B_REG, GKP, C_REG, 6'd0);
        33: step = fma_step(GKQ, A_REG, 6'd14, B_REG, GKQ, C_REG, 6'd1);
        34, 36, 38: step = fma_step(VP0 + 6'(offset - 34), A_REG, 6'd14, B_REG, VP0 + 6'(offset - 34), C_REG, 6'(offset - 32));
        default: begin
          step = fma_step(VQ0 + 6'(offset - 35), A_REG, 6'd14, B_REG, VQ0 + 6'(offset - 35), C_REG, 6'(offset - 32));
          step.last = (offset == 39);
        end
      endcase
    end else if (address < U_DN_FIRST) begin
      // projection F(I - vv') with F read back from the scratch macro
      offset = int'(address - U_PROJECT);
      if (offset < 9) begin
        row = offset % 3;
        column = offset / 3;
        step = fma_step(6'(3 * column + row), A_SCRATCH, 6'd0, B_REG, VM0 + 6'(column), C_REG, 6'(3 * column + row - 3));
        if (column == 0) begin
          step.c_source = C_CONST;
          step.rc = K_ZERO;
        end
      end else begin
        row = (offset - 9) / 3;
        column = (offset - 9) % 3;
        step = out_step(5'(3 * row + column), A_REG, 6'(6 + row), B_REG, VM0 + 6'(column), C_SCRATCH, 6'd0);
        step.a_negate = 1'b1;
        step.last = (offset == 17);
      end
      step.read_en = 1'b1;
      step.read_addr = 6'd40 + 6'((3 * row + column) / 2);
      step.read_high = 1'((3 * row + column) % 2);
    end else if (address < U_DN_F) begin
      // N = M T1, N[r][c] in register 3r+c
      offset = int'(address - U_DN_FIRST);
      row = offset % 3;
      case (offset / 3)
        0: step = fma_step(6'(3 * row), A_COEF, 6'(3 * row), B_CONST, K_SCALE_DOWN, C_CONST, K_ZERO);
        1: step = fma_step(6'(3 * row + 1), A_COEF, 6'(3 * row + 1), B_CONST, K_SCALE_DOWN, C_CONST, K_ZERO);
        2: step = fma_step(6'(9 + row), A_REG, 6'(3 * row), B_COORD, 6'd0, C_COEF, 6'(3 * row + 2));
        default: begin
          step = fma_step(6'(3 * row + 2), A_REG, 6'(3 * row + 1), B_COORD, 6'd1, C_REG, 6'(9 + row));
          step.last = (offset == 11);
        end
      endcase
    end else if (address < U_DN_H) begin
      // P = T2' N for F
      offset = int'(address - U_DN_F);
      column = offset % 3;
      case (offset / 3)
        0: begin
          step = fma_step(6'(12 + column), A_REG, 6'(column), B_CONST, K_SCALE_DOWN, C_CONST, K_ZERO);
          step.dest_out_en = 1'b1;
          step.dest_out = 5'(16 + column);
        end
        1: begin
          step = fma_step(6'(15 + column), A_REG, 6'(3 + column), B_CONST, K_SCALE_DOWN, C_CONST, K_ZERO);
          step.dest_out_en = 1'b1;
          step.dest_out = 5'(19 + column);
        end
        2: step = fma_step(6'(18 + column), A_REG, 6'(12 + column), B_COORD, 6'd2, C_REG, 6'(6 + column));
        default: begin
          step = out_step(5'(22 + column), A_REG, 6'(15 + column), B_COORD, 6'd3, C_REG, 6'(18 + column));
          step.last = (offset == 11);
        end
      endcase
    end else if (address < U_COLLINEAR) begin
      // P = inverse(T2) N for H
      offset = int'(address - U_DN_H);
      column = offset % 3;
      case (offset / 3)
        0: step = fma_step(6'(12 + column), A_REG, 6'(column), B_CONST, K_SCALE_UP, C_CONST, K_ZERO);
        1: step = fma_step(6'(15 + column), A_REG, 6'(3 + column), B_CONST, K_SCALE_UP, C_CONST, K_ZERO);
        2: begin
          step = out_step(5'(16 + column), A_REG, 6'(6 + column), B_COORD, 6'd2, C_REG, 6'(12 + column));
          step.a_negate = 1'b1;
        end
        3: begin
          step = out_step(5'(19 + column), A_REG, 6'(6 + column), B_COORD, 6'd3, C_REG, 6'(15 + column));
          step.a_negate = 1'b1;
        end
        default: begin
          step = out_step(5'(22 + column), A_REG, 6'(6 + column), B_CONST, K_ONE, C_CONST, K_ZERO);
          step.last = (offset == 14);
        end
      endcase
    end else begin
      // collinearity of each triple in image 1, then image 2
      // points in registers 4i to 4i+3, differences in 16 to 25, t in 26 to 29
      offset = int'(address - U_COLLINEAR);
      image = offset / 18;
      offset = offset % 18;
      if (offset < 10) begin
        point_b = difference_b(offset / 2);
        point_a = difference_a(offset / 2);
        step = fma_step(6'(16 + offset), A_REG, 6'(4 * point_a + 2 * image + offset % 2), B_CONST, K_ONE,
                        C_REG, 6'(4 * point_b + 2 * image + offset % 2));
        step.a_negate = 1'b1;
      end else if (offset < 14) begin
        step = fma_step(6'(26 + offset - 10), A_REG, 6'(17 + 2 * side_p(offset - 10)), B_REG,
                        6'(16 + 2 * side_q(offset - 10)), C_CONST, K_ZERO);
      end else begin
        step = fma_step(6'd0, A_REG, 6'(16 + 2 * side_p(offset - 14)), B_REG, 6'(17 + 2 * side_q(offset - 14)),
                        C_REG, 6'(26 + offset - 14));
        step.dest_reg_en = 1'b0;
        step.a_negate = 1'b1;
        step.check_collinear = 1'b1;
        step.last = (image == 1 && offset == 17);
      end
    end
    return step;
  endfunction

  // reset copy and clock gate
  logic reset;
  logic gclk;
  logic clock_enable;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  agv_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // sequencer state
  state_t      state;
  state_t      drain_target;
  logic [3:0]  column;
  logic [2:0]  row;
  logic [3:0]  inner;
  logic        update_first;
  logic [7:0]  used;
  logic [3:0]  pivot_count;
  logic [2:0]  pivot_row;
  logic [2:0]  pivot_of_column [8];
  logic        free_valid;
  logic [3:0]  free_column;
  logic [7:0]  rom_address;
  step_t       rom_word;
  step_t       rom_next;
  logic [1:0]  pair;
  logic [3:0]  rotation;
  logic [1:0]  projection_column;
  logic [3:0]  bfp_index;
  logic [7:0]  out_max_exponent;
  logic        denormalize;

  // sample beats
  logic [16:0] difference [4];
  logic        beat_full;
  logic [2:0]  beat_row;
  logic [3:0]  beats_taken;
  logic [4:0]  beat_step;
  logic        sample_h;

  // search results
  logic [31:0] pivot_value;
  logic        pivot_found;
  logic [2:0]  best_row;
  logic [7:0]  reference_exponent;
  logic [31:0] multiplier;

  // issue stage and pipeline tags
  step_t       issue_step;
  logic        issue_valid;
  logic        hazard;
  logic        advance;
  logic        produce;
  logic        conflict;
  logic        generate_valid;
  step_t       generated;
  step_t       mapped;
  logic        fire;

  logic        tag_valid [4];
  tag_t        tag [4];
  logic        pipe_busy;

  logic [31:0] registers [32];
  logic        sign_flag;
  logic        zero_flag;
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] fma_result;

  logic        sol_valid_q;
  logic        smp_ready_q;
  logic        dn_done_q;
  logic        scr_wen_q;

  logic        accept_beat;
  logic        accept_dn;
  logic [3:0]  sample_size;

  assign sample_size = sample_h ? 4'd4 : 4'd8;
  assign accept_beat = smp_valid && smp_ready_q;
  assign accept_dn = dn_start && state == S_LOAD && !beat_full && beats_taken == 4'd0 && !sol_valid_q && !accept_beat;

  assign pipe_busy = issue_valid || tag_valid[0] || tag_valid[1] || tag_valid[2] || tag_valid[3] || scr_wen_q;

  logic raise_ready;
  logic output_held;

  // the clock also runs for the one edge that raises smp_ready after reset
  assign output_held = sol_valid_q && !sol_ready;
  assign raise_ready = !smp_ready_q && !beat_full && beats_taken < sample_size && !(beats_taken == 4'd0 && output_held);
  assign clock_enable = reset || state != S_LOAD || beat_full || raise_ready || pipe_busy || smp_valid || dn_start || sol_ready || dn_done_q;

  // coordinates of the beat, or minus the centroids while denormalizing
  function automatic logic [31:0] to_float(input logic signed [16:0] value, input logic [4:0] shift);
    logic [16:0] magnitude;
    logic [4:0]  top;
    logic [23:0] mantissa;
    magnitude = value[16] ? 17'(-value) : 17'(value);
    top = 5'd0;
    for (int i = 16; i >= 0; i--) begin
      if (magnitude[i] && top == 5'd0) begin
        top = 5'(i);
      end
    end
    mantissa = 24'(magnitude) << (5'd23 - top);
    if (magnitude == 17'd0) begin
      return 32'd0;
    end
    return {value[16], 8'(8'd127 + {3'd0, top} - {3'd0, shift}), mantissa[22:0]};
  endfunction

  logic [31:0] coord [4];
  logic [4:0]  coord_shift;
  logic [63:0] coord_source;
  logic [63:0] centroids;

  assign coord_shift = denormalize ? 5'd0 : norm_shift;
  assign coord_source = accept_dn ? 64'd0 : smp_data;
  assign centroids = {norm_cy2, norm_cx2, norm_cy1, norm_cx1};

  // differences are taken with the beat, converted in the next cycle, before the first step issues
  always_ff @(posedge gclk) begin
    if (accept_beat || accept_dn) begin
      for (int i = 0; i < 4; i++) begin
        difference[i] <= 17'($signed(coord_source[16*i +: 16])) - 17'($signed(centroids[16*i +: 16]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      coord[i] <= to_float(difference[i], coord_shift);
    end
  end

  // register names relative to the rotation pair and the projection column
  function automatic logic [4:0] map_register(input logic [5:0] name, input logic [1:0] pair_index, input logic [1:0] column_index);
    logic [1:0] p;
    logic [1:0] q;
    logic [4:0] g_pp;
    logic [4:0] g_qq;
    logic [4:0] g_pq;
    logic [4:0] g_kp;
    logic [4:0] g_kq;
    case (pair_index)
      2'd0: begin
        p = 2'd0;
        q = 2'd1;
        g_pp = 5'd16;
        g_qq = 5'd17;
        g_pq = 5'd19;
        g_kp = 5'd20;
        g_kq = 5'd21;
      end
      2'd1: begin
        p = 2'd0;
        q = 2'd2;
        g_pp = 5'd16;
        g_qq = 5'd18;
        g_pq = 5'd20;
        g_kp = 5'd19;
        g_kq = 5'd21;
      end
      default: begin
        p = 2'd1;
        q = 2'd2;
        g_pp = 5'd17;
        g_qq = 5'd18;
        g_pq = 5'd21;
        g_kp = 5'd19;
        g_kq = 5'd20;
      end
    endcase
    if (!name[5]) begin
      return name[4:0];
    end
    case (name)
      GPP: return g_pp;
      GQQ: return g_qq;
      GPQ: return g_pq;
      GKP: return g_kp;
      GKQ: return g_kq;
      VP0: return 5'd22 + {3'd0, p};
      VQ0: return 5'd22 + {3'd0, q};
      VP1: return 5'd25 + {3'd0, p};
      VQ1: return 5'd25 + {3'd0, q};
      VP2: return 5'd28 + {3'd0, p};
      VQ2: return 5'd28 + {3'd0, q};
      VM0: return 5'd22 + {3'd0, column_index};
      VM1: return 5'd25 + {3'd0, column_index};
      default: return 5'd28 + {3'd0, column_index};
    endcase
  endfunction

  // step generator
  function automatic step_t build_step(input logic [4:0] index, input logic [2:0] beat_index, input logic model_h);
    step_t step;
    logic [2:0] matrix_row;
    logic [3:0] matrix_column;
    step = '0;
    step.issue = 1'b1;
    step.dest_scr_en = 1'b1;
    step.a_source = A_COORD;
    step.b_source = B_CONST;
    step.rb = K_ONE;
    step.c_source = C_CONST;
    step.rc = K_ZERO;
    if (!model_h) begin
      matrix_row = beat_index;
      matrix_column = index[3:0];
      case (index[3:0])
        4'd0: begin
          step.ra = 6'd2;
          step.b_source = B_COORD;
          step.rb = 6'd0;
        end
        4'd1: begin
          step.ra = 6'd2;
          step.b_source = B_COORD;
          step.rb = 6'd1;
        end
        4'd2: step.ra = 6'd2;
        4'd3: begin
          step.ra = 6'd3;
          step.b_source = B_COORD;
          step.rb = 6'd0;
        end
        4'd4: begin
          step.ra = 6'd3;
          step.b_source = B_COORD;
          step.rb = 6'd1;
        end
        4'd5: step.ra = 6'd3;
        4'd6: step.ra = 6'd0;
        4'd7: step.ra = 6'd1;
        default: begin
          step.rb = K_ZERO;
          step.rc = K_ONE;
        end
      endcase
    end else begin
      matrix_row = {beat_index[1:0], index >= 5'd9};
      matrix_column = (index >= 5'd9) ? 4'(index - 5'd9) : index[3:0];
      case (matrix_column)
        4'd0, 4'd3: begin
          step.ra = 6'd0;
          step.a_negate = 1'b1;
        end
        4'd1, 4'd4: begin
          step.ra = 6'd1;
          step.a_negate = 1'b1;
        end
        4'd2, 4'd5: begin
          step.rb = K_ZERO;
          step.rc = K_MINUS_ONE;
        end
        4'd6: begin
          step.ra = matrix_row[0] ? 6'd3 : 6'd2;
          step.b_source = B_COORD;
          step.rb = 6'd0;
        end
        4'd7: begin
          step.ra = matrix_row[0] ? 6'd3 : 6'd2;
          step.b_source = B_COORD;
          step.rb = 6'd1;
        end
        default: step.ra = matrix_row[0] ? 6'd3 : 6'd2;
      endcase
      // -u1, -v1, u2 and v2 of each match also go to registers 4i to 4i+3 for the collinearity test
      if ((matrix_column < 4'd2 && !matrix_row[0]) || matrix_column == 4'd8) begin
        step.dest_reg_en = 1'b1;
        step.dest_reg = {2'b00, beat_index[1:0], (matrix_column == 4'd8) ? {1'b1, matrix_row[0]} : {1'b0, matrix_column[0]}};
      end
      // the other half of each row is zero
      if ((matrix_column < 4'd3 && matrix_row[0]) || (matrix_column >= 4'd3 && matrix_column < 4'd6 && !matrix_row[0])) begin
        step.a_negate = 1'b0;
        step.rb = K_ZERO;
        step.rc = K_ZERO;
        step.b_source = B_CONST;
      end
    end
    step.dest_scr_addr = {matrix_row, matrix_column[3:1]};
    step.dest_scr_high = matrix_column[0];
    return step;
  endfunction

  always_comb begin
    generated = '0;
    generate_valid = 1'b0;
    case (state)
      S_LOAD: begin
        if (beat_full) begin
          generated = build_step(beat_step, beat_row, sample_h);
          generated.last = (beat_step == (sample_h ? 5'd17 : 5'd8));
          generate_valid = 1'b1;
        end
      end
      S_SEARCH: begin
        generated.read_en = 1'b1;
        generated.read_addr = {row, column[3:1]};
        generated.read_high = column[0];
        generated.action = ACT_SEARCH;
        generated.action_row = row;
        generate_valid = 1'b1;
      end
      S_RECIP, S_GRAM, S_ROTATE, S_PROJECT, S_DN_FIRST, S_DN_SECOND, S_COLLINEAR: begin
        generated = rom_word;
        generate_valid = 1'b1;
      end
      S_NORMALIZE: begin
        generated.issue = 1'b1;
        generated.read_en = 1'b1;
        generated.read_addr = {pivot_row, inner[3:1]};
        generated.read_high = inner[0];
        generated.a_source = A_SCRATCH;
        generated.b_source = B_REG;
        generated.rb = R_INVERSE;
        generated.c_source = C_CONST;
        generated.rc = K_ZERO;
        generated.dest_reg_en = 1'b1;
        generated.dest_reg = {2'b00, inner};
        generated.dest_scr_en = 1'b1;
        generated.dest_scr_addr = {pivot_row, inner[3:1]};
        generated.dest_scr_high = inner[0];
        generate_valid = 1'b1;
      end
      S_UPDATE: begin
        generated.read_en = 1'b1;
        if (update_first) begin
          generated.read_addr = {row, column[3:1]};
          generated.read_high = column[0];
          generated.action = ACT_MULTIPLIER;
        end else begin
          generated.issue = 1'b1;
          generated.read_addr = {row, inner[3:1]};
          generated.read_high = inner[0];
          generated.a_source = A_MULTIPLIER;
          generated.a_negate = 1'b1;
          generated.b_source = B_REG;
          generated.rb = {2'b00, inner};
          generated.c_source = C_SCRATCH;
          generated.dest_scr_en = 1'b1;
          generated.dest_scr_addr = {row, inner[3:1]};
          generated.dest_scr_high = inner[0];
        end
        generate_valid = 1'b1;
      end
      S_EXTRACT: begin
        generated.issue = 1'b1;
        generated.a_source = A_PIVOT;
        generated.b_source = B_CONST;
        generated.rb = K_ZERO;
        generated.c_source = C_CONST;
        generated.rc = (inner == free_column) ? K_ONE : K_ZERO;
        if (inner < free_column) begin
          generated.read_en = 1'b1;
          generated.read_addr = {pivot_of_column[inner[2:0]], free_column[3:1]};
          generated.read_high = free_column[0];
          generated.a_source = A_SCRATCH;
          generated.a_negate = 1'b1;
          generated.rb = K_ONE;
        end
        if (sample_h) begin
          generated.dest_out_en = 1'b1;
          generated.dest_out = {1'b0, inner};
        end else begin
          generated.dest_reg_en = 1'b1;
          generated.dest_reg = {2'b00, inner};
          generated.dest_scr_en = 1'b1;
          generated.dest_scr_addr = 6'd40 + {3'd0, inner[3:1]};
          generated.dest_scr_high = inner[0];
        end
        generate_valid = 1'b1;
      end
      default: begin
        generate_valid = 1'b0;
      end
    endcase
  end

  // the microcode is evaluated once per address at elaboration, so the ROM is a table of constants
  localparam int ROM_WORDS = 163;

  step_t rom_table [ROM_WORDS];

  for (genvar address = 0; address < ROM_WORDS; address++) begin : g_rom
    assign rom_table[address] = microcode(8'(address));
  end

  assign rom_next = (rom_address < 8'(ROM_WORDS)) ? rom_table[rom_address] : '0;

  // register names are resolved before the step is registered
  always_comb begin
    mapped = generated;
    mapped.dest_reg = {1'b0, map_register(generated.dest_reg, pair, projection_column)};
    mapped.ra = (generated.a_source == A_REG || generated.a_source == A_SEED) ? {1'b0, map_register(generated.ra, pair, projection_column)} : generated.ra;
    mapped.rb = (generated.b_source == B_REG) ? {1'b0, map_register(generated.rb, pair, projection_column)} : generated.rb;
    mapped.rc = (generated.c_source == C_REG || generated.c_source == C_SEED) ? {1'b0, map_register(generated.rc, pair, projection_column)} : generated.rc;
  end

  // a read is held back for one cycle when the scratch write of this cycle has the same address
  assign conflict = generated.read_en && scr_wen_q && scr_waddr == generated.read_addr;
  assign advance = !issue_valid || !hazard;
  assign produce = advance && generate_valid && !conflict;

  assign scr_ren = produce && generated.read_en && !reset;
  assign scr_raddr = generated.read_addr;

  // scoreboard
  function automatic logic reads_register(input step_t step, input logic [4:0] name);
    logic uses;
    uses = 1'b0;
    if ((step.a_source == A_REG || (step.a_source == A_SEED && !step.seed_pivot)) && step.ra[4:0] == name) begin
      uses = 1'b1;
    end
    if ((step.b_source == B_REG) && step.rb[4:0] == name) begin
      uses = 1'b1;
    end
    if ((step.c_source == C_REG || (step.c_source == C_SEED && !step.seed_pivot)) && step.rc[4:0] == name) begin
      uses = 1'b1;
    end
    return uses;
  endfunction

  always_comb begin
    hazard = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (tag_valid[i]) begin
        if (tag[i].dest_reg_en && reads_register(issue_step, tag[i].dest_reg)) begin
          hazard = 1'b1;
        end
        if (tag[i].set_sign_flag && issue_step.a_flag_negate) begin
          hazard = 1'b1;
        end
        if (tag[i].set_zero_flag && issue_step.c_source == C_ZERO_FLAG) begin
          hazard = 1'b1;
        end
      end
    end
    if (!issue_step.issue) begin
      hazard = 1'b0;
    end
  end

  assign fire = issue_valid && !hazard && issue_step.issue;

  // operands
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_c;
  logic [31:0] seed_input;
  logic [31:0] seed;
  logic [31:0] scratch_value;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] scale_down;
  logic [31:0] scale_up;

  assign read_a = registers[issue_step.ra[4:0]];
  assign read_b = registers[issue_step.rb[4:0]];
  assign read_c = registers[issue_step.rc[4:0]];
  assign seed_input = issue_step.seed_pivot ? pivot_value : (issue_step.seed_from_c ? read_c : read_a);
  assign scratch_value = issue_step.read_high ? scr_rdata[63:32] : scr_rdata[31:0];
  assign scale_down = {1'b0, 8'(8'd127 - {3'd0, norm_shift}), 23'd0};
  assign scale_up = {1'b0, 8'(8'd127 + {3'd0, norm_shift}), 23'd0};

  agv_solver_seed u_seed (
    .value (seed_input),
    .rsqrt (issue_step.seed_rsqrt),
    .seed  (seed)
  );

  logic [31:0] coefficient_a;
  logic [31:0] coefficient_c;

  always_comb begin
    coefficient_a = 32'd0;
    coefficient_c = 32'd0;
    for (int i = 0; i < 9; i++) begin
      if (issue_step.ra[3:0] == 4'(i)) begin
        coefficient_a = dn_coef[32 * i +: 32];
      end
      if (issue_step.rc[3:0] == 4'(i)) begin
        coefficient_c = dn_coef[32 * i +: 32];
      end
    end
  end

  always_comb begin
    case (issue_step.a_source)
      A_REG: operand_a = read_a;
      A_SEED: operand_a = seed;
      A_COORD: operand_a = coord[issue_step.ra[1:0]];
      A_SCRATCH: operand_a = scratch_value;
      A_PIVOT: operand_a = pivot_value;
      A_MULTIPLIER: operand_a = multiplier;
      default: operand_a = coefficient_a;
    endcase
    if (issue_step.a_absolute) begin
      operand_a[31] = 1'b0;
    end
    operand_a[31] = operand_a[31] ^ issue_step.a_negate ^ (issue_step.a_flag_negate && sign_flag);
  end

  always_comb begin
    case (issue_step.b_source)
      B_REG: operand_b = read_b;
      B_SEED: operand_b = seed;
      B_COORD: operand_b = coord[issue_step.rb[1:0]];
      default: begin
        case (issue_step.rb[2:0])
          3'd1: operand_b = 32'h3f800000;
          3'd2: operand_b = 32'h3f000000;
          3'd3: operand_b = 32'h3ec00000;
          3'd4: operand_b = scale_down;
          3'd5: operand_b = scale_up;
          default: operand_b = 32'h00000000;
        endcase
      end
    endcase
  end

  always_comb begin
    case (issue_step.c_source)
      C_REG: operand_c = read_c;
      C_SEED: operand_c = seed;
      C_SCRATCH: operand_c = scratch_value;
      C_COEF: operand_c = coefficient_c;
      C_ZERO_FLAG: operand_c = zero_flag ? 32'h3f800000 : 32'h00000000;
      default: begin
        case (issue_step.rc[1:0])
          2'd1: operand_c = 32'h3f800000;
          2'd2: operand_c = 32'h3f000000;
          2'd3: operand_c = 32'hbf800000;
          default: operand_c = 32'h00000000;
        endcase
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    fma_a <= operand_a;
    fma_b <= operand_b;
    fma_c <= operand_c;
  end

  agv_fma u_fma (
    .clk    (gclk),
    .a      (fma_a),
    .b      (fma_b),
    .c      (fma_c),
    .result (fma_result)
  );

  // issue stage and tags
  always_ff @(posedge gclk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      if (advance) begin
        issue_valid <= produce;
        issue_step <= mapped;
      end
      tag_valid[0] <= fire;
      tag[0].dest_reg_en <= issue_step.dest_reg_en;
      tag[0].dest_reg <= issue_step.dest_reg[4:0];
      tag[0].dest_out_en <= issue_step.dest_out_en;
      tag[0].dest_out <= issue_step.dest_out;
      tag[0].dest_scr_en <= issue_step.dest_scr_en;
      tag[0].dest_scr_addr <= issue_step.dest_scr_addr;
      tag[0].dest_scr_high <= issue_step.dest_scr_high;
      tag[0].set_sign_flag <= issue_step.set_sign_flag;
      tag[0].set_zero_flag <= issue_step.set_zero_flag;
      tag[0].check_collinear <= issue_step.check_collinear;
      tag[0].check_exponent <= operand_c[30:23];
      for (int i = 1; i < 4; i++) begin
        tag_valid[i] <= tag_valid[i-1];
        tag[i] <= tag[i-1];
      end
    end
  end

  // write back
  logic [63:0] scr_wdata_q;
  logic [5:0]  scr_waddr_q;
  logic        scr_whigh_q;

  always_ff @(posedge gclk) begin
    if (tag_valid[3] && tag[3].dest_reg_en) begin
      registers[tag[3].dest_reg] <= fma_result;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      scr_wen_q <= 1'b0;
    end else begin
      scr_wen_q <= tag_valid[3] && tag[3].dest_scr_en;
    end
    scr_waddr_q <= tag[3].dest_scr_addr;
    scr_whigh_q <= tag[3].dest_scr_high;
    scr_wdata_q <= {fma_result, fma_result};
    if (tag_valid[3] && tag[3].set_sign_flag) begin
      sign_flag <= fma_result[31];
    end
    if (tag_valid[3] && tag[3].set_zero_flag) begin
      zero_flag <= fma_result[30:23] == 8'd0;
    end
  end

  // a triple is collinear when d is zero or 24 binades below t
  logic collinear;

  always_ff @(posedge gclk) begin
    if (reset || (state == S_LOAD && beats_taken == 4'd0)) begin
      collinear <= 1'b0;
    end else if (tag_valid[3] && tag[3].check_collinear
                 && (fma_result[30:23] == 8'd0 || {1'b0, fma_result[30:23]} + 9'd24 <= {1'b0, tag[3].check_exponent})) begin
      collinear <= 1'b1;
    end
  end

  assign scr_wen = scr_wen_q;
  assign scr_waddr = scr_waddr_q;
  assign scr_wdata = scr_wdata_q;
  assign scr_wmask = scr_whigh_q ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // search and multiplier capture
  logic [30:0] found_magnitude;
  logic [30:0] best_magnitude;

  assign found_magnitude = (scratch_value[30:23] == 8'd0) ? 31'd0 : scratch_value[30:0];
  assign best_magnitude = (pivot_value[30:23] == 8'd0) ? 31'd0 : pivot_value[30:0];

  always_ff @(posedge gclk) begin
    if (state == S_DECIDE || state == S_LOAD) begin
      pivot_found <= 1'b0;
      reference_exponent <= 8'd0;
    end else if (issue_valid && issue_step.action == ACT_SEARCH) begin
      if (scratch_value[30:23] > reference_exponent) begin
        reference_exponent <= scratch_value[30:23];
      end
      if (!used[issue_step.action_row] && (!pivot_found || found_magnitude > best_magnitude)) begin
        pivot_found <= 1'b1;
        pivot_value <= scratch_value;
        best_row <= issue_step.action_row;
      end
    end
    if (issue_valid && issue_step.action == ACT_MULTIPLIER) begin
      multiplier <= scratch_value;
    end
  end

  // block floating point of one word
  logic [31:0] bfp_word;
  logic [8:0]  bfp_shift;
  logic [23:0] bfp_magnitude;
  logic [15:0] bfp_mantissa;

  always_comb begin
    bfp_word = 32'd0;
    for (int i = 0; i < 9; i++) begin
      if (bfp_index == 4'(i)) begin
        bfp_word = sol_fp[32 * i +: 32];
      end
    end
  end
  assign bfp_shift = {1'b0, out_max_exponent} - {1'b0, bfp_word[30:23]} + 9'd9;
  assign bfp_magnitude = (bfp_word[30:23] == 8'd0 || bfp_shift >= 9'd24) ? 24'd0 : ({1'b1, bfp_word[22:0]} >> bfp_shift);
  assign bfp_mantissa = bfp_word[31] ? 16'(-bfp_magnitude) : bfp_magnitude[15:0];

  // smallest diagonal entry after the sweeps
  logic [30:0] diagonal [3];
  logic [1:0]  smallest;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      diagonal[i] = (registers[R_G00 + i][30:23] == 8'd0) ? 31'd0 : registers[R_G00 + i][30:0];
    end
    smallest = 2'd0;
    if (diagonal[1] < diagonal[0]) begin
      smallest = 2'd1;
    end
    if (diagonal[2] < diagonal[smallest]) begin
      smallest = 2'd2;
    end
  end

  // pivot acceptance
  logic acceptable;

  assign acceptable = pivot_found && pivot_value[30:23] != 8'd0 && ({1'b0, pivot_value[30:23]} + 9'd14 >= {1'b0, reference_exponent});

  // output words
  always_ff @(posedge gclk) begin
    if (tag_valid[3] && tag[3].dest_out_en) begin
      for (int i = 0; i < 9; i++) begin
        if (tag[3].dest_out == {1'b1, 4'(i)}) begin
          dn_result[32 * i +: 32] <= fma_result;
        end
        if (tag[3].dest_out == {1'b0, 4'(i)}) begin
          sol_fp[32 * i +: 32] <= fma_result;
        end
      end
    end
    if (state == S_DEGENERATE && !sol_valid_q && !pipe_busy) begin
      sol_fp <= '0;
      sol_bfp <= '0;
    end
    if (state == S_BFP) begin
      for (int i = 0; i < 9; i++) begin
        if (bfp_index == 4'(i)) begin
          sol_bfp[16 * i +: 16] <= bfp_mantissa;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state == S_OUT_WAIT) begin
      out_max_exponent <= 8'd0;
    end else if (tag_valid[3] && tag[3].dest_out_en && !tag[3].dest_out[4] && fma_result[30:23] > out_max_exponent) begin
      out_max_exponent <= fma_result[30:23];
    end
  end

  // sequencer
  logic       last_beat_step;
  logic [2:0] next_row;

  assign last_beat_step = beat_step == (sample_h ? 5'd17 : 5'd8);
  assign next_row = (row + 3'd1 == pivot_row) ? row + 3'd2 : row + 3'd1;

  always_ff @(posedge gclk) begin
    if (reset) begin
      state <= S_LOAD;
      smp_ready_q <= 1'b0;
      sol_valid_q <= 1'b0;
      sol_degenerate <= 1'b0;
      dn_done_q <= 1'b0;
      beat_full <= 1'b0;
      beats_taken <= 4'd0;
      sample_h <= 1'b0;
      denormalize <= 1'b0;
    end else begin
      dn_done_q <= 1'b0;
      if (sol_valid_q && sol_ready) begin
        sol_valid_q <= 1'b0;
      end

      // sample beats
      if (accept_beat) begin
        beat_full <= 1'b1;
        beat_row <= beats_taken[2:0];
        beats_taken <= beats_taken + 4'd1;
        beat_step <= 5'd0;
        if (beats_taken == 4'd0) begin
          sample_h <= job_model_h;
        end
      end
      // a new sample waits until the previous model has been taken, so a solve never counts the lanes' time
      smp_ready_q <= state == S_LOAD && !beat_full && !accept_beat && beats_taken < sample_size && !accept_dn && !(beats_taken == 4'd0 && output_held);

      case (state)
        S_LOAD: begin
          if (beat_full && produce) begin
            beat_step <= beat_step + 5'd1;
            if (last_beat_step) begin
              beat_full <= 1'b0;
              if ({1'b0, beat_row} == sample_size - 4'd1) begin
                state <= S_DRAIN;
                drain_target <= S_SEARCH;
                if (sample_h) begin
                  state <= S_COLLINEAR;
                  rom_word <= microcode(U_COLLINEAR);
                  rom_address <= U_COLLINEAR + 8'd1;
                end
                column <= 4'd0;
                row <= 3'd0;
                used <= 8'd0;
                pivot_count <= 4'd0;
                free_valid <= 1'b0;
                free_column <= 4'd8;
                smp_ready_q <= 1'b0;
              end
            end
          end
          if (accept_dn) begin
            state <= S_DN_FIRST;
            rom_word <= microcode(U_DN_FIRST);
            rom_address <= U_DN_FIRST + 8'd1;
            denormalize <= 1'b1;
            smp_ready_q <= 1'b0;
          end
        end
        S_DRAIN: begin
          if (!pipe_busy) begin
            state <= drain_target;
          end
        end
        S_SEARCH: begin
          if (produce) begin
            row <= row + 3'd1;
            if (row == 3'd7) begin
              state <= S_DRAIN;
              drain_target <= S_DECIDE;
            end
          end
        end
        S_DECIDE: begin
          if (acceptable) begin
            used[best_row] <= 1'b1;
            pivot_row <= best_row;
            if (!column[3]) begin
              pivot_of_column[column[2:0]] <= best_row;
            end
            pivot_count <= pivot_count + 4'd1;
            if (column == 4'd8) begin
              state <= S_DRAIN;
              drain_target <= sample_h ? S_OUT_WAIT : S_EXTRACT;
              inner <= 4'd0;
            end else begin
              state <= S_RECIP;
              rom_word <= microcode(U_RECIP);
              rom_address <= U_RECIP + 8'd1;
            end
          end else if (!free_valid) begin
            free_valid <= 1'b1;
            free_column <= column;
            column <= column + 4'd1;
            row <= 3'd0;
            state <= S_SEARCH;
          end else begin
            state <= S_DEGENERATE;
          end
        end
        S_RECIP: begin
          if (produce) begin
            rom_word <= rom_next;
            rom_address <= rom_address + 8'd1;
            if (generated.last) begin
              state <= S_NORMALIZE;
              inner <= column + 4'd1;
            end
          end
        end
        S_NORMALIZE: begin
          if (produce) begin
            inner <= inner + 4'd1;
            if (inner == 4'd8) begin
              state <= S_UPDATE;
              row <= (pivot_row == 3'd0) ? 3'd1 : 3'd0;
              update_first <= 1'b1;
            end
          end
        end
        S_UPDATE: begin
          if (produce) begin
            if (update_first) begin
              update_first <= 1'b0;
              inner <= column + 4'd1;
            end else begin
              inner <= inner + 4'd1;
              if (inner == 4'd8) begin
                update_first <= 1'b1;
                row <= next_row;
                if (row == 3'd7 || (row == 3'd6 && pivot_row == 3'd7)) begin
                  state <= S_DRAIN;
                  drain_target <= S_NEXT_COLUMN;
                end
              end
            end
          end
        end
        S_NEXT_COLUMN: begin
          inner <= 4'd0;
          if (pivot_count == 4'd8) begin
            state <= sample_h ? S_OUT_WAIT : S_EXTRACT;
          end else begin
            column <= column + 4'd1;
            row <= 3'd0;
            state <= S_SEARCH;
          end
        end
        S_OUT_WAIT: begin
          if (!sol_valid_q) begin
            state <= sample_h ? S_EXTRACT : S_PROJECT;
            rom_word <= microcode(U_PROJECT);
            rom_address <= U_PROJECT + 8'd1;
          end
        end
        S_EXTRACT: begin
          if (produce) begin
            inner <= inner + 4'd1;
            if (inner == 4'd8) begin
              state <= S_DRAIN;
              drain_target <= sample_h ? S_BFP : S_GRAM;
              rom_word <= microcode(U_GRAM);
              rom_address <= U_GRAM + 8'd1;
              bfp_index <= 4'd0;
            end
          end
        end
        S_GRAM: begin
          if (produce) begin
            rom_word <= rom_next;
            rom_address <= rom_address + 8'd1;
            if (generated.last) begin
              state <= S_ROTATE;
              rom_word <= microcode(U_ROTATE);
              rom_address <= U_ROTATE + 8'd1;
              pair <= 2'd0;
              rotation <= 4'd0;
            end
          end
        end
        S_ROTATE: begin
          if (produce) begin
            rom_word <= rom_next;
            rom_address <= rom_address + 8'd1;
            if (generated.last) begin
              rom_word <= microcode(U_ROTATE);
              rom_address <= U_ROTATE + 8'd1;
              rotation <= rotation + 4'd1;
              pair <= (pair == 2'd2) ? 2'd0 : pair + 2'd1;
              if (rotation == 4'd11) begin
                state <= S_DRAIN;
                drain_target <= S_SELECT;
              end
            end
          end
        end
        S_COLLINEAR: begin
          if (produce) begin
            rom_word <= rom_next;
            rom_address <= rom_address + 8'd1;
            if (generated.last) begin
              state <= S_DRAIN;
              drain_target <= S_SCREEN;
            end
          end
        end
        S_SCREEN: begin
          state <= collinear ? S_DEGENERATE : S_SEARCH;
        end
        S_SELECT: begin
          projection_column <= smallest;
          state <= S_OUT_WAIT;
        end
        S_PROJECT: begin
          if (produce) begin
            rom_word <= rom_next;
            rom_address <= rom_address + 8'd1;
            if (generated.last) begin
              state <= S_DRAIN;
              drain_target <= S_BFP;
              bfp_index <= 4'd0;
            end
          end
        end
        S_BFP: begin
          bfp_index <= bfp_index + 4'd1;
          if (bfp_index == 4'd8) begin
            state <= S_POST;
          end
        end
        S_POST: begin
          sol_valid_q <= 1'b1;
          sol_degenerate <= out_max_exponent == 8'd0;
          state <= S_LOAD;
          beats_taken <= 4'd0;
          smp_ready_q <= 1'b0;
        end
        S_DEGENERATE: begin
          if (!sol_valid_q && !pipe_busy) begin
            sol_valid_q <= 1'b1;
            sol_degenerate <= 1'b1;
            state <= S_LOAD;
            beats_taken <= 4'd0;
            smp_ready_q <= 1'b0;
          end
        end
        S_DN_FIRST: begin
          if (produce) begin
            rom_word <= rom_next;
            rom_address <= rom_address + 8'd1;
            if (generated.last) begin
              state <= S_DN_SECOND;
              rom_word <= job_model_h ? microcode(U_DN_H) : microcode(U_DN_F);
              rom_address <= job_model_h ? U_DN_H + 8'd1 : U_DN_F + 8'd1;
            end
          end
        end
        S_DN_SECOND: begin
          if (produce) begin
            rom_word <= rom_next;
            rom_address <= rom_address + 8'd1;
            if (generated.last) begin
              state <= S_DRAIN;
              drain_target <= S_DN_DONE;
            end
          end
        end
        S_DN_DONE: begin
          dn_done_q <= 1'b1;
          denormalize <= 1'b0;
          state <= S_LOAD;
          smp_ready_q <= 1'b1;
        end
        default: begin
          state <= S_LOAD;
        end
      endcase
    end
  end

  assign smp_ready = smp_ready_q;
  assign sol_valid = sol_valid_q;
  assign dn_done = dn_done_q;

endmodule
