module agv_bist_collar #(
  parameter int WIDTH = 64,
  parameter int DEPTH_BITS = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             bist_mode,
  input  logic [15:0]      bist_cmd,
  input  logic [WIDTH-1:0] read_data,
  output logic             ram_access,
  output logic             ram_write,
  output logic [7:0]       ram_address,
  output logic             ram_data,
  output logic             bist_fail,
  output logic [7:0]       bist_fail_addr
);

  // command fields, shared with agv_bist
  localparam int ADDRESS_LSB = 0;
  localparam int ACCESS_BIT = 8;
  localparam int WRITE_BIT = 9;
  localparam int DATA_BIT = 10;
  localparam int CLEAR_BIT = 11;

  logic       gclk;
  logic [7:0] command_address;
  logic       command_access;
  logic       command_write;
  logic       command_data;
  logic       command_clear;
  logic       in_range;
  logic       check;
  logic       expect_data;
  logic [7:0] check_address;
  logic       mismatch;

  agv_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (bist_mode),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // local copy of the broadcast
  always_ff @(posedge gclk) begin
    command_address <= bist_cmd[ADDRESS_LSB +: 8];
    command_access <= bist_cmd[ACCESS_BIT];
    command_write <= bist_cmd[WRITE_BIT];
    command_data <= bist_cmd[DATA_BIT];
    command_clear <= bist_cmd[CLEAR_BIT];
  end

  // addresses past this macro's depth are skipped, so a shallow macro never sees an aliased word
  assign in_range = (command_address >> DEPTH_BITS) == 8'd0;

  assign ram_access = command_access & in_range;
  assign ram_write = command_write;
  assign ram_address = command_address;
  assign ram_data = command_data;

  // read data arrives one cycle after the access
  always_ff @(posedge gclk) begin
    check <= ram_access & ~command_write;
    expect_data <= command_data;
    check_address <= command_address;
  end

  assign mismatch = check & (|(read_data ^ {WIDTH{expect_data}}));

  // sticky fail flag and first failing address
  always_ff @(posedge gclk) begin
    if (command_clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= 8'd0;
    end else if (mismatch && !bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= check_address;
    end
  end

endmodule
