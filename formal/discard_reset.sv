// Invariant for the mutant "reset of u_ctrl.discard lost"
// (tests/mutants/discard_reset.patch). Two shadow flags follow the mutant's
// flag, with the same updates on the controller's clock, no reset and any
// start value: one keeps updating during the unit reset, as the patch does,
// and one holds then, as a flop whose reset term is removed would. A shadow
// differs from discard only after a core reset that found it at 1, until the
// next job starts. The properties check that in
// every such cycle each reader of discard gives the same result with either
// value:
//   - loop_run, fin_ready and begin_pass need job state J_LOOP;
//   - issue and the clear of reading need reading;
//   - the tracker's sol_ready needs pending_valid, and the flag's clear of the
//     pending flags, fin_valid and count changes nothing while they are 0 and
//     no lane result or degenerate finish arrives;
//   - the flag also runs the tracker's clock, and a tick in a cycle where the
//     unchanged design's clock gate is off changes nothing while pack_write,
//     log_write, log_read_ack and log_we are 0 with the flags above.
// Every other input of those always blocks is a term of the clock gate's
// enable, so it is 0 in such a cycle. The readers are all the uses of discard
// in the RTL (agv_ctrl and agv_tracker). The lemmas make the properties
// inductive; each is proved with them.
module agv_fv_discard_reset (
  input logic core_clk,
  input logic core_rst_n,
  input logic scan_en
);
  `include "formal/agv_fv_settle.svh"

  logic discard_updating;
  logic discard_holding;
  always_ff @(posedge core_clk) begin
    if (u_ctrl.u_clock_gate.enable || scan_en) begin
      // controller job codes: 2 wait, 3 loop
      if (u_ctrl.job_state == 4'd2 && !u_ctrl.streaming && !u_ctrl.result_start)
        discard_updating <= 1'b0;
      else if (u_ctrl.job_state == 4'd3 && u_ctrl.stop)
        discard_updating <= 1'b1;
      if (u_ctrl.unit_rst_n && u_ctrl.job_state == 4'd2 && !u_ctrl.streaming && !u_ctrl.result_start)
        discard_holding <= 1'b0;
      else if (u_ctrl.unit_rst_n && u_ctrl.job_state == 4'd3 && u_ctrl.stop)
        discard_holding <= 1'b1;
    end
  end

  logic differ;
  logic tracker_gated;
  logic lanes_idle;
  assign differ = discard_updating != u_ctrl.discard || discard_holding != u_ctrl.discard;
  assign tracker_gated = !(u_tracker.u_clock_gate.enable || scan_en);
  assign lanes_idle = !u_ctrl.reading && !u_ctrl.rd_valid && g_lane[0].u_lane.tag_valid == '0
                      && g_lane[1].u_lane.tag_valid == '0 && !u_tracker.lane_valid;

  always_ff @(posedge core_clk) begin
    if (settled) begin
      // every reader gives the same result while the flags differ
      if (differ)
        readers_in_controller: assert (u_ctrl.job_state != 4'd3 && !u_ctrl.reading);
      if (differ)
        readers_in_tracker: assert (!u_tracker.pending_valid && !u_tracker.pending_started
                                    && !u_tracker.current_busy && !u_tracker.degenerate_waiting
                                    && !u_tracker.fin_valid && u_tracker.count == '0
                                    && !u_tracker.lane_valid && !u_tracker.sol_valid);
      if (differ && tracker_gated)
        tracker_tick_idle: assert (!u_tracker.pack_write && !u_tracker.log_write
                                   && !u_tracker.log_read_ack && !u_tracker.log_we);

      // one reset edge for every unit, and only used state codes
      unit_resets_agree: assert (u_ctrl.unit_rst_n == u_tracker.unit_rst_n
                                 && u_ctrl.unit_rst_n == u_sampler.unit_rst_n
                                 && u_ctrl.unit_rst_n == !u_solver.reset
                                 && u_ctrl.unit_rst_n == g_lane[0].u_lane.unit_rst_n
                                 && u_ctrl.unit_rst_n == g_lane[1].u_lane.unit_rst_n);
      state_codes_used: assert (u_ctrl.job_state <= 4'd7 && u_tracker.stream_state <= 3'd5);

      // the flags differ only with the unchanged one at 0, before a job's loop
      if (differ)
        differ_before_loop: assert (!u_ctrl.discard);
      if (!u_ctrl.discard && u_ctrl.job_state != 4'd3)
        quiet_before_loop: assert (lanes_idle && u_sampler.state == 3'd0 && !u_sampler.sending
                                   && u_solver.state == 5'd0 && u_solver.beats_taken == 4'd0
                                   && !u_solver.sol_valid_q && !u_solver.beat_full && !u_solver.denormalize
                                   && !u_ctrl.pass_start && u_ctrl.check_state == 2'd0
                                   && !u_tracker.pending_valid && !u_tracker.pending_started
                                   && !u_tracker.current_busy && !u_tracker.degenerate_waiting
                                   && !u_tracker.fin_valid && u_tracker.count == '0
                                   && !u_tracker.pack_write && !u_tracker.log_write
                                   && u_ctrl.job_state != 4'd4 && u_ctrl.job_state != 4'd5
                                   && u_ctrl.job_state != 4'd6);

      // the sampler offers a beat only in its send state
      sampler_valid_in_send: assert (u_sampler.smp_valid == (u_sampler.state == 3'd7));

      // count log port handshake
      if (u_tracker.log_we)
        log_write_enabled: assert (u_tracker.log_ce);
      if (u_tracker.log_reading || u_tracker.log_read_done || u_tracker.log_read_ack)
        log_read_requested: assert (u_ctrl.log_read_req);
      log_read_phases: assert ({1'b0, u_tracker.log_reading} + {1'b0, u_tracker.log_read_done}
                               + {1'b0, u_tracker.log_read_ack} <= 2'd1);
      log_request_waits: assert (u_ctrl.log_read_req == u_ctrl.waiting_log);
    end
  end
endmodule

bind arauca_gv agv_fv_discard_reset u_fv_discard_reset (.core_clk(core_clk), .core_rst_n(core_rst_n),
                                                         .scan_en(scan_en));
