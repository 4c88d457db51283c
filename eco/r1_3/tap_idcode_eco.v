// Next state of the two IDCODE bits that the metal-only change of release
// 1.3 makes on the 1.2 layout (0x1A6C_5001 to 0x2A6C_5001), read by
// scripts/eco_delta_proof.py.
// The attribute of each port names the registers that its bits stand for:
// "register" ports carry the stored value, "reference" ports the D pin of the
// routed release 1.2 netlist, and "expect" ports what the ECO netlist must
// drive into the D pin.
module tap_idcode_eco (
  (* register = "u_tap.state" *)        input  [3:0]   state,
  (* register = "u_tap.instruction" *)  input  [3:0]   instruction,
  (* reference = "u_tap.dr_shift" *)    input  [29:28] dr_shift_reference,
  (* expect = "u_tap.dr_shift" *)       output [29:28] dr_shift_next
);
  localparam [3:0] CAPTURE_DR = 4'd3;
  localparam [3:0] IDCODE = 4'b0001;

  wire capture_idcode = (state == CAPTURE_DR) && (instruction == IDCODE);

  assign dr_shift_next[28] = dr_shift_reference[28] & ~capture_idcode;
  assign dr_shift_next[29] = dr_shift_reference[29] | capture_idcode;
endmodule
