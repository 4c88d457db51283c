// Invariant for the mutant u_mask_store.held_data[28] stuck at 0
// (tests/mutants/held_data.patch). The mutant changes the mask store's rdata
// only in a cycle where read_done is 0, and the tracker reads mask_rdata only
// in ST_WAIT_LOW and ST_WAIT_HIGH outside its unit reset. So if read_done is 1
// in every such cycle, the mutant's registers and ports follow the unchanged
// design's in every cycle.
module agv_fv_held_data (
  input logic core_clk,
  input logic core_rst_n
);
  `include "formal/agv_fv_settle.svh"

  always_ff @(posedge core_clk) begin
    // 3'd3 and 3'd4 are ST_WAIT_LOW and ST_WAIT_HIGH of the tracker's stream enum
    if (settled && u_tracker.unit_rst_n
        && (u_tracker.stream_state == 3'd3 || u_tracker.stream_state == 3'd4)) begin
      held_data_read_done: assert (u_mask_store.read_done);
    end
  end
endmodule

bind arauca_gv agv_fv_held_data u_fv_held_data (.core_clk(core_clk), .core_rst_n(core_rst_n));
