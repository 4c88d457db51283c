// Invariant for the mutant u_ctrl.model_shown stuck at 0
// (tests/mutants/model_shown.patch). The mutant's model_rise is sol_valid,
// the unchanged one's is sol_valid && !model_shown, and model_rise is read
// only through pop = model_rise && queued != 0. So if queued is 0 in every
// cycle where sol_valid and model_shown are both 1, the two pops agree and the
// mutant follows the unchanged design in every cycle.
module agv_fv_model_shown (
  input logic core_clk,
  input logic core_rst_n
);
  `include "formal/agv_fv_settle.svh"

  always_ff @(posedge core_clk) begin
    if (settled && u_ctrl.sol_valid && u_ctrl.model_shown) begin
      model_shown_queue_empty: assert (u_ctrl.queued == 2'd0);
    end
  end
endmodule

bind arauca_gv agv_fv_model_shown u_fv_model_shown (.core_clk(core_clk), .core_rst_n(core_rst_n));
