`timescale 1ns / 10ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam int CYCLES = MAX_LENGTH + 256;

  // one source clocks both domains in shift
  logic shift_clk = 1'b0;
  always #5 shift_clk = ~shift_clk;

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
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  arauca_gv dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .match_valid   (1'b0),
    .match_ready   (match_ready),
    .match_data    (64'd0),
    .match_last    (1'b0),
    .result_valid  (result_valid),
    .result_ready  (1'b0),
    .result_data   (result_data),
    .result_last   (result_last),
    .fab_clk       (shift_clk),
    .fab_rst_n     (1'b1),
    .fwb_in_valid  (1'b0),
    .fwb_in_data   (256'd0),
    .fwb_out_valid (fwb_out_valid),
    .fwb_out_data  (fwb_out_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .tms           (1'b0),
    .tdi           (1'b0),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // A xorshift stream per chain gives every chain its own bits, so that a
  // chain of the wrong length or a swapped port shows as a mismatch.
  logic [31:0] state [CHAINS];
  logic        sent [CHAINS][CYCLES];
  int          checked [CHAINS];
  int          wrong [CHAINS];

  function automatic logic [31:0] step(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    int failures;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    scan_in = '0;

    // Bit k is driven ahead of rising edge k. After rising edge r the last
    // element of a chain of length L holds bit r - L + 1, inverted once per
    // flop on the way.
    for (int edge_index = -1; edge_index < CYCLES - 1; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = edge_index - LENGTH[chain] + 1;
        if (edge_index >= 0 && source >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][source] ^ INVERTED[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 4) begin
              $display("chain %0d: scan_out %b after edge %0d, expected %b", chain, scan_out[chain],
                       edge_index, sent[chain][source] ^ INVERTED[chain]);
            end
          end
        end
        state[chain] = step(state[chain]);
        sent[chain][edge_index + 1] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge shift_clk);
      @(negedge shift_clk);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %0d, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain],
               wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] == 0) begin
        failures++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    if (failures != 0) begin
      $error("scan shift failed on %0d chains", failures);
    end
    $finish;
  end

endmodule
