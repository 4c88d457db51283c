module agv_sampler #(
  parameter int NUM_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         first_beat,
  input  logic [31:0]  cfg_seed,
  input  logic         loop_run,
  input  logic         job_model_h,
  input  logic [11:0]  job_count,
  input  logic [15:0]  job_max_hyp,
  output logic         active,
  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [63:0]  smp_data,
  output logic         smp_last,
  input  logic [2:0]   slot,
  input  logic [7:0]   load_we,
  input  logic [7:0]   load_waddr,
  input  logic [7:0]   lane_rd,
  input  logic [7:0]   lane_addr,
  output logic [7:0]   bank_ce,
  output logic [7:0]   bank_we,
  output logic [63:0]  bank_addr,
  input  logic [511:0] bank_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    STEP,
    INDEX,
    CHECK,
    FETCH,
    ACCESS,
    CAPTURE,
    SEND
  } state_t;

  localparam int GROUP_BIT = (NUM_LANES == 2) ? 1 : 2;

  logic unit_rst_n;
  logic gclk;
  state_t state;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  agv_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (!unit_rst_n || first_beat || loop_run || state != IDLE),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // generator
  logic [31:0] random;
  logic [31:0] stepped;

  always_comb begin
    stepped = random ^ (random << 13);
    stepped = stepped ^ (stepped >> 17);
    stepped = stepped ^ (stepped << 5);
  end

  always_ff @(posedge gclk) begin
    if (first_beat) begin
      random <= (cfg_seed == 32'd0) ? 32'h2545_f491 : cfg_seed;
    end else if (state == STEP) begin
      random <= stepped;
    end
  end

  // draws
  logic [10:0] index [8];
  logic [10:0] candidate;
  logic [27:0] scaled;
  logic [2:0] word;
  logic [2:0] last_word;
  logic duplicate;
  logic [15:0] samples;
  logic [15:0] sample_limit;
  logic sending;

  assign last_word = job_model_h ? 3'd3 : 3'd7;
  assign sample_limit = (job_max_hyp == 16'd0) ? 16'd1 : job_max_hyp;
  assign scaled = random[31:16] * job_count;

  always_comb begin
    duplicate = 1'b0;
    for (int i = 0; i < 7; i++) begin
      if (i < word && index[i] == candidate) begin
        duplicate = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state == INDEX) begin
      candidate <= scaled[26:16];
    end
    if (state == CHECK && !duplicate) begin
      index[word] <= candidate;
    end
  end

  // fetch in a slot that the lane of the bank leaves free
  logic [2:0] next_slot;
  logic [2:0] bank;
  logic reserved;
  logic [7:0] fetch_ce;
  logic [7:0] fetch_addr;

  assign next_slot = slot + 3'd1;
  assign bank = index[word][2:0];

  always_comb begin
    if (next_slot[1:0] != 2'd0) begin
      reserved = 1'b0;
    end else if (NUM_LANES == 8) begin
      reserved = 1'b1;
    end else begin
      reserved = next_slot[2] == bank[GROUP_BIT];
    end
  end

  // sequence
  always_ff @(posedge gclk) begin
    if (!unit_rst_n) begin
      state <= IDLE;
      word <= '0;
      samples <= '0;
      sending <= 1'b0;
      smp_valid <= 1'b0;
      smp_last <= 1'b0;
      fetch_ce <= '0;
      fetch_addr <= '0;
    end else begin
      fetch_ce <= '0;
      if (first_beat) begin
        samples <= '0;
      end
      case (state)
        IDLE: begin
          word <= '0;
          if (loop_run && samples < sample_limit) begin
            state <= STEP;
          end
        end
        STEP: begin
          state <= loop_run ? INDEX : IDLE;
        end
        INDEX: begin
          state <= CHECK;
        end
        CHECK: begin
          if (duplicate) begin
            state <= STEP;
          end else if (word == last_word) begin
            word <= '0;
            state <= FETCH;
          end else begin
            word <= word + 3'd1;
            state <= STEP;
          end
        end
        FETCH: begin
          if (!loop_run && !sending) begin
            state <= IDLE;
          end else if (!reserved) begin
            fetch_ce <= 8'd1 << bank;
            fetch_addr <= index[word][10:3];
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          smp_data <= bank_rdata[64*bank +: 64];
          smp_last <= word == last_word;
          smp_valid <= 1'b1;
          sending <= 1'b1;
          state <= SEND;
        end
        default: begin
          if (smp_ready) begin
            smp_valid <= 1'b0;
            if (word == last_word) begin
              word <= '0;
              sending <= 1'b0;
              samples <= samples + 16'd1;
              state <= IDLE;
            end else begin
              word <= word + 3'd1;
              state <= FETCH;
            end
          end
        end
      endcase
    end
  end

  assign active = state != IDLE;

  // bank ports: load writes, lane reads, then fetches
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_ce[b] = load_we[b] || lane_rd[b] || fetch_ce[b];
      bank_we[b] = load_we[b];
      if (load_we[b]) begin
        bank_addr[8*b +: 8] = load_waddr;
      end else if (lane_rd[b]) begin
        bank_addr[8*b +: 8] = lane_addr;
      end else begin
        bank_addr[8*b +: 8] = fetch_addr;
      end
    end
  end

endmodule
