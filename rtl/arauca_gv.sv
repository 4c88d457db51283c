module arauca_gv #(
  parameter int NUM_LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         match_valid,
  output logic         match_ready,
  input  logic [63:0]  match_data,
  input  logic         match_last,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,
  output logic         result_last,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         fwb_in_valid,
  input  logic [255:0] fwb_in_data,
  output logic         fwb_out_valid,
  output logic [255:0] fwb_out_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int GROUPS = 8 / NUM_LANES;

  // the chains are stitched on the placed database
  assign scan_out = '0;

  // resets
  logic test_mode;
  logic core_rst;
  logic fab_rst_core_n;
  logic core_rst_fab_n;

  agv_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst)
  );

  agv_reset_sync u_fab_rst_core (
    .clk       (core_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_core_n)
  );

  agv_reset_sync u_core_rst_fab (
    .clk       (fab_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_fab_n)
  );

  // fabric side
  logic        cfg_model_h;
  logic [23:0] cfg_threshold;
  logic [15:0] cfg_max_hyp;
  logic [31:0] cfg_seed;
  logic        creg_req;
  logic        creg_write;
  logic [5:0]  creg_addr;
  logic [31:0] creg_wdata;
  logic        creg_ack;
  logic [31:0] creg_rdata;
  logic        evt_job_done;
  logic        evt_bist_done;
  logic        fwb_mid_valid;
  logic [255:0] fwb_mid_data;

  agv_ahb #(
    .NUM_LANES (NUM_LANES)
  ) u_ahb (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .core_rst_fab_n (core_rst_fab_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst),
    .fab_rst_core_n (fab_rst_core_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .cfg_model_h    (cfg_model_h),
    .cfg_threshold  (cfg_threshold),
    .cfg_max_hyp    (cfg_max_hyp),
    .cfg_seed       (cfg_seed),
    .creg_req       (creg_req),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_ack       (creg_ack),
    .creg_rdata     (creg_rdata),
    .evt_job_done   (evt_job_done),
    .evt_bist_done  (evt_bist_done)
  );

  agv_fwb_stage u_fwb_west (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .scan_en   (scan_en),
    .in_valid  (fwb_in_valid),
    .in_data   (fwb_in_data),
    .out_valid (fwb_mid_valid),
    .out_data  (fwb_mid_data)
  );

  agv_fwb_stage u_fwb_east (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .scan_en   (scan_en),
    .in_valid  (fwb_mid_valid),
    .in_data   (fwb_mid_data),
    .out_valid (fwb_out_valid),
    .out_data  (fwb_out_data)
  );

  // test
  logic        bist_request;
  logic        bist_ack;
  logic        status_request;
  logic        status_ack;
  logic [13:0] status_held;
  logic        bist_start;
  logic        bist_mode;
  logic        bist_busy;
  logic        bist_done;
  logic [15:0] bist_cmd;
  logic [10:0] collar_fail;
  logic [87:0] collar_fail_addr;
  logic [10:0] bist_fail;
  logic [87:0] bist_fail_addr;

  agv_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .test_mode      (test_mode),
    .bist_request   (bist_request),
    .bist_ack       (bist_ack),
    .status_request (status_request),
    .status_ack     (status_ack),
    .status_held    (status_held)
  );

  agv_bist u_bist (
    .clk              (core_clk),
    .rst_n            (core_rst),
    .scan_en          (scan_en),
    .start            (bist_start),
    .bist_mode        (bist_mode),
    .busy             (bist_busy),
    .done             (bist_done),
    .bist_cmd         (bist_cmd),
    .collar_fail      (collar_fail),
    .collar_fail_addr (collar_fail_addr),
    .fail             (bist_fail),
    .fail_addr        (bist_fail_addr)
  );

  // load
  logic        first_beat;
  logic        set_loading;
  logic        set_held;
  logic        set_ready;
  logic [11:0] set_count;
  logic        set_overflow;
  logic        set_model_h;
  logic [15:0] set_max_hyp;
  logic        set_release;
  logic        norm_start;
  logic        norm_done;
  logic        bist_block;
  logic [7:0]  load_we;
  logic [7:0]  load_waddr;
  logic [63:0] bank_wdata;
  logic [15:0] norm_cx1;
  logic [15:0] norm_cy1;
  logic [15:0] norm_cx2;
  logic [15:0] norm_cy2;
  logic [4:0]  norm_shift;
  logic [16:0] thr_mant;
  logic [3:0]  thr_lshift;
  logic [4:0]  thr_pshift;

  agv_load u_load (
    .clk           (core_clk),
    .rst_n         (core_rst),
    .scan_en       (scan_en),
    .match_valid   (match_valid),
    .match_ready   (match_ready),
    .match_data    (match_data),
    .match_last    (match_last),
    .cfg_model_h   (cfg_model_h),
    .cfg_threshold (cfg_threshold),
    .cfg_max_hyp   (cfg_max_hyp),
    .bist_block    (bist_block),
    .set_release   (set_release),
    .first_beat    (first_beat),
    .loading       (set_loading),
    .set_held      (set_held),
    .set_ready     (set_ready),
    .set_count     (set_count),
    .set_overflow  (set_overflow),
    .set_model_h   (set_model_h),
    .set_max_hyp   (set_max_hyp),
    .norm_start    (norm_start),
    .norm_done     (norm_done),
    .bank_we       (load_we),
    .bank_waddr    (load_waddr),
    .bank_wdata    (bank_wdata),
    .norm_cx1      (norm_cx1),
    .norm_cy1      (norm_cy1),
    .norm_cx2      (norm_cx2),
    .norm_cy2      (norm_cy2),
    .norm_shift    (norm_shift),
    .thr_mant      (thr_mant),
    .thr_lshift    (thr_lshift),
    .thr_pshift    (thr_pshift)
  );

  // sampler and banks
  logic         job_model_h;
  logic [11:0]  job_count;
  logic [15:0]  job_max_hyp;
  logic         loop_run;
  logic         sampler_active;
  logic         smp_valid;
  logic         smp_ready;
  logic [63:0]  smp_data;
  logic         smp_last;
  logic [2:0]   slot;
  logic [7:0]   lane_rd;
  logic [7:0]   lane_addr;
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [63:0]  bank_addr;
  logic [511:0] bank_rdata;

  agv_sampler #(
    .NUM_LANES (NUM_LANES)
  ) u_sampler (
    .clk            (core_clk),
    .rst_n          (core_rst),
    .scan_en        (scan_en),
    .first_beat     (first_beat),
    .cfg_seed       (cfg_seed),
    .loop_run       (loop_run),
    .job_model_h    (job_model_h),
    .job_count      (job_count),
    .job_max_hyp    (job_max_hyp),
    .active         (sampler_active),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .smp_last       (smp_last),
    .slot           (slot),
    .load_we        (load_we),
    .load_waddr     (load_waddr),
    .lane_rd        (lane_rd),
    .lane_addr      (lane_addr),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_rdata     (bank_rdata)
  );

  // match banks
  agv_bank u_bank_0 (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ce             (bank_ce[0]),
    .we             (bank_we[0]),
    .addr           (bank_addr[7:0]),
    .wdata          (bank_wdata),
    .rdata          (bank_rdata[63:0]),
    .bist_mode      (bist_mode),
    .bist_cmd       (bist_cmd),
    .bist_fail      (collar_fail[0]),
    .bist_fail_addr (collar_fail_addr[7:0])
  );

  agv_bank u_bank_1 (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ce             (bank_ce[1]),
    .we             (bank_we[1]),
    .addr           (bank_addr[15:8]),
    .wdata          (bank_wdata),
    .rdata          (bank_rdata[127:64]),
    .bist_mode      (bist_mode),
    .bist_cmd       (bist_cmd),
    .bist_fail      (collar_fail[1]),
    .bist_fail_addr (collar_fail_addr[15:8])
  );

  agv_bank u_bank_2 (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ce             (bank_ce[2]),
    .we             (bank_we[2]),
    .addr           (bank_addr[23:16]),
    .wdata          (bank_wdata),
    .rdata          (bank_rdata[191:128]),
    .bist_mode      (bist_mode),
    .bist_cmd       (bist_cmd),
    .bist_fail      (collar_fail[2]),
    .bist_fail_addr (collar_fail_addr[23:16])
  );

  agv_bank u_bank_3 (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ce             (bank_ce[3]),
    .we             (bank_we[3]),
    .addr           (bank_addr[31:24]),
    .wdata          (bank_wdata),
    .rdata          (bank_rdata[255:192]),
    .bist_mode      (bist_mode),
    .bist_cmd       (bist_cmd),
    .bist_fail      (collar_fail[3]),
    .bist_fail_addr (collar_fail_addr[31:24])
  );

  agv_bank u_bank_4 (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ce             (bank_ce[4]),
    .we             (bank_we[4]),
    .addr           (bank_addr[39:32]),
    .wdata          (bank_wdata),
    .rdata          (bank_rdata[319:256]),
    .bist_mode      (bist_mode),
    .bist_cmd       (bist_cmd),
    .bist_fail      (collar_fail[4]),
    .bist_fail_addr (collar_fail_addr[39:32])
  );

  agv_bank u_bank_5 (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ce             (bank_ce[5]),
    .we             (bank_we[5]),
    .addr           (bank_addr[47:40]),
    .wdata          (bank_wdata),
    .rdata          (bank_rdata[383:320]),
    .bist_mode      (bist_mode),
    .bist_cmd       (bist_cmd),
    .bist_fail      (collar_fail[5]),
    .bist_fail_addr (collar_fail_addr[47:40])
  );

  agv_bank u_bank_6 (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ce             (bank_ce[6]),
    .we             (bank_we[6]),
    .addr           (bank_addr[55:48]),
    .wdata          (bank_wdata),
    .rdata          (bank_rdata[447:384]),
    .bist_mode      (bist_mode),
    .bist_cmd       (bist_cmd),
    .bist_fail      (collar_fail[6]),
    .bist_fail_addr (collar_fail_addr[55:48])
  );

  agv_bank u_bank_7 (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ce             (bank_ce[7]),
    .we             (bank_we[7]),
    .addr           (bank_addr[63:56]),
    .wdata          (bank_wdata),
    .rdata          (bank_rdata[511:448]),
    .bist_mode      (bist_mode),
    .bist_cmd       (bist_cmd),
    .bist_fail      (collar_fail[7]),
    .bist_fail_addr (collar_fail_addr[63:56])
  );

  // solver
  logic         sol_valid;
  logic         sol_ready;
  logic         sol_degenerate;
  logic [143:0] sol_bfp;
  logic [287:0] sol_fp;
  logic         dn_start;
  logic [287:0] dn_coef;
  logic         dn_done;
  logic [287:0] dn_result;
  logic         scr_ren;
  logic [5:0]   scr_raddr;
  logic [63:0]  scr_rdata;
  logic         scr_wen;
  logic [5:0]   scr_waddr;
  logic [63:0]  scr_wdata;
  logic [63:0]  scr_wmask;

  agv_solver u_solver (
    .clk            (core_clk),
    .rst_n          (core_rst),
    .scan_en        (scan_en),
    .job_model_h    (job_model_h),
    .norm_cx1       (norm_cx1),
    .norm_cy1       (norm_cy1),
    .norm_cx2       (norm_cx2),
    .norm_cy2       (norm_cy2),
    .norm_shift     (norm_shift),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .smp_last       (smp_last),
    .sol_valid      (sol_valid),
    .sol_ready      (sol_ready),
    .sol_degenerate (sol_degenerate),
    .sol_bfp        (sol_bfp),
    .sol_fp         (sol_fp),
    .dn_start       (dn_start),
    .dn_coef        (dn_coef),
    .dn_done        (dn_done),
    .dn_result      (dn_result),
    .scr_ren        (scr_ren),
    .scr_raddr      (scr_raddr),
    .scr_rdata      (scr_rdata),
    .scr_wen        (scr_wen),
    .scr_waddr      (scr_waddr),
    .scr_wdata      (scr_wdata),
    .scr_wmask      (scr_wmask)
  );

  agv_scratch u_scratch (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ren            (scr_ren),
    .raddr          (scr_raddr),
    .rdata          (scr_rdata),
    .wen            (scr_wen),
    .waddr          (scr_waddr),
    .wdata          (scr_wdata),
    .wmask          (scr_wmask),
    .bist_mode      (bist_mode),
    .bist_cmd       (bist_cmd),
    .bist_fail      (collar_fail[8]),
    .bist_fail_addr (collar_fail_addr[71:64])
  );

  // lanes
  logic [143:0]         model_bfp;
  logic                 rd_valid;
  logic                 rd_first;
  logic                 rd_last;
  logic [1:0]           rd_group;
  logic [NUM_LANES-1:0] lane_valid;
  logic [NUM_LANES-1:0] lane_last;
  logic [NUM_LANES-1:0] lane_inlier;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic [64*GROUPS-1:0] lane_rdata;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign lane_rdata[64*g +: 64] = bank_rdata[64*(l + g*NUM_LANES) +: 64];
    end

    agv_lane #(
      .NUM_LANES (NUM_LANES)
    ) u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst),
      .scan_en     (scan_en),
      .job_model_h (job_model_h),
      .norm_cx1    (norm_cx1),
      .norm_cy1    (norm_cy1),
      .norm_cx2    (norm_cx2),
      .norm_cy2    (norm_cy2),
      .norm_shift  (norm_shift),
      .thr_mant    (thr_mant),
      .thr_lshift  (thr_lshift),
      .thr_pshift  (thr_pshift),
      .model_bfp   (model_bfp),
      .slot        (slot[1:0]),
      .rd_valid    (rd_valid),
      .rd_first    (rd_first),
      .rd_last     (rd_last),
      .rd_group    (rd_group),
      .bank_rdata  (lane_rdata),
      .out_valid   (lane_valid[l]),
      .out_last    (lane_last[l]),
      .out_inlier  (lane_inlier[l])
    );
  end

  // tracker
  logic         job_start;
  logic         discard;
  logic         model_ready;
  logic         pass_start;
  logic         fin_valid;
  logic         fin_degenerate;
  logic         fin_ready;
  logic [11:0]  best_count;
  logic [15:0]  hyp_count;
  logic         log_ce;
  logic         log_we;
  logic [7:0]   log_addr;
  logic [31:0]  log_wdata;
  logic [31:0]  log_rdata;
  logic         log_read_req;
  logic [7:0]   log_read_index;
  logic         log_read_ack;
  logic [31:0]  log_read_data;
  logic         mask_ce;
  logic         mask_we;
  logic [7:0]   mask_addr;
  logic [31:0]  mask_wdata;
  logic [31:0]  mask_rdata;
  logic         result_start;
  logic [63:0]  result_header;
  logic         streaming;
  logic         result_done;

  // every lane moves in step, so lane 0 tags the results of all of them
  agv_tracker #(
    .NUM_LANES (NUM_LANES)
  ) u_tracker (
    .clk            (core_clk),
    .rst_n          (core_rst),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .discard        (discard),
    .job_count      (job_count),
    .sol_valid      (sol_valid),
    .sol_ready      (sol_ready),
    .sol_degenerate (sol_degenerate),
    .sol_bfp        (sol_bfp),
    .sol_fp         (sol_fp),
    .model_ready    (model_ready),
    .model_bfp      (model_bfp),
    .pass_start     (pass_start),
    .lane_valid     (lane_valid[0]),
    .lane_last      (lane_last[0]),
    .lane_inlier    (lane_inlier),
    .fin_valid      (fin_valid),
    .fin_degenerate (fin_degenerate),
    .fin_ready      (fin_ready),
    .best_count     (best_count),
    .hyp_count      (hyp_count),
    .dn_coef        (dn_coef),
    .dn_done        (dn_done),
    .dn_result      (dn_result),
    .log_ce         (log_ce),
    .log_we         (log_we),
    .log_addr       (log_addr),
    .log_wdata      (log_wdata),
    .log_rdata      (log_rdata),
    .log_read_req   (log_read_req),
    .log_read_index (log_read_index),
    .log_read_ack   (log_read_ack),
    .log_read_data  (log_read_data),
    .mask_ce        (mask_ce),
    .mask_we        (mask_we),
    .mask_addr      (mask_addr),
    .mask_wdata     (mask_wdata),
    .mask_rdata     (mask_rdata),
    .result_start   (result_start),
    .result_header  (result_header),
    .streaming      (streaming),
    .result_done    (result_done),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .result_last    (result_last)
  );

  agv_ram32 u_count_log (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ce             (log_ce),
    .we             (log_we),
    .addr           (log_addr),
    .wdata          (log_wdata),
    .rdata          (log_rdata),
    .bist_mode      (bist_mode),
    .bist_cmd       (bist_cmd),
    .bist_fail      (collar_fail[9]),
    .bist_fail_addr (collar_fail_addr[79:72])
  );

  agv_ram32 u_mask_store (
    .clk            (core_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ce             (mask_ce),
    .we             (mask_we),
    .addr           (mask_addr),
    .wdata          (mask_wdata),
    .rdata          (mask_rdata),
    .bist_mode      (bist_mode),
    .bist_cmd       (bist_cmd),
    .bist_fail      (collar_fail[10]),
    .bist_fail_addr (collar_fail_addr[87:80])
  );

  // control
  agv_ctrl #(
    .NUM_LANES (NUM_LANES)
  ) u_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst),
    .scan_en        (scan_en),
    .first_beat     (first_beat),
    .set_loading    (set_loading),
    .set_held       (set_held),
    .set_ready      (set_ready),
    .set_count      (set_count),
    .set_overflow   (set_overflow),
    .set_model_h    (set_model_h),
    .set_max_hyp    (set_max_hyp),
    .set_release    (set_release),
    .norm_start     (norm_start),
    .norm_done      (norm_done),
    .bist_block     (bist_block),
    .job_model_h    (job_model_h),
    .job_count      (job_count),
    .job_max_hyp    (job_max_hyp),
    .loop_run       (loop_run),
    .sampler_active (sampler_active),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_last       (smp_last),
    .sol_valid      (sol_valid),
    .sol_ready      (sol_ready),
    .dn_start       (dn_start),
    .dn_done        (dn_done),
    .slot           (slot),
    .lane_rd        (lane_rd),
    .lane_addr      (lane_addr),
    .rd_valid       (rd_valid),
    .rd_first       (rd_first),
    .rd_last        (rd_last),
    .rd_group       (rd_group),
    .job_start      (job_start),
    .discard        (discard),
    .model_ready    (model_ready),
    .pass_start     (pass_start),
    .fin_valid      (fin_valid),
    .fin_degenerate (fin_degenerate),
    .fin_ready      (fin_ready),
    .best_count     (best_count),
    .hyp_count      (hyp_count),
    .log_read_req   (log_read_req),
    .log_read_index (log_read_index),
    .log_read_ack   (log_read_ack),
    .log_read_data  (log_read_data),
    .result_start   (result_start),
    .result_header  (result_header),
    .streaming      (streaming),
    .result_done    (result_done),
    .creg_req       (creg_req),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_ack       (creg_ack),
    .creg_rdata     (creg_rdata),
    .evt_job_done   (evt_job_done),
    .evt_bist_done  (evt_bist_done),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .bist_request   (bist_request),
    .bist_ack       (bist_ack),
    .status_request (status_request),
    .status_ack     (status_ack),
    .status_held    (status_held)
  );

endmodule
