// Invariant for the mutant u_mask_store.held_data[28] stuck at 0
// (tests/mutants/held_data.patch). The mutant changes the mask store's rdata
// only in a cycle where read_done is 0, and the tracker reads mask_rdata only
// in ST_WAIT_LOW and ST_WAIT_HIGH outside its unit reset. So if read_done is 1
// in every such cycle, the mutant's registers and ports follow the unchanged
// design's in every cycle. The lemmas below the property make it inductive;
// each is proved with it.
module agv_fv_held_data (
  input logic core_clk,
  input logic core_rst_n
);
  `include "formal/agv_fv_settle.svh"

  // tracker stream codes 0 to 5: idle, prepare, read high, wait low, wait high, offer
  // controller job codes: 0 idle, 3 loop, 4 drain, 5 denormalize, 6 finish
  logic streaming;
  logic lanes_idle;
  assign streaming = u_tracker.stream_state != 3'd0;
  assign lanes_idle = !u_ctrl.reading && !u_ctrl.rd_valid && g_lane[0].u_lane.tag_valid == '0
                      && g_lane[1].u_lane.tag_valid == '0 && !u_tracker.pack_write;

  always_ff @(posedge core_clk) begin
    if (settled) begin
      if (u_tracker.unit_rst_n && (u_tracker.stream_state == 3'd3 || u_tracker.stream_state == 3'd4))
        held_data_read_done: assert (u_mask_store.read_done);

      // one reset edge for every unit, and only used state codes
      unit_resets_agree: assert (u_ctrl.unit_rst_n == u_tracker.unit_rst_n
                                 && u_ctrl.unit_rst_n == u_load.unit_rst_n
                                 && u_ctrl.unit_rst_n == u_bist.reset_n
                                 && u_ctrl.unit_rst_n == g_lane[0].u_lane.unit_rst_n
                                 && u_ctrl.unit_rst_n == g_lane[1].u_lane.unit_rst_n);
      state_codes_used: assert (u_tracker.stream_state <= 3'd5 && u_ctrl.job_state <= 4'd7
                                && u_load.set_state <= 2'd2);

      // the streamer reads the mask store in read high and wait low
      if (u_tracker.stream_state == 3'd2 || u_tracker.stream_state == 3'd3)
        stream_read_held: assert (u_tracker.stream_read);

      // no BIST while a packet is issued or streamed
      if (streaming || u_ctrl.result_start)
        no_bist_in_packet: assert (!u_bist.busy && !u_ctrl.bist_start && !u_ctrl.bist_hold);
      if (u_bist.busy || u_ctrl.bist_start || u_bist.done)
        bist_under_hold: assert (u_ctrl.bist_hold);
      bist_busy_while_sequencing: assert (u_bist.busy == (u_bist.running || u_bist.draining));
      if (u_bist.done)
        bist_done_after_busy: assert (!u_bist.busy);
      if (u_ctrl.bist_start)
        bist_start_when_free: assert (!u_bist.busy && !u_bist.done);
      if (u_ctrl.bist_hold)
        hold_keeps_idle: assert (u_ctrl.job_state == 4'd0 && !u_ctrl.result_start && !streaming
                                 && u_load.set_state == 2'd0 && !u_load.match_ready);

      // no packer write while a packet is issued or streamed
      if (streaming || u_ctrl.result_start)
        packet_outside_loop: assert (u_ctrl.job_state != 4'd3 && u_ctrl.job_state != 4'd4
                                     && u_ctrl.job_state != 4'd5 && u_ctrl.job_state != 4'd6);
      if (streaming || u_ctrl.result_start)
        packet_without_packer: assert (u_ctrl.discard || lanes_idle);
      if (!u_ctrl.discard && u_ctrl.job_state != 4'd3)
        lanes_idle_before_job: assert (lanes_idle);
    end
  end
endmodule

bind arauca_gv agv_fv_held_data u_fv_held_data (.core_clk(core_clk), .core_rst_n(core_rst_n));
