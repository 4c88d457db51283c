// Shared by the invariant checkers: core_rst_n is held low for the first eight
// core_clk cycles, so that the reset reaches every unit, and is free after
// that (a reset may come at any later cycle). Properties are checked from the
// tenth cycle on. Registers without a reset start at any value.
logic [3:0] settle_count = 4'd0;
logic settled;
assign settled = settle_count >= 4'd10;
always_ff @(posedge core_clk) begin
  if (settle_count != 4'd15) settle_count <= settle_count + 4'd1;
end
always_comb begin
  if (settle_count < 4'd8) held_in_reset: assume (!core_rst_n);
end
