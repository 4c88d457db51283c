module agv_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        match_valid,
  output logic        match_ready,
  input  logic [63:0] match_data,
  input  logic        match_last,
  input  logic        cfg_model_h,
  input  logic [23:0] cfg_threshold,
  input  logic [15:0] cfg_max_hyp,
  input  logic        bist_block,
  input  logic        set_release,
  output logic        first_beat,
  output logic        loading,
  output logic        set_held,
  output logic        set_ready,
  output logic [11:0] set_count,
  output logic        set_overflow,
  output logic        set_model_h,
  output logic [15:0] set_max_hyp,
  input  logic        norm_start,
  output logic        norm_done,
  output logic [7:0]  bank_we,
  output logic [7:0]  bank_waddr,
  output logic [63:0] bank_wdata,
  output logic [15:0] norm_cx1,
  output logic [15:0] norm_cy1,
  output logic [15:0] norm_cx2,
  output logic [15:0] norm_cy2,
  output logic [4:0]  norm_shift,
  output logic [16:0] thr_mant,
  output logic [3:0]  thr_lshift,
  output logic [4:0]  thr_pshift
);

  typedef enum logic [1:0] {
    SET_EMPTY,
    SET_LOADING,
    SET_FULL
  } set_state_t;

  typedef enum logic [2:0] {
    NORM_IDLE,
    NORM_DIVIDE,
    NORM_SQUARE,
    NORM_SPREAD,
    NORM_SCALE
  } norm_state_t;

  logic unit_rst_n;
  logic gclk;
  set_state_t set_state;
  set_state_t set_state_next;
  norm_state_t norm_state;
  logic take;
  logic store;
  logic stored_1;
  logic stored_2;
  logic [23:0] set_threshold;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  agv_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (!unit_rst_n || match_valid || set_release || norm_start || set_state == SET_LOADING
              || stored_1 || stored_2 || norm_state != NORM_IDLE || bank_we != 8'd0),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // match port
  assign take = match_valid && match_ready;
  assign first_beat = take && set_state == SET_EMPTY;
  assign store = take && (first_beat || !set_count[11]);

  always_comb begin
    set_state_next = set_state;
    if (take && match_last) begin
      set_state_next = SET_FULL;
    end else if (take) begin
      set_state_next = SET_LOADING;
    end else if (set_release) begin
      set_state_next = SET_EMPTY;
    end
  end

  // ready drops on the synchronizer output itself, one edge ahead of the unit copy
  always_ff @(posedge clk) begin
    if (!rst_n || !unit_rst_n) begin
      match_ready <= 1'b0;
    end else begin
      match_ready <= set_state_next != SET_FULL && !bist_block;
    end
  end

  always_ff @(posedge gclk) begin
    if (!unit_rst_n) begin
      set_state <= SET_EMPTY;
    end else begin
      set_state <= set_state_next;
    end
  end

  assign loading = set_state == SET_LOADING;
  assign set_held = set_state == SET_FULL;
  assign set_ready = set_state == SET_FULL && !stored_1 && !stored_2;

  // set counters and configuration
  always_ff @(posedge gclk) begin
    if (!unit_rst_n) begin
      set_count <= '0;
      set_overflow <= 1'b0;
    end else if (first_beat) begin
      set_count <= 12'd1;
      set_overflow <= 1'b0;
    end else if (store) begin
      set_count <= set_count + 12'd1;
    end else if (take) begin
      set_overflow <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (first_beat) begin
      set_model_h <= cfg_model_h;
      set_threshold <= cfg_threshold;
      set_max_hyp <= cfg_max_hyp;
    end
  end

  // bank write, one cycle after the beat
  logic [10:0] write_index;
  logic [63:0] data_q;

  assign write_index = first_beat ? 11'd0 : set_count[10:0];

  always_ff @(posedge gclk) begin
    if (!unit_rst_n) begin
      bank_we <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_we[b] <= store && write_index[2:0] == b[2:0];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (store) begin
      bank_waddr <= write_index[10:3];
    end
  end

  assign bank_wdata = data_q;

  // sums, with the squarers shared by normalization
  logic [15:0] centre [4];
  logic load_centres;
  logic signed [31:0] square [4];
  logic [31:0] radius_1;
  logic [31:0] radius_2;
  logic signed [26:0] sum_x1;
  logic signed [26:0] sum_y1;
  logic signed [26:0] sum_x2;
  logic signed [26:0] sum_y2;
  logic [42:0] sum_q1;
  logic [42:0] sum_q2;

  always_ff @(posedge gclk) begin
    if (store) begin
      data_q <= match_data;
    end else if (load_centres) begin
      data_q <= {centre[3], centre[2], centre[1], centre[0]};
    end
  end

  always_ff @(posedge gclk) begin
    if (!unit_rst_n) begin
      stored_1 <= 1'b0;
      stored_2 <= 1'b0;
    end else begin
      stored_1 <= store;
      stored_2 <= stored_1;
    end
  end

  function automatic logic signed [31:0] square_of(input logic [15:0] value);
    logic signed [15:0] operand;
    operand = value;
    square_of = operand * operand;
  endfunction

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      square[i] <= square_of(data_q[16*i +: 16]);
    end
  end

  assign radius_1 = square[0] + square[1];
  assign radius_2 = square[2] + square[3];

  always_ff @(posedge gclk) begin
    if (first_beat) begin
      sum_x1 <= '0;
      sum_y1 <= '0;
      sum_x2 <= '0;
      sum_y2 <= '0;
      sum_q1 <= '0;
      sum_q2 <= '0;
    end else begin
      if (stored_1) begin
        sum_x1 <= sum_x1 + {{11{data_q[15]}}, data_q[15:0]};
        sum_y1 <= sum_y1 + {{11{data_q[31]}}, data_q[31:16]};
        sum_x2 <= sum_x2 + {{11{data_q[47]}}, data_q[47:32]};
        sum_y2 <= sum_y2 + {{11{data_q[63]}}, data_q[63:48]};
      end
      if (stored_2) begin
        sum_q1 <= sum_q1 + {11'd0, radius_1};
        sum_q2 <= sum_q2 + {11'd0, radius_2};
      end
    end
  end

  // normalization: six serial divisions by N, then the spread and the scale
  logic [2:0] quotient_index;
  logic [5:0] step;
  logic [42:0] dividend;
  logic [31:0] quotient;
  logic [11:0] remainder;
  logic [12:0] trial;
  logic negative;
  logic [31:0] mean_q1;
  logic [31:0] mean_q2;
  logic [3:0] square_wait;
  logic signed [32:0] spread_1;
  logic signed [32:0] spread_2;
  logic [31:0] spread;

  logic signed [26:0] selected_sum;
  logic [26:0] magnitude;

  always_comb begin
    case (quotient_index)
      3'd0: selected_sum = sum_x1;
      3'd1: selected_sum = sum_y1;
      3'd2: selected_sum = sum_x2;
      default: selected_sum = sum_y2;
    endcase
    magnitude = selected_sum[26] ? -selected_sum : selected_sum;
  end

  assign trial = {remainder[11:0], dividend[42]} - {1'b0, set_count};

  logic [15:0] signed_quotient;

  assign signed_quotient = negative ? -quotient[15:0] : quotient[15:0];

  always_ff @(posedge gclk) begin
    if (!unit_rst_n) begin
      norm_state <= NORM_IDLE;
      norm_done <= 1'b0;
    end else begin
      norm_done <= 1'b0;
      case (norm_state)
        NORM_IDLE: begin
          if (norm_start) begin
            norm_state <= NORM_DIVIDE;
          end
        end
        NORM_DIVIDE: begin
          if (step == 6'd44 && quotient_index == 3'd5) begin
            norm_state <= NORM_SQUARE;
          end
        end
        NORM_SQUARE: begin
          if (square_wait == 4'd3) begin
            norm_state <= NORM_SPREAD;
          end
        end
        NORM_SPREAD: begin
          norm_state <= NORM_SCALE;
        end
        default: begin
          norm_state <= NORM_IDLE;
          norm_done <= 1'b1;
        end
      endcase
    end
  end

  assign load_centres = norm_state == NORM_SQUARE && square_wait == 4'd0;

  always_ff @(posedge gclk) begin
    if (norm_state == NORM_IDLE) begin
      quotient_index <= '0;
      step <= '0;
      square_wait <= '0;
    end else if (norm_state == NORM_DIVIDE) begin
      if (step == 6'd0) begin
        dividend <= quotient_index[2] ? (quotient_index[0] ? sum_q2 : sum_q1) : {16'd0, magnitude};
        negative <= !quotient_index[2] && selected_sum[26];
        remainder <= '0;
        step <= step + 6'd1;
      end else if (step == 6'd44) begin
        case (quotient_index)
          3'd0: norm_cx1 <= signed_quotient;
          3'd1: norm_cy1 <= signed_quotient;
          3'd2: norm_cx2 <= signed_quotient;
          3'd3: norm_cy2 <= signed_quotient;
          3'd4: mean_q1 <= quotient[31:0];
          default: mean_q2 <= quotient[31:0];
        endcase
        quotient_index <= quotient_index + 3'd1;
        step <= '0;
      end else begin
        dividend <= {dividend[41:0], 1'b0};
        if (!trial[12]) begin
          remainder <= trial[11:0];
          quotient <= {quotient[30:0], 1'b1};
        end else begin
          remainder <= {remainder[10:0], dividend[42]};
          quotient <= {quotient[30:0], 1'b0};
        end
        step <= step + 6'd1;
      end
    end else if (norm_state == NORM_SQUARE) begin
      square_wait <= square_wait + 4'd1;
    end
  end

  assign centre[0] = norm_cx1;
  assign centre[1] = norm_cy1;
  assign centre[2] = norm_cx2;
  assign centre[3] = norm_cy2;

  always_ff @(posedge gclk) begin
    if (norm_state == NORM_SQUARE && square_wait == 4'd3) begin
      spread_1 <= {1'b0, mean_q1} - {1'b0, radius_1};
      spread_2 <= {1'b0, mean_q2} - {1'b0, radius_2};
    end
  end

  always_comb begin
    spread = 32'd1;
    if (!spread_1[32] && spread_1[31:0] > spread) begin
      spread = spread_1[31:0];
    end
    if (!spread_2[32] && spread_2[31:0] > spread) begin
      spread = spread_2[31:0];
    end
  end

  function automatic logic [4:0] top_bit(input logic [31:0] value);
    top_bit = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        top_bit = i[4:0];
      end
    end
  endfunction

  logic [4:0] threshold_top;
  logic [2:0] threshold_exponent;
  logic signed [6:0] exponent;

  assign threshold_top = top_bit({8'd0, set_threshold});
  assign threshold_exponent = (threshold_top > 5'd16) ? 3'(threshold_top - 5'd16) : 3'd0;
  assign exponent = 7'(threshold_exponent) + (set_model_h ? 7'sd21 : 7'sd17) - 7'({norm_shift, 1'b0});

  always_ff @(posedge gclk) begin
    if (norm_state == NORM_SPREAD) begin
      norm_shift <= 5'(top_bit(spread) >> 1);
    end
    if (norm_state == NORM_SCALE) begin
      thr_mant <= 17'(set_threshold >> threshold_exponent);
      thr_lshift <= exponent[6] ? 4'(-exponent) : 4'd0;
      thr_pshift <= exponent[6] ? 5'd0 : exponent[4:0];
    end
  end

endmodule
