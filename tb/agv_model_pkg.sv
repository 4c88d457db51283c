package agv_model_pkg;

  typedef struct {
    bit        model_h;
    bit [23:0] threshold;
    bit [15:0] max_hyp;
    bit [31:0] seed;
    int        num_lanes;
  } agv_cfg_t;

  typedef struct {
    bit [7:0]  status;
    bit        overflow;
    int        n;
    int        hypotheses;
    int        best_count;
    bit [31:0] model [9];
    int        centroid [4];
    int        shift;
    bit [31:0] normalized [9];
    int        perf_pass;
    int        perf_matches;
  } agv_job_t;

  typedef struct {
    int        index [8];
    bit        degenerate;
    bit [15:0] bfp [9];
    int        count;
    bit [31:0] fp [9];
    int        collinear_image;
    int        collinear_triple;
  } agv_hyp_t;

  agv_hyp_t  agv_trace [$];
  agv_hyp_t  agv_drained [$];
  bit [31:0] agv_count_log [256];

  localparam bit [7:0]  STATUS_OK       = 8'h00;
  localparam bit [7:0]  STATUS_SHORT    = 8'h01;
  localparam bit [7:0]  STATUS_NO_MODEL = 8'h02;
  localparam bit [31:0] SEED_DEFAULT    = 32'h2545_F491;
  localparam int        MAX_MATCHES     = 2048;

  localparam bit [31:0] FP_ZERO          = 32'h0000_0000;
  localparam bit [31:0] FP_ONE           = 32'h3F80_0000;
  localparam bit [31:0] FP_HALF          = 32'h3F00_0000;
  localparam bit [31:0] FP_THREE_EIGHTHS = 32'h3EC0_0000;

  // fp32 fused multiply-add

  localparam int FMA_WIDTH = 128;
  localparam int FMA_TOP   = 100;

  function automatic int agv_msb(bit [FMA_WIDTH-1:0] value);
    for (int i = FMA_WIDTH - 1; i >= 0; i--)
      if (value[i])
        return i;
    return -1;
  endfunction

  // a part that falls below the window is jammed into bit 0. this rounds
  // exactly because the rounding point always stays 70 bits or more above it.
  function automatic bit [FMA_WIDTH-1:0] agv_align(bit [47:0] significand, int shift);
    bit [FMA_WIDTH-1:0] window;
    bit [FMA_WIDTH-1:0] lost;
    if (significand == 0)
      return '0;
    if (shift >= 0)
      return FMA_WIDTH'(significand) << shift;
    if (shift <= -FMA_WIDTH)
      return 1;
    window = FMA_WIDTH'(significand) >> (-shift);
    lost = FMA_WIDTH'(significand) & ((FMA_WIDTH'(1) << (-shift)) - 1);
    window[0] = window[0] | (lost != 0);
    return window;
  endfunction

  // This function and the larger solver functions below are kept out of line.
  // Inlined at every call, they made the generated code of the bench's checker
  // large and slow to compile.
  function automatic bit [31:0] agv_fma32(bit [31:0] a, bit [31:0] b, bit [31:0] c);
    /*verilator no_inline_task*/
    bit                 product_sign;
    bit                 addend_sign;
    bit                 result_sign;
    bit [47:0]          product;
    bit [23:0]          addend;
    int                 product_exp;
    int                 addend_exp;
    int                 window_exp;
    bit [FMA_WIDTH-1:0] product_window;
    bit [FMA_WIDTH-1:0] addend_window;
    bit [FMA_WIDTH-1:0] sum;
    int                 top;
    int                 shift;
    bit [24:0]          mantissa;
    bit                 guard;
    bit                 sticky;
    int                 result_exp;

    // unpack, subnormals as zero
    product_sign = a[31] ^ b[31];
    addend_sign = c[31];
    if (a[30:23] == 0 || b[30:23] == 0)
      product = 0;
    else
      product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
    product_exp = int'(a[30:23]) + int'(b[30:23]) - 300;
    if (c[30:23] == 0)
      addend = 0;
    else
      addend = {1'b1, c[22:0]};
    addend_exp = int'(c[30:23]) - 150;

    if (product == 0 && addend == 0)
      return FP_ZERO;

    // align below bit FMA_TOP
    if (addend == 0 || (product != 0 && product_exp + 47 > addend_exp + 23))
      window_exp = product_exp + 47 - FMA_TOP;
    else
      window_exp = addend_exp + 23 - FMA_TOP;
    product_window = agv_align(product, product_exp - window_exp);
    addend_window = agv_align(48'(addend), addend_exp - window_exp);

    // add magnitudes
    if (product_sign == addend_sign) begin
      sum = product_window + addend_window;
      result_sign = product_sign;
    end else if (product_window >= addend_window) begin
      sum = product_window - addend_window;
      result_sign = product_sign;
    end else begin
      sum = addend_window - product_window;
      result_sign = addend_sign;
    end

    if (sum == 0)
      return FP_ZERO;

    // round to nearest even
    top = agv_msb(sum);
    if (top > 23) begin
      shift = top - 23;
      mantissa = 25'(sum >> shift);
      guard = sum[shift-1];
      sticky = shift > 1 ? (sum & ((FMA_WIDTH'(1) << (shift - 1)) - 1)) != 0 : 1'b0;
      if (guard && (sticky || mantissa[0]))
        mantissa = mantissa + 1;
    end else begin
      mantissa = 25'(sum << (23 - top));
    end
    result_exp = top + window_exp + 127;
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      result_exp = result_exp + 1;
    end

    // flush and saturate
    if (result_exp <= 0)
      return FP_ZERO;
    if (result_exp >= 255)
      return {result_sign, 31'h7F7F_FFFF};
    return {result_sign, 8'(result_exp), mantissa[22:0]};
  endfunction

  // exact helpers

  function automatic bit [31:0] agv_neg(bit [31:0] x);
    if (x[30:23] == 0)
      return FP_ZERO;
    return {~x[31], x[30:0]};
  endfunction

  function automatic bit [31:0] agv_abs(bit [31:0] x);
    if (x[30:23] == 0)
      return FP_ZERO;
    return {1'b0, x[30:0]};
  endfunction

  function automatic bit [31:0] agv_int_to_fp32(int value);
    bit        sign;
    bit [31:0] magnitude;
    int        top;
    if (value == 0)
      return FP_ZERO;
    sign = value < 0;
    magnitude = sign ? -value : value;
    top = 31;
    while (!magnitude[top])
      top--;
    magnitude = magnitude << (23 - top);
    return {sign, 8'(127 + top), magnitude[22:0]};
  endfunction

  function automatic bit [31:0] agv_pow2(int exponent);
    return {1'b0, 8'(127 + exponent), 23'b0};
  endfunction

  function automatic bit [31:0] agv_add(bit [31:0] a, bit [31:0] c);
    return agv_fma32(a, FP_ONE, c);
  endfunction

  function automatic bit [31:0] agv_mul(bit [31:0] a, bit [31:0] b);
    return agv_fma32(a, b, FP_ZERO);
  endfunction

  function automatic bit agv_less_magnitude(bit [31:0] a, bit [31:0] b);
    return a[30:0] < b[30:0];
  endfunction

  // newton-raphson seeds

  localparam bit [7:0] RECIP_SEED [128] = '{
    8'hfe, 8'hfa, 8'hf6, 8'hf2, 8'hef, 8'heb, 8'he7, 8'he4, 8'he0, 8'hdd, 8'hd9, 8'hd6, 8'hd2, 8'hcf, 8'hcc, 8'hc9,
    8'hc6, 8'hc2, 8'hbf, 8'hbc, 8'hb9, 8'hb6, 8'hb3, 8'hb1, 8'hae, 8'hab, 8'ha8, 8'ha5, 8'ha3, 8'ha0, 8'h9d, 8'h9b,
    8'h98, 8'h96, 8'h93, 8'h91, 8'h8e, 8'h8c, 8'h8a, 8'h87, 8'h85, 8'h83, 8'h80, 8'h7e, 8'h7c, 8'h7a, 8'h78, 8'h75,
    8'h73, 8'h71, 8'h6f, 8'h6d, 8'h6b, 8'h69, 8'h67, 8'h65, 8'h63, 8'h61, 8'h5f, 8'h5e, 8'h5c, 8'h5a, 8'h58, 8'h56,
    8'h54, 8'h53, 8'h51, 8'h4f, 8'h4e, 8'h4c, 8'h4a, 8'h49, 8'h47, 8'h45, 8'h44, 8'h42, 8'h40, 8'h3f, 8'h3d, 8'h3c,
    8'h3a, 8'h39, 8'h37, 8'h36, 8'h34, 8'h33, 8'h32, 8'h30, 8'h2f, 8'h2d, 8'h2c, 8'h2b, 8'h29, 8'h28, 8'h27, 8'h25,
    8'h24, 8'h23, 8'h21, 8'h20, 8'h1f, 8'h1e, 8'h1c, 8'h1b, 8'h1a, 8'h19, 8'h17, 8'h16, 8'h15, 8'h14, 8'h13, 8'h12,
    8'h10, 8'h0f, 8'h0e, 8'h0d, 8'h0c, 8'h0b, 8'h0a, 8'h09, 8'h08, 8'h07, 8'h06, 8'h05, 8'h04, 8'h03, 8'h02, 8'h01
  };

  localparam bit [7:0] RSQRT_SEED_ODD [64] = '{
    8'hfe, 8'hfa, 8'hf6, 8'hf3, 8'hef, 8'heb, 8'he8, 8'he4, 8'he1, 8'hde, 8'hdb, 8'hd7, 8'hd4, 8'hd1, 8'hce, 8'hcb,
    8'hc9, 8'hc6, 8'hc3, 8'hc0, 8'hbe, 8'hbb, 8'hb8, 8'hb6, 8'hb3, 8'hb1, 8'haf, 8'hac, 8'haa, 8'ha8, 8'ha5, 8'ha3,
    8'ha1, 8'h9f, 8'h9d, 8'h9b, 8'h99, 8'h97, 8'h95, 8'h93, 8'h91, 8'h8f, 8'h8d, 8'h8b, 8'h89, 8'h87, 8'h86, 8'h84,
    8'h82, 8'h80, 8'h7f, 8'h7d, 8'h7b, 8'h7a, 8'h78, 8'h77, 8'h75, 8'h74, 8'h72, 8'h71, 8'h6f, 8'h6e, 8'h6c, 8'h6b
  };

  localparam bit [7:0] RSQRT_SEED_EVEN [64] = '{
    8'h69, 8'h66, 8'h63, 8'h61, 8'h5e, 8'h5b, 8'h59, 8'h57, 8'h54, 8'h52, 8'h50, 8'h4d, 8'h4b, 8'h49, 8'h47, 8'h45,
    8'h43, 8'h41, 8'h3f, 8'h3d, 8'h3b, 8'h39, 8'h37, 8'h36, 8'h34, 8'h32, 8'h30, 8'h2f, 8'h2d, 8'h2c, 8'h2a, 8'h28,
    8'h27, 8'h25, 8'h24, 8'h22, 8'h21, 8'h1f, 8'h1e, 8'h1d, 8'h1b, 8'h1a, 8'h19, 8'h17, 8'h16, 8'h15, 8'h14, 8'h12,
    8'h11, 8'h10, 8'h0f, 8'h0d, 8'h0c, 8'h0b, 8'h0a, 8'h09, 8'h08, 8'h07, 8'h06, 8'h05, 8'h04, 8'h03, 8'h02, 8'h01
  };

  function automatic bit [31:0] agv_recip_seed(bit [31:0] d);
    int e = int'(d[30:23]);
    if (e == 0 || e >= 253)
      return FP_ZERO;
    return {d[31], 8'(253 - e), RECIP_SEED[d[22:16]], 15'b0};
  endfunction

  function automatic bit [31:0] agv_rsqrt_seed(bit [31:0] x);
    int e = int'(x[30:23]);
    if (e == 0)
      return FP_ZERO;
    if (e % 2 == 1)
      return {1'b0, 8'(126 - (e - 127) / 2), RSQRT_SEED_ODD[x[22:17]], 15'b0};
    return {1'b0, 8'(126 - (e - 128) / 2), RSQRT_SEED_EVEN[x[22:17]], 15'b0};
  endfunction

  // newton-raphson sequences

  function automatic bit [31:0] agv_recip(bit [31:0] d);
    bit [31:0] seed;
    bit [31:0] error;
    bit [31:0] correction;
    seed = agv_recip_seed(d);
    error = agv_fma32(agv_neg(d), seed, FP_ONE);
    correction = agv_fma32(error, error, error);
    return agv_fma32(seed, correction, seed);
  endfunction

  function automatic bit [31:0] agv_rsqrt(bit [31:0] x);
    bit [31:0] seed;
    bit [31:0] product;
    bit [31:0] error;
    bit [31:0] correction;
    bit [31:0] step;
    seed = agv_rsqrt_seed(x);
    product = agv_mul(x, seed);
    error = agv_fma32(agv_neg(seed), product, FP_ONE);
    correction = agv_fma32(error, FP_THREE_EIGHTHS, FP_HALF);
    step = agv_mul(seed, error);
    return agv_fma32(step, correction, seed);
  endfunction

  // load statistics

  typedef struct {
    bit [63:0] match [MAX_MATCHES];
    int        n;
    bit        overflow;
    longint    sum_x1;
    longint    sum_y1;
    longint    sum_x2;
    longint    sum_y2;
    longint    sum_q1;
    longint    sum_q2;
  } agv_load_t;

  function automatic void agv_split(bit [63:0] word, output int x1, output int y1,
                                    output int x2, output int y2);
    x1 = int'(signed'(word[15:0]));
    y1 = int'(signed'(word[31:16]));
    x2 = int'(signed'(word[47:32]));
    y2 = int'(signed'(word[63:48]));
  endfunction

  function automatic void agv_load(input bit [63:0] beats [$], output agv_load_t load);
    int x1, y1, x2, y2;
    load = '{default: 0};
    foreach (beats[i]) begin
      if (load.n == MAX_MATCHES) begin
        load.overflow = 1'b1;
        continue;
      end
      agv_split(beats[i], x1, y1, x2, y2);
      load.match[load.n] = beats[i];
      load.sum_x1 += longint'(x1);
      load.sum_y1 += longint'(y1);
      load.sum_x2 += longint'(x2);
      load.sum_y2 += longint'(y2);
      load.sum_q1 += longint'(x1) * x1 + longint'(y1) * y1;
      load.sum_q2 += longint'(x2) * x2 + longint'(y2) * y2;
      load.n++;
    end
  endfunction

  // normalization and threshold terms

  typedef struct {
    int cx1;
    int cy1;
    int cx2;
    int cy2;
    int shift;
    int threshold_mantissa;
    int threshold_exp;
    int error_shift;
    int bound_shift;
  } agv_norm_t;

  function automatic int agv_bitlength(longint value);
    int length = 0;
    while (value > 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  function automatic void agv_normalize(input agv_load_t load, input agv_cfg_t cfg,
                                        output agv_norm_t norm);
    /*verilator no_inline_task*/
    longint spread1;
    longint spread2;
    longint spread;
    int     exponent;

    // sv division of signed values truncates toward zero
    norm.cx1 = int'(load.sum_x1 / longint'(load.n));
    norm.cy1 = int'(load.sum_y1 / longint'(load.n));
    norm.cx2 = int'(load.sum_x2 / longint'(load.n));
    norm.cy2 = int'(load.sum_y2 / longint'(load.n));

    spread1 = load.sum_q1 / longint'(load.n) - longint'(norm.cx1) * norm.cx1 - longint'(norm.cy1) * norm.cy1;
    spread2 = load.sum_q2 / longint'(load.n) - longint'(norm.cx2) * norm.cx2 - longint'(norm.cy2) * norm.cy2;
    spread = spread1 > spread2 ? spread1 : spread2;
    if (spread < 1)
      spread = 1;
    norm.shift = (agv_bitlength(spread) - 1) / 2;

    if (agv_bitlength(longint'(cfg.threshold)) <= 17) begin
      norm.threshold_mantissa = int'(cfg.threshold);
      norm.threshold_exp = 0;
    end else begin
      norm.threshold_exp = agv_bitlength(longint'(cfg.threshold)) - 17;
      norm.threshold_mantissa = int'(32'(cfg.threshold) >> norm.threshold_exp);
    end

    exponent = norm.threshold_exp + (cfg.model_h ? 21 : 17) - 2 * norm.shift;
    norm.error_shift = exponent < 0 ? -exponent : 0;
    norm.bound_shift = exponent > 0 ? exponent : 0;
  endfunction

  // sampler

  function automatic bit [31:0] agv_xorshift(bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic void agv_draw_sample(inout bit [31:0] state, input int n, input int size,
                                          output int index [8]);
    int  accepted = 0;
    int  candidate;
    bit  repeated;
    foreach (index[i])
      index[i] = -1;
    while (accepted < size) begin
      state = agv_xorshift(state);
      candidate = int'((longint'(state[31:16]) * n) >> 16);
      repeated = 1'b0;
      for (int i = 0; i < accepted; i++)
        if (index[i] == candidate)
          repeated = 1'b1;
      if (!repeated) begin
        index[accepted] = candidate;
        accepted++;
      end
    end
  endfunction

  // solver: normalized coordinates

  function automatic bit [31:0] agv_normalized(int coordinate, int centroid, int shift);
    return agv_mul(agv_int_to_fp32(coordinate - centroid), agv_pow2(-shift));
  endfunction

  // solver: linear system

  typedef bit [31:0] agv_system_t [8][9];

  function automatic void agv_build_system(input bit model_h, input agv_norm_t norm,
                                           input bit [63:0] sample [8], output agv_system_t a);
    /*verilator no_inline_task*/
    int        x1, y1, x2, y2;
    bit [31:0] u1, v1, u2, v2;

    // entries are set one by one because verilator 5.046 keeps only the first
    // function call of an assignment pattern and leaves the others zero
    for (int i = 0; i < (model_h ? 4 : 8); i++) begin
      agv_split(sample[i], x1, y1, x2, y2);
      u1 = agv_normalized(x1, norm.cx1, norm.shift);
      v1 = agv_normalized(y1, norm.cy1, norm.shift);
      u2 = agv_normalized(x2, norm.cx2, norm.shift);
      v2 = agv_normalized(y2, norm.cy2, norm.shift);
      if (!model_h) begin
        a[i][0] = agv_mul(u2, u1);
        a[i][1] = agv_mul(u2, v1);
        a[i][2] = u2;
        a[i][3] = agv_mul(v2, u1);
        a[i][4] = agv_mul(v2, v1);
        a[i][5] = v2;
        a[i][6] = u1;
        a[i][7] = v1;
        a[i][8] = FP_ONE;
      end else begin
        a[2*i][0] = agv_neg(u1);
        a[2*i][1] = agv_neg(v1);
        a[2*i][2] = agv_neg(FP_ONE);
        a[2*i][3] = FP_ZERO;
        a[2*i][4] = FP_ZERO;
        a[2*i][5] = FP_ZERO;
        a[2*i][6] = agv_mul(u2, u1);
        a[2*i][7] = agv_mul(u2, v1);
        a[2*i][8] = u2;
        a[2*i+1][0] = FP_ZERO;
        a[2*i+1][1] = FP_ZERO;
        a[2*i+1][2] = FP_ZERO;
        a[2*i+1][3] = agv_neg(u1);
        a[2*i+1][4] = agv_neg(v1);
        a[2*i+1][5] = agv_neg(FP_ONE);
        a[2*i+1][6] = agv_mul(v2, u1);
        a[2*i+1][7] = agv_mul(v2, v1);
        a[2*i+1][8] = v2;
      end
    end
  endfunction

  // solver: collinearity test of H samples

  localparam int COLLINEAR_TRIPLE [4][3] = '{'{0, 1, 2}, '{0, 1, 3}, '{0, 2, 3}, '{1, 2, 3}};

  function automatic bit agv_triple_collinear(bit [31:0] u [3], bit [31:0] v [3]);
    bit [31:0] pu, pv, qu, qv, t, d;
    pu = agv_add(agv_neg(u[0]), u[1]);
    pv = agv_add(agv_neg(v[0]), v[1]);
    qu = agv_add(agv_neg(u[0]), u[2]);
    qv = agv_add(agv_neg(v[0]), v[2]);
    t = agv_mul(pv, qu);
    d = agv_fma32(agv_neg(pu), qv, t);
    return d[30:23] == 0 || int'(d[30:23]) + 24 <= int'(t[30:23]);
  endfunction

  // image is 1 or 2 and triple indexes COLLINEAR_TRIPLE for the first
  // collinear triple in test order, both -1 when the sample passes
  function automatic bit agv_collinear(input agv_norm_t norm, input bit [63:0] sample [8],
                                       output int image, output int triple);
    /*verilator no_inline_task*/
    int        x1, y1, x2, y2;
    bit [31:0] u [2][4];
    bit [31:0] v [2][4];
    bit [31:0] tu [3];
    bit [31:0] tv [3];
    image = -1;
    triple = -1;
    for (int i = 0; i < 4; i++) begin
      agv_split(sample[i], x1, y1, x2, y2);
      u[0][i] = agv_normalized(x1, norm.cx1, norm.shift);
      v[0][i] = agv_normalized(y1, norm.cy1, norm.shift);
      u[1][i] = agv_normalized(x2, norm.cx2, norm.shift);
      v[1][i] = agv_normalized(y2, norm.cy2, norm.shift);
    end
    for (int m = 0; m < 2; m++)
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 3; n++) begin
          tu[n] = u[m][COLLINEAR_TRIPLE[k][n]];
          tv[n] = v[m][COLLINEAR_TRIPLE[k][n]];
        end
        if (agv_triple_collinear(tu, tv)) begin
          image = m + 1;
          triple = k;
          return 1'b1;
        end
      end
    return 1'b0;
  endfunction

  // solver: pivoted elimination

  function automatic void agv_eliminate(input agv_system_t a, output bit degenerate,
                                        output bit [31:0] x [9]);
    /*verilator no_inline_task*/
    bit        used [8];
    int        pivot_row [9];
    int        pivots;
    int        free_column;
    int        p;
    int        largest_exp;
    bit [31:0] reciprocal;
    bit [31:0] factor;

    used = '{default: 0};
    pivot_row = '{default: -1};
    pivots = 0;
    free_column = -1;
    degenerate = 1'b0;
    x = '{default: FP_ZERO};

    for (int c = 0; c < 9 && pivots < 8; c++) begin

      // pivot search
      p = -1;
      largest_exp = 0;
      for (int r = 0; r < 8; r++) begin
        if (int'(a[r][c][30:23]) > largest_exp)
          largest_exp = int'(a[r][c][30:23]);
        if (!used[r] && (p < 0 || agv_less_magnitude(a[p][c], a[r][c])))
          p = r;
      end

      // acceptance
      if (a[p][c][30:23] == 0 || int'(a[p][c][30:23]) < largest_exp - 14) begin
        if (free_column >= 0) begin
          degenerate = 1'b1;
          return;
        end
        free_column = c;
        continue;
      end

      // pivot row
      reciprocal = agv_recip(a[p][c]);
      for (int j = c + 1; j < 9; j++)
        a[p][j] = agv_mul(a[p][j], reciprocal);
      used[p] = 1'b1;
      pivot_row[c] = p;
      pivots++;

      // other rows
      for (int i = 0; i < 8; i++) begin
        if (i == p)
          continue;
        factor = agv_neg(a[i][c]);
        for (int j = c + 1; j < 9; j++)
          a[i][j] = agv_fma32(factor, a[p][j], a[i][j]);
      end
    end

    // null vector
    if (free_column < 0)
      free_column = 8;
    x[free_column] = FP_ONE;
    for (int c = 0; c < free_column; c++)
      x[c] = agv_neg(a[pivot_row[c]][free_column]);
  endfunction

  // solver: rank-two step

  typedef bit [31:0] agv_matrix_t [3][3];

  function automatic void agv_rotate(inout agv_matrix_t g, inout agv_matrix_t v, input int p, input int q);
    int        k;
    bit [31:0] half_q, a, aa, h, y, root, w, d, bb, h2, y2, cosine, sine;
    bit [31:0] gkp, gkq, vip, viq;
    bit        negative;

    k = 3 - p - q;
    half_q   = agv_mul(g[q][q], FP_HALF);
    a        = agv_fma32(agv_neg(g[p][p]), FP_HALF, half_q);
    negative = a[31] && a[30:23] != 0;
    aa       = agv_mul(a, a);
    h        = agv_fma32(g[p][q], g[p][q], aa);
    y        = agv_rsqrt(h);
    root     = agv_mul(h, y);
    w        = agv_add(agv_abs(a), root);
    d        = agv_add(agv_neg(agv_abs(a)), root);
    bb       = agv_mul(g[p][q], g[p][q]);
    h2       = agv_fma32(w, w, bb);
    y2       = agv_rsqrt(h2);
    cosine   = agv_fma32(w, y2, h2[30:23] == 0 ? FP_ONE : FP_ZERO);
    sine     = agv_mul(negative ? agv_neg(g[p][q]) : g[p][q], y2);

    g[p][p] = agv_add(negative ? d : agv_neg(d), g[p][p]);
    g[q][q] = agv_add(negative ? agv_neg(d) : d, g[q][q]);
    g[p][q] = FP_ZERO;
    g[q][p] = FP_ZERO;

    gkp = g[k][p];
    gkq = g[k][q];
    g[k][p] = agv_fma32(cosine, gkp, agv_mul(agv_neg(sine), gkq));
    g[k][q] = agv_fma32(cosine, gkq, agv_mul(sine, gkp));
    g[p][k] = g[k][p];
    g[q][k] = g[k][q];

    for (int i = 0; i < 3; i++) begin
      vip = v[i][p];
      viq = v[i][q];
      v[i][p] = agv_fma32(cosine, vip, agv_mul(agv_neg(sine), viq));
      v[i][q] = agv_fma32(cosine, viq, agv_mul(sine, vip));
    end
  endfunction

  function automatic void agv_rank_two(inout bit [31:0] x [9]);
    agv_matrix_t f, g, v;
    bit [31:0] t, z;
    int        smallest;
    int        pairs [3][2] = '{'{0, 1}, '{0, 2}, '{1, 2}};
    int        gram [6][2] = '{'{0, 0}, '{1, 1}, '{2, 2}, '{0, 1}, '{0, 2}, '{1, 2}};

    foreach (x[i])
      f[i / 3][i % 3] = x[i];

    // gram matrix
    foreach (gram[n]) begin
      t = agv_mul(f[0][gram[n][0]], f[0][gram[n][1]]);
      t = agv_fma32(f[1][gram[n][0]], f[1][gram[n][1]], t);
      g[gram[n][0]][gram[n][1]] = agv_fma32(f[2][gram[n][0]], f[2][gram[n][1]], t);
      g[gram[n][1]][gram[n][0]] = g[gram[n][0]][gram[n][1]];
    end
    v = '{'{FP_ONE, FP_ZERO, FP_ZERO}, '{FP_ZERO, FP_ONE, FP_ZERO}, '{FP_ZERO, FP_ZERO, FP_ONE}};

    // jacobi sweeps
    for (int sweep = 0; sweep < 4; sweep++)
      foreach (pairs[n])
        agv_rotate(g, v, pairs[n][0], pairs[n][1]);

    // projection on the smallest direction
    smallest = 0;
    for (int m = 1; m < 3; m++)
      if (agv_less_magnitude(g[m][m], g[smallest][smallest]))
        smallest = m;
    for (int r = 0; r < 3; r++) begin
      t = agv_mul(f[r][0], v[0][smallest]);
      t = agv_fma32(f[r][1], v[1][smallest], t);
      z = agv_fma32(f[r][2], v[2][smallest], t);
      for (int c = 0; c < 3; c++)
        x[3 * r + c] = agv_fma32(agv_neg(z), v[c][smallest], f[r][c]);
    end
  endfunction

  // solver: block floating point

  function automatic void agv_to_bfp(input bit [31:0] x [9], output bit degenerate,
                                     output bit [15:0] bfp [9]);
    int        largest_exp = 0;
    int        shift;
    bit [23:0] magnitude;
    foreach (x[i])
      if (int'(x[i][30:23]) > largest_exp)
        largest_exp = int'(x[i][30:23]);
    degenerate = largest_exp == 0;
    foreach (x[i]) begin
      if (x[i][30:23] == 0) begin
        bfp[i] = 16'h0000;
        continue;
      end
      shift = largest_exp - int'(x[i][30:23]) + 9;
      magnitude = shift > 23 ? 24'h0 : {1'b1, x[i][22:0]} >> shift;
      bfp[i] = x[i][31] ? -magnitude[15:0] : magnitude[15:0];
    end
  endfunction

  function automatic void agv_solve(input bit model_h, input agv_norm_t norm,
                                    input bit [63:0] sample [8], output bit degenerate,
                                    output bit [31:0] fp [9], output bit [15:0] bfp [9]);
    /*verilator no_inline_task*/
    agv_system_t a;
    int          image;
    int          triple;
    a = '{default: '{default: FP_ZERO}};
    agv_build_system(model_h, norm, sample, a);
    if (model_h && agv_collinear(norm, sample, image, triple)) begin
      degenerate = 1'b1;
      fp = '{default: FP_ZERO};
      bfp = '{default: 16'h0000};
      return;
    end
    agv_eliminate(a, degenerate, fp);
    if (!degenerate && !model_h)
      agv_rank_two(fp);
    if (!degenerate)
      agv_to_bfp(fp, degenerate, bfp);
    if (degenerate) begin
      fp = '{default: FP_ZERO};
      bfp = '{default: 16'h0000};
    end
  endfunction

  // lanes

  typedef longint agv_point_t [4];

  function automatic longint agv_sat18(longint value);
    if (value > 131071)
      return 131071;
    if (value < -131072)
      return -131072;
    return value;
  endfunction

  function automatic longint agv_lane_coordinate(int coordinate, int centroid, int shift);
    return agv_sat18(((longint'(coordinate) - longint'(centroid)) <<< 12) >>> shift);
  endfunction

  function automatic void agv_lane_points(input agv_norm_t norm, input agv_load_t load,
                                          output agv_point_t points [MAX_MATCHES]);
    int x1, y1, x2, y2;
    for (int i = 0; i < load.n; i++) begin
      agv_split(load.match[i], x1, y1, x2, y2);
      points[i][0] = agv_lane_coordinate(x1, norm.cx1, norm.shift);
      points[i][1] = agv_lane_coordinate(y1, norm.cy1, norm.shift);
      points[i][2] = agv_lane_coordinate(x2, norm.cx2, norm.shift);
      points[i][3] = agv_lane_coordinate(y2, norm.cy2, norm.shift);
    end
  endfunction

  function automatic bit agv_lane_test(bit model_h, agv_norm_t norm, longint m [9], agv_point_t point);
    longint a1, b1, a2, b2;
    longint l0, l1, l2, g0, g1;
    longint r, e1, e2;
    longint error, scaled;

    a1 = point[0];
    b1 = point[1];
    a2 = point[2];
    b2 = point[3];
    l0 = agv_sat18((m[0] * a1 + m[1] * b1 + (m[2] <<< 12)) >>> 14);
    l1 = agv_sat18((m[3] * a1 + m[4] * b1 + (m[5] <<< 12)) >>> 14);
    l2 = agv_sat18((m[6] * a1 + m[7] * b1 + (m[8] <<< 12)) >>> 14);

    if (!model_h) begin
      // sampson error
      g0 = agv_sat18((m[0] * a2 + m[3] * b2 + (m[6] <<< 12)) >>> 14);
      g1 = agv_sat18((m[1] * a2 + m[4] * b2 + (m[7] <<< 12)) >>> 14);
      r = agv_sat18((a2 * l0 + b2 * l1 + (l2 <<< 12)) >>> 9);
      error = r * r;
      scaled = (l0 * l0 + l1 * l1 + g0 * g0 + g1 * g1) >>> 19;
    end else begin
      // transfer error
      e1 = agv_sat18((a2 * l2 - (l0 <<< 12)) >>> 6);
      e2 = agv_sat18((b2 * l2 - (l1 <<< 12)) >>> 6);
      error = e1 * e1 + e2 * e2;
      scaled = (l2 * l2) >>> 17;
    end
    if (scaled > 131071)
      scaled = 131071;

    return (error <<< norm.error_shift) < ((longint'(norm.threshold_mantissa) * scaled) <<< norm.bound_shift);
  endfunction

  function automatic int agv_score(input bit model_h, input agv_norm_t norm, input bit [15:0] bfp [9],
                                   input int n, input agv_point_t points [MAX_MATCHES],
                                   output bit [MAX_MATCHES-1:0] mask);
    /*verilator no_inline_task*/
    longint m [9];
    int     count = 0;
    foreach (m[i])
      m[i] = longint'(signed'(bfp[i]));
    mask = '0;
    for (int i = 0; i < n; i++) begin
      mask[i] = agv_lane_test(model_h, norm, m, points[i]);
      count += int'(mask[i]);
    end
    return count;
  endfunction

  // stopping rule

  localparam int STOP_F [64] = '{
    65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535,
    65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535,
    65535, 65535, 65535, 65535, 50633, 34270, 23620, 16551,
    11774, 8493, 6205, 4588, 3429, 2589, 1974, 1518,
    1177, 920, 724, 574, 458, 367, 296, 240,
    196, 161, 132, 109, 90, 75, 63, 53,
    44, 37, 31, 26, 22, 19, 16, 14,
    11, 10, 8, 7, 6, 5, 4, 3
  };

  localparam int STOP_H [64] = '{
    65535, 65535, 65535, 65535, 65535, 65535, 59614, 32177,
    18861, 11774, 7724, 5275, 3724, 2703, 2009, 1524,
    1177, 923, 734, 591, 481, 395, 328, 274,
    231, 196, 167, 144, 124, 107, 94, 82,
    72, 63, 56, 50, 44, 39, 35, 32,
    28, 25, 23, 21, 19, 17, 15, 14,
    13, 11, 10, 9, 9, 8, 7, 6,
    6, 5, 5, 4, 4, 3, 3, 2
  };

  function automatic bit agv_stop(bit model_h, int hypothesis, int best, int n, bit [15:0] max_hyp);
    int ratio_index;
    int limit;
    ratio_index = (64 * best) / n;
    if (ratio_index > 63)
      ratio_index = 63;
    limit = model_h ? STOP_H[ratio_index] : STOP_F[ratio_index];
    if (hypothesis + 1 >= limit)
      return 1'b1;
    return hypothesis + 1 >= (max_hyp == 0 ? 1 : int'(max_hyp));
  endfunction

  // denormalization

  function automatic void agv_denormalize(input bit model_h, input agv_norm_t norm,
                                          input bit [31:0] coef [9], output bit [31:0] result [9]);
    /*verilator no_inline_task*/
    agv_matrix_t m, n, p;
    bit [31:0] scale_down, scale_up;
    bit [31:0] x1, y1, x2, y2;
    bit [31:0] t;

    scale_down = agv_pow2(-norm.shift);
    scale_up = agv_pow2(norm.shift);
    x1 = agv_int_to_fp32(norm.cx1);
    y1 = agv_int_to_fp32(norm.cy1);
    x2 = agv_int_to_fp32(norm.cx2);
    y2 = agv_int_to_fp32(norm.cy2);
    foreach (coef[i])
      m[i / 3][i % 3] = coef[i];

    // first image
    for (int r = 0; r < 3; r++) begin
      n[r][0] = agv_mul(m[r][0], scale_down);
      n[r][1] = agv_mul(m[r][1], scale_down);
      t = agv_fma32(agv_neg(x1), n[r][0], m[r][2]);
      n[r][2] = agv_fma32(agv_neg(y1), n[r][1], t);
    end

    // second image
    for (int c = 0; c < 3; c++) begin
      if (!model_h) begin
        p[0][c] = agv_mul(n[0][c], scale_down);
        p[1][c] = agv_mul(n[1][c], scale_down);
        t = agv_fma32(agv_neg(x2), p[0][c], n[2][c]);
        p[2][c] = agv_fma32(agv_neg(y2), p[1][c], t);
      end else begin
        t = agv_mul(n[0][c], scale_up);
        p[0][c] = agv_fma32(x2, n[2][c], t);
        t = agv_mul(n[1][c], scale_up);
        p[1][c] = agv_fma32(y2, n[2][c], t);
        p[2][c] = n[2][c];
      end
    end

    foreach (result[i])
      result[i] = p[i / 3][i % 3];
  endfunction

  // result packet

  function automatic void agv_result_packet(input agv_cfg_t cfg, input agv_job_t job,
                                            input bit [MAX_MATCHES-1:0] mask,
                                            output bit [63:0] packet [$]);
    bit [63:0] header;
    packet.delete();

    header = '0;
    header[7:0] = job.status;
    header[8] = job.overflow;
    header[9] = cfg.model_h;
    header[23:12] = 12'(job.n);
    header[35:24] = 12'(job.best_count);
    header[51:36] = 16'(job.hypotheses);
    packet.push_back(header);

    for (int j = 1; j < 5; j++)
      packet.push_back({job.model[2 * j - 1], job.model[2 * j - 2]});
    packet.push_back({32'h0, job.model[8]});

    for (int j = 0; j < (job.n + 63) / 64; j++)
      packet.push_back(mask[64 * j +: 64]);
  endfunction

  // job

  // call it after time 0. verilator compiles code that runs at time 0 for size,
  // and a 2,048-match job of 300 hypotheses then takes about 0.8 s instead of 0.1 s.
  function automatic void agv_model_job(input agv_cfg_t cfg, input bit [63:0] beats [$],
                                        output bit [63:0] packet [$], output agv_job_t job);
    agv_load_t             load;
    agv_norm_t             norm;
    agv_point_t            points [MAX_MATCHES];
    agv_hyp_t              hyp;
    bit [31:0]             state;
    bit [63:0]             sample [8];
    bit [MAX_MATCHES-1:0]  mask;
    bit [MAX_MATCHES-1:0]  best_mask;
    bit [31:0]             best_fp [9];
    int                    size;

    agv_trace.delete();
    agv_drained.delete();
    agv_count_log = '{default: 32'h0};
    job = '{default: 0};
    job.model = '{default: FP_ZERO};
    job.normalized = '{default: FP_ZERO};
    best_mask = '0;
    best_fp = '{default: FP_ZERO};

    agv_load(beats, load);
    job.n = load.n;
    job.overflow = load.overflow;
    size = cfg.model_h ? 4 : 8;

    if (load.n < size) begin
      job.status = STATUS_SHORT;
      agv_result_packet(cfg, job, best_mask, packet);
      return;
    end

    agv_normalize(load, cfg, norm);
    job.centroid = '{norm.cx1, norm.cy1, norm.cx2, norm.cy2};
    job.shift = norm.shift;
    agv_lane_points(norm, load, points);

    // hypothesis loop. The solver may have taken the next one or two samples
    // when the job stops. It finishes them in the drain and drops them, and
    // PERF_SOLVE counts their solves, so they are drawn and solved too.
    state = cfg.seed == 0 ? SEED_DEFAULT : cfg.seed;
    for (int j = 0; j < (cfg.max_hyp == 0 ? 1 : cfg.max_hyp); j++) begin
      agv_draw_sample(state, load.n, size, hyp.index);
      sample = '{default: 64'h0};
      for (int i = 0; i < size; i++)
        sample[i] = load.match[hyp.index[i]];
      agv_solve(cfg.model_h, norm, sample, hyp.degenerate, hyp.fp, hyp.bfp);
      hyp.collinear_image = -1;
      hyp.collinear_triple = -1;
      if (cfg.model_h)
        void'(agv_collinear(norm, sample, hyp.collinear_image, hyp.collinear_triple));

      hyp.count = 0;
      if (job.hypotheses > 0) begin
        agv_drained.push_back(hyp);
        if (agv_drained.size() == 2)
          break;
        continue;
      end

      mask = '0;
      if (!hyp.degenerate)
        hyp.count = agv_score(cfg.model_h, norm, hyp.bfp, load.n, points, mask);
      agv_trace.push_back(hyp);
      agv_count_log[j % 256] = {16'(j), 3'b0, hyp.degenerate, 12'(hyp.count)};

      // every pass of a job has the same length, so any scored hypothesis fixes them
      if (!hyp.degenerate && cfg.num_lanes > 0) begin
        job.perf_pass = 4 * ((load.n + cfg.num_lanes - 1) / cfg.num_lanes) - 3;
        job.perf_matches = load.n;
      end

      if (hyp.count > job.best_count) begin
        job.best_count = hyp.count;
        best_mask = mask;
        best_fp = hyp.fp;
      end

      if (agv_stop(cfg.model_h, j, job.best_count, load.n, cfg.max_hyp))
        job.hypotheses = j + 1;
    end

    // finish
    if (job.best_count == 0) begin
      job.status = STATUS_NO_MODEL;
      best_mask = '0;
    end else begin
      job.status = STATUS_OK;
      job.normalized = best_fp;
      agv_denormalize(cfg.model_h, norm, best_fp, job.model);
    end
    agv_result_packet(cfg, job, best_mask, packet);
  endfunction

endpackage
