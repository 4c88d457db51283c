`include "tb/models/agv_fault_pkg.svh"

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];
  int          model;

  initial model = agv_fault_pkg::attach($sformatf("%m"));

  // a bit is written where its mask bit is 1
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= agv_fault_pkg::written(model, 8'(waddr_in), mem[waddr_in],
                                              (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
    end
  end

  // a read of the word being written returns the old word, and without a read the
  // output is undefined as in the kit's other RAM models
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= agv_fault_pkg::sensed(model, 8'(raddr_in), mem[raddr_in]);
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
