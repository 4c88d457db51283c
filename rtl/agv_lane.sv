module agv_lane #(
  parameter int NUM_LANES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           job_model_h,
  input  logic [15:0]                    norm_cx1,
  input  logic [15:0]                    norm_cy1,
  input  logic [15:0]                    norm_cx2,
  input  logic [15:0]                    norm_cy2,
  input  logic [4:0]                     norm_shift,
  input  logic [16:0]                    thr_mant,
  input  logic [3:0]                     thr_lshift,
  input  logic [4:0]                     thr_pshift,
  input  logic [143:0]                   model_bfp,
  input  logic [1:0]                     slot,
  input  logic                           rd_valid,
  input  logic                           rd_first,
  input  logic                           rd_last,
  input  logic [1:0]                     rd_group,
  input  logic [64*(8/NUM_LANES)-1:0]    bank_rdata,
  output logic                           out_valid,
  output logic                           out_last,
  output logic                           out_inlier
);

  localparam int GROUPS = 8 / NUM_LANES;
  localparam int DEPTH = 15;

  logic unit_rst_n;
  logic gclk;
  logic [DEPTH:1] tag_valid;
  logic [DEPTH:1] tag_last;
  logic [2:1] tag_first;
  logic [1:0] group_1;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  agv_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (!unit_rst_n || rd_valid || (|tag_valid)),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // read tags, one stage a cycle
  always_ff @(posedge gclk) begin
    if (!unit_rst_n) begin
      tag_valid <= '0;
      tag_last <= '0;
      tag_first <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-1:1], rd_valid};
      tag_last <= {tag_last[DEPTH-1:1], rd_valid && rd_last};
      tag_first <= {tag_first[1], rd_valid && rd_first};
    end
  end

  always_ff @(posedge gclk) begin
    group_1 <= rd_group;
  end

  assign out_valid = tag_valid[DEPTH];
  assign out_last = tag_last[DEPTH];

  // model of the pass, switched after the last use by the previous pass
  logic [143:0] model;

  always_ff @(posedge gclk) begin
    if (tag_first[2]) begin
      model <= model_bfp;
    end
  end

  logic signed [17:0] m [9];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      m[i] = {{2{model[16*i+15]}}, model[16*i +: 16]};
    end
  end

  // match word from the bank of this read
  logic [63:0] word;
  logic [63:0] bank_word;

  always_comb begin
    bank_word = bank_rdata[63:0];
    for (int g = 1; g < GROUPS; g++) begin
      if (group_1 == g[1:0]) begin
        bank_word = bank_rdata[64*g +: 64];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (slot == 2'd1) begin
      word <= bank_word;
    end
  end

  // lane coordinates
  function automatic logic signed [17:0] scale(
    input logic [15:0] value,
    input logic [15:0] centre,
    input logic [4:0]  shift
  );
    logic signed [16:0] difference;
    logic signed [28:0] wide;
    logic signed [28:0] shifted;
    difference = {value[15], value} - {centre[15], centre};
    wide = {difference, 12'd0};
    shifted = wide >>> shift;
    if (shifted[28:17] != {12{shifted[28]}}) begin
      scale = shifted[28] ? 18'sh20000 : 18'sh1ffff;
    end else begin
      scale = shifted[17:0];
    end
  endfunction

  function automatic logic signed [17:0] round_line(input logic signed [37:0] sum);
    logic signed [23:0] shifted;
    shifted = sum[37:14];
    if (shifted[23:17] != {7{shifted[23]}}) begin
      round_line = shifted[23] ? 18'sh20000 : 18'sh1ffff;
    end else begin
      round_line = shifted[17:0];
    end
  endfunction

  function automatic logic signed [17:0] round_error(input logic signed [37:0] sum, input logic model_h);
    logic signed [31:0] shifted;
    shifted = model_h ? sum[37:6] : {{3{sum[37]}}, sum[37:9]};
    if (shifted[31:17] != {15{shifted[31]}}) begin
      round_error = shifted[31] ? 18'sh20000 : 18'sh1ffff;
    end else begin
      round_error = shifted[17:0];
    end
  endfunction

  logic signed [17:0] a1;
  logic signed [17:0] b1;
  logic signed [17:0] a2;
  logic signed [17:0] b2;

  always_ff @(posedge gclk) begin
    if (slot == 2'd2) begin
      a1 <= scale(word[15:0], norm_cx1, norm_shift);
      b1 <= scale(word[31:16], norm_cy1, norm_shift);
      a2 <= scale(word[47:32], norm_cx2, norm_shift);
      b2 <= scale(word[63:48], norm_cy2, norm_shift);
    end
  end

  // lines l = M x1 and g = M' x2, three multipliers over four cycles
  logic signed [17:0] a0_x;
  logic signed [17:0] a0_y;
  logic signed [17:0] a1_x;
  logic signed [17:0] a1_y;
  logic signed [17:0] a2_x;
  logic signed [17:0] a2_y;
  logic signed [35:0] pa0;
  logic signed [35:0] pa1;
  logic signed [35:0] pa2;

  always_comb begin
    case (slot)
      2'd3: begin
        a0_x = m[0];
        a0_y = a1;
        a1_x = m[6];
        a1_y = a1;
        a2_x = m[1];
        a2_y = a2;
      end
      2'd0: begin
        a0_x = m[1];
        a0_y = b1;
        a1_x = m[7];
        a1_y = b1;
        a2_x = m[4];
        a2_y = b2;
      end
      2'd1: begin
        a0_x = m[3];
        a0_y = a1;
        a1_x = m[0];
        a1_y = a2;
        a2_x = m[4];
        a2_y = b2;
      end
      default: begin
        a0_x = m[4];
        a0_y = b1;
        a1_x = m[3];
        a1_y = b2;
        a2_x = m[4];
        a2_y = b2;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    pa0 <= a0_x * a0_y;
    pa1 <= a1_x * a1_y;
    pa2 <= a2_x * a2_y;
  end

  logic signed [36:0] ha0;
  logic signed [36:0] ha1;
  logic signed [36:0] ha2;
  logic signed [17:0] bias0;
  logic signed [17:0] bias1;

  assign bias0 = (slot == 2'd0) ? m[2] : m[5];
  assign bias1 = (slot == 2'd0) ? m[8] : m[6];

  always_ff @(posedge gclk) begin
    if (slot == 2'd0 || slot == 2'd2) begin
      ha0 <= {pa0[35], pa0} + {{7{bias0[17]}}, bias0, 12'd0};
      ha1 <= {pa1[35], pa1} + {{7{bias1[17]}}, bias1, 12'd0};
    end
    if (slot == 2'd0) begin
      ha2 <= {pa2[35], pa2} + {{7{m[7][17]}}, m[7], 12'd0};
    end
  end

  logic signed [37:0] sum0;
  logic signed [37:0] sum1;
  logic signed [37:0] sum2;

  assign sum0 = {ha0[36], ha0} + {{2{pa0[35]}}, pa0};
  assign sum1 = {ha1[36], ha1} + {{2{pa1[35]}}, pa1};
  assign sum2 = {ha2[36], ha2} + {{2{pa2[35]}}, pa2};

  logic signed [17:0] l0;
  logic signed [17:0] l1;
  logic signed [17:0] l2;
  logic signed [17:0] g0;
  logic signed [17:0] g1;
  logic signed [17:0] a2_late;
  logic signed [17:0] b2_late;

  always_ff @(posedge gclk) begin
    if (slot == 2'd1) begin
      l0 <= round_line(sum0);
      l2 <= round_line(sum1);
      g1 <= round_line(sum2);
    end
    if (slot == 2'd3) begin
      l1 <= round_line(sum0);
      g0 <= round_line(sum1);
    end
    if (slot == 2'd2) begin
      a2_late <= a2;
      b2_late <= b2;
    end
  end

  // residual and squares, two multipliers
  logic signed [17:0] b0_x;
  logic signed [17:0] b0_y;
  logic signed [17:0] b1_x;
  logic signed [17:0] b1_y;
  logic signed [35:0] pb0;
  logic signed [35:0] pb1;

  always_comb begin
    case (slot)
      2'd3: begin
        b0_x = a2_late;
        b0_y = job_model_h ? l2 : l0;
        b1_x = job_model_h ? l2 : l0;
        b1_y = job_model_h ? l2 : l0;
      end
      2'd0: begin
        b0_x = b2_late;
        b0_y = job_model_h ? l2 : l1;
        b1_x = l1;
        b1_y = l1;
      end
      default: begin
        b0_x = g0;
        b0_y = g0;
        b1_x = g1;
        b1_y = g1;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    pb0 <= b0_x * b0_y;
    pb1 <= b1_x * b1_y;
  end

  logic signed [37:0] residual_term;
  logic signed [37:0] residual_sum;
  logic signed [37:0] hold_b;
  logic signed [17:0] e1;
  logic signed [17:0] residual;
  logic [36:0] square_sum;
  logic [36:0] lines_sum;
  logic [16:0] bound;

  always_comb begin
    if (!job_model_h) begin
      residual_term = (slot == 2'd0) ? {{8{l2[17]}}, l2, 12'd0} : hold_b;
    end else if (slot == 2'd0) begin
      residual_term = -{{8{l0[17]}}, l0, 12'd0};
    end else begin
      residual_term = -{{8{l1[17]}}, l1, 12'd0};
    end
  end

  assign residual_sum = {{2{pb0[35]}}, pb0} + residual_term;
  assign lines_sum = square_sum + {1'b0, pb0} + {1'b0, pb1};

  always_comb begin
    if (job_model_h) begin
      bound = (square_sum[36:34] != 3'd0) ? 17'h1ffff : square_sum[33:17];
    end else begin
      bound = (lines_sum[36] != 1'b0) ? 17'h1ffff : lines_sum[35:19];
    end
  end

  always_ff @(posedge gclk) begin
    if (slot == 2'd0) begin
      hold_b <= residual_sum;
      e1 <= round_error(residual_sum, 1'b1);
      square_sum <= {1'b0, pb1};
    end
    if (slot == 2'd1) begin
      residual <= round_error(residual_sum, job_model_h);
      if (!job_model_h) begin
        square_sum <= square_sum + {1'b0, pb1};
      end
    end
  end

  logic [16:0] scaled_bound;

  always_ff @(posedge gclk) begin
    if (slot == 2'd2) begin
      scaled_bound <= bound;
    end
  end

  // error and bound products, one multiplier
  logic signed [17:0] c_x;
  logic signed [17:0] c_y;
  logic signed [35:0] pc;

  always_comb begin
    case (slot)
      2'd2: begin
        c_x = job_model_h ? e1 : residual;
        c_y = job_model_h ? e1 : residual;
      end
      2'd0: begin
        c_x = {1'b0, thr_mant};
        c_y = {1'b0, scaled_bound};
      end
      default: begin
        c_x = residual;
        c_y = residual;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    pc <= c_x * c_y;
  end

  logic [35:0] error_first;
  logic [35:0] error;

  always_ff @(posedge gclk) begin
    if (slot == 2'd3) begin
      error_first <= pc;
    end
    if (slot == 2'd0) begin
      error <= job_model_h ? error_first + pc : error_first;
    end
  end

  // exact comparison of err * 2^lambda with P * 2^pi
  logic [62:0] bound_wide;
  logic [49:0] error_shifted;
  logic [49:0] bound_shifted;
  logic inlier;

  assign bound_wide = {29'd0, pc[33:0]} << thr_pshift;

  always_ff @(posedge gclk) begin
    if (slot == 2'd1) begin
      error_shifted <= {14'd0, error} << thr_lshift;
      bound_shifted <= (bound_wide[62:50] != 13'd0) ? {50{1'b1}} : bound_wide[49:0];
    end
    if (slot == 2'd2) begin
      inlier <= error_shifted < bound_shifted;
    end
  end

  assign out_inlier = inlier;

endmodule
