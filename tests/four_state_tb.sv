`timescale 1ns/1ps

module four_state_tb;

  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_CONFIG     = 12'h008;
  localparam bit [11:0] REG_MAX_HYP    = 12'h010;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h018;
  localparam bit [11:0] REG_STATUS     = 12'h020;

  localparam bit [31:0] ID_VALUE     = 32'h4147_5601;
  localparam bit [31:0] IDCODE_VALUE = 32'h3A6C_5001;

  localparam realtime CORE_PERIOD = 1.25;
  localparam realtime FAB_PERIOD  = 2.5;
  localparam realtime TCK_PERIOD  = 20.0;
  localparam realtime DRIVE_SKEW  = 0.1;

  // clocks, started apart so that edges of different domains never meet
  logic core_clk = 0;
  logic fab_clk  = 0;
  logic tck      = 0;

  initial begin
    #0.37;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #1.13;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  initial begin
    #7.9;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // inputs
  logic         core_rst_n    = 0;
  logic         match_valid   = 0;
  logic [63:0]  match_data    = 0;
  logic         match_last    = 0;
  logic         result_ready  = 1;
  logic         fab_rst_n     = 0;
  logic         fwb_in_valid  = 0;
  logic [255:0] fwb_in_data   = 0;
  logic         ahb_hsel      = 0;
  logic [11:0]  ahb_haddr     = 0;
  logic [1:0]   ahb_htrans    = 0;
  logic         ahb_hwrite    = 0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [2:0]   ahb_hburst    = 0;
  logic [3:0]   ahb_hprot     = 4'b0011;
  logic         ahb_hmastlock = 0;
  logic [31:0]  ahb_hwdata    = 0;
  logic         trst_n        = 0;
  logic         tms           = 1;
  logic         tdi           = 0;
  logic         scan_en       = 0;
  logic [15:0]  scan_in       = 0;

  // outputs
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

  // one slave on the bus
  wire ahb_hready = ahb_hreadyout;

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

  // failures
  int errors = 0;
  int bad_samples[string];

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // the first bad sample of each output is reported, the rest counted
  function automatic void flag(string name, bit bad, string message);
    if (!bad)
      return;
    if (!bad_samples.exists(name)) begin
      bad_samples[name] = 0;
      fail(message);
    end
    bad_samples[name]++;
  endfunction

  function automatic void expect_known(string name, logic [63:0] value);
    flag(name, $isunknown(value), $sformatf("%s unknown after reset", name));
  endfunction

  task automatic core_tick(int count = 1);
    repeat (count) begin
      @(posedge core_clk);
      #(DRIVE_SKEW);
    end
  endtask

  task automatic fab_tick(int count = 1);
    repeat (count) begin
      @(posedge fab_clk);
      #(DRIVE_SKEW);
    end
  endtask

  // scan_out is zero in the RTL and with unstitched chains, and free where a
  // chain ends at a flop without reset
  string scan_out_rule = "zero";

  // outputs are sampled half a cycle after the edge that moves them
  bit core_released = 0;
  bit fab_released  = 0;
  bit tap_released  = 0;

  always @(negedge core_clk)
    if (core_released) begin
      expect_known("match_ready", match_ready);
      expect_known("result_valid", result_valid);
      expect_known("result_last", result_last);
      if (scan_out_rule == "zero")
        flag("scan_out", scan_out !== '0, $sformatf("scan_out is %b after reset, expected 0", scan_out));
    end

  always @(negedge fab_clk)
    if (fab_released) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
      expect_known("irq", irq);
      expect_known("fwb_out_valid", fwb_out_valid);
    end

  int tdo_samples = 0;

  always @(posedge tck)
    if (tap_released) begin
      expect_known("tdo_en", tdo_en);
      if (tdo_en === 1'b1) begin
        expect_known("tdo", tdo);
        tdo_samples++;
      end
    end

  // AHB master, one transfer at a time
  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] wdata, output logic [31:0] rdata);
    string name;
    int waits = 0;
    name = $sformatf("AHB %s of 0x%03h", write ? "write" : "read", address);
    rdata = 'x;
    while (ahb_hreadyout !== 1'b1 && waits < 100) begin
      fab_tick();
      waits++;
    end
    ahb_hsel   = 1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    fab_tick();

    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = wdata;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 200) begin
      fab_tick();
      waits++;
    end
    if (waits >= 200) begin
      fail({name, " not answered in 200 fab_clk cycles"});
      return;
    end
    if (!write && $isunknown(ahb_hrdata))
      fail($sformatf("%s returned unknown data %h", name, ahb_hrdata));
    if (ahb_hresp !== 1'b0)
      fail($sformatf("%s ended with hresp %b", name, ahb_hresp));
    rdata = ahb_hrdata;
    fab_tick();
  endtask

  task automatic ahb_read(bit [11:0] address, output logic [31:0] rdata);
    ahb_transfer(0, address, 0, rdata);
    $display("[%0.3f ns] read 0x%03h: %h", $realtime, address, rdata);
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] wdata);
    logic [31:0] unused;
    ahb_transfer(1, address, wdata, unused);
  endtask

  // TAP: IDCODE scan from Test-Logic-Reset back to Run-Test/Idle
  task automatic tap_step(bit mode, output logic data_out);
    @(negedge tck);
    #(DRIVE_SKEW);
    tms = mode;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idcode();
    logic [31:0] captured;
    logic unused;
    tap_step(0, unused);
    tap_step(1, unused);
    tap_step(0, unused);
    tap_step(0, unused);
    for (int i = 0; i < 32; i++)
      tap_step(i == 31, captured[i]);
    tap_step(1, unused);
    tap_step(0, unused);
    $display("[%0.3f ns] IDCODE %h", $realtime, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", captured, IDCODE_VALUE));
  endtask

  // H job under a pure shift, so every sample fits. Eleven matches leave the
  // last bank row partly unwritten, and the lanes must not pass its X on.
  task automatic send_matches();
    logic [15:0] points[11][2] = '{'{-200, -100}, '{150, -120}, '{180, 90}, '{-160, 110},
                                   '{30, -40}, '{-60, 50}, '{90, 20}, '{-20, -150},
                                   '{250, 60}, '{-90, 170}, '{60, 130}};
    int waited;
    bit ready;
    waited = 0;
    while (match_ready !== 1'b1 && waited < 20000) begin
      core_tick();
      waited++;
    end
    if (waited >= 20000) begin
      fail("match_ready not high within 20,000 core_clk cycles after reset");
      return;
    end
    foreach (points[i]) begin
      match_valid = 1;
      match_data  = {points[i][1] - 16'd7, points[i][0] + 16'd12, points[i][1], points[i][0]};
      match_last  = i == $size(points) - 1;
      waited = 0;
      do begin
        ready = match_ready === 1'b1;
        core_tick();
        waited++;
      end while (!ready && waited < 1000);
      if (!ready) begin
        fail($sformatf("match beat %0d not taken", i));
        break;
      end
    end
    match_valid = 0;
    match_last  = 0;
  endtask

  task automatic receive_packet();
    int beats = 0;
    int waited = 0;
    bit done = 0;
    while (!done && waited < 40000) begin
      if (result_valid === 1'b1) begin
        if ($isunknown(result_data) || $isunknown(result_last))
          fail($sformatf("result beat %0d unknown: %h last %b", beats, result_data, result_last));
        if (beats == 0)
          $display("[%0.3f ns] result header %h", $realtime, result_data);
        beats++;
        done = result_last === 1'b1;
      end
      core_tick();
      waited++;
    end
    if (!done)
      fail($sformatf("result packet not complete after %0d core_clk cycles (%0d beats)", waited, beats));
    else
      $display("[%0.3f ns] result packet of %0d beats", $realtime, beats);
  endtask

  task automatic run_job();
    logic [31:0] value;
    ahb_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID %h, expected %h", value, ID_VALUE));
    ahb_read(REG_STATUS, value);
    ahb_write(REG_CONFIG, 32'h1);
    ahb_write(REG_MAX_HYP, 32'h4);
    ahb_read(REG_CONFIG, value);

    // the configuration reaches the core within 40 core_clk cycles
    core_tick(48);
    send_matches();
    receive_packet();
    fab_tick(4);
    ahb_read(REG_STATUS, value);
    ahb_read(REG_IRQ_STATUS, value);
  endtask

  // result_data has no reset, so a run that starts from X sees it unknown
  // before the first clock edge
  initial begin
    #0.3;
    if (!$isunknown(result_data))
      fail($sformatf("result_data is %h before the first clock edge, so the run did not start from X", result_data));
  end

  initial begin
    #200000;
    fail("watchdog: the run did not end within 200 us");
    $finish;
  end

  initial begin
    if ($value$plusargs("scan_out=%s", scan_out_rule))
      $display("scan_out rule: %s", scan_out_rule);

    // every reset held for more than 8 cycles of its domain
    repeat (12)
      @(negedge tck);
    trst_n = 1;
    tap_released = 1;
    fab_tick();
    fab_rst_n = 1;
    fab_released = 1;
    core_tick();
    #(CORE_PERIOD * 0.31);
    core_rst_n = 1;
    core_released = 1;
    $display("[%0.3f ns] resets released", $realtime);

    fork
      begin
        repeat (2)
          @(negedge tck);
        tap_idcode();
      end
      begin
        fab_tick(300);
        run_job();
      end
    join

    if (tdo_samples == 0)
      fail("tdo_en never rose, so tdo was not checked");
    if (scan_out_rule == "free")
      $display("scan_out not judged, last seen %b", scan_out);
    foreach (bad_samples[name])
      $display("%s wrong in %0d samples", name, bad_samples[name]);
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
