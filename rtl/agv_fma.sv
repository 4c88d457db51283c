module agv_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  // stage 1: unpack, two half products, align the addend
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [7:0]  c_exp;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic [23:0] a_man;
  logic [23:0] b_man;
  logic [23:0] c_man;
  logic signed [10:0] c_offset;
  logic [6:0]  c_shift;
  logic [99:0] c_wide;
  logic        c_sticky;
  logic        c_dominates;

  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign c_exp = c[30:23];
  assign a_zero = a_exp == 8'd0;
  assign b_zero = b_exp == 8'd0;
  assign c_zero = c_exp == 8'd0;
  assign a_man = {!a_zero, a[22:0] & {23{!a_zero}}};
  assign b_man = {!b_zero, b[22:0] & {23{!b_zero}}};
  assign c_man = {!c_zero, c[22:0] & {23{!c_zero}}};

  // c_offset is the position of the addend above the product, in bits
  assign c_offset = $signed({3'b000, c_exp}) - $signed({3'b000, a_exp}) - $signed({3'b000, b_exp}) + 11'sd127;
  assign c_dominates = !c_zero && (c_offset >= 11'sd27);

  always_comb begin
    if (c_offset >= 11'sd27) begin
      c_shift = 7'd0;
    end else if (c_offset <= -11'sd73) begin
      c_shift = 7'd99;
    end else begin
      c_shift = 7'(11'sd26 - c_offset);
    end
  end

  assign c_wide = {c_man, 76'd0} >> c_shift;
  assign c_sticky = |c_wide[23:0];

  logic [35:0] s1_product_high;
  logic [35:0] s1_product_low;
  logic [77:0] s1_addend;
  logic        s1_subtract;
  logic        s1_sign;
  logic [8:0]  s1_exp_sum;
  logic        s1_pass;
  logic [31:0] s1_pass_value;

  always_ff @(posedge clk) begin
    s1_product_high <= a_man * b_man[23:12];
    s1_product_low <= a_man * b_man[11:0];
    s1_addend <= {78{a[31] ^ b[31] ^ c[31]}} ^ {2'b00, c_wide[99:25], c_wide[24] | c_sticky};
    s1_subtract <= a[31] ^ b[31] ^ c[31];
    s1_sign <= a[31] ^ b[31];
    s1_exp_sum <= {1'b0, a_exp} + {1'b0, b_exp};
    s1_pass <= a_zero || b_zero || c_dominates;
    s1_pass_value <= c_zero ? 32'd0 : c;
  end

  // stage 2: one signed sum of product and addend
  // the addend arrives inverted for a subtraction, and the carry in completes the two's complement
  logic [77:0] sum;

  assign sum = {27'd0, s1_product_high, 15'd0} + {39'd0, s1_product_low, 3'd0} + s1_addend + {77'd0, s1_subtract};

  logic [77:0] s2_sum;
  logic        s2_sign;
  logic [8:0]  s2_exp_sum;
  logic        s2_pass;
  logic [31:0] s2_pass_value;

  always_ff @(posedge clk) begin
    s2_sum <= sum;
    s2_sign <= s1_sign;
    s2_exp_sum <= s1_exp_sum;
    s2_pass <= s1_pass;
    s2_pass_value <= s1_pass_value;
  end

  // stage 3: magnitude and leading zeros
  logic [76:0]  magnitude;
  logic [127:0] padded;
  logic [6:0]   leading;
  logic [63:0]  level_any [7];
  logic [6:0]   level_count [7][64];

  assign magnitude = s2_sum[77] ? 77'(-s2_sum) : s2_sum[76:0];
  assign padded = {magnitude, 51'd0};

  // leading zero tree over pairs, most significant half first
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      level_any[0][i] = padded[2*i+1] | padded[2*i];
      level_count[0][i] = {6'd0, !padded[2*i+1]};
    end
    for (int level = 1; level < 7; level++) begin
      for (int i = 0; i < 64; i++) begin
        level_any[level][i] = 1'b0;
        level_count[level][i] = 7'd0;
      end
      for (int i = 0; i < (64 >> level); i++) begin
        level_any[level][i] = level_any[level-1][2*i+1] | level_any[level-1][2*i];
        if (level_any[level-1][2*i+1]) begin
          level_count[level][i] = level_count[level-1][2*i+1];
        end else begin
          level_count[level][i] = level_count[level-1][2*i] + (7'd1 << level);
        end
      end
    end
    leading = level_count[6][0];
  end

  logic [76:0] s3_magnitude;
  logic [6:0]  s3_leading;
  logic        s3_sign;
  logic [8:0]  s3_exp_sum;
  logic        s3_pass;
  logic [31:0] s3_pass_value;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_leading <= leading;
    s3_sign <= s2_sign ^ s2_sum[77];
    s3_exp_sum <= s2_exp_sum;
    s3_pass <= s2_pass;
    s3_pass_value <= s2_pass_value;
  end

  // stage 4: normalize, round to nearest even, flush and saturate
  logic [76:0] normal;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic signed [10:0] exponent;

  assign normal = s3_magnitude << s3_leading;
  assign mantissa = normal[76:53];
  assign guard = normal[52];
  assign sticky = |normal[51:0];
  assign round_up = guard && (sticky || mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};

  // the product's leading bit sits at sum bit 49 or 50, so the biased exponent is exp_sum - 100 - leading
  assign exponent = $signed({2'b00, s3_exp_sum}) - 11'sd100 - $signed({4'b0000, s3_leading}) + $signed({10'd0, rounded[24]});

  always_comb begin
    if (s3_pass) begin
      result = s3_pass_value;
    end else if (s3_magnitude == 77'd0 || exponent < 11'sd1) begin
      result = 32'd0;
    end else if (exponent > 11'sd254) begin
      result = {s3_sign, 31'h7f7fffff};
    end else begin
      result = {s3_sign, exponent[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

endmodule
