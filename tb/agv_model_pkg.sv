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
  } agv_job_t;

  typedef struct {
    int        index [8];
    bit        degenerate;
    bit [15:0] bfp [9];
    int        count;
  } agv_hyp_t;

  agv_hyp_t agv_trace [$];

  localparam bit [7:0]  STATUS_OK       = 8'h00;
  localparam bit [7:0]  STATUS_SHORT    = 8'h01;
  localparam bit [7:0]  STATUS_NO_MODEL = 8'h02;
  localparam bit [31:0] SEED_DEFAULT    = 32'h2545_F491;
  localparam int        MAX_MATCHES     = 2048;

  // fp32 fused multiply-add

  localparam int FMA_WIDTH = 128;
  localparam int FMA_TOP   = 100;

  function automatic int agv_msb(bit [FMA_WIDTH-1:0] value);
    for (int i = FMA_WIDTH - 1; i >= 0; i--)
      if (value[i])
        return i;
    return -1;
  endfunction

  // Operands are placed in a 128-bit window whose bit 100 is at or above the
  // larger top bit, and the smaller one is jammed into bit 0 when it falls out.
  // The rounding point then stays at least 70 bits above the jam bit.
  function automatic bit [31:0] agv_fma32(bit [31:0] a, bit [31:0] b, bit [31:0] c);
    bit                     product_sign;
    bit                     addend_sign;
    bit                     result_sign;
    bit [47:0]              product;
    bit [23:0]              addend;
    int                     product_exp;
    int                     addend_exp;
    int                     window_exp;
    int                     shift;
    bit [FMA_WIDTH-1:0]     product_window;
    bit [FMA_WIDTH-1:0]     addend_window;
    bit [FMA_WIDTH-1:0]     sum;
    bit [FMA_WIDTH-1:0]     lost;
    int                     top;
    bit [24:0]              mantissa;
    bit                     guard;
    bit                     sticky;
    int                     result_exp;

    // unpack, subnormals as zero
    product_sign = a[31] ^ b[31];
    addend_sign  = c[31];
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
      return 32'h0000_0000;

    // align
    if (product == 0)
      window_exp = addend_exp + 23 - FMA_TOP;
    else if (addend == 0)
      window_exp = product_exp + 47 - FMA_TOP;
    else if (product_exp + 47 > addend_exp + 23)
      window_exp = product_exp + 47 - FMA_TOP;
    else
      window_exp = addend_exp + 23 - FMA_TOP;

    product_window = 0;
    if (product != 0) begin
      shift = product_exp - window_exp;
      if (shift >= 0) begin
        product_window = FMA_WIDTH'(product) << shift;
      end else if (shift > -FMA_WIDTH) begin
        product_window = FMA_WIDTH'(product) >> (-shift);
        lost = FMA_WIDTH'(product) & ((FMA_WIDTH'(1) << (-shift)) - 1);
        product_window[0] = product_window[0] | (lost != 0);
      end else begin
        product_window = 1;
      end
    end

    addend_window = 0;
    if (addend != 0) begin
      shift = addend_exp - window_exp;
      if (shift >= 0) begin
        addend_window = FMA_WIDTH'(addend) << shift;
      end else if (shift > -FMA_WIDTH) begin
        addend_window = FMA_WIDTH'(addend) >> (-shift);
        lost = FMA_WIDTH'(addend) & ((FMA_WIDTH'(1) << (-shift)) - 1);
        addend_window[0] = addend_window[0] | (lost != 0);
      end else begin
        addend_window = 1;
      end
    end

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
      return 32'h0000_0000;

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
      shift = 0;
      mantissa = 25'(sum << (23 - top));
    end
    result_exp = top + window_exp + 127;
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      result_exp = result_exp + 1;
    end

    // flush and saturate
    if (result_exp <= 0)
      return 32'h0000_0000;
    if (result_exp >= 255)
      return {result_sign, 31'h7F7F_FFFF};
    return {result_sign, 8'(result_exp), mantissa[22:0]};
  endfunction

endpackage
