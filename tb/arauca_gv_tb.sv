`timescale 1ns/1ps

module arauca_gv_tb;

  import agv_model_pkg::*;

  // register map
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_INFO          = 12'h004;
  localparam bit [11:0] REG_CONFIG        = 12'h008;
  localparam bit [11:0] REG_THRESHOLD     = 12'h00C;
  localparam bit [11:0] REG_MAX_HYP       = 12'h010;
  localparam bit [11:0] REG_SEED          = 12'h014;
  localparam bit [11:0] REG_IRQ_STATUS    = 12'h018;
  localparam bit [11:0] REG_IRQ_ENABLE    = 12'h01C;
  localparam bit [11:0] REG_STATUS        = 12'h020;
  localparam bit [11:0] REG_JOB_HYP       = 12'h024;
  localparam bit [11:0] REG_JOB_BEST      = 12'h028;
  localparam bit [11:0] REG_BIST_CTRL     = 12'h02C;
  localparam bit [11:0] REG_BIST_FAIL     = 12'h030;
  localparam bit [11:0] REG_BIST_ADDR0    = 12'h034;
  localparam bit [11:0] REG_BIST_ADDR1    = 12'h038;
  localparam bit [11:0] REG_BIST_ADDR2    = 12'h03C;
  localparam bit [11:0] REG_LOG_INDEX     = 12'h040;
  localparam bit [11:0] REG_LOG_DATA      = 12'h044;
  localparam bit [11:0] REG_PERF_SOLVE    = 12'h048;
  localparam bit [11:0] REG_PERF_PASS     = 12'h04C;
  localparam bit [11:0] REG_PERF_MATCHES  = 12'h050;
  localparam bit [11:0] REG_PERF_INTERVAL = 12'h054;

  localparam bit [31:0] ID_VALUE          = 32'h4147_5601;
  localparam bit [31:0] IDCODE_VALUE      = 32'h3A6C_5001;
  localparam bit [23:0] THRESHOLD_RESET   = 24'h000400;
  localparam bit [15:0] MAX_HYP_RESET     = 16'h0400;
  localparam bit [31:0] SEED_RESET        = 32'h2545_F491;

  localparam bit [3:0] IR_IDCODE    = 4'b0001;
  localparam bit [3:0] IR_BIST      = 4'b1000;
  localparam bit [3:0] IR_SCAN_MODE = 4'b1001;
  localparam bit [3:0] IR_BYPASS    = 4'b1111;

  // clocks
  realtime core_period = 1.25;
  realtime fab_period  = 2.508;
  realtime tck_period  = 20.036;
  realtime drive_skew  = 0.1;

  bit core_clk = 0;
  bit fab_clk  = 0;
  bit tck      = 0;

  initial begin
    #0.37;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #1.13;
    forever #(fab_period / 2) fab_clk = ~fab_clk;
  end

  initial begin
    #7.9;
    forever #(tck_period / 2) tck = ~tck;
  end

  // design ports
  bit           core_rst_n    = 0;
  bit           match_valid   = 0;
  bit [63:0]    match_data    = 0;
  bit           match_last    = 0;
  bit           result_ready  = 0;
  bit           fab_rst_n     = 0;
  bit           fwb_in_valid  = 0;
  bit [255:0]   fwb_in_data   = 0;
  bit           ahb_hsel      = 0;
  bit [11:0]    ahb_haddr     = 0;
  bit [1:0]     ahb_htrans    = 0;
  bit           ahb_hwrite    = 0;
  bit [2:0]     ahb_hsize     = 3'b010;
  bit [2:0]     ahb_hburst    = 0;
  bit [3:0]     ahb_hprot     = 4'b0011;
  bit           ahb_hmastlock = 0;
  bit [31:0]    ahb_hwdata    = 0;
  bit           trst_n        = 0;
  bit           tms           = 1;
  bit           tdi           = 0;
  bit           scan_en       = 0;
  bit [15:0]    scan_in       = 0;

  logic         match_ready;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         result_last;
  logic         fwb_out_valid;
  logic [255:0] fwb_out_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         tdo;
  logic         tdo_en;
  logic [15:0]  scan_out;

  // one slave on the bus, so the bus ready is its own ready
  wire          ahb_hready = ahb_hreadyout;

  arauca_gv dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .match_valid   (match_valid),
    .match_ready   (match_ready),
    .match_data    (match_data),
    .match_last    (match_last),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_last   (result_last),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .fwb_in_valid  (fwb_in_valid),
    .fwb_in_data   (fwb_in_data),
    .fwb_out_valid (fwb_out_valid),
    .fwb_out_data  (fwb_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  string test_name = "";
  int    errors    = 0;
  int    num_lanes = 4;
  bit    lanes_known = 0;
  bit    ending    = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic end_run();
    ending = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin
    wait (errors >= 12);
    $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
    end_run();
  end

  // ticks drive inputs and sample outputs a little after the edge
  task automatic core_tick(int count = 1);
    repeat (count) begin
      @(posedge core_clk);
      #(drive_skew);
    end
  endtask

  task automatic fab_tick(int count = 1);
    repeat (count) begin
      @(posedge fab_clk);
      #(drive_skew);
    end
  endtask

  // bench random numbers, independent of the simulator's generator
  bit [31:0] scene_state = 32'h1234_5678;

  function automatic bit [31:0] scene_next();
    scene_state ^= scene_state << 13;
    scene_state ^= scene_state >> 17;
    scene_state ^= scene_state << 5;
    return scene_state;
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * (real'(scene_next() >> 8) / 16777216.0);
  endfunction

  function automatic int pick(int limit);
    return int'(scene_next() % limit);
  endfunction

  // configuration shadow
  bit        shadow_model_h   = 0;
  bit [23:0] shadow_threshold = THRESHOLD_RESET;
  bit [15:0] shadow_max_hyp   = MAX_HYP_RESET;
  bit [31:0] shadow_seed      = SEED_RESET;
  bit [1:0]  shadow_irq_enable = 0;
  realtime   config_settled_at = 0;
  realtime   irq_enable_changed_at = 0;

  function automatic agv_cfg_t shadow_config();
    agv_cfg_t cfg;
    cfg.model_h   = shadow_model_h;
    cfg.threshold = shadow_threshold;
    cfg.max_hyp   = shadow_max_hyp;
    cfg.seed      = shadow_seed;
    cfg.num_lanes = num_lanes;
    return cfg;
  endfunction

  function automatic bit shadow_is_reset();
    return shadow_model_h == 0 && shadow_threshold == THRESHOLD_RESET &&
           shadow_max_hyp == MAX_HYP_RESET && shadow_seed == SEED_RESET;
  endfunction

  // a configuration change reaches the core within 40 core cycles, within 7
  // when no copy was under way, and within 16 after a core reset
  localparam int CONFIG_CYCLES = 40;
  localparam int CONFIG_QUIET_CYCLES = 7;
  localparam int RESEND_CYCLES = 16;
  realtime config_copy_at = -1.0e6;

  function automatic void config_changed();
    config_settled_at = $realtime + 44 * core_period;
  endfunction

  function automatic void config_written(realtime phase_end, bit changed = 1);
    int cycles;
    cycles = phase_end - config_copy_at >= CONFIG_CYCLES * core_period ? CONFIG_QUIET_CYCLES : CONFIG_CYCLES;
    if (phase_end > config_copy_at)
      config_copy_at = phase_end;
    if (changed && phase_end + cycles * core_period > config_settled_at)
      config_settled_at = phase_end + cycles * core_period;
  endfunction

  function automatic void shadow_reset_fabric();
    if (!shadow_is_reset())
      config_changed();
    shadow_model_h    = 0;
    shadow_threshold  = THRESHOLD_RESET;
    shadow_max_hyp    = MAX_HYP_RESET;
    shadow_seed       = SEED_RESET;
    shadow_irq_enable = 0;
    irq_enable_changed_at = $realtime;
  endfunction

  // reset history
  int      core_reset_count = 0;
  realtime core_reset_changed_at = 0;
  bit      core_reset_seen = 0;
  bit      fab_reset_seen  = 0;

  // resets are driven only through these, so that the history is current
  // after a core reset the fabric sends the configuration again by itself
  task automatic set_core_reset(bit level);
    core_rst_n = level;
    core_reset_changed_at = $realtime;
    if (!level) begin
      core_reset_count++;
      if (!shadow_is_reset())
        config_changed();
    end else begin
      // the release clears both halves of the copy handshake and the fabric
      // sends the whole configuration again, so the core holds it 16 cycles
      // after the release, whatever was in flight before the reset
      config_copy_at = $realtime + RESEND_CYCLES * core_period;
      if (!shadow_is_reset())
        config_settled_at = config_copy_at;
    end
  endtask

  // the core may keep the old configuration until 40 core cycles after the release
  task automatic set_fab_reset(bit level);
    fab_rst_n = level;
    if (!level) begin
      shadow_reset_fabric();
      config_copy_at = $realtime;
    end else
      config_written($realtime);
  endtask

  // outputs change only on their clock edges
  realtime core_edge_at = -1;
  realtime fab_edge_at  = -1;
  realtime tck_fall_at  = -1;
  realtime trst_changed_at = -1;

  always @(posedge core_clk)
    core_edge_at = $realtime;

  always @(posedge fab_clk)
    fab_edge_at = $realtime;

  always @(negedge tck)
    tck_fall_at = $realtime;

  bit tap_reset_seen = 0;

  always @(trst_n)
    trst_changed_at = $realtime;

  int tap_reset_edges = 0;

  always @(negedge tck)
    if (!trst_n && tap_reset_edges < 2) begin
      tap_reset_edges++;
      tap_reset_seen = tap_reset_edges == 2;
    end

  always @(match_ready or result_valid or result_data or result_last)
    if (core_reset_seen && $realtime != core_edge_at && !ending)
      fail("a core port output changed between core_clk edges");

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata or irq or fwb_out_valid or fwb_out_data)
    if (fab_reset_seen && $realtime != fab_edge_at && !ending)
      fail("a fabric port output changed between fab_clk edges");

  always @(tdo or tdo_en)
    if (tap_reset_seen && $realtime != tck_fall_at && $realtime != trst_changed_at && tdo_en !== 1'b0 && !ending)
      fail("tdo or tdo_en changed away from a falling tck edge");

  // match port
  bit [63:0] set_beats[$];
  agv_cfg_t  set_config;
  longint    match_beats_taken = 0;
  int        sets_taken = 0;
  bit        last_taken_at_previous_edge = 0;
  int        core_high_edges = 0;

  // expected result packets, flattened
  bit [63:0] expected_beats[$];
  int        expected_lengths[$];
  agv_job_t  expected_jobs[$];
  int        expected_ids[$];
  int        beat_in_packet = 0;
  bit        packet_mismatch = 0;
  int        packets_done = 0;
  agv_job_t  last_done_job;
  int        finished_jobs = 0;
  agv_hyp_t  last_trace[$];

  // beats of the packet in flight and of the last whole packet
  bit [63:0] received_beats[$];
  bit [63:0] last_packet[$];

  // core cycle stamps of port events, counted on the falling edge so that
  // every block at a rising edge sees one value
  longint    core_cycle = 0;
  realtime   first_beat_at = 0;
  longint    last_beat_cycle = -1;
  longint    header_cycle = -1;

  always @(negedge core_clk)
    core_cycle++;

  // the last entries of the count log that a job leaves
  localparam int LOG_CHECKED = 4;

  typedef struct {
    int scored;
    int general;
    int free_column;
    int drained_general;
    int rejected;
    int samples;
    bit model_h;
    int first;
    int number;
    int count [LOG_CHECKED];
    bit degenerate [LOG_CHECKED];
  } log_tail_t;

  log_tail_t expected_logs[$];
  log_tail_t last_done_log;

  function automatic void abandon_core_work();
    set_beats.delete();
    received_beats.delete();
    expected_beats.delete();
    expected_lengths.delete();
    expected_jobs.delete();
    expected_ids.delete();
    expected_logs.delete();
    beat_in_packet = 0;
    packet_mismatch = 0;
    finished_jobs = 0;
  endfunction

  // counts the samples of the last model run whose elimination found eight
  // pivots before column 8, and those that took an earlier free column, then
  // apart the samples drawn after the stop that found eight. The free column
  // is the last nonzero entry of the null vector. H samples that the
  // collinearity test rejects are counted apart, drained ones included.
  function automatic void classify_samples(agv_cfg_t cfg, bit [63:0] beats[$],
                                           output int general, output int free_column, output int drained_general,
                                           output int rejected);
    agv_load_t   load;
    agv_norm_t   norm;
    agv_system_t system;
    bit [63:0]   sample [8];
    bit [31:0]   x [9];
    bit          degenerate;
    int          size;
    int          last;
    int          image;
    int          triple;
    agv_hyp_t    samples[$];
    general = 0;
    free_column = 0;
    drained_general = 0;
    rejected = 0;
    samples = {agv_trace, agv_drained};
    size = cfg.model_h ? 4 : 8;
    agv_load(beats, load);
    if (load.n < size)
      return;
    agv_normalize(load, cfg, norm);
    foreach (samples[j]) begin
      sample = '{default: 64'h0};
      for (int i = 0; i < size; i++)
        sample[i] = load.match[samples[j].index[i]];
      if (cfg.model_h && agv_collinear(norm, sample, image, triple)) begin
        rejected++;
        continue;
      end
      system = '{default: '{default: FP_ZERO}};
      agv_build_system(cfg.model_h, norm, sample, system);
      agv_eliminate(system, degenerate, x);
      if (degenerate)
        continue;
      last = 0;
      foreach (x[c])
        if (x[c][30:0] != 0)
          last = c;
      if (j >= agv_trace.size())
        drained_general += last == 8;
      else if (last == 8)
        general++;
      else
        free_column++;
    end
  endfunction

  function automatic string triple_name(int triple);
    return $sformatf("(%0d,%0d,%0d)", COLLINEAR_TRIPLE[triple][0], COLLINEAR_TRIPLE[triple][1],
                     COLLINEAR_TRIPLE[triple][2]);
  endfunction

  function automatic void model_set();
    bit [63:0] packet[$];
    agv_job_t  job;
    log_tail_t tail;
    bit [31:0] digest = 0;
    agv_model_job(set_config, set_beats, packet, job);
    if (packet.size() == 0) begin
      fail($sformatf("model returned an empty packet for set %0d", sets_taken));
      return;
    end
    foreach (packet[i])
      expected_beats.push_back(packet[i]);
    expected_lengths.push_back(packet.size());
    expected_jobs.push_back(job);
    expected_ids.push_back(sets_taken);
    last_trace = agv_trace;
    tail.scored = 0;
    foreach (agv_trace[i])
      if (!agv_trace[i].degenerate)
        tail.scored++;
    classify_samples(set_config, set_beats, tail.general, tail.free_column, tail.drained_general, tail.rejected);
    tail.samples = agv_trace.size() + agv_drained.size();
    tail.model_h = set_config.model_h;
    tail.number = agv_trace.size() < LOG_CHECKED ? agv_trace.size() : LOG_CHECKED;
    tail.first = agv_trace.size() - tail.number;
    for (int i = 0; i < tail.number; i++) begin
      tail.count[i] = agv_trace[tail.first + i].count;
      tail.degenerate[i] = agv_trace[tail.first + i].degenerate;
    end
    expected_logs.push_back(tail);
    foreach (set_beats[i])
      digest = {digest[30:0], digest[31]} ^ set_beats[i][31:0] ^ set_beats[i][63:32];
    note($sformatf("set %0d: %0d beats (digest %h), %s, status %0d, %0d hypotheses, best %0d, %0d free-column samples, %0d collinear",
                   sets_taken, set_beats.size(), digest, set_config.model_h ? "H" : "F",
                   job.status, job.hypotheses, job.best_count, tail.free_column, tail.rejected));
    foreach (agv_trace[j])
      if (agv_trace[j].collinear_image > 0 && j < 16)
        note($sformatf("set %0d: hypothesis %0d rejected, image %0d triple %s", sets_taken, j,
                       agv_trace[j].collinear_image, triple_name(agv_trace[j].collinear_triple)));
  endfunction

  // core_high_edges counts the edges since the last one in reset, and 0 means
  // that the previous edge was in reset. The port registers are reset from the
  // last plain flop of the synchronizer, so they clear on the third edge in
  // reset. At power-up the reset has no falling edge, and checks wait for eight.
  int core_low_edges = 0;

  always @(posedge core_clk) begin
    if (core_reset_seen && (core_high_edges == 0 ? core_low_edges >= 3 : core_high_edges <= 3)) begin
      if (match_ready !== 1'b0)
        fail($sformatf("match_ready high after %0d core_clk edges in reset and %0d after it",
                       core_low_edges, core_high_edges));
      if (result_valid !== 1'b0)
        fail($sformatf("result_valid high after %0d core_clk edges in reset and %0d after it",
                       core_low_edges, core_high_edges));
    end
    if (!core_rst_n) begin
      core_low_edges = core_high_edges == 0 ? core_low_edges + 1 : 1;
      if (core_low_edges >= 8)
        core_reset_seen = 1;
      core_high_edges = 0;
      abandon_core_work();
      last_taken_at_previous_edge = 0;
    end else begin
      // ready low after the last beat
      if (last_taken_at_previous_edge && match_ready !== 1'b0)
        fail("match_ready still high in the cycle after a match_last beat was taken");
      core_high_edges++;
      last_taken_at_previous_edge = 0;

      if (core_reset_seen && core_high_edges > 1 && match_valid && match_ready === 1'b1) begin
        if (set_beats.size() == 0) begin
          set_config = shadow_config();
          first_beat_at = $realtime;
          if ($realtime < config_settled_at - 0.001)
            fail("bench error: first beat taken before the configuration reached the core");
        end
        set_beats.push_back(match_data);
        match_beats_taken++;
        if (match_last) begin
          last_beat_cycle = core_cycle;
          model_set();
          set_beats.delete();
          sets_taken++;
          last_taken_at_previous_edge = 1;
        end
      end
    end
  end

  // result port
  bit        previous_hold = 0;
  bit        previous_valid = 0;
  bit [63:0] previous_data;
  bit        previous_last;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      previous_hold = 0;
      previous_valid = 0;
    end else if (core_reset_seen && core_high_edges > 1) begin
      if (previous_hold) begin
        if (result_valid !== 1'b1)
          fail("result_valid fell while result_ready was low");
        else if (result_data !== previous_data || result_last !== previous_last)
          fail($sformatf("result beat changed while result_ready was low: %h/%b became %h/%b",
                         previous_data, previous_last, result_data, result_last));
      end
      if (result_valid === 1'b1 && !previous_valid && beat_in_packet == 0)
        header_cycle = core_cycle;
      previous_valid = result_valid === 1'b1 && !(result_ready && result_last === 1'b1);
      previous_hold = result_valid === 1'b1 && !result_ready;
      previous_data = result_data;
      previous_last = result_last;

      if (result_valid === 1'b1 && result_ready)
        check_result_beat();
    end
  end

  function automatic void check_result_beat();
    bit [63:0] expected;
    bit        expected_last;
    if (expected_lengths.size() == 0) begin
      fail($sformatf("result beat %h with no packet expected", result_data));
      return;
    end
    expected = expected_beats.pop_front();
    expected_last = beat_in_packet == expected_lengths[0] - 1;
    received_beats.push_back(result_data);
    if (!packet_mismatch && (result_data !== expected || result_last !== expected_last)) begin
      packet_mismatch = 1;
      fail($sformatf("set %0d, result beat %0d of %0d: got %h last %b, model %h last %b",
                     expected_ids[0], beat_in_packet, expected_lengths[0],
                     result_data, result_last, expected, expected_last));
    end
    beat_in_packet++;
    if (expected_last) begin
      if (result_last !== 1'b1 && !packet_mismatch)
        fail("result_last missing on the final beat");
      last_done_job = expected_jobs[0];
      last_done_log = expected_logs[0];
      last_packet = received_beats;
      received_beats.delete();
      void'(expected_logs.pop_front());
      void'(expected_lengths.pop_front());
      void'(expected_jobs.pop_front());
      void'(expected_ids.pop_front());
      beat_in_packet = 0;
      packet_mismatch = 0;
      packets_done++;
      finished_jobs++;
    end
  endfunction

  // result_ready in percent of cycles, or low for the next listed gap after
  // every beat taken while ready_gaps is not empty
  int ready_percent = 100;
  int ready_gaps[$];

  initial begin
    bit ready_driven = 0;
    bit valid_seen = 0;
    int gap_left = 0;
    int gap_index = 0;
    forever begin
      core_tick();
      if (ready_gaps.size() != 0) begin
        if (ready_driven && valid_seen) begin
          gap_left = ready_gaps[gap_index % ready_gaps.size()];
          gap_index++;
        end
        result_ready = gap_left == 0;
        if (gap_left > 0)
          gap_left--;
      end else if (ready_percent >= 100)
        result_ready = 1;
      else if (ready_percent <= 0)
        result_ready = 0;
      else
        result_ready = ($urandom % 100) < ready_percent;
      ready_driven = result_ready;
      valid_seen = result_valid === 1'b1;
    end
  end

  // frame-write bus reference: value and whether it is known
  bit         bus_s1_valid, bus_s1_valid_known;
  bit         bus_s2_valid, bus_s2_valid_known;
  bit [255:0] bus_s1_data,  bus_s2_data;
  bit         bus_s1_data_known, bus_s2_data_known;
  bit [2:0]   bus_reset_history = 3'b111;

  initial begin
    bus_s1_valid_known = 0;
    bus_s2_valid_known = 0;
    bus_s1_data_known  = 0;
    bus_s2_data_known  = 0;
  end

  // the valid bits may clear one or two edges after fab_rst_n is sampled,
  // through the registered reset copies, so those edges give unknowns
  always @(posedge fab_clk) begin
    bit settled_reset;
    bit running;
    bit uncertain;
    bus_reset_history = {bus_reset_history[1:0], fab_rst_n};
    settled_reset = bus_reset_history == 3'b000;
    running = bus_reset_history == 3'b111;
    uncertain = !settled_reset && !running;

    if (fab_reset_seen) begin
      if (bus_s2_valid_known && fwb_out_valid !== bus_s2_valid)
        fail($sformatf("fwb_out_valid %b, expected %b", fwb_out_valid, bus_s2_valid));
      if (bus_s2_data_known && fwb_out_data !== bus_s2_data)
        fail($sformatf("fwb_out_data %h, expected %h", fwb_out_data, bus_s2_data));
    end

    if (bus_s1_valid_known && bus_s1_valid) begin
      bus_s2_data = bus_s1_data;
      bus_s2_data_known = bus_s1_data_known;
    end else if (!bus_s1_valid_known) begin
      bus_s2_data_known = 0;
    end
    bus_s2_valid = settled_reset ? 1'b0 : bus_s1_valid;
    bus_s2_valid_known = settled_reset || (running && bus_s1_valid_known);

    if (fwb_in_valid) begin
      bus_s1_data = fwb_in_data;
      bus_s1_data_known = running;
    end
    bus_s1_valid = settled_reset ? 1'b0 : fwb_in_valid;
    bus_s1_valid_known = settled_reset || running;

    if (!fab_rst_n)
      fab_reset_seen = 1;
  end

  // bus traffic in percent of cycles
  int bus_percent = 30;

  initial begin
    forever begin
      fab_tick();
      fwb_in_valid = ($urandom % 100) < bus_percent;
      if (bus_percent > 0)
        for (int i = 0; i < 8; i++)
          fwb_in_data[32*i +: 32] = $urandom;
    end
  end

  // idle data phases are zero-wait OKAY, and ERROR takes two cycles
  bit ahb_data_phase = 0;
  bit ahb_error_first = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ahb_data_phase = 0;
      ahb_error_first = 0;
    end else if (fab_reset_seen) begin
      if (!ahb_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("idle data phase answered with hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (ahb_error_first && (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1))
        fail("second cycle of an ERROR response missing");
      if (!ahb_error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
        fail("ERROR response without its first cycle");
      ahb_error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
      if (ahb_hreadyout === 1'b1)
        ahb_data_phase = ahb_hsel && ahb_htrans[1];
    end
  end

  // irq stays low while no interrupt is enabled
  always @(posedge fab_clk)
    if (fab_reset_seen && fab_rst_n && shadow_irq_enable == 0 &&
        $realtime > irq_enable_changed_at + 3 * fab_period && irq !== 1'b0)
      fail("irq high while IRQ_ENABLE is 0");

  // AHB master
  typedef struct {
    bit        write;
    bit        idle;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    bit        bad_pattern;
    int        waits;
    bit        irq_at_end;
    bit        irq_after_end;
    realtime   start;
    realtime   finish;
  } ahb_op_t;

  ahb_op_t ahb_ops[$];
  bit      ahb_busy = 0;

  function automatic void ahb_add(bit write, bit [11:0] address, bit [31:0] wdata = 0);
    ahb_op_t op;
    op = '{default: 0};
    op.write = write;
    op.address = address;
    op.wdata = wdata;
    ahb_ops.push_back(op);
  endfunction

  function automatic void ahb_add_idle();
    ahb_op_t op;
    op = '{default: 0};
    op.idle = 1;
    ahb_ops.push_back(op);
  endfunction

  // runs ahb_ops as one pipelined sequence from a fab tick, where the outputs
  // sampled are the values that the next edge sees
  task automatic ahb_execute(int limit = 6000);
    int address_index = 0;
    int data_index = -1;
    int cycles = 0;
    bit ready;
    bit response;
    bit [31:0] read_data;
    while (address_index < ahb_ops.size() || data_index >= 0) begin
      if (address_index < ahb_ops.size()) begin
        ahb_hsel   = 1;
        ahb_htrans = ahb_ops[address_index].idle ? 2'b00 : 2'b10;
        ahb_haddr  = ahb_ops[address_index].address;
        ahb_hwrite = ahb_ops[address_index].write;
      end else begin
        ahb_hsel   = 0;
        ahb_htrans = 0;
        ahb_hwrite = 0;
      end
      if (data_index >= 0 && ahb_ops[data_index].write)
        ahb_hwdata = ahb_ops[data_index].wdata;
      ready = ahb_hreadyout === 1'b1;
      response = ahb_hresp === 1'b1;
      read_data = ahb_hrdata;
      fab_tick();
      cycles++;

      if (!fab_rst_n || cycles > limit) begin
        if (fab_rst_n)
          fail($sformatf("AHB sequence stuck for %0d fab_clk cycles", cycles));
        for (int i = (data_index >= 0 ? data_index : address_index); i < ahb_ops.size(); i++)
          ahb_ops[i].aborted = 1;
        break;
      end

      if (data_index >= 0) begin
        if (ready) begin
          ahb_ops[data_index].rdata = read_data;
          ahb_ops[data_index].error = response;
          ahb_ops[data_index].finish = $realtime;
          ahb_ops[data_index].irq_at_end = irq === 1'b1;
          if (response && ahb_ops[data_index].waits == 0)
            ahb_ops[data_index].bad_pattern = 1;
          ahb_judge(ahb_ops[data_index]);
        end else begin
          ahb_ops[data_index].waits++;
        end
        if (!ready && response)
          ahb_ops[data_index].error = 1;
        if (!ready && ahb_ops[data_index].error && !response)
          ahb_ops[data_index].bad_pattern = 1;
      end
      if (data_index > 0 && ahb_ops[data_index - 1].finish == $realtime - fab_period)
        ahb_ops[data_index - 1].irq_after_end = irq === 1'b1;

      if (ready) begin
        if (address_index < ahb_ops.size()) begin
          data_index = address_index;
          ahb_ops[data_index].start = $realtime;
          address_index++;
        end else begin
          data_index = -1;
        end
      end
    end
    ahb_hsel   = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    fab_tick();
    foreach (ahb_ops[i])
      if (ahb_ops[i].finish == $realtime - fab_period)
        ahb_ops[i].irq_after_end = irq === 1'b1;
    foreach (ahb_ops[i])
      if (!ahb_ops[i].write && !ahb_ops[i].idle && !ahb_ops[i].aborted &&
          ahb_ops[i].address[7:2] == REG_IRQ_STATUS[7:2])
        judge_irq(ahb_ops[i]);
  endtask

  // irq may follow IRQ_STATUS one cycle later than the read data
  function automatic void judge_irq(ahb_op_t op);
    bit expected_irq;
    expected_irq = (op.rdata[1:0] & shadow_irq_enable) != 0;
    if (op.finish > irq_enable_changed_at + 3 * fab_period && fab_rst_n &&
        op.irq_at_end != expected_irq && op.irq_after_end != expected_irq)
      fail($sformatf("IRQ_STATUS read %h with IRQ_ENABLE %b, but irq %b", op.rdata, shadow_irq_enable, op.irq_at_end));
  endfunction

  function automatic bit is_fabric_register(bit [11:0] address);
    return address[7:2] <= 7;
  endfunction

  function automatic bit is_core_register(bit [11:0] address);
    return address[7:2] >= 8 && address[7:2] <= 21;
  endfunction

  // judges a finished transfer and updates the shadow registers
  function automatic void ahb_judge(ahb_op_t op);
    bit [11:0] word;
    bit [31:0] expected;
    bit        core_down;
    bit        core_up;
    string     name;
    if (op.idle || op.aborted)
      return;
    word = {4'h0, op.address[7:2], 2'b00};
    name = $sformatf("%s of 0x%03h", op.write ? "write" : "read", op.address);
    core_down = !core_rst_n && core_reset_changed_at < op.start - 8 * fab_period;
    core_up = core_rst_n && core_reset_changed_at < op.start - 40 * core_period - 8 * fab_period;

    if (op.bad_pattern)
      fail({name, ": ERROR response not in the two-cycle form"});

    if (is_fabric_register(word)) begin
      if (op.error)
        fail({name, ": ERROR from a fabric-side register"});
      if (op.write && op.waits != 0)
        fail($sformatf("%s: %0d wait states, expected none", name, op.waits));
      if (!op.write && op.waits != 1)
        fail($sformatf("%s: %0d wait states, expected one", name, op.waits));
      if (op.write) begin
        case (word)
          REG_CONFIG: begin
            config_written($realtime - drive_skew, shadow_model_h != op.wdata[0]);
            shadow_model_h = op.wdata[0];
          end
          REG_THRESHOLD: begin
            config_written($realtime - drive_skew, shadow_threshold != op.wdata[23:0]);
            shadow_threshold = op.wdata[23:0];
          end
          REG_MAX_HYP: begin
            config_written($realtime - drive_skew, shadow_max_hyp != op.wdata[15:0]);
            shadow_max_hyp = op.wdata[15:0];
          end
          REG_SEED: begin
            config_written($realtime - drive_skew, shadow_seed != op.wdata);
            shadow_seed = op.wdata;
          end
          REG_IRQ_ENABLE: begin
            shadow_irq_enable = op.wdata[1:0];
            irq_enable_changed_at = $realtime;
          end
          default: ;
        endcase
      end else begin
        case (word)
          REG_ID:
            if (op.rdata !== ID_VALUE)
              fail($sformatf("%s: ID %h, expected %h", name, op.rdata, ID_VALUE));
          REG_INFO:
            if (lanes_known && op.rdata[3:0] !== 4'(num_lanes) || op.rdata[7:4] !== 4'd8 || op.rdata[19:8] !== 12'd2048)
              fail($sformatf("%s: INFO %h, expected lanes %0d, 8 banks, 2048 matches", name, op.rdata, num_lanes));
          REG_CONFIG:
            if (op.rdata[0] !== shadow_model_h)
              fail($sformatf("%s: CONFIG %h, expected model %b", name, op.rdata, shadow_model_h));
          REG_THRESHOLD:
            if (op.rdata[23:0] !== shadow_threshold)
              fail($sformatf("%s: THRESHOLD %h, expected %h", name, op.rdata, shadow_threshold));
          REG_MAX_HYP:
            if (op.rdata[15:0] !== shadow_max_hyp)
              fail($sformatf("%s: MAX_HYP %h, expected %h", name, op.rdata, shadow_max_hyp));
          REG_SEED:
            if (op.rdata !== shadow_seed)
              fail($sformatf("%s: SEED %h, expected %h", name, op.rdata, shadow_seed));
          REG_IRQ_ENABLE:
            if (op.rdata[1:0] !== shadow_irq_enable)
              fail($sformatf("%s: IRQ_ENABLE %h, expected %b", name, op.rdata, shadow_irq_enable));
          default: ;
        endcase
      end
    end else if (is_core_register(word)) begin
      if (core_down && (!op.error || op.waits > 2))
        fail($sformatf("%s during a core reset: %s after %0d wait states, expected a two-cycle ERROR at once",
                       name, op.error ? "ERROR" : "OKAY", op.waits));
      if (core_up && op.error)
        fail({name, ": ERROR with the core out of reset"});
      if (!op.error && word != REG_LOG_DATA && op.waits > 24)
        fail($sformatf("%s: %0d wait states, more than 24", name, op.waits));
    end else begin
      if (op.error)
        fail({name, ": ERROR from an unmapped address"});
      if (!op.write && op.rdata !== 0)
        fail($sformatf("%s: unmapped address reads %h", name, op.rdata));
      if (op.waits > 1)
        fail($sformatf("%s: %0d wait states at an unmapped address", name, op.waits));
    end
  endfunction

  task automatic ahb_run();
    wait (!ahb_busy);
    ahb_busy = 1;
    ahb_execute();
    ahb_busy = 0;
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    ahb_ops.delete();
    ahb_add(1, address, data);
    ahb_run();
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    ahb_ops.delete();
    ahb_add(0, address);
    ahb_run();
    data = ahb_ops[0].rdata;
  endtask

  // reads a core-side register, failing on ERROR
  task automatic core_read(bit [11:0] address, output bit [31:0] data);
    ahb_read(address, data);
    if (ahb_ops[0].error || ahb_ops[0].aborted)
      fail($sformatf("read of 0x%03h did not complete with OKAY", address));
  endtask

  task automatic configure(bit model_h, bit [23:0] threshold, bit [15:0] max_hyp, bit [31:0] seed);
    ahb_ops.delete();
    ahb_add(1, REG_CONFIG, {31'h0, model_h});
    ahb_add(1, REG_THRESHOLD, {8'h0, threshold});
    ahb_add(1, REG_MAX_HYP, {16'h0, max_hyp});
    ahb_add(1, REG_SEED, seed);
    ahb_run();
  endtask

  // match driver, with match_last in bit 64
  int driver_idle_percent = 0;

  task automatic send_stream(bit [64:0] stream[$]);
    int reset_count;
    longint taken;
    int waited;
    reset_count = core_reset_count;
    while ($realtime - drive_skew + core_period < config_settled_at - 0.001)
      core_tick();
    foreach (stream[i]) begin
      while (driver_idle_percent > 0 && ($urandom % 100) < driver_idle_percent) begin
        match_valid = 0;
        core_tick();
      end
      match_valid = 1;
      match_data = stream[i][63:0];
      match_last = stream[i][64];
      taken = match_beats_taken;
      waited = 0;
      do begin
        core_tick();
        waited++;
        if (core_reset_count != reset_count)
          break;
        if (waited > 400000) begin
          fail("match beat not taken within 400,000 core cycles");
          break;
        end
      end while (match_beats_taken == taken);
      if (core_reset_count != reset_count || waited > 400000)
        break;
    end
    match_valid = 0;
    match_last = 0;
  endtask

  function automatic void append_set(ref bit [64:0] stream[$], input bit [63:0] beats[$]);
    foreach (beats[i])
      stream.push_back({i == beats.size() - 1, beats[i]});
  endfunction

  task automatic send_set(bit [63:0] beats[$]);
    bit [64:0] stream[$];
    append_set(stream, beats);
    send_stream(stream);
  endtask

  // waits until every packet expected so far has been taken
  task automatic wait_results(int limit = 400000);
    int cycles = 0;
    while (expected_lengths.size() != 0 || set_beats.size() != 0) begin
      core_tick();
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("result packet not complete after %0d core cycles", limit));
        break;
      end
    end
  endtask

  // job registers against the last finished packet
  task automatic check_job_registers();
    bit [31:0] value;
    agv_job_t job;
    job = last_done_job;
    core_read(REG_STATUS, value);
    if (value[2:0] !== 3'b000)
      fail($sformatf("STATUS %h: loading, running or pending with the engine idle", value));
    if (value[15:8] !== job.status)
      fail($sformatf("STATUS %h: last status %0d, expected %0d", value, value[15:8], job.status));
    if (value[31:16] !== 16'(finished_jobs))
      fail($sformatf("STATUS %h: %0d finished jobs, expected %0d", value, value[31:16], finished_jobs));
    core_read(REG_JOB_HYP, value);
    if (value[15:0] !== 16'(job.hypotheses))
      fail($sformatf("JOB_HYP %h, expected %0d", value, job.hypotheses));
    core_read(REG_JOB_BEST, value);
    if (value[11:0] !== 12'(job.best_count) || value[27:16] !== 12'(job.n))
      fail($sformatf("JOB_BEST %h, expected best %0d and N %0d", value, job.best_count, job.n));
    check_count_log(last_done_log);
    check_perf(job, last_done_log);
  endtask

  // a sample with no failed column takes a fixed number of cycles, the longest case
  localparam int SOLVE_CYCLES_F = 1995;
  localparam int SOLVE_CYCLES_H = 772;
  localparam int REJECT_CYCLES_H = 125;

  // a completed pass of N matches takes 4 * ceil(N / lanes) - 3 cycles
  task automatic check_perf(agv_job_t job, log_tail_t tail);
    int passes;
    int budget;
    read_perf();
    note($sformatf("perf: solve %0d, pass %0d, matches %0d, interval %0d", perf_solve, perf_pass, perf_matches, perf_interval));
    passes = (job.n + num_lanes - 1) / num_lanes;
    budget = tail.model_h ? 1500 : 2500;
    if (tail.scored == 0) begin
      if (perf_pass != 0 || perf_matches != 0)
        fail($sformatf("PERF_PASS %0d and PERF_MATCHES %0d after a job with no scoring pass", perf_pass, perf_matches));
    end else begin
      if (perf_pass != 4 * passes - 3)
        fail($sformatf("PERF_PASS %0d, expected %0d for %0d matches on %0d lanes",
                       perf_pass, 4 * passes - 3, job.n, num_lanes));
      if (perf_matches != job.n)
        fail($sformatf("PERF_MATCHES %0d, expected %0d", perf_matches, job.n));
    end
    if (tail.general > 0 && perf_solve != (tail.model_h ? SOLVE_CYCLES_H : SOLVE_CYCLES_F))
      fail($sformatf("PERF_SOLVE %0d, expected exactly %0d after %0d samples with no failed column",
                     perf_solve, tail.model_h ? SOLVE_CYCLES_H : SOLVE_CYCLES_F, tail.general));
    if (tail.model_h && tail.samples > 0 && tail.rejected == tail.samples && perf_solve != REJECT_CYCLES_H)
      fail($sformatf("PERF_SOLVE %0d, expected exactly %0d after %0d samples that the collinearity test rejected",
                     perf_solve, REJECT_CYCLES_H, tail.rejected));
    if (job.hypotheses > 0 && (perf_solve == 0 || perf_solve > budget))
      fail($sformatf("PERF_SOLVE %0d, expected 1 to %0d", perf_solve, budget));
    if (job.hypotheses == 0 && perf_solve != 0)
      fail($sformatf("PERF_SOLVE %0d after a job with no sample", perf_solve));
  endtask

  // count log entry j sits at j mod 256
  task automatic check_count_log(log_tail_t tail);
    bit [31:0] value;
    bit [31:0] expected;
    for (int i = 0; i < tail.number; i++) begin
      int j;
      j = tail.first + i;
      ahb_write(REG_LOG_INDEX, 32'(j % 256));
      core_read(REG_LOG_DATA, value);
      expected = {16'(j), 3'b000, tail.degenerate[i], 12'(tail.count[i])};
      if (value !== expected)
        fail($sformatf("LOG_DATA of hypothesis %0d is %h, model %h", j, value, expected));
    end
  endtask

  task automatic check_job_done_irq();
    bit [31:0] value;
    int tries = 0;
    do begin
      ahb_read(REG_IRQ_STATUS, value);
      tries++;
    end while (!value[0] && tries < 20);
    if (!value[0])
      fail("IRQ_STATUS job done not set after the last result beat");
    ahb_write(REG_IRQ_STATUS, 32'h1);
    ahb_read(REG_IRQ_STATUS, value);
    if (value[0])
      fail("IRQ_STATUS job done not cleared by writing 1");
  endtask

  // runs one set to its packet and checks the job registers
  task automatic run_job(bit [63:0] beats[$]);
    send_set(beats);
    wait_results();
    check_job_registers();
  endtask

  // scenes
  localparam real FOCAL = 800.0;
  real coordinate_scale = 1.0;

  typedef struct {
    real r [9];
    real t [3];
  } motion_t;

  function automatic motion_t motion_general(real yaw, real pitch, real tx, real ty, real tz);
    motion_t m;
    real cy, sy, cp, sp;
    cy = $cos(yaw);
    sy = $sin(yaw);
    cp = $cos(pitch);
    sp = $sin(pitch);
    // yaw about y, then pitch about x
    m.r = '{cy, sy * sp, sy * cp,
            0.0, cp, -sp,
            -sy, cy * sp, cy * cp};
    m.t = '{tx, ty, tz};
    return m;
  endfunction

  function automatic bit [15:0] to_coordinate(real value);
    int scaled;
    scaled = int'($floor(value * coordinate_scale + 0.5));
    if (scaled > 32767)
      scaled = 32767;
    if (scaled < -32768)
      scaled = -32768;
    return 16'(scaled);
  endfunction

  function automatic bit [63:0] pack_match(real x1, real y1, real x2, real y2);
    return {to_coordinate(y2), to_coordinate(x2), to_coordinate(y1), to_coordinate(x1)};
  endfunction

  function automatic bit in_image(real x, real y);
    return x > -640.0 && x < 640.0 && y > -360.0 && y < 360.0;
  endfunction

  // random values are drawn one statement at a time, because the order in
  // which arguments and pattern elements are evaluated differs between simulators
  function automatic bit [63:0] outlier_match();
    real x1, y1, x2, y2;
    x1 = uniform(-620, 620);
    y1 = uniform(-350, 350);
    x2 = uniform(-620, 620);
    y2 = uniform(-350, 350);
    return pack_match(x1, y1, x2, y2);
  endfunction

  // projects a point at normalized image position (u, v) and depth z through
  // the motion, and returns 0 when the second view loses it
  function automatic bit project(motion_t m, real u, real v, real z, output bit [63:0] beat);
    real p [3];
    real q [3];
    real x2, y2;
    p = '{u * z, v * z, z};
    for (int i = 0; i < 3; i++)
      q[i] = m.r[3*i] * p[0] + m.r[3*i+1] * p[1] + m.r[3*i+2] * p[2] + m.t[i];
    if (q[2] < 1.0)
      return 0;
    x2 = FOCAL * q[0] / q[2];
    y2 = FOCAL * q[1] / q[2];
    if (!in_image(x2, y2))
      return 0;
    beat = pack_match(FOCAL * u, FOCAL * v, x2, y2);
    return 1;
  endfunction

  // two-view scene for F, where symmetric gives pairs mirrored about the image
  // centre, balanced about the focus of expansion
  function automatic void scene_f(ref bit [63:0] beats[$], input int count, input int inlier_percent,
                                  input motion_t m, input bit symmetric = 0);
    bit [63:0] beat;
    beats.delete();
    while (beats.size() < count) begin
      if (pick(100) >= inlier_percent) begin
        beats.push_back(outlier_match());
      end else begin
        real u, v, z;
        bit [63:0] mirrored;
        u = uniform(-0.75, 0.75);
        v = uniform(-0.42, 0.42);
        z = uniform(4.0, 40.0);
        if (symmetric) begin
          if (project(m, u, v, z, beat) && project(m, -u, -v, z, mirrored) && beats.size() + 1 < count) begin
            beats.push_back(beat);
            beats.push_back(mirrored);
          end
        end else if (project(m, u, v, z, beat)) begin
          beats.push_back(beat);
        end
      end
    end
  endfunction

  typedef struct {
    real h [9];
  } homography_t;

  function automatic homography_t homography_general();
    homography_t hm;
    hm.h[0] = 1.0 + uniform(-0.08, 0.08);
    hm.h[1] = uniform(-0.05, 0.05);
    hm.h[2] = uniform(-40, 40);
    hm.h[3] = uniform(-0.05, 0.05);
    hm.h[4] = 1.0 + uniform(-0.08, 0.08);
    hm.h[5] = uniform(-25, 25);
    hm.h[6] = uniform(-1.0e-4, 1.0e-4);
    hm.h[7] = uniform(-1.0e-4, 1.0e-4);
    hm.h[8] = 1.0;
    return hm;
  endfunction

  function automatic bit map_h(homography_t hm, real x1, real y1, output bit [63:0] beat);
    real w, x2, y2;
    w = hm.h[6] * x1 + hm.h[7] * y1 + hm.h[8];
    x2 = (hm.h[0] * x1 + hm.h[1] * y1 + hm.h[2]) / w;
    y2 = (hm.h[3] * x1 + hm.h[4] * y1 + hm.h[5]) / w;
    if (!in_image(x2, y2))
      return 0;
    beat = pack_match(x1, y1, x2, y2);
    return 1;
  endfunction

  // plane scene for H, with the first points on one line when collinear is set
  function automatic void scene_h(ref bit [63:0] beats[$], input int count, input int inlier_percent,
                                  input homography_t hm, input int collinear = 0);
    bit [63:0] beat;
    real slope, offset;
    slope = uniform(-0.4, 0.4);
    offset = uniform(-100, 100);
    beats.delete();
    while (beats.size() < count) begin
      real x1, y1;
      x1 = uniform(-600, 600);
      y1 = beats.size() < collinear ? slope * x1 + offset : uniform(-340, 340);
      if (beats.size() >= collinear && pick(100) >= inlier_percent)
        beats.push_back(outlier_match());
      else if (in_image(x1, y1) && map_h(hm, x1, y1, beat))
        beats.push_back(beat);
    end
  endfunction

  // exact scenes in integer pixels
  function automatic bit [63:0] pack_exact(int x1, int y1, int x2, int y2);
    return {16'(y2), 16'(x2), 16'(y1), 16'(x1)};
  endfunction

  // forward translation: each pair is mirrored about the focus of expansion
  // with one scale, so the truncated centroids of both images are the focus
  // and x2 - cx2 = scale * (x1 - cx1) holds exactly
  function automatic void scene_forward(ref bit [63:0] beats[$], input int count,
                                        input int focus_x, input int focus_y);
    beats.delete();
    while (beats.size() < count) begin
      int dx, dy, scale;
      dx = pick(601) - 300;
      dy = pick(401) - 200;
      scale = 1 + pick(3);
      if (dx != 0 || dy != 0) begin
        beats.push_back(pack_exact(focus_x + dx, focus_y + dy, focus_x + scale * dx, focus_y + scale * dy));
        beats.push_back(pack_exact(focus_x - dx, focus_y - dy, focus_x - scale * dx, focus_y - scale * dy));
      end
    end
  endfunction

  // translation along one image axis by a disparity of each match, with the
  // other coordinate unchanged, so its centroid and normalized value are equal
  // in both images
  function automatic void scene_sideways(ref bit [63:0] beats[$], input int count, input bit vertical);
    beats.delete();
    while (beats.size() < count) begin
      int x, y, disparity;
      x = pick(1201) - 600;
      y = pick(681) - 340;
      disparity = 4 + pick(120);
      if (vertical)
        beats.push_back(pack_exact(x, y, x, y - disparity));
      else
        beats.push_back(pack_exact(x, y, x - disparity, y));
    end
  endfunction

  // plane at constant depth seen after a translation: one integer shift for every match
  function automatic void scene_shift(ref bit [63:0] beats[$], input int count,
                                      input int shift_x, input int shift_y);
    beats.delete();
    while (beats.size() < count) begin
      int x, y;
      x = pick(1201) - 600;
      y = pick(681) - 340;
      beats.push_back(pack_exact(x, y, x + shift_x, y + shift_y));
    end
  endfunction

  function automatic void shuffle(ref bit [63:0] beats[$]);
    for (int i = beats.size() - 1; i > 0; i--) begin
      int j;
      bit [63:0] swap;
      j = pick(i + 1);
      swap = beats[i];
      beats[i] = beats[j];
      beats[j] = swap;
    end
  endfunction

  // TAP
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  bit         tap_expect_en = 0;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR:        return mode ? TLR : RTI;
      RTI:        return mode ? SELECT_DR : RTI;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : RTI;
      SELECT_IR:  return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  return mode ? SELECT_DR : RTI;
      default:    return TLR;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n)
    if (!trst_n)
      tap_state <= TLR;
    else
      tap_state <= tap_next(tap_state, tms);

  // tdo_en follows the state at each falling edge
  always @(negedge tck) begin
    #(drive_skew);
    tap_expect_en = tap_state == SHIFT_DR || tap_state == SHIFT_IR;
    if (tap_reset_seen && tdo_en !== tap_expect_en)
      fail($sformatf("tdo_en %b in TAP state %s", tdo_en, tap_state.name()));
  end

  task automatic tap_step(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    #(drive_skew);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_reset_sequence();
    bit unused;
    repeat (5)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    #(drive_skew);
    if (tap_state != RTI)
      fail("TAP not in Run-Test/Idle after the reset sequence");
  endtask

  // shifts length bits, least significant first, from Run-Test/Idle back to it
  task automatic tap_shift(bit instruction, bit [63:0] data_in, int length, output bit [63:0] data_out);
    bit bit_out;
    data_out = 0;
    tap_step(1, 0, bit_out);
    if (instruction)
      tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
    tap_step(0, 0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1, 0, bit_out);
    tap_step(0, 0, bit_out);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [63:0] captured;
    tap_shift(1, {60'h0, code}, 4, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("IR capture %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_data(bit [63:0] data_in, int length, output bit [63:0] data_out);
    tap_shift(0, data_in, length, data_out);
  endtask

  // power-up with all resets asserted, the fabric released at its clock and the core between edges
  task automatic power_up();
    bit [31:0] value;
    set_core_reset(0);
    set_fab_reset(0);
    trst_n = 0;
    fab_tick(12);
    core_tick(12);
    fab_tick();
    set_fab_reset(1);
    core_tick();
    #(core_period * 0.31);
    set_core_reset(1);
    fab_tick(2);
    ahb_read(REG_INFO, value);
    num_lanes = value[3:0];
    lanes_known = 1;
    if (!(num_lanes inside {2, 4, 8}))
      fail($sformatf("INFO %h: NUM_LANES %0d is not 2, 4 or 8", value, num_lanes));
    ahb_read(REG_INFO, value);
    ahb_read(REG_ID, value);
    note($sformatf("%0d lanes", num_lanes));
  endtask

  // waits until the engine takes beats again
  task automatic wait_match_ready(int limit = 400000);
    int cycles = 0;
    while (match_ready !== 1'b1) begin
      core_tick();
      cycles++;
      if (cycles > limit) begin
        fail("match_ready stayed low");
        break;
      end
    end
  endtask

  // perf registers of the last job
  bit [31:0] perf_solve, perf_pass, perf_matches, perf_interval;

  task automatic read_perf();
    core_read(REG_PERF_SOLVE, perf_solve);
    core_read(REG_PERF_PASS, perf_pass);
    core_read(REG_PERF_MATCHES, perf_matches);
    core_read(REG_PERF_INTERVAL, perf_interval);
    perf_solve = perf_solve[15:0];
    perf_pass = perf_pass[15:0];
    perf_matches = perf_matches[11:0];
    perf_interval = perf_interval[15:0];
  endtask

  function automatic int scored_hypotheses();
    int count = 0;
    foreach (last_trace[i])
      if (!last_trace[i].degenerate)
        count++;
    return count;
  endfunction

  `include "agv_tb_tests.sv"
  `include "agv_tb_bist_faults.sv"
  `include "agv_tb_status.sv"

  // watchdog, in simulated time
  realtime watchdog_ns = 1000000;

  initial begin
    while ($realtime < watchdog_ns)
      #1000;
    fail("watchdog: the run did not finish");
    end_run();
  end

  // Each test is called from a process of its own, and every process counts
  // itself done, the chosen test's after the test. The simulator inlines every
  // task into the process that calls it, and a single process calling all nine
  // tests became one function that took about 10 GB to compile.
  bit test_started = 0;
  int tests_done = 0;

  initial begin wait (test_started); if (test_name == "workload")    test_workload();    tests_done++; end
  initial begin wait (test_started); if (test_name == "homography")  test_homography();  tests_done++; end
  initial begin wait (test_started); if (test_name == "small_sets")  test_small_sets();  tests_done++; end
  initial begin wait (test_started); if (test_name == "resets")      test_resets();      tests_done++; end
  initial begin wait (test_started); if (test_name == "ahb")         test_ahb();         tests_done++; end
  initial begin wait (test_started); if (test_name == "bist_tap")    test_bist_tap();    tests_done++; end
  initial begin wait (test_started); if (test_name == "degenerate")  test_degenerate();  tests_done++; end
  initial begin wait (test_started); if (test_name == "collinear")   test_collinear();   tests_done++; end
  initial begin wait (test_started); if (test_name == "bist_faults") test_bist_faults(); tests_done++; end

  initial begin
    int seed;
    if ($value$plusargs("period_ns=%f", core_period))
      note($sformatf("core_clk period %0.3f ns", core_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      scene_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    if (scene_state == 0)
      scene_state = 32'h1234_5678;
    power_up();
    if (!(test_name inside {"workload", "homography", "small_sets", "resets", "ahb", "bist_tap", "degenerate",
                            "collinear", "bist_faults"}))
      fail({"unknown test ", test_name});
    test_started = 1;
    wait (tests_done == 9);
    core_tick(20);
    if (expected_lengths.size() != 0)
      fail($sformatf("%0d result packets still expected at the end", expected_lengths.size()));
    end_run();
  end

endmodule
