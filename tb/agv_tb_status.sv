  // STATUS busy bits across set and packet boundaries
  realtime status_window_begin;
  realtime status_window_end;

  // Reads STATUS back to back while a stream of sets runs to its last packet,
  // and gives the largest spacing of the reads in core cycles and the number
  // of reads inside the window. The stream is driven offset core cycles after
  // a fab_clk edge, so each trial moves the reads against the sets by one core
  // cycle. A read counts only if both its address phase and its last data
  // phase lie inside the window, because the core samples the register
  // somewhere between the two. With hold set, result_ready stays low for hold
  // cycles after the header, which keeps the window open after a short set.
  // With pause set, match_valid stays low for pause cycles after the first
  // beat, so that the reads judged after a short set's first beat can reach
  // the cycles just after its last beat.
  task automatic status_trial(string scene, bit [64:0] stream[$], int sets, int offset, int hold,
                              int pause, output int spacing, output int judged);
    ahb_op_t reads[$];
    int      packets_before;
    longint  taken_before;
    bit      finished = 0;
    realtime previous_start = -1;

    wait_match_ready();
    fab_tick();
    packets_before = packets_done;
    taken_before = match_beats_taken;
    status_window_begin = -1;
    status_window_end = -1;
    if (hold > 0)
      ready_percent = 0;
    fork
      begin
        core_tick(1 + offset);
        if (pause > 0) begin
          send_stream(stream[0:0]);
          core_tick(pause);
          send_stream(stream[1:$]);
        end else begin
          send_stream(stream);
        end
      end
      begin
        int cycles = 0;
        int held = 0;
        while (packets_done < packets_before + sets && cycles < 100000) begin
          core_tick();
          cycles++;
          if (status_window_begin < 0 && match_beats_taken != taken_before)
            status_window_begin = core_edge_at;
          if (result_valid === 1'b1) begin
            if (held == hold)
              ready_percent = 100;
            held++;
          end
        end
        status_window_end = core_edge_at;
        if (packets_done < packets_before + sets)
          fail($sformatf("%s, offset %0d: packets not complete", scene, offset));
        finished = 1;
      end
      begin
        while (!finished) begin
          ahb_ops.delete();
          repeat (8)
            ahb_add(0, REG_STATUS);
          ahb_run();
          foreach (ahb_ops[i])
            reads.push_back(ahb_ops[i]);
        end
      end
    join

    spacing = 0;
    judged = 0;
    foreach (reads[i]) begin
      realtime address_edge;
      realtime data_edge;
      address_edge = reads[i].start - drive_skew;
      data_edge = reads[i].finish - drive_skew;
      if (reads[i].error || reads[i].aborted) begin
        fail($sformatf("%s, offset %0d: STATUS read did not complete with OKAY", scene, offset));
        continue;
      end
      if (previous_start >= 0 && int'($ceil((reads[i].start - previous_start) / core_period - 0.01)) > spacing)
        spacing = int'($ceil((reads[i].start - previous_start) / core_period - 0.01));
      previous_start = reads[i].start;
      if (address_edge < status_window_begin - 0.001 || data_edge > status_window_end + 0.001)
        continue;
      judged++;
      if (reads[i].rdata[2:0] === 3'b000) begin
        fail($sformatf("%s, offset %0d: STATUS %h read from %0.3f to %0.3f ns, %s %0.3f to %0.3f ns",
                       scene, offset, reads[i].rdata, address_edge, data_edge,
                       "bits 2:0 are 0 between the first beat and the last packet beat, from",
                       status_window_begin, status_window_end));
      end
    end
  endtask

  // one trial for each core cycle of the widest read spacing seen so far
  int status_spacing = 0;

  task automatic status_sweep(string scene, bit [64:0] stream[$], int sets, int hold = 0, int pause = 0);
    int spacing;
    int judged;
    int total = 0;
    int trials = 0;
    for (int offset = 0; offset < status_spacing || offset == 0; offset++) begin
      status_trial(scene, stream, sets, offset, hold, pause, spacing, judged);
      if (spacing > status_spacing)
        status_spacing = spacing;
      total += judged;
      trials++;
    end
    note($sformatf("STATUS sweep over %s: %0d trials, %0d reads inside the window", scene, trials, total));
    if (total < trials)
      fail($sformatf("%s: %0d STATUS reads inside the window in %0d trials", scene, total, trials));
  endtask

  task automatic test_status_busy();
    bit [63:0] beats[$];
    bit [63:0] second[$];
    bit [64:0] stream[$];
    int        ready_before;
    ready_before = ready_percent;
    ready_percent = 100;

    // last beat of a set loaded into an idle engine
    configure(1, 24'h000400, 16'd1, 32'h0000_51A7);
    scene_h(beats, 40, 80, homography_general());
    stream.delete();
    append_set(stream, beats);
    status_sweep("a set of 40", stream, 1);

    // short set
    scene_h(beats, 3, 100, homography_general());
    stream.delete();
    append_set(stream, beats);
    status_sweep("a set of 3", stream, 1, 24, 24);
    if (last_done_job.status != STATUS_SHORT)
      fail($sformatf("bench error: the set of 3 ended with status %0d", last_done_job.status));

    // end of one job with the next set loaded behind it
    scene_h(beats, 60, 80, homography_general());
    scene_h(second, 8, 100, homography_general());
    stream.delete();
    append_set(stream, beats);
    append_set(stream, second);
    status_sweep("a set of 60 followed by a set of 8", stream, 2);

    check_job_registers();
    ready_percent = ready_before;
  endtask

  // TAP BIST register polled straight from Update-DR
  realtime tap_update_at = -1;
  realtime tap_capture_at = -1;
  bit      tap_in_update = 0;

  // Shifts one data register from Run-Test/Idle or Update-DR and stops in
  // Update-DR, so that the next scan goes on through Select-DR-Scan. TMS is
  // left at 1, so the caller must go on at once with another scan or with
  // tap_idle, or the TAP walks on to Test-Logic-Reset.
  task automatic tap_scan(bit [63:0] data_in, int length, output bit [63:0] data_out);
    bit bit_out;
    data_out = 0;
    tap_step(1, 0, bit_out);
    if (tap_in_update)
      tap_update_at = $realtime;
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_capture_at = $realtime;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1, 0, bit_out);
    tap_in_update = 1;
  endtask

  task automatic tap_idle(int count);
    bit unused;
    repeat (count) begin
      tap_step(0, 0, unused);
      if (tap_in_update)
        tap_update_at = $realtime;
      tap_in_update = 0;
    end
  endtask

  // in-flight window and capture age, in tck cycles
  int tap_window_limit = 12;
  int tap_age_limit = 10;
  int widest_zero = 0;
  int  first_fresh_most = 0;
  real oldest_capture = 0;

  function automatic int tck_cycles(realtime from, realtime to);
    return int'((to - from) / tck_period + 0.001);
  endfunction

  // A capture after a start request never shows a run from before it, and a
  // copy of the core state that arrives after the request is never 0 in bits
  // 13:0, because the request leaves running, done or refused set.
  function automatic void judge_capture(string how, bit [13:0] value, int delay, bit granted,
                                        realtime ended_at, bit [10:0] flags);
    if (value[12] && value[11])
      fail($sformatf("%s: TAP BIST register %h %0d tck after the request, done and running both set",
                     how, value, delay));
    if (!value[12] && value[10:0] != 0)
      fail($sformatf("%s: TAP BIST register %h %0d tck after the request, fail flags without done",
                     how, value, delay));
    if (value == 0) begin
      if (delay > widest_zero)
        widest_zero = delay;
      if (delay >= tap_window_limit)
        fail($sformatf("%s: TAP BIST register 0 %0d tck after the request, the copy is due within %0d",
                       how, delay, tap_window_limit));
    end else if (delay <= 2) begin
      fail($sformatf("%s: TAP BIST register %h %0d tck after the request, before the core can answer",
                     how, value, delay));
    end
    if (granted) begin
      if (value[13])
        fail($sformatf("%s: TAP BIST register %h %0d tck after a granted request shows it refused",
                       how, value, delay));
      if (value[12] && (ended_at < 0 || tap_capture_at < ended_at))
        fail($sformatf("%s: TAP BIST register %h %0d tck after the request shows done before the run ended",
                       how, value, delay));
      if (value[12] && value[10:0] !== flags)
        fail($sformatf("%s: TAP BIST register %h, expected fail flags %h", how, value, flags));
      if (!value[12] && ended_at >= 0) begin
        if ((tap_capture_at - ended_at) / tck_period > oldest_capture)
          oldest_capture = (tap_capture_at - ended_at) / tck_period;
        if (tap_capture_at - ended_at > tap_age_limit * tck_period + 4 * core_period)
          fail($sformatf("%s: TAP BIST register %h, not done %0.1f tck after the run ended",
                         how, value, (tap_capture_at - ended_at) / tck_period));
      end
    end else if (value != 0 && value !== 14'h2000) begin
      fail($sformatf("%s: TAP BIST register %h %0d tck after a refused request, expected 2000",
                     how, value, delay));
    end
  endfunction

  function automatic void plant_faults(memory_fault_t faults[$]);
    foreach (faults[i])
      if (agv_fault_pkg::plant(macro_instance(faults[i].macro), faults[i].address, faults[i].bit_index,
                               faults[i].kind) != 1)
        fail($sformatf("no single macro model for %s", fault_text(faults[i])));
  endfunction

  // run requested over the TAP and polled without Run-Test/Idle, with a fault
  task automatic bist_tap_polled(string how, memory_fault_t faults[$]);
    bit [63:0] captured;
    bit [10:0] flags;
    bit [87:0] addresses;
    realtime   request_at;
    realtime   ended_at = -1;
    int        polls = 0;
    int        first_fresh = -1;
    expected_bist(faults, flags, addresses);
    wait_match_ready();
    tap_idle(1);
    fork
      measure_ready_low(6000);
      begin
        int cycles = 0;
        while (match_ready === 1'b1 && cycles < 2000) begin
          core_tick();
          cycles++;
        end
        while (match_ready !== 1'b1 && cycles < 8000) begin
          core_tick();
          cycles++;
        end
        if (match_ready === 1'b1)
          ended_at = core_edge_at;
      end
      begin
        tap_scan(64'h8000, 16, captured);
        do begin
          tap_scan(64'h0, 16, captured);
          if (polls == 0)
            request_at = tap_update_at;
          polls++;
          if (first_fresh < 0 && captured[13:0] != 0)
            first_fresh = tck_cycles(request_at, tap_capture_at);
          judge_capture(how, captured[13:0], tck_cycles(request_at, tap_capture_at), 1, ended_at, flags);
        end while (!captured[12] && !captured[13] && polls < 50);
        tap_idle(1);
      end
    join
    if (captured[13:0] !== {3'b010, flags})
      fail($sformatf("%s: poll ended on TAP BIST register %h, expected done and fail flags %h",
                     how, captured[15:0], flags));
    if (first_fresh > first_fresh_most)
      first_fresh_most = first_fresh;
    check_bist_result(how, faults);
  endtask

  // one refused request, captured idle tck cycles after its update, while the engine is busy
  task automatic refused_trial(string how, int idle);
    bit [63:0] captured;
    tap_scan(64'h8000, 16, captured);
    tap_idle(idle);
    tap_scan(64'h0, 16, captured);
    judge_capture(how, captured[13:0], tck_cycles(tap_update_at, tap_capture_at), 0, -1, 0);
  endtask

  task automatic test_bist_tap_polls();
    memory_fault_t faults[$];
    bit [63:0] beats[$];
    bit [63:0] captured;
    bit [31:0] value;
    realtime   request_at;
    int        polls;
    tap_instruction(IR_BIST);
    tap_in_update = 0;

    // first run with a fault in one bank, the second with a fault in the count log
    faults = {memory_fault(3, 8'h41, 9, agv_fault_pkg::STUCK_AT_1)};
    plant_faults(faults);
    bist_over_ahb("over AHB before the polled run", faults);
    agv_fault_pkg::clear();
    faults = {memory_fault(9, 8'h90, 20, agv_fault_pkg::STUCK_AT_0)};
    plant_faults(faults);
    bist_tap_polled("polled run over the TAP", faults);
    agv_fault_pkg::clear();

    // refused during a load and a job, with done and fail flags left by the polled run
    configure(0, 24'h000400, 16'd8, 32'h0000_A11C);
    scene_f(beats, 200, 85, motion_general(0.01, 0.005, 0.3, 0.02, -1.0));
    fork
      send_set(beats);
      begin
        while (set_beats.size() < 40)
          core_tick();
        tap_scan(64'h8000, 16, captured);
        polls = 0;
        do begin
          tap_scan(64'h0, 16, captured);
          if (polls == 0)
            request_at = tap_update_at;
          polls++;
          judge_capture("refused during a load", captured[13:0], tck_cycles(request_at, tap_capture_at), 0, -1, 0);
        end while (!captured[13] && polls < 8);
        if (captured[13:0] !== 14'h2000)
          fail($sformatf("poll of a start refused during a load ended on %h, expected refused alone", captured[15:0]));

        // capture delay swept across the in-flight window
        for (int idle = 0; idle <= tap_window_limit; idle++) begin
          refused_trial($sformatf("refused during a job, capture after %0d idle cycles", idle), idle);
          if (expected_lengths.size() == 0)
            fail("bench error: the job ended before the refused requests");
        end
        tap_idle(1);
      end
    join
    wait_results();
    check_job_registers();
    core_read(REG_STATUS, value);
    if (value[5:3] !== 3'b110)
      fail($sformatf("STATUS %h after the refused TAP starts, expected done and refused", value));
    core_read(REG_BIST_FAIL, value);
    if (value[10:0] !== 11'h200)
      fail($sformatf("BIST_FAIL %h after the refused TAP starts, expected the count log's flag", value));
    tap_data(64'h0, 16, captured);
    if (captured[13:0] !== 14'h2000)
      fail($sformatf("TAP BIST register %h after the job, expected refused with the old run hidden", captured[15:0]));
    note($sformatf("TAP BIST polls: zero up to %0d tck after a request, first fresh capture of the run %0d tck after it, %s %0.1f tck",
                   widest_zero, first_fresh_most, "capture age at least", oldest_capture));
  endtask
