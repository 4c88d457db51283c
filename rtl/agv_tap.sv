module agv_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        test_mode,
  output logic        bist_request,
  input  logic        bist_ack,
  output logic        status_request,
  input  logic        status_ack,
  input  logic [13:0] status_held
);

  localparam logic [31:0] IDCODE_VALUE = 32'h3A6C_5001;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST = 4'b1000;
  localparam logic [3:0] SCAN_MODE = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        ack_sync;
  logic        request_made;
  logic        status_ack_sync;
  logic        round_launch;
  logic        round_done;
  logic        round_fresh;
  logic        ack_seen;
  logic        status_stale;
  logic        hide_old;
  logic        copy_clk;
  logic [13:0] status_copy;
  logic [13:0] status_view;
  logic        scan_mode;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'd0;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // BIST status, copied from the core in rounds of a four-phase handshake so that the flags
  // and the fail bits arrive as one value
  // No reset here, so that the acknowledge alone reaches the stages whose output clocks the
  // copy register. tck runs during a TAP reset, and the stages settle within two cycles.
  agv_sync u_status_ack_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign round_launch = !status_request && !status_ack_sync;
  assign round_done = status_request && status_ack_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_request <= 1'b0;
    end else if (round_launch) begin
      status_request <= 1'b1;
    end else if (round_done) begin
      status_request <= 1'b0;
    end
  end

  // The copy register is clocked only when a round ends, so the core's held value reaches
  // nothing else in this domain. The TAP holds no scan flop, so the gate takes no scan enable,
  // which would put a path from scan_en onto tck.
  agv_clock_gate u_copy_gate (
    .clk     (tck),
    .enable  (round_done),
    .scan_en (1'b0),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge trst_n) begin
    if (!trst_n) begin
      status_copy <= 14'd0;
    end else begin
      status_copy <= status_held;
    end
  end

  // A copy shows the effect of a start request only if its round began after the core
  // acknowledged the request, so captures read 0 until such a round ends. A request refused
  // after a finished run leaves that run's done and fail flags hidden until the next grant,
  // which clears the refused flag.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_stale <= 1'b0;
      ack_seen <= 1'b0;
      round_fresh <= 1'b0;
      hide_old <= 1'b0;
    end else begin
      if (request_made) begin
        status_stale <= 1'b1;
        ack_seen <= 1'b0;
        round_fresh <= 1'b0;
      end else begin
        if (bist_request && ack_sync) begin
          ack_seen <= 1'b1;
        end
        if (round_launch) begin
          round_fresh <= ack_seen;
        end
        if (round_done && round_fresh) begin
          status_stale <= 1'b0;
        end
      end
      if (round_done && status_stale && round_fresh && !request_made) begin
        hide_old <= 1'b1;
      end else if (!(status_copy[13] && status_copy[12])) begin
        hide_old <= 1'b0;
      end
    end
  end

  // fail flags read 0 until the run is done
  always_comb begin
    if (status_stale) begin
      status_view = 14'd0;
    end else begin
      status_view[13] = status_copy[13];
      status_view[12] = status_copy[12] && !(hide_old && status_copy[13]);
      status_view[11] = status_copy[11];
      status_view[10:0] = status_view[12] ? status_copy[10:0] : 11'd0;
    end
  end

  // data registers, all shifted out of bit 0
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:  dr_shift <= IDCODE_VALUE;
        BIST:    dr_shift <= {16'd0, 2'b00, status_view};
        default: dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:  dr_shift <= {tdi, dr_shift[31:1]};
        BIST:    dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // start request, held until the core acknowledges it, so a tap reset only withdraws a request
  agv_sync u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_ack),
    .q     (ack_sync)
  );

  assign request_made = (state == UPDATE_DR) && (instruction == BIST) && dr_shift[15] && !ack_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (ack_sync) begin
      bist_request <= 1'b0;
    end else if (request_made) begin
      bist_request <= 1'b1;
    end
  end

  // output on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : (state == SHIFT_DR) & dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  assign scan_mode = instruction == SCAN_MODE;

  BUFx2_ASAP7_75t_R u_test_mode_buf (
    .A (scan_mode),
    .Y (test_mode)
  );

endmodule
