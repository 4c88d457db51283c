  // BIST against memory faults planted in the macro models
  localparam int BIST_MACROS = 11;

  typedef struct {
    int                         macro;
    int                         address;
    int                         bit_index;
    agv_fault_pkg::fault_kind_t kind;
  } memory_fault_t;

  // macro numbers as BIST_FAIL gives them
  function automatic string macro_instance(int macro);
    case (macro)
      8:       return "u_scratch.u_ram";
      9:       return "u_count_log.u_ram";
      10:      return "u_mask_store.u_ram";
      default: return $sformatf("u_bank_%0d.u_ram", macro);
    endcase
  endfunction

  function automatic int macro_depth(int macro);
    return macro == 8 ? 64 : 256;
  endfunction

  function automatic memory_fault_t memory_fault(int macro, int address, int bit_index,
                                                 agv_fault_pkg::fault_kind_t kind);
    memory_fault_t fault;
    fault.macro = macro;
    fault.address = address;
    fault.bit_index = bit_index;
    fault.kind = kind;
    return fault;
  endfunction

  function automatic string fault_text(memory_fault_t fault);
    return $sformatf("%s bit %0d %s at 0x%02h", macro_instance(fault.macro), fault.bit_index,
                     fault.kind.name(), fault.address);
  endfunction

  // faulty cell behaviour, written independently of the models
  function automatic logic cell_written(agv_fault_pkg::fault_kind_t kind, logic stored, logic value);
    case (kind)
      agv_fault_pkg::STUCK_AT_0: return 1'b0;
      agv_fault_pkg::STUCK_AT_1: return 1'b1;
      agv_fault_pkg::NO_RISE:    return value === 1'b1 && stored !== 1'b1 ? stored : value;
      agv_fault_pkg::NO_FALL:    return value === 1'b0 && stored !== 1'b0 ? stored : value;
    endcase
    return value;
  endfunction

  // March C-: {w0} up; {r0, w1} up; {r1, w0} up; {r0, w1} down; {r1, w0} down; {r0} up.
  // A read or write value of -1 means that the element has no such operation.
  localparam int MARCH_ELEMENTS = 6;
  localparam bit MARCH_DOWN [MARCH_ELEMENTS] = '{0, 0, 0, 1, 1, 0};
  localparam int MARCH_READ [MARCH_ELEMENTS] = '{-1, 0, 1, 0, 1, 0};
  localparam int MARCH_WRITE [MARCH_ELEMENTS] = '{0, 1, 0, 1, 0, -1};

  // Walks March C- over one macro's own depth with only its faulty cells
  // modelled, and returns the address of the first read that differs, or -1.
  // Every cell starts unknown, and a read of an unknown cell is a bench error.
  function automatic int march_first_failure(int macro, memory_fault_t faults[$], output int element);
    logic cells [$];
    int   depth;
    element = -1;
    depth = macro_depth(macro);
    foreach (faults[i])
      cells.push_back(1'bx);
    for (int e = 0; e < MARCH_ELEMENTS; e++)
      for (int step = 0; step < depth; step++) begin
        int address;
        address = MARCH_DOWN[e] ? depth - 1 - step : step;
        foreach (faults[i])
          if (faults[i].macro == macro && faults[i].address == address && MARCH_READ[e] >= 0) begin
            logic value;
            value = cells[i];
            if (faults[i].kind == agv_fault_pkg::STUCK_AT_0)
              value = 1'b0;
            if (faults[i].kind == agv_fault_pkg::STUCK_AT_1)
              value = 1'b1;
            if (value === 1'bx)
              fail($sformatf("bench error: March C- reads %s before it is written", fault_text(faults[i])));
            if (value !== 1'(MARCH_READ[e])) begin
              element = e;
              return address;
            end
          end
        foreach (faults[i])
          if (faults[i].macro == macro && faults[i].address == address && MARCH_WRITE[e] >= 0)
            cells[i] = cell_written(faults[i].kind, cells[i], 1'(MARCH_WRITE[e]));
      end
    return -1;
  endfunction

  // fail flags and first failing addresses that the faults must give
  function automatic void expected_bist(memory_fault_t faults[$], output bit [10:0] flags, output bit [87:0] addresses);
    flags = 0;
    addresses = 0;
    for (int macro = 0; macro < BIST_MACROS; macro++) begin
      int first;
      int element;
      first = march_first_failure(macro, faults, element);
      if (first >= 0) begin
        flags[macro] = 1;
        addresses[8*macro +: 8] = 8'(first);
      end
    end
  endfunction

  // status and result registers after a run that ended
  task automatic check_bist_result(string how, memory_fault_t faults[$]);
    bit [10:0] flags;
    bit [87:0] addresses;
    bit [31:0] value;
    bit [87:0] read_addresses;
    expected_bist(faults, flags, addresses);
    core_read(REG_STATUS, value);
    if (value[5:3] !== 3'b010)
      fail($sformatf("STATUS %h after BIST %s, expected done, not running and not refused", value, how));
    core_read(REG_BIST_CTRL, value);
    if (value[2:0] !== 3'b010)
      fail($sformatf("BIST_CTRL %h after BIST %s, expected done, not running and not refused", value, how));
    core_read(REG_BIST_FAIL, value);
    if (value !== {21'h0, flags})
      fail($sformatf("BIST_FAIL %h after BIST %s, expected %h", value, how, flags));
    core_read(REG_BIST_ADDR0, value);
    read_addresses[31:0] = value;
    core_read(REG_BIST_ADDR1, value);
    read_addresses[63:32] = value;
    core_read(REG_BIST_ADDR2, value);
    if (value[31:24] !== 8'h00)
      fail($sformatf("BIST_ADDR2 %h after BIST %s, bits 31:24 set", value, how));
    read_addresses[87:64] = value[23:0];
    for (int macro = 0; macro < BIST_MACROS; macro++)
      if (read_addresses[8*macro +: 8] !== addresses[8*macro +: 8])
        fail($sformatf("%s after BIST %s: first failing address 0x%02h, expected 0x%02h (%s)",
                       macro_instance(macro), how, read_addresses[8*macro +: 8], addresses[8*macro +: 8],
                       flags[macro] ? "FAIL" : "PASS"));
    if (bist_low_cycles < 2560 || bist_low_cycles > 2800)
      fail($sformatf("match_ready low for %0d cycles during BIST %s, expected about 2,600", bist_low_cycles, how));
  endtask

  task automatic bist_over_ahb(string how, memory_fault_t faults[$]);
    wait_match_ready();
    fork
      measure_ready_low(6000);
      ahb_write(REG_BIST_CTRL, 32'h1);
    join
    check_bist_result(how, faults);
  endtask

  task automatic bist_over_tap(string how, memory_fault_t faults[$]);
    bit [63:0] captured;
    bit [10:0] flags;
    bit [87:0] addresses;
    int        polls = 0;
    wait_match_ready();
    fork
      measure_ready_low(6000);
      tap_data(64'h8000, 16, captured);
    join
    do begin
      tap_data(64'h0, 16, captured);
      polls++;
    end while ((captured[11] || !captured[12]) && polls < 50);
    expected_bist(faults, flags, addresses);
    if (captured[13:0] !== {3'b010, flags})
      fail($sformatf("TAP BIST register %h after BIST %s, expected done and fail flags %h",
                     captured[15:0], how, flags));
    check_bist_result(how, faults);
  endtask

  // one scene of faults: BIST from both sources, then the function and a
  // clean BIST after the faults are gone and the core is reset
  task automatic bist_fault_scene(memory_fault_t faults[$], int job_matches, bit job_h);
    bit [63:0] beats[$];
    bit [31:0] value;
    string     text = "";
    foreach (faults[i]) begin
      int found;
      found = agv_fault_pkg::plant(macro_instance(faults[i].macro), faults[i].address,
                                   faults[i].bit_index, faults[i].kind);
      if (found != 1)
        fail($sformatf("%0d macro models answer to %s", found, macro_instance(faults[i].macro)));
      text = {text, i == 0 ? "" : ", ", fault_text(faults[i])};
    end
    note({"planted ", text});
    for (int macro = 0; macro < BIST_MACROS; macro++) begin
      int first;
      int element;
      first = march_first_failure(macro, faults, element);
      if (first >= 0)
        note($sformatf("%s: March C- fails first at 0x%02h in element %0d", macro_instance(macro), first, element));
    end

    bist_over_ahb({"over AHB with ", text}, faults);
    bist_over_tap({"over the TAP with ", text}, faults);

    // faults removed, core reset
    agv_fault_pkg::clear();
    faults.delete();
    #(core_period * 0.41);
    set_core_reset(0);
    core_tick(12);
    #(core_period * 0.23);
    set_core_reset(1);
    fab_tick(40);
    core_read(REG_BIST_FAIL, value);
    if (value !== 0)
      fail($sformatf("BIST_FAIL %h after a core reset", value));
    core_read(REG_BIST_ADDR0, value);
    if (value !== 0)
      fail($sformatf("BIST_ADDR0 %h after a core reset", value));

    if (job_h) begin
      configure(1, 24'h000400, 16'd3, 32'h0000_4B1D);
      scene_h(beats, job_matches, 80, homography_general());
    end else begin
      configure(0, 24'h000400, 16'd3, 32'h0000_F00D);
      scene_f(beats, job_matches, 85, motion_general(0.01, 0.005, 0.3, 0.02, -1.0));
    end
    run_job(beats);
    bist_over_ahb({"over AHB after removing ", text}, faults);
  endtask

  task automatic test_bist_faults();
    memory_fault_t faults[$];
    trst_n = 1;
    repeat (2)
      @(negedge tck);
    tap_reset_sequence();
    tap_instruction(IR_BIST);

    // stuck-at 0 in a bank word in the middle, which the set of 1,040 matches after it writes and reads again
    faults = {memory_fault(5, 8'h80, 37, agv_fault_pkg::STUCK_AT_0)};
    bist_fault_scene(faults, 1040, 1);

    // stuck-at 1 in the last word of a 256-word macro
    faults = {memory_fault(10, 8'hFF, 30, agv_fault_pkg::STUCK_AT_1)};
    bist_fault_scene(faults, 120, 0);

    // scratch cell that cannot rise, seen only by a read after writing 1 over 0
    faults = {memory_fault(8, 8'h2A, 11, agv_fault_pkg::NO_RISE)};
    bist_fault_scene(faults, 120, 0);

    // two faults in one macro, where March C- meets the higher address first
    faults = {memory_fault(9, 8'h07, 3, agv_fault_pkg::STUCK_AT_0), memory_fault(9, 8'hC8, 20, agv_fault_pkg::STUCK_AT_1)};
    bist_fault_scene(faults, 64, 1);
    trst_n = 0;
  endtask
