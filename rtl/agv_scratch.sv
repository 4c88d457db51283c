module agv_scratch (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_mode,
  input  logic [15:0] bist_cmd,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr
);

  logic        bist_access;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic        ram_ren;
  logic        ram_wen;
  logic [5:0]  ram_raddr;
  logic [5:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic [63:0] ram_rdata;
  logic [63:0] read_data;
  logic        read_done;
  logic        hold_clk;
  logic [63:0] held_data;

  agv_bist_collar #(
    .WIDTH      (64),
    .DEPTH_BITS (6)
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
  assign ram_ren = bist_mode ? (bist_access & ~bist_write) : ren;
  assign ram_wen = bist_mode ? (bist_access & bist_write) : wen;
  assign ram_raddr = bist_mode ? bist_address[5:0] : raddr;
  assign ram_waddr = bist_mode ? bist_address[5:0] : waddr;
  assign ram_wdata = bist_mode ? {64{bist_data}} : wdata;
  assign ram_wmask = bist_mode ? {64{1'b1}} : wmask;

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ram_ren),
    .wen_in    (ram_wen),
    .raddr_in  (ram_raddr),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  (ram_wmask),
    .rdata_out (ram_rdata)
  );

  // test bypass keeps array X away from the scan flops
  assign read_data = test_mode ? wdata : ram_rdata;

  // the macro output is undefined after a cycle without a read, so the last read word is kept here
  always_ff @(posedge clk) begin
    read_done <= ram_ren;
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
