module agv_ram32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_mode,
  input  logic [15:0] bist_cmd,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr
);

  logic        bist_access;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [31:0] read_data;
  logic        read_done;
  logic        hold_clk;
  logic [31:0] held_data;

  agv_bist_collar #(
    .WIDTH      (32),
    .DEPTH_BITS (8)
  ) u_collar (
    .clk            (clk),
    .scan_en        (scan_en),
    .bist_mode      (bist_mode),
    .bist_cmd       (bist_cmd),
    .read_data      (read_data),
    .ram_access     (bist_access),
    .ram_write      (bist_write),
    .ram_address    (bist_address),
    .ram_data       (bist_data),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // port select
  assign ram_ce = bist_mode ? bist_access : ce;
  assign ram_we = bist_mode ? bist_write : we;
  assign ram_addr = bist_mode ? bist_address : addr;
  assign ram_wdata = bist_mode ? {32{bist_data}} : wdata;

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // test bypass keeps array X away from the scan flops
  assign read_data = test_mode ? wdata : ram_rdata;

  // the macro output is undefined after an idle or write cycle, so the last read word is kept here
  always_ff @(posedge clk) begin
    read_done <= ram_ce & ~ram_we;
  end

  agv_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_data <= read_data;
  end

  assign rdata = read_done ? read_data : held_data;

endmodule
