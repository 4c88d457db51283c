module model_selftest;
  import agv_model_pkg::*;

  localparam bit [63:0] PACKET_SUM_F = 64'h01411fa5c669f036;
  localparam bit [63:0] TRACE_SUM_F  = 64'h48559faa04889d1f;
  localparam bit [63:0] PACKET_SUM_H = 64'h64086b09473a9de9;
  localparam bit [63:0] TRACE_SUM_H  = 64'h149fd61b13b9b95c;

  int        errors;
  bit [31:0] random_state = 32'h1234_5678;

  task automatic expect_equal(string name, longint got, longint expected);
    if (got != expected) begin
      $display("FAIL %s: got %0h, expected %0h", name, got, expected);
      errors++;
    end
  endtask

  task automatic check_fma(string name, bit [31:0] a, bit [31:0] b, bit [31:0] c, bit [31:0] expected);
    expect_equal({"fma ", name}, longint'(agv_fma32(a, b, c)), longint'(expected));
  endtask

  function automatic int draw(int low, int high);
    random_state = agv_xorshift(random_state);
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic bit [63:0] match_word(int x1, int y1, int x2, int y2);
    return {16'(y2), 16'(x2), 16'(y1), 16'(x1)};
  endfunction

  function automatic agv_cfg_t config_of(bit model_h, bit [15:0] max_hyp);
    agv_cfg_t cfg;
    cfg.model_h = model_h;
    cfg.threshold = 24'h000400;
    cfg.max_hyp = max_hyp;
    cfg.seed = 32'h0;
    cfg.num_lanes = 4;
    return cfg;
  endfunction

  task automatic check_header(string name, bit [63:0] packet [$], agv_job_t job, bit model_h);
    expect_equal({name, " status"}, packet[0][7:0], job.status);
    expect_equal({name, " overflow"}, packet[0][8], job.overflow);
    expect_equal({name, " model"}, packet[0][9], model_h);
    expect_equal({name, " n"}, packet[0][23:12], job.n);
    expect_equal({name, " best"}, packet[0][35:24], job.best_count);
    expect_equal({name, " hypotheses"}, packet[0][51:36], job.hypotheses);
    expect_equal({name, " length"}, packet.size(), 6 + (job.n + 63) / 64);
    expect_equal({name, " trace"}, agv_trace.size(), job.hypotheses);
  endtask

  // the mask must match the labels exactly
  task automatic run_scene(string name, agv_cfg_t cfg, bit [63:0] beats [$], bit labels [$]);
    bit [63:0] packet [$];
    agv_job_t  job;
    int        wrong = 0;
    int        inliers = 0;
    agv_model_job(cfg, beats, packet, job);
    check_header(name, packet, job, cfg.model_h);
    expect_equal({name, " status"}, job.status, STATUS_OK);
    foreach (labels[i]) begin
      inliers += int'(labels[i]);
      if (packet[6 + i / 64][i % 64] != labels[i])
        wrong++;
    end
    expect_equal({name, " misclassified"}, wrong, 0);
    expect_equal({name, " best count"}, job.best_count, inliers);
    foreach (agv_trace[j])
      if (agv_trace[j].count == job.best_count) begin
        for (int i = 0; i < 9; i++)
          expect_equal({name, " first best kept"}, job.normalized[i], agv_trace[j].fp[i]);
        break;
      end
    $display("%s: %0d hypotheses, %0d inliers of %0d", name, job.hypotheses, job.best_count, job.n);
  endtask

  // packet and trace sums of a job whose classification sits near the threshold
  task automatic run_known(string name, agv_cfg_t cfg, bit [63:0] beats [$], bit [63:0] packet_sum,
                           bit [63:0] trace_sum);
    bit [63:0] packet [$];
    agv_job_t  job;
    bit [63:0] sum = 0;
    agv_model_job(cfg, beats, packet, job);
    check_header(name, packet, job, cfg.model_h);
    foreach (packet[i])
      sum = sum * 31 + packet[i];
    expect_equal({name, " packet sum"}, sum, packet_sum);
    sum = 0;
    foreach (agv_trace[j]) begin
      for (int i = 0; i < 8; i++)
        sum = sum * 31 + 64'(agv_trace[j].index[i]);
      sum = sum * 31 + 64'(agv_trace[j].degenerate);
      foreach (agv_trace[j].bfp[i])
        sum = sum * 31 + 64'(agv_trace[j].bfp[i]);
      sum = sum * 31 + 64'(agv_trace[j].count);
    end
    expect_equal({name, " trace sum"}, sum, trace_sum);
    $display("%s: %0d hypotheses, %0d inliers of %0d", name, job.hypotheses, job.best_count, job.n);
  endtask

  task automatic run_empty(string name, agv_cfg_t cfg, bit [63:0] beats [$], bit [7:0] status);
    bit [63:0] packet [$];
    agv_job_t  job;
    agv_model_job(cfg, beats, packet, job);
    check_header(name, packet, job, cfg.model_h);
    expect_equal({name, " status"}, job.status, status);
    for (int i = 1; i < packet.size(); i++)
      expect_equal({name, " zero beat"}, packet[i], 0);
    if (status == STATUS_NO_MODEL)
      expect_equal({name, " hypotheses"}, job.hypotheses, cfg.max_hyp);
  endtask

  bit [63:0] beats [$];
  bit        labels [$];
  int        x, y;
  int        shift_x, shift_y;
  agv_cfg_t  cfg;
  real       ideal;

  initial begin
    #1;

    // multiply-add corner cases
    check_fma("tie rounds to even down", 32'h3f800002, 32'h3f800000, 32'h33800000, 32'h3f800002);
    check_fma("tie rounds to even up", 32'h3f800003, 32'h3f800000, 32'h33800000, 32'h3f800004);
    check_fma("above tie rounds up", 32'h3f800000, 32'h3f800000, 32'h33800001, 32'h3f800001);
    check_fma("tie product alone", 32'h3f800001, 32'h3fc00000, 32'h00000000, 32'h3fc00002);
    check_fma("tie product less a tiny addend", 32'h3f800001, 32'h3fc00000, 32'h8c000000, 32'h3fc00001);
    check_fma("tie product plus a tiny addend", 32'h3f800001, 32'h3fc00000, 32'h0c000000, 32'h3fc00002);
    check_fma("exact cancellation", 32'h40400000, 32'h40000000, 32'hc0c00000, 32'h00000000);
    check_fma("partial cancellation", 32'h3f800001, 32'h3f800001, 32'hbf800002, 32'h28800000);
    check_fma("rounding carries into the exponent", 32'h3f7fffff, 32'h3f800000, 32'h33000000, 32'h3f800000);
    check_fma("overflow saturates", 32'h7f000000, 32'h40000000, 32'h00000000, 32'h7f7fffff);
    check_fma("negative overflow saturates", 32'hff7fffff, 32'h7f7fffff, 32'h7f7fffff, 32'hff7fffff);
    check_fma("underflow flushes", 32'h00800000, 32'h3f000000, 32'h00000000, 32'h00000000);
    check_fma("negative underflow flushes", 32'h80800000, 32'h3e800000, 32'h00000000, 32'h00000000);
    check_fma("rounds up to the smallest normal", 32'h3f7ffffe, 32'h00800001, 32'h00000000, 32'h00800000);
    check_fma("subnormal input reads as zero", 32'h007fffff, 32'h3f800000, 32'h3f800000, 32'h3f800000);
    check_fma("zero product gives the addend", 32'h80000000, 32'h7f7fffff, 32'hc0000000, 32'hc0000000);
    check_fma("zero sum is positive", 32'h80000000, 32'h3f800000, 32'h80000000, 32'h00000000);

    // seed tables against their formulas
    for (int i = 0; i < 128; i++) begin
      ideal = 131072.0 / (257 + 2 * i) + 0.5;
      expect_equal($sformatf("recip seed %0d", i), RECIP_SEED[i], longint'($floor(ideal)) - 256);
    end
    for (int i = 0; i < 64; i++) begin
      expect_equal($sformatf("rsqrt odd seed %0d", i), RSQRT_SEED_ODD[i],
                   longint'($floor(4096.0 * $sqrt(2.0 / (129 + 2 * i)) + 0.5)) - 256);
      expect_equal($sformatf("rsqrt even seed %0d", i), RSQRT_SEED_EVEN[i],
                   longint'($floor(4096.0 / $sqrt(129.0 + 2 * i) + 0.5)) - 256);
    end

    // an error equal to the threshold is not an inlier
    begin
      agv_norm_t  norm;
      longint     model [9] = '{16384, 0, 0, 0, 16384, 0, 0, 0, 16384};
      agv_point_t point;
      norm = '{default: 0};
      norm.shift = 8;
      norm.threshold_mantissa = 256;
      norm.bound_shift = 5;
      point = '{160, 320, 176, 320};
      expect_equal("lane error at the threshold", agv_lane_test(1'b1, norm, model, point), 0);
      point = '{160, 320, 160, 320};
      expect_equal("lane error zero", agv_lane_test(1'b1, norm, model, point), 1);
      norm.threshold_mantissa = 257;
      point = '{160, 320, 176, 320};
      expect_equal("lane error just below the threshold", agv_lane_test(1'b1, norm, model, point), 1);
    end

    // noisy scenes with known results
    random_state = 32'h0BAD_5EED;
    for (int i = 0; i < 300; i++) begin
      x = draw(-600, 600);
      y = draw(-350, 350);
      shift_x = draw(5, 60);
      shift_y = draw(-2, 2) + (i % 5 == 0 ? 25 : 0);
      beats.push_back(match_word(x, y, x + shift_x, y + 5 + shift_y));
    end
    cfg = config_of(1'b0, 16'd64);
    cfg.seed = 32'h9E37_79B9;
    run_known("noisy F", cfg, beats, PACKET_SUM_F, TRACE_SUM_F);

    beats.delete();
    random_state = 32'h0BAD_5EED;
    for (int i = 0; i < 200; i++) begin
      x = draw(-600, 600);
      y = draw(-350, 350);
      shift_x = draw(-2, 2) + (i % 4 == 0 ? 40 : 0);
      shift_y = draw(-2, 2);
      beats.push_back(match_word(x, y, x + 7 + shift_x, y - 3 + shift_y));
    end
    cfg = config_of(1'b1, 16'd64);
    cfg.seed = 32'h9E37_79B9;
    run_known("noisy H", cfg, beats, PACKET_SUM_H, TRACE_SUM_H);

    // homography: translation with every fourth match moved 40 pixels
    beats.delete();
    for (int i = 0; i < 200; i++) begin
      x = draw(-600, 600);
      y = draw(-350, 350);
      beats.push_back(match_word(x, y, x + 7 + (i % 4 == 0 ? 40 : 0), y - 3));
      labels.push_back(i % 4 != 0);
    end
    run_scene("translation H", config_of(1'b1, 16'd1024), beats, labels);

    // fundamental matrix: sideways motion with every fifth match moved 25 pixels off its row
    beats.delete();
    labels.delete();
    for (int i = 0; i < 300; i++) begin
      x = draw(-600, 600);
      y = draw(-350, 350);
      beats.push_back(match_word(x, y, x + draw(5, 60), y + 5 + (i % 5 == 0 ? 25 : 0)));
      labels.push_back(i % 5 != 0);
    end
    run_scene("sideways F", config_of(1'b0, 16'd1024), beats, labels);

    // overflow keeps the first 2048 matches
    beats.delete();
    for (int i = 0; i < 2049; i++)
      beats.push_back(match_word(i % 97, i / 97, i % 97 + 2, i / 97 + 1));
    begin
      bit [63:0] packet [$];
      agv_job_t  job;
      agv_model_job(config_of(1'b1, 16'd8), beats, packet, job);
      check_header("overflow", packet, job, 1'b1);
      expect_equal("overflow flag", job.overflow, 1);
      expect_equal("overflow n", job.n, 2048);
      expect_equal("overflow best", job.best_count, 2048);
    end

    // degenerate and short sets
    beats.delete();
    for (int i = 0; i < 40; i++)
      beats.push_back(match_word(10, 20, 13, 22));
    run_empty("repeated F", config_of(1'b0, 16'd20), beats, STATUS_NO_MODEL);
    run_empty("repeated H", config_of(1'b1, 16'd20), beats, STATUS_NO_MODEL);
    beats.delete();
    for (int i = 0; i < 40; i++) begin
      x = draw(-500, 500);
      beats.push_back(match_word(x, 2 * x + 5, x + 3, 2 * x + 11));
    end
    run_empty("collinear H", config_of(1'b1, 16'd20), beats, STATUS_NO_MODEL);
    run_empty("collinear F", config_of(1'b0, 16'd20), beats, STATUS_NO_MODEL);
    while (beats.size() > 7)
      void'(beats.pop_back());
    run_empty("short F", config_of(1'b0, 16'd20), beats, STATUS_SHORT);
    while (beats.size() > 3)
      void'(beats.pop_back());
    run_empty("short H", config_of(1'b1, 16'd20), beats, STATUS_SHORT);

    if (errors == 0)
      $display("model self-test passed");
    else
      $error("model self-test failed with %0d errors", errors);
    $finish;
  end

endmodule
