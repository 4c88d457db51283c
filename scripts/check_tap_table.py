#!/usr/bin/env python3
"""Check the TAP instruction table of arauca_gv against its RTL by simulation.

Each of the instruction codes is loaded through the TAP of the RTL. The
testbench reads back the capture value of the instruction register, the
length and capture value of the data register that the code selects and the
level of test_mode, and the table must give the same.
"""

import argparse
import os
import re
import subprocess
import sys

TESTBENCH = """
`timescale 1ns/1ps
module BUFx2_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module tap_table_tb;
  logic tck = 0, trst_n = 0, tms = 1, tdi = 0;
  logic tdo, tdo_en, test_mode, bist_request, status_request;
  logic sample;
  logic [63:0] captured;
  integer code, bit_index, length;

  agv_tap dut (
    .tck (tck), .trst_n (trst_n), .tms (tms), .tdi (tdi), .tdo (tdo), .tdo_en (tdo_en),
    .test_mode (test_mode), .bist_request (bist_request), .bist_ack (1'b0),
    .status_request (status_request), .status_ack (1'b0), .status_held (14'd0)
  );

  // drive on the falling edge, sample tdo before the rising edge
  task automatic step(input logic mode_select, input logic data, output logic out);
    tms = mode_select;
    tdi = data;
    #40 out = tdo;
    tck = 1;
    #50 tck = 0;
    #10;
  endtask

  task automatic reset_tap;
    trst_n = 0;
    #100 trst_n = 1;
    repeat (5) step(1, 0, sample);
    step(0, 0, sample);
  endtask

  // from Run-Test/Idle through Shift-DR: capture value and length of the register, back to Run-Test/Idle
  task automatic scan_data(output logic [63:0] value, output integer count);
    step(1, 0, sample);
    step(0, 0, sample);
    step(0, 0, sample);
    value = 0;
    for (bit_index = 0; bit_index < 64; bit_index++) begin
      step(0, 0, sample);
      value[bit_index] = sample;
    end
    count = -1;
    for (bit_index = 0; bit_index < 64; bit_index++) begin
      step(0, bit_index == 0, sample);
      if (sample === 1'b1 && count < 0) count = bit_index;
    end
    step(1, 0, sample);
    step(1, 0, sample);
    step(0, 0, sample);
  endtask

  initial begin
    reset_tap;
    scan_data(captured, length);
    $display("reset length %0d capture %h", length, captured);
    for (code = 0; code < (1 << WIDTH); code++) begin
      reset_tap;
      step(1, 0, sample);
      step(1, 0, sample);
      step(0, 0, sample);
      step(0, 0, sample);
      captured = 0;
      for (bit_index = 0; bit_index < WIDTH; bit_index++) begin
        step(bit_index == WIDTH - 1, code[bit_index], sample);
        captured[bit_index] = sample;
      end
      $display("ir_capture %b", captured[WIDTH-1:0]);
      step(1, 0, sample);
      step(0, 0, sample);
      $display("code %b test_mode %b", code[WIDTH-1:0], test_mode);
      scan_data(captured, length);
      $display("code %b length %0d capture %h", code[WIDTH-1:0], length, captured);
    end
    $finish;
  end
endmodule
"""


