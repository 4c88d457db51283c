// Invariant for the mutant u_ctrl.model_shown stuck at 0
// (tests/mutants/model_shown.patch). The mutant's model_rise is sol_valid,
// the unchanged one's is sol_valid && !model_shown, and model_rise is read
// only through pop = model_rise && queued != 0. So if queued is 0 in every
// cycle where sol_valid and model_shown are both 1, the two pops agree and the
// mutant follows the unchanged design in every cycle. The lemmas below the
// property make it inductive; each is proved with it.
module agv_fv_model_shown (
  input logic core_clk,
  input logic core_rst_n
);
  `include "formal/agv_fv_settle.svh"

  // solver state codes: 0 load, 1 drain, 17 to 19 denormalization, 20 and 21
  // the collinearity test of an H sample (release 1.2); sampler 0 idle
  logic solving;
  logic in_sample;
  logic solver_holds;
  assign solving = !u_solver.denormalize && u_solver.state != 5'd0;
  assign in_sample = u_solver.beats_taken != 4'd0 || solving || (u_solver.sol_valid_q && !u_ctrl.model_shown);
  assign solver_holds = u_solver.beats_taken == u_solver.sample_size || solving || u_solver.sol_valid_q;

  always_ff @(posedge core_clk) begin
    if (settled) begin
      if (u_ctrl.sol_valid && u_ctrl.model_shown)
        model_shown_queue_empty: assert (u_ctrl.queued == 2'd0);

      // one reset edge for every unit, and only used state codes
      unit_resets_agree: assert (u_ctrl.unit_rst_n == u_tracker.unit_rst_n
                                 && u_ctrl.unit_rst_n == u_sampler.unit_rst_n
                                 && u_ctrl.unit_rst_n == !u_solver.reset);
      state_codes_used: assert (u_solver.state <= 5'd21 && u_ctrl.job_state <= 4'd7);
      // drain targets: 2 search, 3 decide, 7 next column, 8 out wait, 9 extract,
      // 10 Gram, 12 select, 14 BFP, 19 denormalization done, 21 screen
      if (u_solver.state == 5'd1)
        drain_target_used: assert (u_solver.drain_target inside {5'd2, 5'd3, 5'd7, 5'd8, 5'd9, 5'd10, 5'd12,
                                                                 5'd14, 5'd19, 5'd21});

      // a model waits at the output in load, with no beat taken of the next sample
      if (u_solver.sol_valid_q)
        model_waits_in_load: assert (u_solver.state == 5'd0 && !u_solver.smp_ready_q
                                     && u_solver.beats_taken == 4'd0 && !u_solver.beat_full);
      if (u_solver.beat_full)
        beat_in_load: assert (u_solver.state == 5'd0 && u_solver.beats_taken != 4'd0
                              && {1'b0, u_solver.beat_row} == u_solver.beats_taken - 4'd1);
      if (u_solver.smp_ready_q)
        ready_in_load: assert (u_solver.state == 5'd0 && !u_solver.beat_full
                               && u_solver.beats_taken < u_solver.sample_size);

      // the sampler's beats and the solver's count of them agree
      beats_in_range: assert (u_solver.beats_taken <= u_solver.sample_size);
      if (solving)
        solving_whole_sample: assert (u_solver.beats_taken == u_solver.sample_size);
      if (u_sampler.state != 3'd0)
        word_in_range: assert (u_sampler.word <= u_sampler.last_word);
      if (u_sampler.state >= 3'd4 && !u_sampler.sending)
        first_word_fetched_first: assert (u_sampler.word == 3'd0);
      valid_in_send: assert (u_sampler.smp_valid == (u_sampler.state == 3'd7));
      if (u_sampler.smp_valid)
        send_while_sending: assert (u_sampler.sending
                                    && u_sampler.smp_last == (u_sampler.word == u_sampler.last_word));
      if (u_sampler.sending)
        sending_in_fetch: assert (u_sampler.state >= 3'd4);
      if (u_sampler.sending)
        sampler_framing: assert (u_solver.beats_taken == {1'b0, u_sampler.word}
                                 || (u_sampler.word == 3'd0 && u_solver.beats_taken == u_solver.sample_size));
      if (u_solver.beats_taken != 4'd0 && u_solver.beats_taken < u_solver.sample_size)
        sample_partly_sent: assert (u_sampler.sending);
      first_beat_flag: assert (u_ctrl.sample_first
                               == (u_solver.beats_taken == 4'd0 || u_solver.beats_taken == u_solver.sample_size));
      if (u_solver.beats_taken != 4'd0)
        sample_type_held: assert (u_solver.sample_h == u_ctrl.job_model_h);
      denormalize_states: assert (u_solver.denormalize
                                  == ((u_solver.state >= 5'd17 && u_solver.state <= 5'd19)
                                      || (u_solver.state == 5'd1 && u_solver.drain_target == 5'd19)));
      if (u_solver.denormalize)
        denormalize_alone: assert (u_solver.beats_taken == 4'd0 && !u_solver.sol_valid_q
                                   && u_sampler.state == 3'd0 && !u_sampler.sending
                                   && u_ctrl.job_state == 4'd5);

      // one start time queued from a sample's first beat until its model shows
      queue_depth: assert (u_ctrl.queued == {1'b0, in_sample});
      samples_counted: assert (u_ctrl.samples_sent == u_ctrl.models_taken + {15'd0, solver_holds});

      // samples only in a job's loop or drain, where the controller's clock runs
      if (in_sample || u_solver.sol_valid_q || u_sampler.state != 3'd0 || u_sampler.sending)
        samples_in_loop: assert (u_ctrl.job_state == 4'd3 || u_ctrl.job_state == 4'd4);
    end
  end
endmodule

bind arauca_gv agv_fv_model_shown u_fv_model_shown (.core_clk(core_clk), .core_rst_n(core_rst_n));
