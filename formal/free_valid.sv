// Invariant for the mutant "S_LOAD case match stuck at 1 in the logic of
// u_solver.free_valid" (tests/mutants/free_valid.patch). The mutant clears
// free_valid in a state other than S_LOAD and S_DECIDE when beat_full,
// produce, last_beat_step and the last row meet. So if beat_full is 0 in
// every state but S_LOAD, that clause never acts and the mutant follows the
// unchanged design in every cycle.
module agv_fv_free_valid (
  input logic core_clk,
  input logic core_rst_n
);
  `include "formal/agv_fv_settle.svh"

  always_ff @(posedge core_clk) begin
    if (settled && u_solver.beat_full) begin
      // 5'd0 is S_LOAD, the first code of the solver's state enum
      free_valid_beat_in_load: assert (u_solver.state == 5'd0);
    end
  end
endmodule

bind arauca_gv agv_fv_free_valid u_fv_free_valid (.core_clk(core_clk), .core_rst_n(core_rst_n));
