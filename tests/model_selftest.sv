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

  // a triple given in pixels, with the first point at (x0, y0)
  task automatic check_triple(string name, int x0, int y0, int pu, int pv, int qu, int qv, bit expected);
    bit [31:0] u [3];
    bit [31:0] v [3];
    u[0] = agv_int_to_fp32(x0);
    u[1] = agv_int_to_fp32(x0 + pu);
    u[2] = agv_int_to_fp32(x0 + qu);
    v[0] = agv_int_to_fp32(y0);
    v[1] = agv_int_to_fp32(y0 + pv);
    v[2] = agv_int_to_fp32(y0 + qv);
    expect_equal({"triple ", name}, agv_triple_collinear(u, v), expected);
  endtask

  task automatic check_sample(string name, agv_norm_t norm, bit [63:0] sample [8], int image, int triple);
    int        got_image;
    int        got_triple;
    bit        rejected;
    bit        degenerate;
    bit [31:0] fp [9];
    bit [15:0] bfp [9];
    bit        any = 0;
    rejected = agv_collinear(norm, sample, got_image, got_triple);
    expect_equal({name, " rejected"}, rejected, image > 0);
    expect_equal({name, " image"}, got_image, image);
    expect_equal({name, " triple"}, got_triple, triple);
    agv_solve(1'b1, norm, sample, degenerate, fp, bfp);
    foreach (fp[i])
      any |= fp[i] != 0 || bfp[i] != 0;
    if (image > 0) begin
      expect_equal({name, " degenerate"}, degenerate, 1);
      expect_equal({name, " zero model"}, any, 0);
    end
  endtask

  // four points of one image with triple k on the line (x, y) = (-40 + 7n, 25 - 3n)
  // and the remaining point off it
  function automatic void points_on_triple(int k, output int x [4], output int y [4]);
    int step [3] = '{-9, 2, 13};
    for (int i = 0; i < 4; i++) begin
      x[i] = 150 + 11 * i;
      y[i] = -90 + 17 * i * i;
    end
    for (int n = 0; n < 3; n++) begin
      x[COLLINEAR_TRIPLE[k][n]] = -40 + 7 * step[n];
      y[COLLINEAR_TRIPLE[k][n]] = 25 - 3 * step[n];
    end
  endfunction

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

    // collinearity test, triples in pixels at the bound of E(d) + 24 <= E(t)
    check_triple("cross product 1, t = 2^24", 0, 0, 24929, 4096, 4096, 673, 1);
    check_triple("cross product 1, t exact", -3000, 1200, 2569, 9979, 2742, 10651, 1);
    check_triple("cross product -1, t exact", 500, -7000, 3239, 4278, 7301, 9643, 1);
    check_triple("cross product -2, t exact", -3000, 1200, 2173, 9979, 2742, 12592, 0);
    check_triple("cross product 2, t exact", 0, 0, 1994, 2608, 8304, 10861, 0);
    check_triple("cross product -10, t rounded", -6000, -5000, 6955, 13315, 5225, 10003, 1);
    check_triple("cross product 23, t rounded", -4000, -7000, 9147, 12682, 10684, 14813, 1);
    check_triple("cross product -5, t rounded", -6000, -5000, 6040, 12205, 6185, 12498, 0);
    check_triple("cross product 2, t rounded", -2000, -6000, 4003, 6039, 8238, 12428, 0);
    check_triple("collinear, t rounded", 0, 0, 2581, 4717, 4727, 8639, 1);
    check_triple("collinear, t exact", 10, 20, 300, 200, -600, -400, 1);
    check_triple("b equal to a", 10, 20, 0, 0, 300, 7, 1);
    check_triple("c equal to a", 10, 20, 300, 7, 0, 0, 1);
    check_triple("b equal to c", 10, 20, 300, 7, 300, 7, 1);
    check_triple("general", 10, 20, 300, 7, -20, 250, 0);

    // whole samples, image 1 tested first, triples in order
    begin
      agv_norm_t norm;
      bit [63:0] sample [8];
      int        x [4], y [4];
      int        xg [4] = '{-310, 45, 280, -120};
      int        yg [4] = '{-150, 210, -60, 95};
      norm = '{default: 0};
      norm.cx1 = 37;
      norm.cy1 = -21;
      norm.cx2 = -250;
      norm.cy2 = 140;
      norm.shift = 9;
      sample = '{default: 64'h0};
      for (int i = 0; i < 4; i++)
        sample[i] = match_word(xg[i], yg[i], xg[i] + 30, yg[i] - 12 * i);
      check_sample("general sample", norm, sample, -1, -1);
      for (int k = 0; k < 4; k++) begin
        points_on_triple(k, x, y);
        for (int i = 0; i < 4; i++)
          sample[i] = match_word(x[i], y[i], xg[i], yg[i]);
        check_sample($sformatf("image 1 triple %0d", k), norm, sample, 1, k);
        for (int i = 0; i < 4; i++)
          sample[i] = match_word(xg[i], yg[i], x[i], y[i]);
        check_sample($sformatf("image 2 triple %0d", k), norm, sample, 2, k);
      end
      for (int i = 0; i < 4; i++)
        sample[i] = match_word(xg[i], yg[i], xg[i] + 30, yg[i] - 12 * i);
      sample[3] = sample[1];
      check_sample("repeated match", norm, sample, 1, 1);
      sample[3] = match_word(xg[3], yg[3], xg[1] + 30, yg[1] - 12);
      check_sample("equal points in image 2", norm, sample, 2, 1);

      // near-collinear samples, verdict independent of centroids and shift
      sample[0] = match_word(-3000, 1200, xg[0], yg[0]);
      sample[1] = match_word(-431, 11179, xg[1], yg[1]);
      sample[2] = match_word(-258, 11851, xg[2], yg[2]);
      sample[3] = match_word(900, -400, xg[3], yg[3]);
      check_sample("cross product 1 in image 1", norm, sample, 1, 0);
      sample[1] = match_word(-827, 11179, xg[1], yg[1]);
      sample[2] = match_word(-258, 13792, xg[2], yg[2]);
      check_sample("cross product -2 in image 1", norm, sample, -1, -1);
      norm.shift = 0;
      norm.cx1 = 0;
      norm.cy1 = 0;
      check_sample("cross product -2 in pixels", norm, sample, -1, -1);
      sample[1] = match_word(-431, 11179, xg[1], yg[1]);
      sample[2] = match_word(-258, 11851, xg[2], yg[2]);
      check_sample("cross product 1 in pixels", norm, sample, 1, 0);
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
