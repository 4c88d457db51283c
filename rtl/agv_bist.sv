module agv_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        bist_mode,
  output logic        busy,
  output logic        done,
  output logic [15:0] bist_cmd,
  input  logic [10:0] collar_fail,
  input  logic [87:0] collar_fail_addr,
  output logic [10:0] fail,
  output logic [87:0] fail_addr
);

  // March C- elements
  localparam logic [2:0] W0_UP = 3'd0;
  localparam logic [2:0] R0_W1_UP = 3'd1;
  localparam logic [2:0] R1_W0_UP = 3'd2;
  localparam logic [2:0] R0_W1_DOWN = 3'd3;
  localparam logic [2:0] R1_W0_DOWN = 3'd4;
  localparam logic [2:0] R0_UP = 3'd5;

  // edges from the last command to the collars' fail flags being settled
  localparam logic [1:0] DRAIN_LAST = 2'd3;

  logic       reset_n;
  logic       gclk;
  logic       running;
  logic       draining;
  logic [1:0] drain_count;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic       descending;
  logic       read_op;
  logic       op_data;
  logic       last_op;
  logic       last_address;
  logic       last_element;
  logic       finish;
  logic [11:0] command;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign finish = draining && (drain_count == DRAIN_LAST);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  BUFx2_ASAP7_75t_R u_bist_mode_buf (
    .A (busy),
    .Y (bist_mode)
  );

  agv_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (start | busy | ~reset_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // operation decode
  assign descending = (element == R0_W1_DOWN) || (element == R1_W0_DOWN);
  assign read_op = (element != W0_UP) && !second_op;
  assign op_data = read_op ? ((element == R1_W0_UP) || (element == R1_W0_DOWN))
                           : ((element == R0_W1_UP) || (element == R0_W1_DOWN));
  assign last_op = second_op || (element == W0_UP) || (element == R0_UP);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_element = element == R0_UP;

  // sequencer
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= 2'd0;
      element <= W0_UP;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (start && !busy) begin
      running <= 1'b1;
      draining <= 1'b0;
      element <= W0_UP;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      if (!last_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (last_element) begin
          running <= 1'b0;
          draining <= 1'b1;
          drain_count <= 2'd0;
        end else begin
          element <= element + 3'd1;
          address <= ((element == R1_W0_UP) || (element == R0_W1_DOWN)) ? 8'd255 : 8'd0;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 2'd1;
      if (finish) begin
        draining <= 1'b0;
      end
    end
  end

  // broadcast command: [7:0] address, [8] access, [9] write, [10] data, [11] clear
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      command <= 12'd0;
    end else if (start && !busy) begin
      command <= 12'h800;
    end else if (running) begin
      command <= {1'b0, op_data, !read_op, 1'b1, address};
    end else begin
      command <= 12'd0;
    end
  end

  assign bist_cmd = {4'd0, command};

  // results
  always_ff @(posedge gclk) begin
    if (!reset_n || (start && !busy)) begin
      fail <= 11'd0;
      fail_addr <= 88'd0;
    end else if (finish) begin
      fail <= collar_fail;
      fail_addr <= collar_fail_addr;
    end
  end

endmodule
