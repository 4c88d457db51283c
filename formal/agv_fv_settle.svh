// Shared by the invariant checkers. core_rst_n is held low for the first eight
// core_clk cycles, so that the reset reaches every unit, and is free after
// that. Properties are checked from the cycle after every core unit was held
// in its own reset together, and not before, since the power-up state means
// nothing. Gating on that event rather than on a cycle count keeps the
// induction step from starting in a state that no reset could reach.
logic [3:0] settle_count = 4'd0;
logic settled = 1'b0;
logic units_in_reset;
assign units_in_reset = !u_ctrl.unit_rst_n && !u_tracker.unit_rst_n && !u_load.unit_rst_n
                        && !u_sampler.unit_rst_n && !u_bist.reset_n && u_solver.reset
                        && !g_lane[0].u_lane.unit_rst_n && !g_lane[1].u_lane.unit_rst_n;
always_ff @(posedge core_clk) begin
  if (settle_count != 4'd15) settle_count <= settle_count + 4'd1;
  if (units_in_reset) settled <= 1'b1;
end
always_comb begin
  if (settle_count < 4'd8) held_in_reset: assume (!core_rst_n);
end
