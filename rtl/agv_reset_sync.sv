module agv_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;
  logic stage_1;
  logic stage_2;

  // asynchronous clear, no scan
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // the output moves only on clock edges, so handshake outputs never drop between edges
  always_ff @(posedge clk) begin
    stage_1 <= sync;
    stage_2 <= stage_1;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage_2;

endmodule
