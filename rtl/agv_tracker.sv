module agv_tracker #(
  parameter int NUM_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 job_start,
  input  logic                 discard,
  input  logic [11:0]          job_count,
  input  logic                 sol_valid,
  output logic                 sol_ready,
  input  logic                 sol_degenerate,
  input  logic [143:0]         sol_bfp,
  input  logic [287:0]         sol_fp,
  output logic                 model_ready,
  output logic [143:0]         model_bfp,
  input  logic                 pass_start,
  input  logic                 lane_valid,
  input  logic                 lane_last,
  input  logic [NUM_LANES-1:0] lane_inlier,
  output logic                 fin_valid,
  output logic                 fin_degenerate,
  input  logic                 fin_ready,
  output logic [11:0]          best_count,
  output logic [15:0]          hyp_count,
  output logic [287:0]         dn_coef,
  input  logic                 dn_done,
  input  logic [287:0]         dn_result,
  output logic                 log_ce,
  output logic                 log_we,
  output logic [7:0]           log_addr,
  output logic [31:0]          log_wdata,
  input  logic [31:0]          log_rdata,
  input  logic                 log_read_req,
  input  logic [7:0]           log_read_index,
  output logic                 log_read_ack,
  output logic [31:0]          log_read_data,
  output logic                 mask_ce,
  output logic                 mask_we,
  output logic [7:0]           mask_addr,
  output logic [31:0]          mask_wdata,
  input  logic [31:0]          mask_rdata,
  input  logic                 result_start,
  input  logic [63:0]          result_header,
  output logic                 streaming,
  output logic                 result_done,
  output logic                 result_valid,
  input  logic                 result_ready,
  output logic [63:0]          result_data,
  output logic                 result_last
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_PREPARE,
    ST_READ_HIGH,
    ST_WAIT_LOW,
    ST_WAIT_HIGH,
    ST_OFFER
  } stream_t;

  logic unit_rst_n;
  logic gclk;
  stream_t stream_state;
  logic pending_valid;
  logic pending_degenerate;
  logic pending_started;
  logic [287:0] pending_fp;
  logic [287:0] current_fp;
  logic [287:0] best_fp;
  logic current_busy;
  logic [11:0] fin_count;
  logic accept;
  logic degenerate_finish;
  logic degenerate_waiting;
  logic transfer;
  logic log_reading;
  logic log_read_done;
  logic pack_write;
  logic [7:0] pack_addr;
  logic [31:0] pack_data;
  logic stream_read;
  logic [7:0] stream_addr;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  agv_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (!unit_rst_n || job_start || discard || pass_start || sol_valid || pending_valid || degenerate_waiting
              || lane_valid || fin_valid || dn_done || log_read_req || log_reading || log_read_done
              || log_ce || mask_ce || result_start || stream_state != ST_IDLE || result_done),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // models from the solver
  assign sol_ready = discard || !pending_valid;
  assign model_ready = pending_valid && !pending_degenerate && !pending_started;
  assign accept = fin_valid && fin_ready;
  assign degenerate_finish = degenerate_waiting && !current_busy && !fin_valid && !lane_valid;
  assign transfer = pending_started && !current_busy && !degenerate_waiting;

  // a degenerate model leaves the buffer at once, so the next model can start its pass;
  // its finish still waits for the pass before it
  always_ff @(posedge gclk) begin
    if (!unit_rst_n || job_start || discard) begin
      pending_valid <= 1'b0;
      pending_started <= 1'b0;
      current_busy <= 1'b0;
      degenerate_waiting <= 1'b0;
    end else begin
      if (sol_valid && sol_ready) begin
        pending_valid <= 1'b1;
        pending_started <= 1'b0;
      end else if (pending_valid && pending_degenerate && !degenerate_waiting) begin
        pending_valid <= 1'b0;
      end else if (transfer) begin
        pending_valid <= 1'b0;
        pending_started <= 1'b0;
      end else if (pass_start) begin
        pending_started <= 1'b1;
      end
      if (pending_valid && pending_degenerate && !degenerate_waiting) begin
        degenerate_waiting <= 1'b1;
      end else if (degenerate_finish) begin
        degenerate_waiting <= 1'b0;
      end
      if (transfer) begin
        current_busy <= 1'b1;
      end else if (accept && !fin_degenerate) begin
        current_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (sol_valid && sol_ready) begin
      pending_degenerate <= sol_degenerate;
      model_bfp <= sol_bfp;
      pending_fp <= sol_fp;
    end
    if (transfer) begin
      current_fp <= pending_fp;
    end
  end

  // inlier bits of the pass
  logic [11:0] base;
  logic [11:0] count;
  logic [31:0] mask_word;
  logic [1:0] current_buffer;
  logic [1:0] best_buffer;
  logic [NUM_LANES-1:0] in_set;
  logic [NUM_LANES-1:0] inliers;
  logic [11:0] remaining;
  logic [3:0] group_count;
  logic [31:0] word_next;

  assign remaining = job_count - base;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      in_set[l] = remaining > 12'(l);
    end
    inliers = lane_inlier & in_set;
    group_count = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      group_count = group_count + {3'd0, inliers[l]};
    end
    word_next = mask_word | ({{(32 - NUM_LANES){1'b0}}, inliers} << base[4:0]);
  end

  always_ff @(posedge gclk) begin
    if (!unit_rst_n || job_start) begin
      base <= '0;
      count <= '0;
      mask_word <= '0;
      fin_valid <= 1'b0;
      pack_write <= 1'b0;
    end else begin
      pack_write <= 1'b0;
      if (accept || discard) begin
        fin_valid <= 1'b0;
      end
      if (discard) begin
        count <= '0;
      end else if (lane_valid) begin
        if (lane_last || base[4:0] == 5'(32 - NUM_LANES)) begin
          pack_write <= 1'b1;
          pack_addr <= {current_buffer, base[10:5]};
          pack_data <= word_next;
          mask_word <= '0;
        end else begin
          mask_word <= word_next;
        end
        if (lane_last) begin
          base <= '0;
          count <= '0;
          fin_valid <= 1'b1;
          fin_degenerate <= 1'b0;
          fin_count <= count + {8'd0, group_count};
        end else begin
          base <= base + 12'(NUM_LANES);
          count <= count + {8'd0, group_count};
        end
      end else if (degenerate_finish) begin
        fin_valid <= 1'b1;
        fin_degenerate <= 1'b1;
        fin_count <= '0;
      end
    end
  end

  // finished hypotheses: count log, best count, best model and mask
  logic log_write;
  logic [7:0] log_write_addr;
  logic [31:0] log_write_data;

  always_ff @(posedge gclk) begin
    if (!unit_rst_n || job_start) begin
      hyp_count <= '0;
      best_count <= '0;
      current_buffer <= 2'd0;
      best_buffer <= 2'd1;
      log_write <= 1'b0;
    end else begin
      log_write <= accept;
      if (accept) begin
        log_write_addr <= hyp_count[7:0];
        log_write_data <= {hyp_count, 3'd0, fin_degenerate, fin_count};
        hyp_count <= hyp_count + 16'd1;
        if (!fin_degenerate && fin_count > best_count) begin
          best_count <= fin_count;
          best_buffer <= current_buffer;
          current_buffer <= best_buffer;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accept && !fin_degenerate && fin_count > best_count) begin
      best_fp <= current_fp;
    end else if (dn_done) begin
      best_fp <= dn_result;
    end
  end

  assign dn_coef = best_fp;

  // count log port, writes first
  always_ff @(posedge gclk) begin
    if (!unit_rst_n) begin
      log_ce <= 1'b0;
      log_we <= 1'b0;
      log_reading <= 1'b0;
      log_read_done <= 1'b0;
      log_read_ack <= 1'b0;
    end else begin
      log_read_ack <= 1'b0;
      log_read_done <= log_reading;
      log_reading <= 1'b0;
      if (log_write) begin
        log_ce <= 1'b1;
        log_we <= 1'b1;
        log_addr <= log_write_addr;
        log_wdata <= log_write_data;
      end else if (log_read_req && !log_reading && !log_read_done && !log_read_ack) begin
        log_ce <= 1'b1;
        log_we <= 1'b0;
        log_addr <= log_read_index;
        log_reading <= 1'b1;
      end else begin
        log_ce <= 1'b0;
        log_we <= 1'b0;
      end
      if (log_read_done) begin
        log_read_ack <= 1'b1;
        log_read_data <= log_rdata;
      end
    end
  end

  // result packet
  logic [63:0] header;
  logic [5:0] beat;
  logic [5:0] last_beat;
  logic [31:0] low_word;
  logic [4:0] mask_beat;
  logic [63:0] beat_mask;
  logic model_found;
  logic [319:0] model_words;

  assign model_found = header[7:0] == 8'd0;
  assign model_words = {32'd0, best_fp};
  assign mask_beat = 5'(beat - 6'd6);

  always_comb begin
    if ({1'b0, mask_beat} < header[23:18]) begin
      beat_mask = '1;
    end else if ({1'b0, mask_beat} == header[23:18]) begin
      beat_mask = ~({64{1'b1}} << header[17:12]);
    end else begin
      beat_mask = '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (!unit_rst_n) begin
      stream_state <= ST_IDLE;
      stream_read <= 1'b0;
      result_done <= 1'b0;
      result_last <= 1'b0;
    end else begin
      stream_read <= 1'b0;
      result_done <= 1'b0;
      case (stream_state)
        ST_IDLE: begin
          if (result_start) begin
            header <= result_header;
            last_beat <= 6'd5 + 6'(result_header[23:18]) + 6'(result_header[17:12] != 6'd0);
            beat <= '0;
            stream_state <= ST_PREPARE;
          end
        end
        ST_PREPARE: begin
          if (beat == 6'd0) begin
            result_data <= header;
            result_last <= 1'b0;
            stream_state <= ST_OFFER;
          end else if (beat <= 6'd5) begin
            result_data <= model_found ? model_words[64*beat-64 +: 64] : 64'd0;
            result_last <= 1'b0;
            stream_state <= ST_OFFER;
          end else begin
            stream_read <= 1'b1;
            stream_addr <= {best_buffer, mask_beat, 1'b0};
            stream_state <= ST_READ_HIGH;
          end
        end
        ST_READ_HIGH: begin
          stream_read <= 1'b1;
          stream_addr <= {best_buffer, mask_beat, 1'b1};
          stream_state <= ST_WAIT_LOW;
        end
        ST_WAIT_LOW: begin
          low_word <= mask_rdata;
          stream_state <= ST_WAIT_HIGH;
        end
        ST_WAIT_HIGH: begin
          result_data <= model_found ? {mask_rdata, low_word} & beat_mask : 64'd0;
          result_last <= beat == last_beat;
          stream_state <= ST_OFFER;
        end
        default: begin
          if (result_ready) begin
            beat <= beat + 6'd1;
            if (result_last) begin
              result_done <= 1'b1;
              stream_state <= ST_IDLE;
            end else begin
              stream_state <= ST_PREPARE;
            end
          end
        end
      endcase
    end
  end

  // valid drops on the synchronizer output itself, one edge ahead of the unit copy
  always_ff @(posedge clk) begin
    if (!rst_n || !unit_rst_n) begin
      result_valid <= 1'b0;
    end else if (result_valid) begin
      result_valid <= !result_ready;
    end else begin
      result_valid <= (stream_state == ST_PREPARE && beat <= 6'd5) || stream_state == ST_WAIT_HIGH;
    end
  end

  assign streaming = stream_state != ST_IDLE;

  // mask store port, the packer during a loop and the streamer after it
  assign mask_ce = pack_write || stream_read;
  assign mask_we = pack_write;
  assign mask_addr = pack_write ? pack_addr : stream_addr;
  assign mask_wdata = pack_data;

endmodule
