`include "tb/models/agv_fault_pkg.svh"

// The kit's model ORs each write into the old word. This one writes the word,
// and otherwise behaves as the kit's model, faults aside.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  int          model;

  initial model = agv_fault_pkg::attach($sformatf("%m"));

  // an unknown enable or address corrupts the whole array
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int i = 0; i < 256; i++)
          mem[i] <= 'x;
        $display("warning: ce_in=1, we_in is %b, addr_in = %x in fakeram_256x64", we_in, addr_in);
      end else if (we_in) begin
        mem[addr_in] <= 64'(agv_fault_pkg::written(model, addr_in, 64'(mem[addr_in]), 64'(wd_in)));
      end
      rd_out <= 64'(agv_fault_pkg::sensed(model, addr_in, 64'(mem[addr_in])));
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
