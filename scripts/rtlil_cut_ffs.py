#!/usr/bin/env python3
"""rtlil_cut_ffs.py IN.il CELLS.txt OUT.il

Cuts the flip-flops named in CELLS.txt (one 'module/cell' a line, as Yosys's
'select -list' writes them) out of a flat RTLIL module: each flip-flop's Q
becomes a new input port 'fv_cut.<cell>.q', and its D (and EN, where it has
one) a new output port 'fv_cut.<cell>.d' ('.en'). Two designs cut alike share
the inputs and have the outputs compared in a miter. Only $dff and $dffe are
taken. A register array's flops keep Yosys's serial number at the end of their
name, which need not match between two designs, so it is left out of the port
name. Any other cell named, a cell not found, a name made by a pass
('$auto$') or two cells with one port name is an error (exit 1).
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    src, names_file, dst = sys.argv[1:]
    lines = open(src).read().split("\n")
    wanted = set()
    for line in open(names_file):
        line = line.strip()
        if not line:
            continue
        module, _, cell = line.partition("/")
        if not cell:
            sys.exit(f"rtlil_cut_ffs: unreadable line '{line}'")
        wanted.add(cell)
    if not wanted:
        sys.exit("rtlil_cut_ffs: no cells named")
    ports = {}
    for cell in wanted:
        if cell.startswith("$auto$"):
            sys.exit(f"rtlil_cut_ffs: automatic cell name {cell}")
        port = re.sub(r"\$\d+$", "", cell)
        if port in ports:
            sys.exit(f"rtlil_cut_ffs: {cell} and {ports[port]} give one port name")
        ports[port] = cell

    out = []
    top_modules = set()
    module_end = {}
    module_name = None
    found = {}
    port_max = 0
    i = 0
    pending_attrs = []
    while i < len(lines):
        line = lines[i]
        stripped = line.strip()
        if stripped.startswith("module "):
            module_name = stripped.split()[1].lstrip("\\")
            in_module = True
        if stripped == "end" and not line.startswith(" "):
            module_end[module_name] = len(out)
        m = re.match(r"\s*wire .*\b(input|output|inout) (\d+) ", line)
        if m and module_name in (top_modules or {module_name}):
            port_max = max(port_max, int(m.group(2)))
        m = re.match(r"\s*cell (\S+) (\S+)$", line)
        if m and m.group(2).lstrip("\\") in wanted:
            ctype, cname = m.group(1), m.group(2).lstrip("\\")
            if ctype not in ("$dff", "$dffe"):
                sys.exit(f"rtlil_cut_ffs: {cname} is a {ctype}")
            conns = {}
            params = {}
            i += 1
            while lines[i].strip() != "end":
                words = lines[i].split(None, 2)
                if words[0] == "connect":
                    conns[words[1]] = words[2]
                elif words[0] == "parameter":
                    params[words[1]] = words[2]
                i += 1
            pending_attrs.clear()
            # drop the attributes written ahead of the cell
            while out and out[-1].strip().startswith("attribute"):
                out.pop()
            found[cname] = (int(params["\\WIDTH"]), conns)
            top_modules.add(module_name)
            i += 1
            continue
        out.append(line)
        i += 1
    if len(top_modules) != 1:
        sys.exit(f"rtlil_cut_ffs: expected the cells in one module, found {sorted(top_modules)}")
    missing = wanted - set(found)
    if missing:
        sys.exit("rtlil_cut_ffs: cells not found: " + ", ".join(sorted(missing)))

    # new ports and connections go ahead of the module's 'end'
    end = module_end[next(iter(top_modules))]
    extra = []
    port = port_max
    for cname in sorted(found):
        width, conns = found[cname]
        q, d, en = conns["\\Q"], conns["\\D"], conns.get("\\EN")
        base = "\\fv_cut." + re.sub(r"\$\d+$", "", cname)
        port += 1
        extra.append(f"  wire width {width} input {port} {base}.q")
        extra.append(f"  connect {q} {base}.q")
        port += 1
        extra.append(f"  wire width {width} output {port} {base}.d")
        extra.append(f"  connect {base}.d {d}")
        if en is not None:
            port += 1
            extra.append(f"  wire width 1 output {port} {base}.en")
            extra.append(f"  connect {base}.en {en}")
    out[end:end] = extra
    open(dst, "w").write("\n".join(out))
    print(f"rtlil_cut_ffs: cut {len(found)} flip-flops")


if __name__ == "__main__":
    main()