def read_table(path):
    table = {"rows": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "instruction_register":
            table["width"] = int(words[1])
            table["capture_ir"] = words[4].rstrip(",")
            table["reset"] = words[6]
        elif words[0] == "idcode":
            table["idcode"] = int(words[1], 16)
        elif words[0] == "code":
            continue
        elif re.fullmatch(r"[01]+", words[0]) and len(words) == 5:
            table["rows"][words[0]] = {"instruction": words[1], "register": words[2], "length": int(words[3]),
                                       "selects": words[4]}
        else:
            raise ValueError(f"line {number} unread: {line.strip()}")
    for key in ("width", "capture_ir", "reset", "idcode"):
        if key not in table:
            raise ValueError(f"no {key} line")
    if len(table["rows"]) != 2 ** table["width"]:
        raise ValueError(f"{len(table['rows'])} codes for a {table['width']}-bit instruction register")
    return table


def simulate(rtl, width, work):
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(work, "tap_table_tb.sv")
    with open(bench, "w") as out:
        out.write(TESTBENCH.replace("WIDTH", str(width)))
    sources = [rtl] + [os.path.join(os.path.dirname(rtl), name) for name in ("agv_sync.sv", "agv_clock_gate.sv")]
    objects = os.path.join(work, "obj")
    subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "-j", "4", "--top-module", "tap_table_tb", "-Mdir", objects, bench] + sources,
                   check=True, capture_output=True, text=True, timeout=600)
    result = subprocess.run([os.path.join(objects, "Vtap_table_tb")], check=True, capture_output=True, text=True,
                            timeout=120)
    seen = {"codes": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["reset"]:
            seen["reset"] = (int(words[2]), int(words[4], 16))
        elif words[:1] == ["ir_capture"]:
            seen.setdefault("ir_captures", set()).add(words[1])
        elif words[:1] == ["code"] and words[2] == "test_mode":
            seen["codes"].setdefault(words[1], {})["test_mode"] = words[3]
        elif words[:1] == ["code"] and words[2] == "length":
            seen["codes"].setdefault(words[1], {}).update(length=int(words[3]), capture=int(words[5], 16))
    if "reset" not in seen or len(seen["codes"]) != 2 ** width:
        raise ValueError("the simulation ended early:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="TAP table view")
    parser.add_argument("rtl", help="TAP module (rtl/agv_tap.sv)")
    parser.add_argument("--work", default="build/handoff/tap_sim", help="folder for the testbench and its run")
    args = parser.parse_args()

    try:
        table = read_table(args.table)
        seen = simulate(args.rtl, table["width"], args.work)
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        detail = getattr(error, "stderr", "") or ""
        print(f"{args.table} or {args.rtl} can't be checked: {error} {detail.strip()}")
        return 1

    misses = []
    width = table["width"]
    idcode = table["idcode"]
    if seen.get("ir_captures") != {table["capture_ir"]}:
        misses.append(f"instruction register captures {sorted(seen.get('ir_captures', []))}, "
                      f"the table gives {table['capture_ir']}")
    length, capture = seen["reset"]
    if table["reset"] != "IDCODE" or length != 32 or capture & 0xFFFFFFFF != idcode:
        misses.append(f"after reset the data register has {length} bits and captures 0x{capture & 0xFFFFFFFF:08X}, "
                      f"the table gives {table['reset']} with 0x{idcode:08X}")
    for code in sorted(table["rows"]):
        row = table["rows"][code]
        found = seen["codes"][code]
        label = f"code {code} ({row['instruction']})"
        if found["length"] != row["length"]:
            misses.append(f"{label}: {row['length']}-bit register in the table, {found['length']} bits in the RTL")
        wants_test_mode = "1" if "test_mode" in row["selects"].split(",") else "0"
        if found["test_mode"] != wants_test_mode:
            misses.append(f"{label}: test_mode {wants_test_mode} in the table, {found['test_mode']} in the RTL")
        mask = (1 << min(found["length"], 64)) - 1 if found["length"] > 0 else 0
        if row["register"] == "IDCODE" and found["capture"] & mask != idcode:
            misses.append(f"{label}: the register captures 0x{found['capture'] & mask:X}, not the IDCODE 0x{idcode:08X}")
        if row["register"] == "BYPASS" and found["capture"] & 1:
            misses.append(f"{label}: the bypass register captures 1")
        print(f"{label}: {found['length']} bits, capture 0x{found['capture'] & mask:X}, test_mode {found['test_mode']}")
    print(f"{2 ** width} codes of a {width}-bit instruction register simulated, IDCODE 0x{idcode:08X}")
    for miss in misses:
        print(miss)
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
