  // F job of 2,048 matches with the bus busy every cycle
  task automatic test_workload();
    bit [63:0] beats[$];
    int passes;
    int pass_bound;
    int interval_bound;
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    ready_percent = 70;
    configure(0, 24'h000400, 16'd6, 32'h0BAD_5EED);
    scene_f(beats, 2048, 85, motion_general(0.02, -0.01, 0.3, 0.05, -1.0));
    bus_percent = 100;
    fork
      send_set(beats);
      begin
        bit [31:0] value;
        // a count-log read during the loop waits for the tracker
        while (sets_taken == 0)
          core_tick();
        core_tick(3000);
        ahb_write(REG_LOG_INDEX, 32'h0);
        core_read(REG_LOG_DATA, value);
      end
    join
    wait_results();
    check_job_registers();
    passes = scored_hypotheses();
    if (passes < 4)
      fail($sformatf("workload scored only %0d models, at least 4 are needed", passes));

    read_perf();
    pass_bound = 4 * perf_matches / num_lanes;
    interval_bound = 8192 / num_lanes > 2500 ? 8192 / num_lanes : 2500;
    $display("FIGURE lanes %0d", num_lanes);
    $display("FIGURE score_matches %0d", perf_matches);
    $display("FIGURE score_cycles %0d", perf_pass);
    $display("FIGURE solve8_cycles %0d", perf_solve);
    $display("FIGURE interval8_cycles %0d", perf_interval);
    if (perf_matches != 2048)
      fail($sformatf("PERF_MATCHES %0d, the pass must score all 2,048 matches", perf_matches));
    if (perf_pass > pass_bound)
      fail($sformatf("scoring pass took %0d cycles, bound 4 * %0d / %0d = %0d",
                     perf_pass, perf_matches, num_lanes, pass_bound));
    if (perf_solve > 2500 || perf_solve == 0)
      fail($sformatf("F solve took %0d cycles, bound 2,500", perf_solve));
    if (perf_interval > interval_bound || perf_interval == 0)
      fail($sformatf("F pass interval %0d cycles, bound %0d", perf_interval, interval_bound));
    check_job_done_irq();
    bus_percent = 30;
  endtask

  // H job of 2,048 matches
  task automatic test_homography();
    bit [63:0] beats[$];
    int interval_bound;
    ready_percent = 60;
    configure(1, 24'h001000, 16'd6, 32'h0000_C0DE);
    scene_h(beats, 2048, 90, homography_general());
    bus_percent = 50;
    run_job(beats);
    if (scored_hypotheses() < 4)
      fail($sformatf("homography job scored only %0d models, at least 4 are needed", scored_hypotheses()));
    read_perf();
    interval_bound = 8192 / num_lanes > 1500 ? 8192 / num_lanes : 1500;
    $display("FIGURE solve4_cycles %0d", perf_solve);
    $display("FIGURE interval4_cycles %0d", perf_interval);
    if (perf_solve > 1500 || perf_solve == 0)
      fail($sformatf("H solve took %0d cycles, bound 1,500", perf_solve));
    if (perf_interval > interval_bound || perf_interval == 0)
      fail($sformatf("H pass interval %0d cycles, bound %0d", perf_interval, interval_bound));
    if (perf_pass > 4 * perf_matches / num_lanes)
      fail($sformatf("H scoring pass took %0d cycles for %0d matches", perf_pass, perf_matches));
    bus_percent = 30;
  endtask

  // set sizes around the sample size, overflow, and sets back to back
  task automatic test_small_sets();
    bit [63:0] beats[$];
    bit [63:0] second[$];
    bit [64:0] stream[$];
    motion_t   motion;
    int        sets_before;
    ready_percent = 45;
    ahb_write(REG_IRQ_ENABLE, 32'h3);
    motion = motion_general(0.01, 0.02, 0.4, -0.1, -0.8);

    configure(0, 24'h000400, 16'd4, 32'h0000_0011);
    for (int size = 1; size <= 8; size++) begin
      if (size == 1 || size >= 7) begin
        scene_f(beats, size, 100, motion);
        run_job(beats);
      end
    end
    check_job_done_irq();

    configure(1, 24'h000400, 16'd4, 32'h0000_0022);
    for (int size = 1; size <= 4; size++) begin
      if (size == 1 || size >= 3) begin
        scene_h(beats, size, 100, homography_general());
        run_job(beats);
      end
    end

    // 2,049 beats, the last one dropped and flagged
    configure(1, 24'h001000, 16'd3, 32'h0000_0033);
    scene_h(beats, 2049, 95, homography_general());
    run_job(beats);
    if (!last_done_job.overflow || last_done_job.n != 2048)
      fail("model did not flag the 2,049-beat set as an overflow");

    // two sets with no gap, the second held behind the first's packet
    configure(1, 24'h000800, 16'd5, 32'h0000_0044);
    scene_h(beats, 150, 70, homography_general());
    scene_h(second, 90, 60, homography_general());
    stream.delete();
    append_set(stream, beats);
    append_set(stream, second);
    ready_percent = 0;
    sets_before = sets_taken;
    send_stream(stream);
    if (sets_taken != sets_before + 2)
      fail("back-to-back sets were not both taken");
    core_tick(3000);
    ready_percent = 45;
    wait_results();
    check_job_registers();

    // mask word boundaries, MAX_HYP and SEED of 0
    configure(1, 24'h000400, 16'd0, 32'h0);
    scene_h(beats, 64, 90, homography_general());
    run_job(beats);
    scene_h(beats, 65, 90, homography_general());
    run_job(beats);

    // sets with idle cycles between beats
    driver_idle_percent = 30;
    configure(0, 24'h000400, 16'd3, 32'h0000_0055);
    scene_f(beats, 70, 80, motion);
    run_job(beats);
    driver_idle_percent = 0;

    test_mask_stalls();
  endtask

  // repeated, collinear and degenerate-motion samples
  task automatic test_degenerate();
    int        stop_outliers [3] = '{4, 10, 20};
    bit [63:0] beats[$];
    bit [63:0] base[$];
    motion_t   motion;
    ready_percent = 70;
    motion = motion_general(0.02, 0.0, 0.2, 0.1, -1.0);

    configure(0, 24'h000400, 16'd6, 32'h0000_0101);
    scene_f(base, 8, 100, motion);
    beats.delete();
    foreach (base[i]) begin
      beats.push_back(base[i]);
      beats.push_back(base[i]);
    end
    shuffle(beats);
    run_job(beats);

    beats.delete();
    repeat (9)
      beats.push_back(base[0]);
    run_job(beats);

    configure(1, 24'h000400, 16'd6, 32'h0000_0202);
    scene_h(beats, 12, 100, homography_general(), 12);
    run_job(beats);
    scene_h(beats, 40, 100, homography_general(), 14);
    run_job(beats);

    // pure forward and pure sideways motion, balanced about the centre
    configure(0, 24'h000400, 16'd6, 32'h0000_0303);
    scene_f(beats, 64, 100, motion_general(0.0, 0.0, 0.0, 0.0, -1.0), 1);
    run_job(beats);
    scene_f(beats, 64, 100, motion_general(0.0, 0.0, 1.0, 0.0, 0.0), 1);
    run_job(beats);
    scene_f(beats, 64, 100, motion_general(0.0, 0.0, 0.0, 0.0, -1.0), 0);
    run_job(beats);

    // H jobs that end by the stopping rule at several inlier ratios
    configure(1, 24'h001000, 16'd40, 32'h0000_0707);
    foreach (stop_outliers[k]) begin
      scene_h(beats, 128, 100, homography_general());
      for (int i = 0; i < stop_outliers[k]; i++)
        beats[(37 * i + 5) % 128] = outlier_match();
      run_job(beats);
    end

    // a zero threshold takes no inlier, a wide one takes nearly all
    configure(1, 24'h000000, 16'd3, 32'h0000_0404);
    scene_h(beats, 48, 90, homography_general());
    run_job(beats);
    configure(1, 24'hFFFFFF, 16'd3, 32'h0000_0505);
    scene_h(beats, 48, 60, homography_general());
    run_job(beats);

    // coordinates near the 16-bit limit, and far outliers that saturate
    coordinate_scale = 50.0;
    configure(0, 24'h0A0000, 16'd4, 32'h0000_0606);
    scene_f(beats, 96, 80, motion_general(0.01, 0.02, 0.3, 0.0, -1.0));
    for (int i = 0; i < 6; i++)
      beats[10 * i] = {16'h8000, 16'h7FFF, 16'(i * 4000 - 12000), 16'h8001};
    run_job(beats);
    coordinate_scale = 1.0;

    test_exact_translation();
  endtask

  // AHB rules, unmapped addresses and BIST starts against jobs
  task automatic test_ahb();
    bit [63:0] beats[$];
    bit [31:0] value;
    bit [11:0] unmapped [4] = '{12'h058, 12'h0FC, 12'h07C, 12'hF60};

    // writes back to back, then reads, then each write followed by its read
    ahb_ops.delete();
    ahb_add(1, REG_CONFIG, 32'h1);
    ahb_add(1, REG_THRESHOLD, 32'hFF12_3456);
    ahb_add(1, REG_MAX_HYP, 32'hFFFF_00F0);
    ahb_add(1, REG_SEED, 32'hDEAD_BEEF);
    ahb_add(1, REG_IRQ_ENABLE, 32'h2);
    ahb_add(0, REG_CONFIG);
    ahb_add(0, REG_THRESHOLD);
    ahb_add(0, REG_MAX_HYP);
    ahb_add(0, REG_SEED);
    ahb_add(0, REG_IRQ_ENABLE);
    ahb_add(0, REG_ID);
    ahb_add(0, REG_INFO);
    ahb_add(1, REG_SEED, 32'h0000_0000);
    ahb_add(0, REG_SEED);
    ahb_add(1, REG_THRESHOLD, 32'h0000_0001);
    ahb_add(0, REG_THRESHOLD);
    ahb_add_idle();
    ahb_add(1, REG_CONFIG, 32'h0);
    ahb_add(0, REG_CONFIG);
    ahb_add(1, REG_MAX_HYP, 32'h0000_0000);
    ahb_add(0, REG_MAX_HYP);
    ahb_add(1, REG_IRQ_ENABLE, 32'h0);
    ahb_add(0, REG_IRQ_ENABLE);
    ahb_run();

    // address bits 11:8 are not decoded
    ahb_ops.delete();
    ahb_add(1, 12'h30C, 32'h0000_0A00);
    ahb_add(0, REG_THRESHOLD);
    ahb_add(0, 12'h90C);
    ahb_run();
    if (ahb_ops[1].rdata[23:0] !== 24'h000A00 || ahb_ops[2].rdata[23:0] !== 24'h000A00)
      fail("THRESHOLD not reached through address bits 11:8");

    // unmapped addresses, and core-side reads between fabric-side ones
    ahb_ops.delete();
    foreach (unmapped[i]) begin
      ahb_add(1, unmapped[i], 32'hFFFF_FFFF);
      ahb_add(0, unmapped[i]);
    end
    ahb_add(0, REG_STATUS);
    ahb_add(0, REG_SEED);
    ahb_add(0, REG_BIST_CTRL);
    ahb_add(1, REG_LOG_INDEX, 32'h0);
    ahb_add(0, REG_CONFIG);
    ahb_run();

    // back to a working configuration
    configure(1, 24'h000400, 16'd5, 32'h0000_1234);
    ahb_write(REG_IRQ_ENABLE, 32'h3);
    scene_h(beats, 300, 70, homography_general());
    run_job(beats);
    check_job_done_irq();

    // configuration copy at its margin and during a job
    test_config_margin();

    // BIST start refused during a load and during a job
    test_bist_refused_during_job();

    // BIST start against the first beat of a set
    test_bist_against_first_beat();

    // BIST start against the end of a packet
    test_bist_against_packet();

    // STATUS busy bits across set and packet ends
    test_status_busy();

    // core-side registers answer ERROR during a core reset
    core_tick();
    #(core_period * 0.43);
    set_core_reset(0);
    fab_tick(12);
    ahb_ops.delete();
    ahb_add(0, REG_STATUS);
    ahb_add(1, REG_BIST_CTRL, 32'h1);
    ahb_add(0, REG_SEED);
    ahb_add(0, REG_PERF_SOLVE);
    ahb_add(1, REG_LOG_INDEX, 32'h5);
    ahb_add(0, REG_ID);
    ahb_run();
    foreach (ahb_ops[i])
      if (is_core_register(ahb_ops[i].address) && !ahb_ops[i].error)
        fail($sformatf("access to 0x%03h during a core reset completed without ERROR", ahb_ops[i].address));
    #(core_period * 0.61);
    set_core_reset(1);
    fab_tick(40);
    core_read(REG_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS %h after a core reset, expected 0", value));
    scene_h(beats, 64, 80, homography_general());
    run_job(beats);
  endtask

  task automatic test_bist_refused_during_job();
    bit [63:0] beats[$];
    bit [31:0] value;
    int sets_before;
    configure(1, 24'h000400, 16'd8, 32'h0000_5678);
    scene_h(beats, 400, 70, homography_general());
    sets_before = sets_taken;
    driver_idle_percent = 60;
    fork
      send_set(beats);
      begin
        while (match_beats_taken == 0 || set_beats.size() < 20)
          core_tick();
        ahb_write(REG_BIST_CTRL, 32'h1);
        core_read(REG_BIST_CTRL, value);
        if (value[2:0] !== 3'b100)
          fail($sformatf("BIST_CTRL %h after a start during a load, expected refused and idle", value));
        core_read(REG_STATUS, value);
        if (value[0] !== 1'b1 || value[5] !== 1'b1 || value[3] !== 1'b0)
          fail($sformatf("STATUS %h after a start during a load, expected loading and refused", value));
      end
    join
    driver_idle_percent = 0;
    while (sets_taken == sets_before)
      core_tick();
    core_tick(200);
    ahb_write(REG_BIST_CTRL, 32'h1);
    core_read(REG_BIST_CTRL, value);
    if (value[2:0] !== 3'b100)
      fail($sformatf("BIST_CTRL %h after a start during a job, expected refused and idle", value));
    core_read(REG_STATUS, value);
    if (value[5] !== 1'b1 || value[3] !== 1'b0 || value[2:1] == 2'b00)
      fail($sformatf("STATUS %h after a start during a job, expected a running job and refused", value));
    wait_results();
    check_job_registers();
  endtask

  // the start request crosses to the core with a latency that the bench
  // cannot see, so the first beat is swept across it one core cycle at a time
  task automatic test_bist_against_first_beat();
    bit [63:0] beats[$];
    bit [31:0] value;
    int        refused_count = 0;
    int        granted_count = 0;
    int        granted_in_row = 0;
    configure(1, 24'h000400, 16'd2, 32'h0000_9ABC);
    while ($realtime < config_settled_at)
      core_tick();
    for (int offset = -4; offset <= 40 && granted_in_row < 3; offset++) begin
      realtime offered_at;
      realtime taken_at;
      longint  taken_before;
      int      sets_before;
      scene_h(beats, 12, 100, homography_general());
      wait_match_ready();
      fab_tick();
      sets_before = sets_taken;
      taken_before = match_beats_taken;
      fork
        begin
          if (offset < 0) begin
            core_tick(-offset);
            fab_tick();
          end
          ahb_write(REG_BIST_CTRL, 32'h1);
        end
        begin
          if (offset > 0)
            core_tick(offset);
          else
            core_tick();
          offered_at = $realtime;
          send_set(beats);
        end
        begin
          while (match_beats_taken == taken_before)
            core_tick();
          taken_at = $realtime;
        end
      join
      wait_results();
      core_read(REG_BIST_CTRL, value);
      while (value[0]) begin
        fab_tick(50);
        core_read(REG_BIST_CTRL, value);
      end
      granted_in_row = value[2] ? 0 : granted_in_row + 1;
      if (value[2]) begin
        refused_count++;
        if (taken_at - offered_at > 20 * core_period)
          fail($sformatf("offset %0d: BIST start refused, yet the first beat waited %0.1f ns", offset, taken_at - offered_at));
      end else begin
        granted_count++;
        if (!value[1])
          fail($sformatf("offset %0d: BIST granted but not done", offset));
        if (taken_at - offered_at < 2000 * core_period)
          fail($sformatf("offset %0d: BIST ran although the first beat was taken %0.1f ns after it was offered",
                         offset, taken_at - offered_at));
        core_read(REG_BIST_FAIL, value);
        if (value[10:0] !== 0)
          fail($sformatf("offset %0d: BIST_FAIL %h on good macros", offset, value));
      end
      check_job_registers();
    end
    note($sformatf("BIST start against a first beat: %0d refused, %0d granted", refused_count, granted_count));
    if (refused_count == 0 || granted_count == 0)
      fail("the sweep did not reach both outcomes of a BIST start against a first beat");
  endtask

  // port times and outcome of one job of the packet sweep
  realtime trial_drive_at;
  realtime trial_start_at;
  realtime trial_header_at;
  realtime trial_end_at;
  realtime trial_fall_at;
  bit      trial_granted;
  bit      trial_done_flag;

  // Runs one job and, with write set, a BIST_CTRL write whose address phase
  // falls in the middle of core cycle offset, counted from the header edge.
  // The set is driven from a chosen fab_clk edge, so that the clocks meet in
  // the same phase in every trial and the start takes the same number of
  // cycles to cross.
  task automatic packet_trial(bit [63:0] beats[$], bit write, int header_cycles, int offset);
    realtime   band;
    realtime   target;
    int        delay = 1;
    int        steps = 0;
    int        tries = 0;
    bit        placed = 0;
    bit        written = 0;
    bit [31:0] value;

    band = 0.1 * core_period;
    wait_match_ready();
    while (!placed && tries < 1000) begin
      fab_tick();
      tries++;
      for (int p = 1; p <= 2 && !placed; p++) begin
        trial_drive_at = core_edge_at + p * core_period;
        target = trial_drive_at + (header_cycles + offset + 0.5) * core_period;
        steps = int'($ceil((target - band - fab_edge_at) / fab_period));
        trial_start_at = fab_edge_at + steps * fab_period;
        delay = p;
        placed = !write || (steps >= 1 && trial_start_at <= target + band);
      end
    end
    if (!placed) begin
      fail($sformatf("bench error: no fab_clk edge in the middle of core cycle %0d relative to the header", offset));
      return;
    end

    trial_header_at = -1;
    trial_end_at = -1;
    trial_fall_at = -1;
    fork
      begin
        core_tick(delay);
        send_set(beats);
      end
      begin
        if (write) begin
          fab_tick(steps - 1);
          ahb_write(REG_BIST_CTRL, 32'h1);
        end
        written = 1;
      end
      begin
        int sets_before;
        int settle = 0;
        bit armed = 0;
        bit last_taken = 0;
        sets_before = sets_taken;
        for (int cycle = 0; cycle < 400000 && settle < 4; cycle++) begin
          core_tick();
          if (last_taken && trial_end_at < 0)
            trial_end_at = core_edge_at;
          if (result_valid === 1'b1 && trial_header_at < 0)
            trial_header_at = core_edge_at;
          if (armed && match_ready !== 1'b1 && trial_fall_at < 0)
            trial_fall_at = core_edge_at;
          armed |= sets_taken != sets_before && match_ready === 1'b1;
          last_taken = result_valid === 1'b1 && result_ready && result_last === 1'b1;
          if (trial_end_at >= 0 && written)
            settle++;
        end
      end
    join
    if (trial_end_at < 0) begin
      fail("result packet of the sweep job not complete");
      return;
    end
    if (!write)
      return;
    if (int'((trial_header_at - trial_drive_at) / core_period) != header_cycles)
      fail($sformatf("bench error: header %0.3f ns after the set was driven, %0d core cycles in the reference job",
                     trial_header_at - trial_drive_at, header_cycles));

    // a refused start changes nothing but the refused flag
    core_read(REG_STATUS, value);
    trial_granted = !value[5];
    if (trial_granted) begin
      if (trial_fall_at < 0)
        fail($sformatf("offset %0d: BIST start granted, but match_ready did not fall", offset));
      while (value[3]) begin
        fab_tick(50);
        core_read(REG_STATUS, value);
      end
      if (value[5:4] !== 2'b01)
        fail($sformatf("offset %0d: STATUS %h after the BIST run, expected done", offset, value));
      core_read(REG_BIST_FAIL, value);
      if (value[10:0] !== 0)
        fail($sformatf("offset %0d: BIST_FAIL %h on good macros", offset, value));
      trial_done_flag = 1;
    end else begin
      if (trial_fall_at >= 0)
        fail($sformatf("offset %0d: BIST start refused, yet match_ready fell %0.3f ns after the header",
                       offset, trial_fall_at - trial_header_at));
      if (value[4:0] !== {trial_done_flag, 4'b0000} || value[15:8] !== last_done_job.status ||
          value[31:16] !== 16'(finished_jobs))
        fail($sformatf("offset %0d: STATUS %h after a refused start, expected done %b, status %0d and %0d jobs",
                       offset, value, trial_done_flag, last_done_job.status, finished_jobs));
    end
  endtask

  // A BIST start swept across the end of a job, one core cycle later in each
  // trial. The packet is issued two cycles before its header leaves the port,
  // so the sweep begins with starts that reach the controller four cycles
  // before the header, and it ends at the first start granted after the packet.
  task automatic test_bist_against_packet();
    bit [63:0] beats[$];
    bit [31:0] value;
    int        ready_before;
    int        header_cycles;
    int        end_cycle;
    int        latency;
    int        grant;
    int        arrival;
    int        first_offset;
    int        refused_count = 0;
    int        granted_count = 0;
    bit        complete = 0;

    // every fifth match an outlier, so that the mask beat holds ones and zeros
    for (int i = 0; i < 40; i++) begin
      int x, y;
      x = (i * 211) % 1151 - 575;
      y = (i * 97) % 661 - 330;
      if (i % 5 == 2)
        beats.push_back(pack_exact(x, y, 300 - x / 2, y / 3 - 90));
      else
        beats.push_back(pack_exact(x, y, x + 9, y - 4));
    end
    ready_before = ready_percent;
    ready_percent = 100;
    configure(1, 24'h000400, 16'd1, 32'h0000_B157);
    while ($realtime < config_settled_at)
      core_tick();
    core_read(REG_BIST_CTRL, value);
    trial_done_flag = value[1];

    // reference job
    packet_trial(beats, 0, 0, 0);
    header_cycles = int'((trial_header_at - trial_drive_at) / core_period);
    end_cycle = int'((trial_end_at - trial_header_at) / core_period);
    if (last_done_job.status != STATUS_OK || last_packet.size() != 7 || last_packet[6] == 0 ||
        last_packet[6] == 64'hFF_FFFF_FFFF)
      fail($sformatf("bench error: sweep job gave status %0d and %0d beats, mask %h",
                     last_done_job.status, last_packet.size(), last_packet.size() > 6 ? last_packet[6] : 64'h0));
    note($sformatf("packet sweep: header %0d core cycles after the set is driven, last beat %0d after the header",
                   header_cycles, end_cycle));

    // a start well after the packet gives the cycles that it takes to cross
    packet_trial(beats, 1, header_cycles, end_cycle + 20);
    if (!trial_granted || trial_fall_at < 0) begin
      fail("BIST start after the packet was not granted");
      ready_percent = ready_before;
      return;
    end
    latency = int'((trial_fall_at - trial_header_at) / core_period) - 1 - (end_cycle + 20);

    first_offset = -4 - latency;
    for (int offset = first_offset; !complete; offset++) begin
      if (offset > end_cycle - latency + 4) begin
        fail("no BIST start was granted in the four cycles after the packet");
        break;
      end
      packet_trial(beats, 1, header_cycles, offset);
      arrival = offset + latency;
      if (trial_granted) begin
        granted_count++;
        grant = int'((trial_fall_at - trial_header_at) / core_period) - 1;
        complete = grant >= end_cycle;
        if (grant < end_cycle)
          fail($sformatf("BIST granted in core cycle %0d relative to the header, %s %0d",
                         grant, "before the last beat of the packet was taken in cycle", end_cycle));
        else if (grant != arrival)
          fail($sformatf("bench error: start granted in cycle %0d relative to the header, the crossing gave cycle %0d",
                         grant, arrival));
      end else begin
        refused_count++;
        if (arrival >= end_cycle)
          fail($sformatf("BIST start reaching the core in cycle %0d relative to the header refused, %s %0d",
                         arrival, "after the packet ended in cycle", end_cycle));
      end
    end
    note($sformatf("BIST start against the end of a packet: %0d refused, %0d granted, %s %0d relative to the header",
                   refused_count, granted_count, "the first reaching the core in cycle", first_offset + latency));
    ready_percent = ready_before;
  endtask

  // BIST over AHB and over the TAP, and the TAP instructions
  int bist_low_cycles = 0;

  // counts the cycles that match_ready spends low after a start
  task automatic measure_ready_low(int limit);
    int cycles = 0;
    bist_low_cycles = 0;
    while (match_ready === 1'b1 && cycles < 2000) begin
      core_tick();
      cycles++;
    end
    if (match_ready === 1'b1) begin
      fail("match_ready did not fall after a BIST start");
      return;
    end
    while (match_ready !== 1'b1 && bist_low_cycles < limit) begin
      core_tick();
      bist_low_cycles++;
    end
  endtask

  // a refused second start may leave the refused flag set
  task automatic check_bist_passed(string how, bit refused = 0);
    bit [31:0] value;
    core_read(REG_STATUS, value);
    if (value[4:3] !== 2'b10 || value[5] !== refused)
      fail($sformatf("STATUS %h after BIST %s, expected done, not running and refused %b", value, how, refused));
    core_read(REG_BIST_CTRL, value);
    if (value[2:0] !== {refused, 2'b10})
      fail($sformatf("BIST_CTRL %h after BIST %s, expected done and refused %b", value, how, refused));
    core_read(REG_BIST_FAIL, value);
    if (value[10:0] !== 0)
      fail($sformatf("BIST_FAIL %h after BIST %s on good macros", value, how));
    core_read(REG_BIST_ADDR0, value);
    if (value !== 0)
      fail($sformatf("BIST_ADDR0 %h after BIST %s on good macros", value, how));
    core_read(REG_BIST_ADDR1, value);
    if (value !== 0)
      fail($sformatf("BIST_ADDR1 %h after BIST %s on good macros", value, how));
    core_read(REG_BIST_ADDR2, value);
    if (value !== 0)
      fail($sformatf("BIST_ADDR2 %h after BIST %s on good macros", value, how));
    if (bist_low_cycles < 2560 || bist_low_cycles > 2800)
      fail($sformatf("match_ready low for %0d cycles during BIST %s, expected about 2,600", bist_low_cycles, how));
  endtask

  task automatic test_bist_tap();
    bit [63:0] beats[$];
    bit [63:0] captured;
    bit [31:0] value;
    int        polls;

    // TAP instructions
    trst_n = 1;
    tck_wait(2);
    tap_reset_sequence();
    tap_data(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after reset %h, expected %h", captured[31:0], IDCODE_VALUE));
    tap_instruction(IR_BYPASS);
    tap_data(64'h0000_0000_0000_B5A3, 16, captured);
    if (captured[15:0] !== 16'h6B46)
      fail($sformatf("BYPASS shifted out %h, expected a one-bit delay (6b46)", captured[15:0]));
    tap_instruction(4'b0101);
    tap_data(64'h0000_0000_0000_00F1, 9, captured);
    if (captured[8:0] !== 9'h1E2)
      fail($sformatf("unused code 0101 shifted out %h, expected the bypass register", captured[8:0]));
    tap_instruction(IR_IDCODE);
    tap_data(64'hFFFF_FFFF_FFFF_FFFF, 40, captured);
    if (captured[31:0] !== IDCODE_VALUE || captured[39:32] !== 8'hFF)
      fail($sformatf("IDCODE instruction shifted out %h", captured[39:0]));

    // SCAN_MODE stays selected across data scans and idle cycles
    tap_instruction(IR_SCAN_MODE);
    for (int i = 0; i < 3; i++) begin
      tap_data(64'h0000_0000_0000_00A7 ^ i, 8, captured);
      if (captured[7:0] !== 8'(((8'hA7 ^ i) << 1)))
        fail($sformatf("SCAN_MODE data scan %0d shifted out %h, expected the bypass register", i, captured[7:0]));
      repeat (3) begin
        bit unused;
        tap_step(0, 0, unused);
      end
    end
    tap_reset_sequence();
    tap_data(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail("IDCODE not restored by the TAP reset after SCAN_MODE");

    // a job after test mode
    configure(0, 24'h000400, 16'd4, 32'h0000_7777);
    scene_f(beats, 120, 85, motion_general(0.01, 0.0, 0.3, 0.0, -1.0));
    run_job(beats);

    // BIST over AHB, with a set offered throughout
    ahb_write(REG_IRQ_ENABLE, 32'h2);
    wait_match_ready();
    configure(1, 24'h000400, 16'd3, 32'h0000_8888);
    scene_h(beats, 80, 80, homography_general());
    while ($realtime < config_settled_at)
      core_tick();
    fab_tick();
    fork
      measure_ready_low(6000);
      ahb_write(REG_BIST_CTRL, 32'h1);
      begin
        while (match_ready === 1'b1)
          core_tick();
        core_tick(5);
        send_set(beats);
      end
    join
    if (sets_taken == 0)
      fail("set offered during BIST was not taken afterwards");
    wait_results();
    check_bist_passed("over AHB");
    $display("FIGURE bist_cycles %0d", bist_low_cycles);
    polls = 0;
    do begin
      ahb_read(REG_IRQ_STATUS, value);
      polls++;
    end while (!value[1] && polls < 20);
    if (!value[1])
      fail("IRQ_STATUS BIST done not set");
    if (irq !== 1'b1)
      fail("irq low with BIST done enabled");
    ahb_write(REG_IRQ_STATUS, 32'h3);
    fab_tick(3);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");
    check_job_registers();

    // BIST over the TAP
    wait_match_ready();
    tap_instruction(IR_BIST);
    fork
      measure_ready_low(6000);
      tap_data(64'h8000, 16, captured);
    join
    polls = 0;
    do begin
      tap_data(64'h0, 16, captured);
      polls++;
    end while ((captured[11] || !captured[12]) && polls < 50);
    if (captured[13:0] !== 14'b01_0000_0000_0000)
      fail($sformatf("TAP BIST register %h after the run, expected done and no fails", captured[15:0]));
    check_bist_passed("over the TAP");

    // AHB and TAP starts together
    test_bist_both_starts();

    // TAP start during a job is refused
    configure(1, 24'h000400, 16'd6, 32'h0000_9999);
    scene_h(beats, 300, 70, homography_general());
    fork
      send_set(beats);
      begin
        while (set_beats.size() < 100)
          core_tick();
        tap_data(64'h8000, 16, captured);
        polls = 0;
        do begin
          tap_data(64'h0, 16, captured);
          polls++;
        end while (captured[13:11] === 3'b000 && polls < 4);
        if (captured[13] !== 1'b1 || captured[11] !== 1'b0)
          fail($sformatf("TAP BIST register %h after a start during a load, expected refused", captured[15:0]));
      end
    join
    wait_results();
    check_job_registers();
    core_read(REG_BIST_CTRL, value);
    if (value[2] !== 1'b1)
      fail($sformatf("BIST_CTRL %h does not report the refused TAP start", value));

    // polls straight from Update-DR across a run and refused starts
    test_bist_tap_polls();
    trst_n = 0;
  endtask

  task automatic tck_wait(int count);
    repeat (count)
      @(negedge tck);
  endtask

  // each reset alone in mid-traffic
  task automatic test_resets();
    bit [63:0] beats[$];
    bit [63:0] next_set[$];
    bit [63:0] captured;
    bit [31:0] value;
    motion_t   motion;
    int        sets_before;
    longint    result_beats_before;
    motion = motion_general(0.015, 0.01, 0.25, 0.05, -1.0);
    ahb_write(REG_IRQ_ENABLE, 32'h1);

    // core reset during a hypothesis loop, with the next set already offered.
    // The configuration stays at its reset values, so that a job started right
    // after the release does not depend on when the configuration is sent again.
    scene_f(beats, 256, 100, motion);
    scene_f(next_set, 96, 100, motion);
    sets_before = sets_taken;
    send_set(beats);
    core_tick(400);
    #(core_period * 0.27);
    set_core_reset(0);
    fork
      send_set(next_set);
      begin
        fab_tick(10);
        ahb_ops.delete();
        ahb_add(0, REG_STATUS);
        ahb_add(1, REG_BIST_CTRL, 32'h1);
        ahb_add(0, REG_JOB_HYP);
        ahb_add(0, REG_CONFIG);
        ahb_add(1, REG_SEED, SEED_RESET);
        ahb_add(0, REG_LOG_DATA);
        ahb_run();
        core_tick(5);
        #(core_period * 0.58);
        set_core_reset(1);
      end
    join
    wait_results();
    check_job_registers();

    // core reset while a packet streams out slowly
    scene_f(beats, 200, 100, motion);
    ready_percent = 8;
    send_set(beats);
    while (beat_in_packet < 3)
      core_tick();
    #(core_period * 0.71);
    set_core_reset(0);
    core_tick(12);
    ready_percent = 100;
    scene_f(next_set, 80, 100, motion);
    fork
      send_set(next_set);
      begin
        core_tick(2);
        #(core_period * 0.19);
        set_core_reset(1);
      end
    join
    wait_results();
    check_job_registers();

    // a core reset that meets a core-side read in flight
    fork
      begin
        ahb_ops.delete();
        ahb_add(0, REG_STATUS);
        ahb_add(0, REG_STATUS);
        ahb_run();
      end
      begin
        fab_tick(2);
        #(fab_period * 0.4);
        set_core_reset(0);
      end
    join
    core_tick(10);
    #(core_period * 0.33);
    set_core_reset(1);
    fab_tick(40);
    core_read(REG_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS %h after a core reset with the engine idle, expected 0", value));

    // fabric reset during AHB traffic and bus traffic while a job runs
    configure(1, 24'h000900, 16'd5, 32'h0F0F_1234);
    scene_h(beats, 512, 70, homography_general());
    bus_percent = 60;
    sets_before = sets_taken;
    send_set(beats);
    fork
      begin
        ahb_ops.delete();
        for (int i = 0; i < 40; i++) begin
          ahb_add(0, REG_SEED);
          ahb_add(1, REG_THRESHOLD, 32'(i * 256));
          ahb_add(0, REG_STATUS);
        end
        ahb_run();
        if (!ahb_ops[ahb_ops.size() - 1].aborted)
          fail("AHB sequence finished sets_before the fabric reset hit it");
      end
      begin
        fab_tick(30);
        set_fab_reset(0);
        fab_tick(10);
        set_fab_reset(1);
        fab_tick();
        // first address phase after the release
        ahb_ops.delete();
        ahb_add(0, REG_CONFIG);
        ahb_add(0, REG_THRESHOLD);
        ahb_add(1, REG_IRQ_ENABLE, 32'h1);
        ahb_add(0, REG_IRQ_ENABLE);
        ahb_add(0, REG_MAX_HYP);
        ahb_run();
        if (ahb_ops[0].waits != 1 || ahb_ops[0].aborted)
          fail("AHB read in the first cycle after fab_rst_n rose was not answered normally");
      end
    join
    wait_results();
    check_job_registers();
    bus_percent = 30;

    // the core now holds the reset configuration
    scene_f(beats, 128, 100, motion);
    run_job(beats);
    if (set_config.model_h)
      fail("bench error: configuration shadow not at its reset values");

    // a write then a fabric reset, and a core reset in the drain of a loop
    test_write_then_fab_reset();
    test_reset_in_drain();
    test_release_latency();

    // trst_n during a TAP data shift, and a BIST run that survives it
    trst_n = 1;
    tck_wait(2);
    tap_reset_sequence();
    tap_instruction(IR_BIST);
    tap_data(64'h8000, 16, captured);
    tap_instruction(IR_IDCODE);
    begin
      bit unused;
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
      tap_step(0, 0, unused);
      for (int i = 0; i < 11; i++)
        tap_step(0, 1, unused);
    end
    #(tck_period * 0.3);
    trst_n = 0;
    #(tck_period * 2.45);
    if (tdo_en !== 1'b0)
      fail("tdo_en high with trst_n low");
    trst_n = 1;
    tap_reset_sequence();
    tap_data(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h right after trst_n", captured[31:0]));
    do begin
      fab_tick(100);
      core_read(REG_STATUS, value);
    end while (value[3]);
    if (value[4] !== 1'b1)
      fail($sformatf("STATUS %h: the BIST run did not finish after trst_n", value));
    core_read(REG_BIST_FAIL, value);
    if (value[10:0] !== 0)
      fail($sformatf("BIST_FAIL %h after the run that crossed trst_n", value));
    trst_n = 0;

    // a normal job afterwards
    configure(0, 24'h000400, 16'd4, 32'h0000_4321);
    scene_f(beats, 150, 75, motion);
    run_job(beats);
  endtask

  // packet checks that do not rest on the model
  function automatic void check_model_returned(string scene);
    bit any = 0;
    if (last_packet.size() < 6) begin
      fail($sformatf("%s: packet of %0d beats", scene, last_packet.size()));
      return;
    end
    for (int i = 1; i <= 5; i++)
      any |= last_packet[i] != 0;
    if (last_packet[0][7:0] !== 8'h00 || last_packet[0][35:24] == 0 || !any)
      fail($sformatf("%s: header %h, expected status OK with a model", scene, last_packet[0]));
  endfunction

  // every sample of an exact scene has a free column before column 8 and
  // finishes sooner than a general sample
  function automatic void check_free_column_solve(string scene);
    if (last_done_log.general != 0 || last_done_log.drained_general != 0)
      fail($sformatf("bench error: %s gave %0d samples with no failed column", scene,
                     last_done_log.general + last_done_log.drained_general));
    if (perf_solve == 0 || perf_solve >= SOLVE_CYCLES_F)
      fail($sformatf("%s: PERF_SOLVE %0d, expected below %0d", scene, perf_solve, SOLVE_CYCLES_F));
  endfunction

  // exact translations, where two columns of the F system are equal and the
  // second of them becomes the free column
  task automatic test_exact_translation();
    bit [63:0] beats[$];
    int        focus [2][2] = '{'{37, -21}, {-250, 140}};

    configure(0, 24'h000400, 16'd4, 32'h0000_0E01);
    foreach (focus[k]) begin
      scene_forward(beats, 64, focus[k][0], focus[k][1]);
      shuffle(beats);
      run_job(beats);
      if (last_done_job.centroid[0] != focus[k][0] || last_done_job.centroid[1] != focus[k][1] ||
          last_done_job.centroid[2] != focus[k][0] || last_done_job.centroid[3] != focus[k][1])
        fail($sformatf("bench error: forward scene centroids %p, focus (%0d, %0d)",
                       last_done_job.centroid, focus[k][0], focus[k][1]));
      if (last_done_log.free_column == 0)
        fail("bench error: the forward scene reached no free column");
      check_model_returned("forward translation");
      check_free_column_solve("forward translation");
    end

    configure(0, 24'h000400, 16'd4, 32'h0000_0E02);
    scene_sideways(beats, 48, 0);
    run_job(beats);
    if (last_done_log.free_column == 0)
      fail("bench error: the sideways scene reached no free column");
    check_model_returned("sideways translation");
    check_free_column_solve("sideways translation");

    scene_sideways(beats, 48, 1);
    run_job(beats);
    if (last_done_log.free_column == 0)
      fail("bench error: the vertical scene reached no free column");
    check_model_returned("vertical translation");
    check_free_column_solve("vertical translation");

    // H under a shift along each image axis
    configure(1, 24'h000400, 16'd3, 32'h0000_0E03);
    scene_shift(beats, 40, 23, 0);
    run_job(beats);
    check_model_returned("H shift along x");
    scene_shift(beats, 40, 0, -17);
    run_job(beats);
    check_model_returned("H shift along y");

    test_drained_solve();
  endtask

  // An exact forward scene whose counted samples all take a free column, with
  // one sample drawn after the stop that has none. Every match is an inlier, so
  // the stopping rule ends the job at a known count, and MAX_HYP leaves one
  // more sample, and PERF_SOLVE must be the longest solve, that of the sample
  // whose model is dropped.
  // - 2,048 matches: the pass is longer than a solve, so the solver returns
  //   that model before the job stops, and the tracker drops it in the drain.
  // - 64 matches: the pass is shorter than a solve, so the solver is still
  //   solving that sample when the job stops and returns it in the drain.
  //   Its seed is 0x0E05, since with 0x0E04 the drained sample of this scene
  //   takes a free column too, which the premise check below reports.
  task automatic test_drained_solve();
    drained_solve_scene(2048, 32'h0000_0E04);
    drained_solve_scene(64, 32'h0000_0E05);
  endtask

  task automatic drained_solve_scene(int count, bit [31:0] seed);
    bit [63:0] beats[$];
    bit [31:0] state;
    int        index [8];
    int        hypotheses;
    bit        used [2048];
    int        moved;
    int        partner;

    hypotheses = 1;
    while (!agv_stop(0, hypotheses - 1, count, count, 16'd16))
      hypotheses++;
    scene_forward(beats, count, 61, -33);

    // one match of the drained sample moves by a pixel, and another that no
    // sample uses moves back, so the truncated centroids stay the focus
    used = '{default: 0};
    state = seed;
    for (int j = 0; j < hypotheses; j++) begin
      agv_draw_sample(state, count, 8, index);
      foreach (index[i])
        used[index[i]] = 1;
    end
    agv_draw_sample(state, count, 8, index);
    moved = -1;
    foreach (index[i])
      if (moved < 0 && !used[index[i]])
        moved = index[i];
    foreach (index[i])
      used[index[i]] = 1;
    partner = 0;
    while (used[partner])
      partner++;
    if (moved < 0) begin
      fail("bench error: every match of the drained sample is used by a counted one");
      return;
    end
    beats[moved][47:32] = beats[moved][47:32] + 16'd1;
    beats[partner][47:32] = beats[partner][47:32] - 16'd1;

    configure(0, 24'h000400, 16'(hypotheses + 1), seed);
    run_job(beats);
    if (last_done_job.hypotheses != hypotheses || last_done_log.general != 0 || last_done_log.drained_general != 1)
      fail($sformatf("bench error: drained scene of %0d matches with %0d hypotheses, expected %0d, %0d general and %0d general drained",
                     count, last_done_job.hypotheses, hypotheses, last_done_log.general, last_done_log.drained_general));
    else if (perf_solve != SOLVE_CYCLES_F)
      fail($sformatf("drained scene of %0d matches: PERF_SOLVE %0d, expected %0d from the sample whose model is dropped",
                     count, perf_solve, SOLVE_CYCLES_F));
  endtask

  // the result port stalled for a listed number of cycles after every beat,
  // over masks that are all ones
  task automatic test_mask_stalls();
    bit [63:0] beats[$];
    ready_gaps = '{1, 2, 3, 0, 5, 0, 0, 9, 1, 17, 4, 0, 2, 33, 6, 0, 1, 64, 0, 7};
    configure(1, 24'h001000, 16'd2, 32'h0000_3A3A);
    scene_shift(beats, 700, 11, -6);
    run_job(beats);
    scene_shift(beats, 200, -3, 8);
    run_job(beats);
    ready_gaps.delete();
  endtask

  // offers a set whose first beat must be taken at the first core edge at
  // which the configuration has settled
  task automatic send_set_at_settle(bit [63:0] beats[$]);
    if (match_ready !== 1'b1)
      fail("bench error: match_ready low before a set timed to the configuration");
    send_set(beats);
    if (first_beat_at < config_settled_at - 0.001 || first_beat_at > config_settled_at + core_period)
      fail($sformatf("bench error: first beat at %0.3f ns, configuration settled at %0.3f ns",
                     first_beat_at, config_settled_at));
  endtask

  task automatic run_job_at_settle(bit [63:0] beats[$]);
    send_set_at_settle(beats);
    wait_results();
    check_job_registers();
  endtask

  // writes each followed by a first beat at the settle time that the rules
  // give, quiet ones at 7 core cycles after the data phase and those after a
  // core reset at 16 after the release, then writes during a job, which
  // change only the next job
  task automatic test_config_margin();
    bit [63:0] beats[$];
    bit [63:0] single[$];

    configure(0, 24'h000400, 16'd3, 32'h0000_4D01);
    for (int trial = 0; trial < 10; trial++) begin
      wait_match_ready();
      fab_tick(trial % 4);
      single.delete();
      single.push_back(pack_exact(trial, -trial, 2 * trial, 5));
      ahb_write(REG_CONFIG, {31'h0, !shadow_model_h});
      send_set_at_settle(single);
      wait_results();
    end

    // writes after a quiet interval, which reach the core within 7 cycles
    for (int trial = 0; trial < 8; trial++) begin
      wait_match_ready();
      core_tick(CONFIG_CYCLES + 4 + trial);
      single.delete();
      single.push_back(pack_exact(-trial, trial, 7, 2 * trial));
      ahb_write(REG_CONFIG, {31'h0, !shadow_model_h});
      send_set_at_settle(single);
      wait_results();
    end

    // after a core reset the configuration comes back by itself within 16 cycles
    configure(1, 24'h000A00, 16'd3, 32'h0000_4D06);
    for (int trial = 0; trial < 4; trial++) begin
      wait_match_ready();
      core_tick(CONFIG_CYCLES + 4);
      fab_tick(trial % 2);
      #(core_period * (0.3 + 0.15 * trial));
      set_core_reset(0);
      core_tick(10);
      #(core_period * 0.5);
      set_core_reset(1);
      single.delete();
      single.push_back(pack_exact(trial, 9, -trial, 4));
      wait_match_ready();
      send_set_at_settle(single);
      wait_results();
    end

    // threshold, MAX_HYP and SEED each written last before a set
    configure(1, 24'h000400, 16'd3, 32'h0000_4D02);
    scene_h(beats, 48, 70, homography_general());
    wait_match_ready();
    ahb_write(REG_THRESHOLD, 32'h0000_2000);
    run_job_at_settle(beats);
    wait_match_ready();
    ahb_write(REG_MAX_HYP, 32'h0000_0001);
    run_job_at_settle(beats);
    wait_match_ready();
    ahb_write(REG_MAX_HYP, 32'h0000_0004);
    ahb_write(REG_SEED, 32'h0000_4D03);
    run_job_at_settle(beats);

    // writes right after the first beat and during the hypothesis loop
    scene_h(beats, 160, 70, homography_general());
    fork
      send_set(beats);
      begin
        longint taken;
        taken = match_beats_taken;
        while (match_beats_taken == taken)
          core_tick();
        ahb_ops.delete();
        ahb_add(1, REG_CONFIG, 32'h0);
        ahb_add(1, REG_THRESHOLD, 32'h0000_0100);
        ahb_add(1, REG_MAX_HYP, 32'h0000_0002);
        ahb_add(1, REG_SEED, 32'h0000_4D04);
        ahb_run();
      end
    join
    core_tick(600);
    ahb_ops.delete();
    ahb_add(1, REG_THRESHOLD, 32'h0000_8000);
    ahb_add(1, REG_SEED, 32'h0000_4D05);
    ahb_run();
    wait_results();
    check_job_registers();
    if (!set_config.model_h || set_config.max_hyp != 4)
      fail("bench error: the job did not keep the configuration of its first beat");

    // the next job takes the values written last
    scene_f(beats, 40, 80, motion_general(0.01, 0.0, 0.3, 0.0, -1.0));
    run_job(beats);
  endtask

  // a configuration write followed closely by a fabric reset leaves the reset
  // values in the core
  task automatic test_write_then_fab_reset();
    bit [63:0] beats[$];
    bit [63:0] single[$];
    for (int gap = 0; gap < 3; gap++) begin
      configure(0, 24'h003000, 16'd2, 32'h0000_5E01);
      while ($realtime < config_settled_at)
        core_tick();
      wait_match_ready();
      ahb_ops.delete();
      ahb_add(1, REG_MAX_HYP, 32'h0000_0007);
      ahb_add(1, REG_CONFIG, 32'h1);
      ahb_run();
      fab_tick(gap);
      set_fab_reset(0);
      fab_tick(6);
      set_fab_reset(1);
      single.delete();
      single.push_back(pack_exact(gap, 3, -gap, 4));
      send_set_at_settle(single);
      wait_results();
    end
    scene_f(beats, 24, 100, motion_general(0.01, 0.01, 0.3, 0.0, -1.0));
    run_job(beats);
    if (!shadow_is_reset())
      fail("bench error: configuration shadow not at its reset values");
  endtask

  // a core reset while a stopped hypothesis loop drains, swept over the
  // cycles before match_ready rose in an identical job, then a normal job
  task automatic test_reset_in_drain();
    bit [63:0] beats[$];
    bit [63:0] follow[$];
    int        offsets [8] = '{1, 4, 30, 120, 260, 420, 600, -3};
    longint    ready_after;
    longint    header_after;
    longint    reset_cycle;
    bit [31:0] value;
    ready_percent = 100;
    configure(1, 24'h000400, 16'd16, 32'h0000_D0A1);
    scene_shift(beats, 40, 9, -4);
    scene_h(follow, 24, 90, homography_general());

    // reference timing
    send_set(beats);
    while (match_ready !== 1'b1)
      core_tick();
    ready_after = core_cycle - last_beat_cycle;
    wait_results();
    header_after = header_cycle - last_beat_cycle;
    note($sformatf("drain reference: match_ready %0d and header %0d cycles after the last beat",
                   ready_after, header_after));

    foreach (offsets[k]) begin
      if (ready_after - offsets[k] >= header_after || ready_after - offsets[k] < 1)
        continue;
      wait_match_ready();
      send_set(beats);
      reset_cycle = last_beat_cycle + ready_after - offsets[k];
      while (core_cycle < reset_cycle)
        core_tick();
      if (header_cycle > last_beat_cycle)
        fail($sformatf("offset %0d: the header came before the reset", offsets[k]));
      if (offsets[k] > 0 && match_ready !== 1'b0)
        fail($sformatf("offset %0d: match_ready rose earlier than in the identical job", offsets[k]));
      #(core_period * 0.36);
      set_core_reset(0);
      core_tick(10);
      #(core_period * 0.52);
      set_core_reset(1);

      // the core is idle with its registers at their reset values
      fab_tick(12);
      core_read(REG_STATUS, value);
      if (value !== 32'h0)
        fail($sformatf("offset %0d: STATUS %h after a core reset in the drain, expected 0", offsets[k], value));
      if (k == 3) begin
        ahb_write(REG_BIST_CTRL, 32'h1);
        do begin
          fab_tick(100);
          core_read(REG_STATUS, value);
        end while (value[3]);
        if (value[5:3] !== 3'b010)
          fail($sformatf("offset %0d: STATUS %h after a BIST start following a core reset in the drain", offsets[k], value));
      end
      run_job(follow);
    end
  endtask

  // a release clear of the core_clk edges, at several points of the cycle,
  // each followed by a set of one match
  task automatic test_release_latency();
    real       fractions [5] = '{0.2, 0.35, 0.5, 0.65, 0.8};
    bit [63:0] single[$];
    foreach (fractions[k]) begin
      wait_match_ready();
      core_tick();
      #(core_period * 0.4);
      set_core_reset(0);
      core_tick(10);
      #(core_period * fractions[k] - drive_skew);
      set_core_reset(1);
      for (int count = 1; count <= 6; count++) begin
        core_tick();
        if (match_ready !== (count == 6))
          fail($sformatf("release %0.2f of a cycle after an edge: match_ready %b after edge %0d, expected a rise on the sixth",
                         fractions[k], match_ready, count));
      end
      single.delete();
      single.push_back(pack_exact(k, 1, k, 2));
      run_job(single);
    end
  endtask

  // one BIST start from each source, the AHB one step fab_clk cycles after
  // the TAP enters Exit1-DR, 30 ns before its update. Latency runs from the
  // AHB address phase to the fall of match_ready.
  task automatic bist_both_trial(int step, output realtime latency, output bit refused);
    bit [63:0] captured;
    bit [31:0] value;
    realtime   ahb_at;
    realtime   fall_at;
    wait_match_ready();
    fork
      measure_ready_low(6000);
      tap_data(64'h8000, 16, captured);
      begin
        wait (tap_state == EXIT1_DR);
        fab_tick(step);
        ahb_at = $realtime;
        ahb_write(REG_BIST_CTRL, 32'h1);
      end
      begin
        wait (match_ready === 1'b0);
        fall_at = $realtime;
      end
    join
    latency = fall_at - ahb_at;

    core_read(REG_STATUS, value);
    while (value[3]) begin
      fab_tick(50);
      core_read(REG_STATUS, value);
    end
    core_tick(60);
    if (match_ready !== 1'b1)
      fail($sformatf("step %0d: match_ready low after the BIST run, a second run may have started", step));
    refused = value[5];
    check_bist_passed($sformatf("from both sources, step %0d", step), refused);
    tap_data(64'h0, 16, captured);
    if (captured[13:11] !== {refused, 2'b10})
      fail($sformatf("step %0d: TAP BIST register %h, STATUS %h", step, captured[15:0], value));
  endtask

  // AHB and TAP starts swept across each other. Each pair gives one run, and
  // the later of two starts in different cycles is refused. Step 0 lets AHB
  // win and gives the reference latency, a shorter one means that the TAP
  // start came first, and the trials after that alternate across the boundary.
  task automatic test_bist_both_starts();
    realtime latency;
    realtime reference = 0;
    bit      refused;
    int      step = 0;
    int      boundary = -1;
    int      refused_count = 0;
    int      single_count = 0;
    tap_instruction(IR_BIST);
    for (int trial = 0; trial < 20; trial++) begin
      bist_both_trial(step, latency, refused);
      if (trial == 0)
        reference = latency;
      if (refused)
        refused_count++;
      else
        single_count++;
      if (boundary < 0 && latency < reference - 1.5 * core_period)
        boundary = step;
      if (boundary < 0)
        step += 2;
      else
        step = boundary - trial % 2;
    end
    note($sformatf("AHB and TAP BIST starts: %0d with the later start refused, %0d with both taken as one, boundary at step %0d",
                   refused_count, single_count, boundary));
    if (boundary < 0)
      fail("the sweep did not reach a TAP start ahead of the AHB start");
  endtask


  // collinearity test of H samples

  // reads every count-log entry of the last job, compares it with the model
  // and keeps what the design wrote
  task automatic read_whole_log(output bit [31:0] entries[$]);
    bit [31:0] value;
    bit [31:0] expected;
    int        wrong = 0;
    entries.delete();
    if (last_trace.size() > 256)
      fail($sformatf("bench error: %0d hypotheses do not fit the count log", last_trace.size()));
    for (int j = 0; j < last_trace.size() && j < 256; j++) begin
      ahb_write(REG_LOG_INDEX, 32'(j));
      core_read(REG_LOG_DATA, value);
      expected = {16'(j), 3'b000, last_trace[j].degenerate, 12'(last_trace[j].count)};
      if (value !== expected) begin
        wrong++;
        if (wrong <= 2)
          fail($sformatf("LOG_DATA of hypothesis %0d is %h, model %h", j, value, expected));
      end
      entries.push_back(value);
    end
    if (wrong > 2)
      fail($sformatf("%0d of %0d count-log entries differ from the model", wrong, last_trace.size()));
  endtask

  function automatic void norm_of(agv_cfg_t cfg, bit [63:0] beats[$], output agv_load_t load,
                                  output agv_norm_t norm);
    agv_load(beats, load);
    agv_normalize(load, cfg, norm);
  endfunction

  // the first seed from first on whose first max_hyp samples make every
  // (image, triple) the first collinear one of some sample, or 0
  function automatic bit [31:0] seed_covering(agv_cfg_t cfg, bit [63:0] beats[$], bit [31:0] first);
    agv_load_t load;
    agv_norm_t norm;
    bit [31:0] state;
    bit [63:0] sample [8];
    int        index [8];
    int        image;
    int        triple;
    bit [7:0]  hit;
    norm_of(cfg, beats, load, norm);
    sample = '{default: 64'h0};
    for (int s = 0; s < 256; s++) begin
      hit = 0;
      state = first + 32'(s);
      for (int j = 0; j < int'(cfg.max_hyp); j++) begin
        agv_draw_sample(state, load.n, 4, index);
        for (int i = 0; i < 4; i++)
          sample[i] = load.match[index[i]];
        if (agv_collinear(norm, sample, image, triple))
          hit[4 * (image - 1) + triple] = 1;
      end
      if (&hit)
        return first + 32'(s);
    end
    return 0;
  endfunction

  function automatic bit [63:0] random_match();
    int x1, y1, x2, y2;
    x1 = pick(1201) - 600;
    y1 = pick(681) - 340;
    x2 = pick(1201) - 600;
    y2 = pick(681) - 340;
    return pack_exact(x1, y1, x2, y2);
  endfunction

  // two in five matches on a line in image 1, two in five on another line in
  // image 2, the rest spread in both. Points on a line are far enough apart
  // that the product t of many triples is rounded.
  function automatic void scene_lines(ref bit [63:0] beats[$], input int count);
    bit [63:0] beat;
    int        on_first = 0;
    int        on_second = 0;
    int        n;
    beats.delete();
    for (int i = 0; i < count; i++) begin
      beat = random_match();
      if (i % 5 < 2) begin
        n = -50 + 7 * on_first + pick(7);
        on_first++;
        beat[31:0] = {16'(12 + 47 * n), 16'(-30 + 113 * n)};
      end else if (i % 5 < 4) begin
        n = -50 + 7 * on_second + pick(7);
        on_second++;
        beat[63:32] = {16'(-40 + 71 * n), 16'(25 - 89 * n)};
      end
      beats.push_back(beat);
    end
    shuffle(beats);
  endfunction

  // exactly collinear triples in every position of both images
  task automatic collinear_positions();
    agv_cfg_t  cfg;
    bit [63:0] beats[$];
    bit [31:0] entries[$];
    bit [31:0] seed;
    bit [7:0]  hit;
    int        rejected;
    scene_lines(beats, 40);
    cfg = shadow_config();
    cfg.model_h = 1;
    cfg.max_hyp = 40;
    seed = seed_covering(cfg, beats, 32'h0000_C100);
    if (seed == 0) begin
      fail("bench error: no seed makes every triple position the first collinear one");
      return;
    end
    configure(1, 24'h000400, 16'd40, seed);
    run_job(beats);
    read_whole_log(entries);

    hit = 0;
    rejected = 0;
    foreach (entries[j])
      if (last_trace[j].collinear_image > 0 && entries[j][12]) begin
        hit[4 * (last_trace[j].collinear_image - 1) + last_trace[j].collinear_triple] = 1;
        rejected++;
      end
    note($sformatf("collinear positions: seed %h, %0d of %0d hypotheses rejected, cases hit %b",
                   seed, rejected, entries.size(), hit));
    for (int c = 0; c < 8; c++)
      if (!hit[c])
        fail($sformatf("no sample was rejected for a collinear triple %s in image %0d",
                       triple_name(c % 4), c / 4 + 1));
  endtask

  // near-collinear triples on both sides of the bound E(d) + 24 <= E(t),
  // given in pixels as the first point a and the sides p = b - a, q = c - a
  typedef struct {
    int    image;
    int    triple;
    int    a [2];
    int    p [2];
    int    q [2];
    bit    marked;
    string name;
  } near_case_t;

  function automatic near_case_t near_case(int image, int triple, int ax, int ay, int pu, int pv,
                                           int qu, int qv, bit marked, string name);
    near_case_t c;
    c.image = image;
    c.triple = triple;
    c.a[0] = ax;
    c.a[1] = ay;
    c.p[0] = pu;
    c.p[1] = pv;
    c.q[0] = qu;
    c.q[1] = qv;
    c.marked = marked;
    c.name = name;
    return c;
  endfunction

  task automatic collinear_bound();
    near_case_t cases[$];
    bit [63:0]  beats[$];
    bit [31:0]  entries[$];
    bit [31:0]  state;
    int         index [8];
    int         drawn[$];
    int         hypothesis[$];
    bit         used [96];
    bit         free;
    int         slot;
    int         point;
    int         x, y;

    // E(t) is 151 or more in every case, so a marked triple has |d| < 2^(E(t) - 150)
    cases.push_back(near_case(1, 0, -3000, 1200, 2569, 9979, 2742, 10651, 1, "cross product 1, t exact, E(d) + 24 = E(t)"));
    cases.push_back(near_case(1, 0, -3000, 1200, 2173, 9979, 2742, 12592, 0, "cross product -2, t exact, E(d) + 23 = E(t)"));
    cases.push_back(near_case(2, 3, -6000, -5000, 6955, 13315, 5225, 10003, 1, "cross product -10, t rounded, E(d) + 24 = E(t)"));
    cases.push_back(near_case(2, 3, -6000, -5000, 6040, 12205, 6185, 12498, 0, "cross product -5, t rounded, E(d) + 23 = E(t)"));
    cases.push_back(near_case(1, 2, -12000, -2000, 24929, 4096, 4096, 673, 1, "cross product 1, t = 2^24, E(d) + 24 = E(t)"));
    cases.push_back(near_case(2, 1, -3000, -4000, 2581, 4717, 4727, 8639, 1, "collinear, t rounded, d nonzero"));
    cases.push_back(near_case(1, 1, 0, -6000, 1994, 2608, 8304, 10861, 0, "cross product 2, t exact, E(d) + 23 = E(t)"));

    // each case takes a sample whose matches no other case uses
    beats.delete();
    for (int i = 0; i < 96; i++)
      beats.push_back(random_match());
    used = '{default: 0};
    state = 32'h0000_C200;
    for (int j = 0; j < 24; j++) begin
      agv_draw_sample(state, 96, 4, index);
      for (int i = 0; i < 4; i++)
        drawn.push_back(index[i]);
    end
    foreach (cases[k]) begin
      slot = -1;
      for (int j = 0; j < 24 && slot < 0; j++) begin
        free = 1;
        for (int i = 0; i < 4; i++)
          free &= !used[drawn[4 * j + i]];
        if (free)
          slot = j;
      end
      if (slot < 0) begin
        fail($sformatf("bench error: no free sample for near-collinear case %0d", k));
        return;
      end
      hypothesis.push_back(slot);
      point = 0;
      for (int i = 0; i < 4; i++) begin
        used[drawn[4 * slot + i]] = 1;
        if (i inside {COLLINEAR_TRIPLE[cases[k].triple][0], COLLINEAR_TRIPLE[cases[k].triple][1],
                      COLLINEAR_TRIPLE[cases[k].triple][2]}) begin
          x = cases[k].a[0] + (point == 1 ? cases[k].p[0] : point == 2 ? cases[k].q[0] : 0);
          y = cases[k].a[1] + (point == 1 ? cases[k].p[1] : point == 2 ? cases[k].q[1] : 0);
          point++;
        end else begin
          x = 900 - 700 * i;
          y = -400 + 150 * i;
        end
        if (cases[k].image == 1)
          beats[drawn[4 * slot + i]][31:0] = {16'(y), 16'(x)};
        else
          beats[drawn[4 * slot + i]][63:32] = {16'(y), 16'(x)};
      end
    end

    configure(1, 24'h000400, 16'd24, 32'h0000_C200);
    run_job(beats);
    read_whole_log(entries);
    foreach (cases[k]) begin
      int    j;
      string verdict;
      j = hypothesis[k];
      verdict = "not marked";
      if (cases[k].marked)
        verdict = "marked";
      note($sformatf("collinear bound: hypothesis %0d, image %0d triple %s, %s: %s", j, cases[k].image,
                     triple_name(cases[k].triple), cases[k].name, verdict));
      if (j >= entries.size()) begin
        fail($sformatf("bench error: hypothesis %0d of near-collinear case %0d was not counted", j, k));
        continue;
      end
      if (cases[k].marked && (last_trace[j].collinear_image != cases[k].image ||
                              last_trace[j].collinear_triple != cases[k].triple))
        fail($sformatf("model verdict on hypothesis %0d: image %0d triple %0d, expected image %0d triple %s",
                       j, last_trace[j].collinear_image, last_trace[j].collinear_triple,
                       cases[k].image, triple_name(cases[k].triple)));
      if (!cases[k].marked && (last_trace[j].collinear_image > 0 || last_trace[j].degenerate))
        fail($sformatf("bench error: hypothesis %0d, expected unmarked, is degenerate in the model", j));
      if (entries[j][12] !== cases[k].marked)
        fail($sformatf("hypothesis %0d (%s) has the degenerate bit %b, expected %b",
                       j, cases[k].name, entries[j][12], cases[k].marked));
    end
  endtask

  // every point of image 1 on one line: every sample is rejected
  task automatic collinear_all();
    bit [63:0] beats[$];
    bit [31:0] entries[$];
    beats.delete();
    for (int n = 0; n < 32; n++) begin
      bit [63:0] beat;
      beat = random_match();
      beat[31:0] = {16'(-300 + 19 * n), 16'(-620 + 37 * n)};
      beats.push_back(beat);
    end
    shuffle(beats);
    configure(1, 24'h000400, 16'd12, 32'h0000_C300);
    run_job(beats);
    if (last_done_log.rejected != last_done_log.samples)
      fail($sformatf("bench error: %0d of %0d samples rejected on a line", last_done_log.rejected, last_done_log.samples));
    if (last_packet.size() == 0 || last_packet[0][7:0] !== STATUS_NO_MODEL || last_packet[0][51:36] !== 16'd12)
      fail($sformatf("line scene: header %h, expected NO_MODEL after 12 hypotheses",
                     last_packet.size() == 0 ? 64'h0 : last_packet[0]));
    read_whole_log(entries);
    if (entries.size() != 12)
      fail($sformatf("line scene: %0d count-log entries, expected 12", entries.size()));
    foreach (entries[j])
      if (entries[j][12] !== 1'b1 || entries[j][11:0] !== 12'h0)
        fail($sformatf("line scene: LOG_DATA of hypothesis %0d is %h, expected degenerate with count 0", j, entries[j]));
  endtask

  // rows and columns in pixels, and pairs of matches that share their image-2
  // point. The repeats go in image 2 because two equal image-1 points also
  // make elimination fail, which would hide a missed mark in the count log.
  function automatic void scene_axis(ref bit [63:0] beats[$], input int count);
    bit [63:0] beat;
    int        on_row = 0;
    int        on_column = 0;
    beats.delete();
    for (int i = 0; i < count; i++) begin
      beat = random_match();
      if (i % 5 < 2) begin
        beat[31:0] = {16'(57), 16'(-580 + 70 * on_row + pick(60))};
        on_row++;
      end else if (i % 5 < 4) begin
        beat[63:32] = {16'(-330 + 40 * on_column + pick(35)), 16'(-133)};
        on_column++;
      end else if (i % 10 == 9)
        beat[63:32] = beats[i - 5][63:32];
      beats.push_back(beat);
    end
    shuffle(beats);
  endfunction

  // class of a collinear triple whose t is zero: 0 for three points on one
  // row of image 1, 1 for three on one column of image 2, 2 for point a equal
  // to b or c in image 2, -1 for any other. Equal points b and c leave t
  // nonzero and d zero, which the exponent bound marks as well. A fourth point
  // on the same row or column is excluded, because elimination then fails on
  // its own and the degenerate bit no longer shows the test.
  function automatic int axis_case(bit [63:0] sample [8], int image, int triple);
    int u [4];
    int v [4];
    int x1, y1, x2, y2;
    for (int n = 0; n < 4; n++) begin
      agv_split(sample[n < 3 ? COLLINEAR_TRIPLE[triple][n] : 3 - triple], x1, y1, x2, y2);
      u[n] = image == 1 ? x1 : x2;
      v[n] = image == 1 ? y1 : y2;
    end
    if (u[1] == u[2] && v[1] == v[2])
      return -1;
    if (u[0] == u[1] && v[0] == v[1] || u[0] == u[2] && v[0] == v[2])
      return image == 2 ? 2 : -1;
    if (image == 1 && v[0] == v[1] && v[1] == v[2] && v[3] != v[0])
      return 0;
    if (image == 2 && u[0] == u[1] && u[1] == u[2] && u[3] != u[0])
      return 1;
    return -1;
  endfunction

  function automatic bit [31:0] seed_axis(agv_cfg_t cfg, bit [63:0] beats[$], bit [31:0] first);
    agv_load_t load;
    agv_norm_t norm;
    bit [31:0] state;
    bit [63:0] sample [8];
    int        index [8];
    int        image;
    int        triple;
    int        found;
    bit [2:0]  hit;
    norm_of(cfg, beats, load, norm);
    sample = '{default: 64'h0};
    for (int s = 0; s < 256; s++) begin
      hit = 0;
      state = first + 32'(s);
      for (int j = 0; j < int'(cfg.max_hyp); j++) begin
        agv_draw_sample(state, load.n, 4, index);
        for (int i = 0; i < 4; i++)
          sample[i] = load.match[index[i]];
        if (agv_collinear(norm, sample, image, triple)) begin
          found = axis_case(sample, image, triple);
          if (found >= 0)
            hit[found] = 1;
        end
      end
      if (&hit)
        return first + 32'(s);
    end
    return 0;
  endfunction

  // t and d of a triple in normalized coordinates
  function automatic void triple_terms(agv_norm_t norm, bit [63:0] sample [8], int image, int triple,
                                       output bit [31:0] t, output bit [31:0] d);
    bit [31:0] u [3];
    bit [31:0] v [3];
    int        x1, y1, x2, y2;
    for (int n = 0; n < 3; n++) begin
      agv_split(sample[COLLINEAR_TRIPLE[triple][n]], x1, y1, x2, y2);
      u[n] = image == 1 ? agv_normalized(x1, norm.cx1, norm.shift) : agv_normalized(x2, norm.cx2, norm.shift);
      v[n] = image == 1 ? agv_normalized(y1, norm.cy1, norm.shift) : agv_normalized(y2, norm.cy2, norm.shift);
    end
    t = agv_mul(agv_add(agv_neg(v[0]), v[1]), agv_add(agv_neg(u[0]), u[2]));
    d = agv_fma32(agv_neg(agv_add(agv_neg(u[0]), u[1])), agv_add(agv_neg(v[0]), v[2]), t);
  endfunction

  // triples with t = +0.0, which only the zero term of the test marks
  task automatic collinear_axis();
    string     name [3] = '{"three points on one row of image 1", "three points on one column of image 2",
                            "point a repeated in image 2"};
    agv_cfg_t  cfg;
    agv_load_t load;
    agv_norm_t norm;
    bit [63:0] beats[$];
    bit [31:0] entries[$];
    bit [63:0] sample [8];
    bit [31:0] seed;
    bit [31:0] t, d;
    bit [2:0]  hit;
    int        found;
    int        rejected;
    scene_axis(beats, 40);
    cfg = shadow_config();
    cfg.model_h = 1;
    cfg.max_hyp = 40;
    seed = seed_axis(cfg, beats, 32'h0000_C500);
    if (seed == 0) begin
      fail("bench error: no seed hits every row, column and repeated-point case");
      return;
    end
    configure(1, 24'h000400, 16'd40, seed);
    run_job(beats);
    read_whole_log(entries);

    norm_of(shadow_config(), beats, load, norm);
    sample = '{default: 64'h0};
    hit = 0;
    rejected = 0;
    foreach (entries[j]) begin
      rejected += entries[j][12];
      if (last_trace[j].collinear_image < 0)
        continue;
      for (int i = 0; i < 4; i++)
        sample[i] = load.match[last_trace[j].index[i]];
      found = axis_case(sample, last_trace[j].collinear_image, last_trace[j].collinear_triple);
      if (found < 0 || hit[found] || !entries[j][12])
        continue;
      triple_terms(norm, sample, last_trace[j].collinear_image, last_trace[j].collinear_triple, t, d);
      if (t !== FP_ZERO || d !== FP_ZERO)
        fail($sformatf("bench error: hypothesis %0d (%s) has t %h and d %h, expected both +0.0", j, name[found], t, d));
      hit[found] = 1;
      note($sformatf("collinear axis: hypothesis %0d, image %0d triple %s, %s, t and d +0.0: marked",
                     j, last_trace[j].collinear_image, triple_name(last_trace[j].collinear_triple), name[found]));
    end
    note($sformatf("collinear axis: seed %h, %0d of %0d hypotheses rejected, cases hit %b",
                   seed, rejected, entries.size(), hit));
    for (int c = 0; c < 3; c++)
      if (!hit[c])
        fail($sformatf("no sample was rejected for %s as the first collinear triple", name[c]));
  endtask

  function automatic real fp32_real(bit [31:0] value);
    real magnitude;
    int  exponent;
    if (value[30:23] == 0)
      return 0.0;
    magnitude = 1.0 + real'(value[22:0]) / 8388608.0;
    exponent = int'(value[30:23]) - 127;
    // scaled step by step, because the sign-off build fails on a real power
    for (int i = 0; i < exponent; i++)
      magnitude = magnitude * 2.0;
    for (int i = 0; i > exponent; i--)
      magnitude = magnitude / 2.0;
    return value[31] ? -magnitude : magnitude;
  endfunction

  // determinant and largest 2x2 minor of a 3x3 model, relative to the cube
  // and square of its norm
  function automatic void singularity(real m [9], output real determinant, output real minor);
    real norm2 = 0.0;
    real value;
    foreach (m[i])
      norm2 += m[i] * m[i];
    determinant = m[0] * (m[4] * m[8] - m[5] * m[7]) - m[1] * (m[3] * m[8] - m[5] * m[6]) +
                  m[2] * (m[3] * m[7] - m[4] * m[6]);
    minor = 0.0;
    for (int r = 0; r < 3; r++)
      for (int c = 0; c < 3; c++) begin
        value = m[3 * ((r + 1) % 3) + (c + 1) % 3] * m[3 * ((r + 2) % 3) + (c + 2) % 3] -
                m[3 * ((r + 1) % 3) + (c + 2) % 3] * m[3 * ((r + 2) % 3) + (c + 1) % 3];
        if (value < 0.0)
          value = -value;
        if (value > minor)
          minor = value;
      end
    if (norm2 > 0.0) begin
      determinant = determinant / (norm2 * $sqrt(norm2));
      minor = minor / norm2;
    end
  endfunction

  // a dominant line (lane marking on a road plane) beside a plane of inliers
  task automatic collinear_lane();
    homography_t road;
    homography_t plane;
    bit [63:0]   beats[$];
    bit [63:0]   beat;
    bit [31:0]   entries[$];
    real         m [9];
    real         det;
    real         minor;
    agv_load_t   load;
    agv_norm_t   norm;
    bit [63:0]   sample [8];
    agv_system_t system;
    int          best_hypothesis;
    int          degenerate_entries;
    road.h = '{0.97, 0.02, 15.0, -0.01, 1.03, -8.0, 2.0e-5, -3.0e-5, 1.0};
    plane.h = '{1.04, -0.03, -22.0, 0.02, 0.95, 18.0, -4.0e-5, 6.0e-5, 1.0};
    beats.delete();
    for (int n = 0; n < 88; n++)
      if (map_h(road, -560.0 + 13.0 * n, 330.0 - 6.0 * n, beat))
        beats.push_back(beat);
    while (beats.size() < 160) begin
      real x1, y1;
      x1 = uniform(-600, 600);
      y1 = uniform(-340, 340);
      if (map_h(plane, x1, y1, beat))
        beats.push_back(beat);
    end
    shuffle(beats);
    configure(1, 24'h001000, 16'd60, 32'h0000_C400);
    run_job(beats);
    read_whole_log(entries);

    best_hypothesis = -1;
    degenerate_entries = 0;
    foreach (entries[j]) begin
      degenerate_entries += entries[j][12];
      if (best_hypothesis < 0 || entries[j][11:0] > entries[best_hypothesis][11:0])
        best_hypothesis = j;
    end
    // the returned model in units of 512 pixels, so that translation and
    // perspective terms weigh like the linear part
    for (int i = 0; i < 9; i++) begin
      m[i] = fp32_real(last_packet.size() > 5 ? last_packet[1 + i / 2][32 * (i % 2) +: 32] : 32'h0);
      if (i / 3 < 2 && i % 3 == 2)
        m[i] = m[i] / 512.0;
      if (i / 3 == 2 && i % 3 < 2)
        m[i] = m[i] * 512.0;
    end
    singularity(m, det, minor);
    note($sformatf("collinear lane: status %0d, best %0d of %0d from hypothesis %0d, %0d hypotheses, %0d degenerate, relative determinant %g",
                   last_packet.size() > 0 ? int'(last_packet[0][7:0]) : -1,
                   last_packet.size() > 0 ? int'(last_packet[0][35:24]) : -1, beats.size(), best_hypothesis,
                   entries.size(), degenerate_entries, det));

    // what elimination alone makes of the first rejected sample
    foreach (last_trace[j])
      if (last_trace[j].collinear_image > 0) begin
        bit [31:0] x [9];
        bit        degenerate;
        norm_of(shadow_config(), beats, load, norm);
        sample = '{default: 64'h0};
        for (int i = 0; i < 4; i++)
          sample[i] = load.match[last_trace[j].index[i]];
        system = '{default: '{default: FP_ZERO}};
        agv_build_system(1'b1, norm, sample, system);
        agv_eliminate(system, degenerate, x);
        for (int i = 0; i < 9; i++)
          m[i] = fp32_real(x[i]);
        singularity(m, det, minor);
        if (degenerate)
          note($sformatf("collinear lane: hypothesis %0d without the test: degenerate", j));
        else
          note($sformatf("collinear lane: hypothesis %0d without the test: relative determinant %g, largest 2x2 minor %g",
                         j, det, minor));
        break;
      end
  endtask

  task automatic test_collinear();
    string scene = "all";
    void'($value$plusargs("scene=%s", scene));
    ready_percent = 80;
    // each scene seeds its own numbers, so that +scene=NAME repeats it alone
    if (scene == "all" || scene == "positions") begin
      scene_state = 32'h0C01_0001;
      collinear_positions();
    end
    if (scene == "all" || scene == "bound") begin
      scene_state = 32'h0C01_0002;
      collinear_bound();
    end
    if (scene == "all" || scene == "line") begin
      scene_state = 32'h0C01_0003;
      collinear_all();
    end
    if (scene == "all" || scene == "lane") begin
      scene_state = 32'h0C01_0004;
      collinear_lane();
    end
    if (scene == "all" || scene == "axis") begin
      scene_state = 32'h0C01_0005;
      collinear_axis();
    end
  endtask
