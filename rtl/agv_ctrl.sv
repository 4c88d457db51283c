module agv_ctrl #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        first_beat,
  input  logic        set_loading,
  input  logic        set_held,
  input  logic        set_ready,
  input  logic [11:0] set_count,
  input  logic        set_overflow,
  input  logic        set_model_h,
  input  logic [15:0] set_max_hyp,
  output logic        set_release,
  output logic        norm_start,
  input  logic        norm_done,
  output logic        bist_block,
  output logic        job_model_h,
  output logic [11:0] job_count,
  output logic [15:0] job_max_hyp,
  output logic        loop_run,
  input  logic        sampler_active,
  input  logic        smp_valid,
  input  logic        smp_ready,
  input  logic        smp_last,
  input  logic        sol_valid,
  input  logic        sol_ready,
  output logic        dn_start,
  input  logic        dn_done,
  output logic [2:0]  slot,
  output logic [7:0]  lane_rd,
  output logic [7:0]  lane_addr,
  output logic        rd_valid,
  output logic        rd_first,
  output logic        rd_last,
  output logic [1:0]  rd_group,
  output logic        job_start,
  output logic        discard,
  input  logic        model_ready,
  output logic        pass_start,
  input  logic        fin_valid,
  input  logic        fin_degenerate,
  output logic        fin_ready,
  input  logic [11:0] best_count,
  input  logic [15:0] hyp_count,
  output logic        log_read_req,
  output logic [7:0]  log_read_index,
  input  logic        log_read_ack,
  input  logic [31:0] log_read_data,
  output logic        result_start,
  output logic [63:0] result_header,
  input  logic        streaming,
  input  logic        result_done,
  input  logic        creg_req,
  input  logic        creg_write,
  input  logic [5:0]  creg_addr,
  input  logic [31:0] creg_wdata,
  output logic        creg_ack,
  output logic [31:0] creg_rdata,
  output logic        evt_job_done,
  output logic        evt_bist_done,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [10:0] bist_fail,
  input  logic [87:0] bist_fail_addr,
  input  logic        bist_request,
  output logic        bist_ack,
  input  logic        status_request,
  output logic        status_ack,
  output logic [13:0] status_held
);

  localparam int GROUPS = 8 / NUM_LANES;
  localparam int LANE_BITS = (NUM_LANES == 8) ? 3 : (NUM_LANES == 4) ? 2 : 1;

  typedef enum logic [3:0] {
    J_IDLE,
    J_NORM,
    J_WAIT,
    J_LOOP,
    J_DRAIN,
    J_DENORM,
    J_FINISH,
    J_SHORT
  } job_t;

  typedef enum logic [1:0] {
    C_IDLE,
    C_LATCH,
    C_DIVIDE,
    C_DECIDE
  } check_t;

  logic unit_rst_n;
  logic gclk;
  job_t job_state;
  check_t check_state;
  logic accept;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  agv_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (!unit_rst_n || job_state != J_IDLE || set_ready || first_beat || result_start
              || set_release || norm_start || job_start),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // job constants, taken with the set
  logic [11:0] job_reads;
  logic short_set;
  logic job_overflow;
  logic [15:0] hyp_limit;

  assign short_set = set_count < (set_model_h ? 12'd4 : 12'd8);
  assign hyp_limit = (job_max_hyp == 16'd0) ? 16'd1 : job_max_hyp;

  always_ff @(posedge gclk) begin
    if (job_state == J_IDLE && set_ready) begin
      job_count <= set_count;
      job_overflow <= set_overflow;
      job_model_h <= set_model_h;
      job_max_hyp <= set_max_hyp;
      job_reads <= 12'((set_count + 12'(NUM_LANES - 1)) >> LANE_BITS);
    end
  end

  // job sequence
  logic drained;
  logic stop;
  logic [15:0] samples_sent;
  logic [15:0] models_taken;
  logic [7:0] last_status;
  logic [15:0] jobs_finished;
  logic [15:0] last_hyp;
  logic [11:0] last_best;
  logic [11:0] last_count;

  assign drained = !sampler_active && samples_sent == models_taken;
  assign loop_run = job_state == J_LOOP && !discard;

  always_ff @(posedge gclk) begin
    if (!unit_rst_n) begin
      job_state <= J_IDLE;
      set_release <= 1'b0;
      norm_start <= 1'b0;
      job_start <= 1'b0;
      dn_start <= 1'b0;
      result_start <= 1'b0;
      discard <= 1'b0;
      last_status <= '0;
      jobs_finished <= '0;
      last_hyp <= '0;
      last_best <= '0;
      last_count <= '0;
    end else begin
      set_release <= 1'b0;
      norm_start <= 1'b0;
      job_start <= 1'b0;
      dn_start <= 1'b0;
      result_start <= 1'b0;
      case (job_state)
        J_IDLE: begin
          if (set_ready) begin
            if (short_set) begin
              set_release <= 1'b1;
              job_state <= J_SHORT;
            end else begin
              norm_start <= 1'b1;
              job_state <= J_NORM;
            end
          end
        end
        J_NORM: begin
          if (norm_done) begin
            job_state <= J_WAIT;
          end
        end
        J_WAIT: begin
          if (!streaming && !result_start) begin
            job_start <= 1'b1;
            discard <= 1'b0;
            job_state <= J_LOOP;
          end
        end
        J_LOOP: begin
          if (stop) begin
            discard <= 1'b1;
            job_state <= J_DRAIN;
          end
        end
        J_DRAIN: begin
          if (drained) begin
            set_release <= 1'b1;
            if (best_count != 12'd0) begin
              dn_start <= 1'b1;
              job_state <= J_DENORM;
            end else begin
              job_state <= J_FINISH;
            end
          end
        end
        J_DENORM: begin
          if (dn_done) begin
            job_state <= J_FINISH;
          end
        end
        J_FINISH: begin
          result_start <= 1'b1;
          result_header <= {12'd0, hyp_count, best_count, job_count, 2'd0, job_model_h, job_overflow,
                            (best_count != 12'd0) ? 8'h00 : 8'h02};
          last_status <= (best_count != 12'd0) ? 8'h00 : 8'h02;
          last_hyp <= hyp_count;
          last_best <= best_count;
          last_count <= job_count;
          jobs_finished <= jobs_finished + 16'd1;
          job_state <= J_IDLE;
        end
        default: begin
          if (!streaming && !result_start) begin
            result_start <= 1'b1;
            result_header <= {12'd0, 16'd0, 12'd0, job_count, 2'd0, job_model_h, job_overflow, 8'h01};
            last_status <= 8'h01;
            last_hyp <= '0;
            last_best <= '0;
            last_count <= job_count;
            jobs_finished <= jobs_finished + 16'd1;
            job_state <= J_IDLE;
          end
        end
      endcase
    end
  end

  // solver traffic, for the drain and the solve time
  logic sample_first;
  logic sample_taken;
  logic model_taken;
  logic model_shown;
  logic model_rise;

  assign sample_taken = smp_valid && smp_ready;
  assign model_taken = sol_valid && sol_ready;
  assign model_rise = sol_valid && !model_shown;

  always_ff @(posedge gclk) begin
    if (!unit_rst_n || job_start) begin
      samples_sent <= '0;
      models_taken <= '0;
      sample_first <= 1'b1;
      model_shown <= 1'b0;
    end else begin
      if (sample_taken) begin
        sample_first <= smp_last;
      end
      if (sample_taken && smp_last) begin
        samples_sent <= samples_sent + 16'd1;
      end
      if (model_taken) begin
        models_taken <= models_taken + 16'd1;
      end
      model_shown <= sol_valid && !sol_ready;
    end
  end

  // stopping rule, one finished hypothesis at a time
  logic [11:0] remainder;
  logic [12:0] trial;
  logic [6:0] quotient;
  logic [2:0] step;
  logic [5:0] table_index;
  logic [15:0] f_hyp;
  logic [15:0] h_hyp;
  logic [15:0] needed;
  logic first_bit;

  assign accept = fin_valid && fin_ready;
  assign fin_ready = job_state == J_LOOP && !discard && check_state == C_IDLE;
  assign trial = {remainder, first_bit} - {1'b0, job_count};
  assign table_index = quotient[6] ? 6'd63 : quotient[5:0];
  assign needed = job_model_h ? h_hyp : f_hyp;
  assign stop = check_state == C_DECIDE && (hyp_count >= needed || hyp_count >= hyp_limit);

  agv_stop_table u_stop_table (
    .index (table_index),
    .f_hyp (f_hyp),
    .h_hyp (h_hyp)
  );

  always_ff @(posedge gclk) begin
    if (!unit_rst_n || job_start) begin
      check_state <= C_IDLE;
    end else begin
      case (check_state)
        C_IDLE: begin
          if (accept) begin
            check_state <= C_LATCH;
          end
        end
        C_LATCH: begin
          remainder <= {1'b0, best_count[11:1]};
          first_bit <= best_count[0];
          quotient <= '0;
          step <= '0;
          check_state <= C_DIVIDE;
        end
        C_DIVIDE: begin
          if (!trial[12]) begin
            remainder <= trial[11:0];
            quotient <= {quotient[5:0], 1'b1};
          end else begin
            remainder <= {remainder[10:0], first_bit};
            quotient <= {quotient[5:0], 1'b0};
          end
          first_bit <= 1'b0;
          step <= step + 3'd1;
          if (step == 3'd6) begin
            check_state <= C_DECIDE;
          end
        end
        default: begin
          check_state <= C_IDLE;
        end
      endcase
    end
  end

  // bank reads of the scoring passes
  logic reading;
  logic [11:0] read_index;
  logic [1:0] passes;
  logic [2:0] inflight;
  logic issue;
  logic begin_pass;
  logic [11:0] issue_index;
  logic [1:0] issue_group;

  assign begin_pass = slot == 3'd7 && !reading && job_state == J_LOOP && !discard && model_ready
                      && (inflight == 3'd0 || (inflight == 3'd1 && job_reads >= 12'd8));
  assign issue = (slot[1:0] == 2'd3) && ((reading && !discard) || begin_pass);
  assign issue_index = begin_pass ? 12'd0 : read_index;
  assign issue_group = (GROUPS == 1) ? 2'd0 : 2'(issue_index % 12'(GROUPS));

  always_ff @(posedge gclk) begin
    if (!unit_rst_n) begin
      slot <= '0;
      reading <= 1'b0;
      lane_rd <= '0;
      rd_valid <= 1'b0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      slot <= slot + 3'd1;
      lane_rd <= '0;
      rd_valid <= 1'b0;
      pass_start <= 1'b0;
      if (discard) begin
        reading <= 1'b0;
      end
      if (issue) begin
        lane_rd <= 8'(((1 << NUM_LANES) - 1) << (NUM_LANES * issue_group));
        lane_addr <= 8'((issue_index * 12'(NUM_LANES)) >> 3);
        rd_valid <= 1'b1;
        rd_first <= begin_pass;
        rd_last <= issue_index == job_reads - 12'd1;
        rd_group <= issue_group;
        pass_start <= begin_pass;
        read_index <= issue_index + 12'd1;
        reading <= issue_index != job_reads - 12'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!unit_rst_n || job_start) begin
      inflight <= '0;
    end else if (pass_start && !(accept && !fin_degenerate)) begin
      inflight <= inflight + 3'd1;
    end else if (!pass_start && accept && !fin_degenerate) begin
      inflight <= inflight - 3'd1;
    end
  end

  // performance registers
  logic [19:0] now;
  logic [19:0] start_time [2];
  logic [1:0] queued;
  logic [19:0] solve_time;
  logic [15:0] solve_cycles;
  logic [15:0] perf_solve;
  logic [15:0] perf_pass;
  logic [11:0] perf_matches;
  logic [15:0] perf_interval;
  logic [15:0] pass_timer;
  logic [15:0] interval_timer;
  logic push;
  logic pop;

  assign push = sample_taken && sample_first;
  assign pop = model_rise && queued != 2'd0;
  assign solve_time = now - start_time[0];
  assign solve_cycles = (solve_time[19:16] != 4'd0) ? 16'hffff : solve_time[15:0];

  // a solver that takes the next sample before returning its model keeps two start times queued
  always_ff @(posedge gclk) begin
    if (!unit_rst_n || job_start) begin
      now <= '0;
      queued <= '0;
      passes <= '0;
      pass_timer <= '0;
      interval_timer <= '0;
    end else begin
      now <= now + 20'd1;
      case ({push, pop})
        2'b10: begin
          if (queued != 2'd2) begin
            start_time[queued[0]] <= now;
            queued <= queued + 2'd1;
          end
        end
        2'b01: begin
          start_time[0] <= start_time[1];
          queued <= queued - 2'd1;
        end
        2'b11: begin
          if (queued == 2'd1) begin
            start_time[0] <= now;
          end else begin
            start_time[0] <= start_time[1];
            start_time[1] <= now;
          end
        end
        default: begin
        end
      endcase
      if (issue && begin_pass) begin
        pass_timer <= 16'd1;
        interval_timer <= 16'd1;
        if (passes != 2'd3) begin
          passes <= passes + 2'd1;
        end
      end else begin
        pass_timer <= (pass_timer == 16'hffff) ? pass_timer : pass_timer + 16'd1;
        interval_timer <= (interval_timer == 16'hffff) ? interval_timer : interval_timer + 16'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!unit_rst_n || first_beat) begin
      perf_solve <= '0;
      perf_pass <= '0;
      perf_matches <= '0;
      perf_interval <= '0;
    end else begin
      if (pop && solve_cycles > perf_solve) begin
        perf_solve <= solve_cycles;
      end
      if (issue && issue_index == job_reads - 12'd1) begin
        perf_pass <= begin_pass ? 16'd1 : pass_timer + 16'd1;
        perf_matches <= job_count;
      end
      if (issue && begin_pass && passes >= 2'd2 && interval_timer > perf_interval) begin
        perf_interval <= interval_timer;
      end
    end
  end

  // bist grant and status
  logic tap_request;
  logic tap_previous;
  logic [2:0] tap_arm;
  logic tap_edge;
  logic ahb_start;
  logic start_request;
  logic status_loading;
  logic status_job;
  logic status_packet;
  logic engine_idle;
  logic grant;
  logic bist_hold;
  logic bist_done_flag;
  logic bist_refused;
  logic [13:0] bist_status;
  logic status_request_sync;

  agv_sync u_bist_request_sync (
    .clk   (clk),
    .rst_n (unit_rst_n),
    .d     (bist_request),
    .q     (tap_request)
  );

  // the request is a level held by the tap until it sees the acknowledge, and only its rising edge
  // starts a run, so a request withdrawn by a tap reset starts nothing; edges count only once the
  // synchronizer has settled after a core reset
  always_ff @(posedge clk) begin
    tap_previous <= tap_request;
    if (!unit_rst_n) begin
      tap_arm <= '0;
    end else if (tap_arm != 3'd4) begin
      tap_arm <= tap_arm + 3'd1;
    end
  end

  assign tap_edge = tap_arm == 3'd4 && tap_request && !tap_previous;
  assign bist_ack = tap_request;
  assign ahb_start = creg_req && creg_write && creg_addr == 6'd11 && creg_wdata[0];
  assign start_request = tap_edge || ahb_start;

  // STATUS[2:0] and the grant share these terms. A full set waits in set_held until the job takes
  // it, and in the cycle of result_start the tracker has not yet left ST_IDLE.
  assign status_loading = set_loading || first_beat;
  assign status_job = set_held || job_state != J_IDLE;
  assign status_packet = result_start || streaming;
  assign engine_idle = !status_loading && !status_job && !status_packet && !bist_hold && !bist_busy;
  assign grant = start_request && engine_idle;
  assign bist_block = grant || bist_hold;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      bist_start <= 1'b0;
      bist_hold <= 1'b0;
      bist_done_flag <= 1'b0;
      bist_refused <= 1'b0;
      evt_bist_done <= 1'b0;
      evt_job_done <= 1'b0;
    end else begin
      bist_start <= grant;
      evt_bist_done <= bist_done;
      evt_job_done <= result_done;
      if (grant) begin
        bist_hold <= 1'b1;
        bist_done_flag <= 1'b0;
        bist_refused <= 1'b0;
      end else begin
        if (bist_done) begin
          bist_hold <= 1'b0;
          bist_done_flag <= 1'b1;
        end
        if (start_request) begin
          bist_refused <= 1'b1;
        end
      end
    end
  end

  assign bist_status = {bist_refused, bist_done_flag, bist_hold, bist_fail};

  // The tap copies the status in rounds of a four-phase handshake. It is taken when the request
  // arrives and held until the next one, and a start grant reaches it two cycles after the grant.
  agv_sync u_status_request_sync (
    .clk   (clk),
    .rst_n (unit_rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      status_ack <= 1'b0;
      status_held <= '0;
    end else begin
      status_ack <= status_request_sync;
      if (status_request_sync && !status_ack) begin
        status_held <= bist_status;
      end
    end
  end

  // core-side registers
  logic [31:0] read_value;
  logic waiting_log;

  always_comb begin
    case (creg_addr)
      6'd8: read_value = {jobs_finished, last_status, 2'd0, bist_refused, bist_done_flag, bist_hold, status_packet,
                          status_job, status_loading};
      6'd9: read_value = {16'd0, last_hyp};
      6'd10: read_value = {4'd0, last_count, 4'd0, last_best};
      6'd11: read_value = {29'd0, bist_refused, bist_done_flag, bist_hold};
      6'd12: read_value = {21'd0, bist_fail};
      6'd13: read_value = bist_fail_addr[31:0];
      6'd14: read_value = bist_fail_addr[63:32];
      6'd15: read_value = {8'd0, bist_fail_addr[87:64]};
      6'd16: read_value = {24'd0, log_read_index};
      6'd18: read_value = {16'd0, perf_solve};
      6'd19: read_value = {16'd0, perf_pass};
      6'd20: read_value = {20'd0, perf_matches};
      6'd21: read_value = {16'd0, perf_interval};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      creg_ack <= 1'b0;
      creg_rdata <= '0;
      log_read_req <= 1'b0;
      log_read_index <= '0;
      waiting_log <= 1'b0;
    end else begin
      creg_ack <= 1'b0;
      if (creg_req && creg_write) begin
        if (creg_addr == 6'd16) begin
          log_read_index <= creg_wdata[7:0];
        end
        creg_ack <= 1'b1;
      end else if (creg_req && creg_addr == 6'd17) begin
        log_read_req <= 1'b1;
        waiting_log <= 1'b1;
      end else if (creg_req) begin
        creg_rdata <= read_value;
        creg_ack <= 1'b1;
      end
      if (waiting_log && log_read_ack) begin
        log_read_req <= 1'b0;
        waiting_log <= 1'b0;
        creg_rdata <= log_read_data;
        creg_ack <= 1'b1;
      end
    end
  end

endmodule
