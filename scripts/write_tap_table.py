#!/usr/bin/env python3
"""Write the TAP instruction table of arauca_gv from the instruction decode of its TAP RTL."""

import argparse
import re
import sys


def sized_value(text):
    """Value of a sized Verilog literal such as 4'b1001 or 32'h1A6C_5001."""
    match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", text.strip())
    if not match:
        raise ValueError(f"not a sized literal: {text}")
    base = {"b": 2, "h": 16, "d": 10}[match.group(2)]
    return int(match.group(1)), int(match.group(3).replace("_", ""), base)


def case_block(text, selector, after):
    """Items of the case on the selector that follows the text 'after'."""
    start = text.index(after)
    start = text.index(f"case ({selector})", start)
    end = text.index("endcase", start)
    items = {}
    for line in text[start:end].splitlines()[1:]:
        match = re.match(r"\s*(\w+)\s*:\s*(.*?);?\s*$", line)
        if match:
            items[match.group(1)] = match.group(2).rstrip(";").strip()
    return items


def decode(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    width = int(re.search(r"logic\s*\[(\d+):0\]\s*instruction\s*;", text).group(1)) + 1

    codes = {}
    for name, literal in re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*(\w+)\s*=\s*([^;]+);", text):
        size, value = sized_value(literal)
        if size == width:
            codes[name] = value
    idcode_value = None
    for name, literal in re.findall(r"localparam\s+logic\s*\[31:0\]\s*(\w+)\s*=\s*([^;]+);", text):
        idcode_value = sized_value(literal)[1]

    resets = [re.search(r"\binstruction\s*<=\s*(\w+)\s*;", body)
              for body in re.findall(r"if\s*\(!trst_n\)\s*begin(.*?)\bend\b", text, re.S)]
    reset_instruction = [found.group(1) for found in resets if found][0]
    capture_ir = sized_value(re.search(r"CAPTURE_IR\s*:\s*ir_shift\s*<=\s*([^;]+);", text).group(1))[1]

    capture = case_block(text, "instruction", "state == CAPTURE_DR")
    shift = case_block(text, "instruction", "state == SHIFT_DR")
    selects = re.findall(r"assign\s+(\w+)\s*=\s*instruction\s*==\s*(\w+)\s*;", text)
    # a select that leaves through a buffer cell is named by the port it drives
    buffered = dict(re.findall(r"\.A\s*\(\s*(\w+)\s*\)\s*,\s*\.Y\s*\(\s*(\w+)\s*\)", text))
    selects = [(buffered.get(signal, signal), instruction) for signal, instruction in selects]

    def length(statement):
        whole = re.fullmatch(r"dr_shift\s*<=\s*\{tdi,\s*dr_shift\[(\d+):1\]\}", statement)
        part = re.fullmatch(r"dr_shift\[(\d+):0\]\s*<=\s*\{tdi,\s*dr_shift\[(\d+):1\]\}", statement)
        single = re.fullmatch(r"dr_shift\[0\]\s*<=\s*tdi", statement)
        if whole:
            return int(whole.group(1)) + 1
        if part:
            return int(part.group(1)) + 1
        if single:
            return 1
        raise ValueError(f"unread shift statement: {statement}")

    rows = []
    for code in range(2 ** width):
        names = [name for name, value in codes.items() if value == code]
        name = names[0] if names else "BYPASS"
        register = name if name in shift else "BYPASS"
        statement = shift.get(name, shift["default"])
        selected = [signal for signal, instruction in selects if instruction == name]
        rows.append({"code": format(code, f"0{width}b"), "instruction": name, "register": register,
                     "length": length(statement), "selects": ",".join(selected) or "-"})
    return {"width": width, "capture_ir": format(capture_ir, f"0{width}b"), "reset": reset_instruction,
            "idcode": idcode_value, "rows": rows, "capture": capture}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="TAP module (rtl/agv_tap.sv)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        table = decode(args.rtl)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"{args.rtl}: the instruction decode can't be read ({error})")
        return 1
    idcode = table["idcode"]
    lines = [
        f"instruction_register {table['width']} bits, capture {table['capture_ir']}, reset {table['reset']}",
        f"idcode 0x{idcode:08X} version 0x{idcode >> 28:X} part 0x{(idcode >> 12) & 0xFFFF:04X} "
        f"manufacturer 0x{(idcode >> 1) & 0x7FF:03X}",
        f"{'code':<6}{'instruction':<13}{'register':<10}{'length':<8}selects",
    ]
    for row in table["rows"]:
        lines.append(f"{row['code']:<6}{row['instruction']:<13}{row['register']:<10}{row['length']:<8}{row['selects']}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
