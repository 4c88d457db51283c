#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from pathlib import Path

# What bounds a path is named by the first of these rules that holds. A share
# is of the path delay, which is the clock-to-output or input delay, the cells
# and the wires, and in setup also the endpoint's setup time or output delay.
MACRO_SHARE = 0.50     # clock-to-output of a macro, or setup or hold time at its pin
SELECT_SHARE = 0.35    # cells from a bank's read port to a lane register
PORT_SHARE = 0.40      # input or output delay of a port
WIRE_SHARE = 0.40      # net delay and the delay of buffers and inverters
SKEW_SHARE = 0.20      # launch later than capture in setup, capture later than launch in hold
SETUP_STAGES = 12      # logic depth in setup, at least this many logic cells after the startpoint
HOLD_STAGES = 2        # logic depth in hold, at most this many logic cells
# a path that meets none of them is listed as mixed

# An extraction of another layout leaves drivers without parasitics, or with
# only part of them. The flow's own extraction leaves about 200, the unloaded
# CON and SN outputs of the adder cells. The open outputs of the spare cells
# are taken off the count in the session.
UNANNOTATED_DRIVERS = 500
PARTIAL_DRIVERS = 0

PICO = 1e12
LANE = re.compile(r"^(g_lane\[\d+\]\.u_lane)\.")
REPEATER = re.compile(r"^(BUF|INV|HB)")
BANK_READ = re.compile(r"^u_bank_\d+\.u_ram/rd_out")
CORNERS = ("slow", "fast")
FOCUS = (("lane_read", "lane read"), ("fma_in", "into the multiply-add"), ("fma_out", "out of the multiply-add"))


class RecordError(Exception):
    pass


def read_session(path, mode, corner):
    if not path.is_file():
        raise RecordError(f"{path.name}: missing, the {mode} session at the {corner} corner did not run")
    lines = path.read_text().splitlines()
    if not lines or lines[-1].strip() != "complete":
        raise RecordError(f"{path.name}: unfinished, the {mode} session at the {corner} corner stopped early")
    session = {"clocks": {}}
    for line in lines[:-1]:
        key, _, value = line.partition(" ")
        if key == "clock":
            try:
                name, period, *waveform = value.split()
                session["clocks"][name] = (float(period), [float(edge) for edge in waveform])
            except ValueError:
                raise RecordError(f"{path.name}: can't parse '{line}'")
        elif key == "annotation":
            try:
                session[key] = [int(count) for count in value.split()]
            except ValueError:
                raise RecordError(f"{path.name}: can't parse '{line}'")
        elif key in ("macros", "checks"):
            session[key] = value.split()
        else:
            session[key] = value
    for key in ("mode", "corner", "database", "parasitics", "annotation", "macros", "checks"):
        if key not in session:
            raise RecordError(f"{path.name}: no '{key}' line")
    if (session["mode"], session["corner"]) != (mode, corner):
        raise RecordError(f"{path.name}: holds {session['mode']} at {session['corner']}")
    unannotated, partial = session["annotation"]
    if unannotated > UNANNOTATED_DRIVERS or partial > PARTIAL_DRIVERS:
        raise RecordError(f"{path.name}: {unannotated} drivers without parasitics and {partial} with part of them, "
                          f"so {session['parasitics']} is not the extraction of {session['database']}")
    return session


def read_dump(path, empty=False):
    if not path.is_file():
        raise RecordError(f"{path.name}: missing")
    try:
        checks = json.loads(path.read_text())["checks"]
        for check in checks:
            for key in ("type", "startpoint", "endpoint", "source_path", "margin", "slack"):
                if key not in check:
                    raise KeyError(key)
            for point in check["source_path"]:
                float(point["arrival"])
    except (ValueError, KeyError, TypeError) as error:
        raise RecordError(f"{path.name}: can't be parsed ({type(error).__name__}: {error})")
    if not checks and not empty:
        raise RecordError(f"{path.name}: holds no path")
    return checks


def unit(pin, macro_instances):
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "[*]", pin)
    instance = pin.split("/")[0]
    if instance in macro_instances:
        return f"macro {instance}"
    lane = LANE.match(instance)
    if lane:
        return lane.group(1)
    return instance.split(".")[0]


def clock_edge(session, clock, edge, source_arrival):
    # the clock port's arrival is its edge plus the port's own delay, which
    # is far below a period
    period, waveform = session["clocks"][clock]
    offset = waveform[0 if edge == "rise" else 1]
    return offset + math.floor((source_arrival - offset) / period + 1e-6) * period


def latency(session, check, side):
    path = check.get(f"{side}_clock_path") or []
    if not path:
        return None, None
    edge = clock_edge(session, check[f"{side}_clock"], check[f"{side}_clock_edge"], path[0]["arrival"])
    return path[-1]["arrival"], path[-1]["arrival"] - edge


def analyse(check, session, hold):
    macros = set(session["macros"])
    source = check["source_path"]
    macro_instances = {point.get("instance") for point in source if point.get("cell") in macros}

    # Data path: an arc within one instance is a cell, between two a net. A
    # long net is carried by buffers and inverters, whose delay follows from
    # the wire they drive, so they count as wire.
    launch_at, launch_latency = latency(session, check, "source")
    _, capture_latency = latency(session, check, "target")
    start_delay = 0.0 if launch_at is None else source[0]["arrival"] - launch_at
    cells = wires = 0.0
    stages = 0
    for before, after in zip(source, source[1:]):
        step = after["arrival"] - before["arrival"]
        instance = after.get("instance")
        if not instance or instance != before.get("instance") or REPEATER.match(after.get("cell", "")):
            wires += step
        else:
            cells += step
            stages += 1
    delay = start_delay + cells + wires

    # The dumps give the endpoint's setup time as margin and its hold time as
    # minus margin. Reconvergence pessimism comes back positive in setup and
    # negative in hold.
    margin = check["margin"]
    requirement = -margin if hold else margin
    crpr = check.get("crpr", 0.0)
    skew = None
    if launch_latency is not None and capture_latency is not None and check["type"] == "check":
        skew = capture_latency - launch_latency + crpr if hold else launch_latency - capture_latency - crpr
    total = delay if hold else delay + max(margin, 0.0)

    start_pin, end_pin = check["startpoint"], check["endpoint"]
    start_macro = source[0].get("cell") in macros
    end_macro = source[-1].get("cell") in macros
    macro = max(start_delay if start_macro else 0.0, abs(requirement) if end_macro else 0.0)
    port = max(start_delay if "/" not in start_pin else 0.0,
               margin if "/" not in end_pin and not hold else 0.0)
    lane_read = bool(BANK_READ.match(start_pin)) and LANE.match(end_pin) is not None

    def share(part):
        return part / total if total > 0 else 0.0

    if share(macro) >= MACRO_SHARE:
        bound = f"macro access, {macro * PICO:.0f} ps"
    elif lane_read and share(cells) >= SELECT_SHARE:
        bound = f"bank select, {stages} cells {cells * PICO:.0f} ps"
    elif share(port) >= PORT_SHARE:
        bound = f"port budget, {port * PICO:.0f} ps"
    elif share(wires) >= WIRE_SHARE:
        bound = f"wire, {share(wires):.0%}"
    elif skew is not None and share(skew) >= SKEW_SHARE:
        bound = f"clock skew, {skew * PICO:.0f} ps"
    elif (stages <= HOLD_STAGES) if hold else (stages >= SETUP_STAGES):
        bound = f"logic depth, {stages} stages"
    else:
        bound = f"mixed, {stages} stages"

    start_unit = unit(start_pin, macro_instances)
    end_unit = unit(end_pin, macro_instances)
    return {
        "startpoint": start_pin,
        "endpoint": end_pin,
        "unit": end_unit if start_unit == end_unit else f"{start_unit} to {end_unit}",
        "slack": check["slack"] * PICO,
        "bound": bound,
        "start": start_delay * PICO,
        "cells": cells * PICO,
        "stages": stages,
        "wires": wires * PICO,
        "requirement": requirement * PICO,
        "skew": None if skew is None else skew * PICO,
    }


def literal(text):
    return f"``{text}``"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def worst_table(title, paths, rows):
    body = [[str(rank), f"{path['slack']:+.1f}", literal(path["startpoint"]), literal(path["endpoint"]),
             literal(path["unit"]), path["bound"]]
            for rank, path in enumerate(sorted(paths, key=lambda path: path["slack"])[:rows], 1)]
    return list_table(title, ["#", "slack (ps)", "startpoint", "endpoint", "unit", "bound"], body)


def focus_table(title, paths):
    body = []
    for name, path in paths:
        if path is None:
            body.append([name, "not timed in this mode"] + [""] * 8)
            continue
        skew = "-" if path["skew"] is None else f"{path['skew']:.1f}"
        body.append([name, f"{path['slack']:+.1f}", literal(path["startpoint"]), literal(path["endpoint"]),
                     f"{path['start']:.1f}", f"{path['cells']:.1f} ({path['stages']})", f"{path['wires']:.1f}",
                     f"{path['requirement']:.1f}", skew, path["bound"]])
    header = ["path", "slack (ps)", "startpoint", "endpoint", "clock to output (ps)", "cells, ps (stages)",
              "wires and repeaters (ps)", "setup (ps)", "skew (ps)", "bound"]
    return list_table(title, header, body)


def analyse_dump(path, session, hold, empty=False):
    checks = read_dump(path, empty)
    try:
        return [analyse(check, session, hold) for check in checks]
    except (KeyError, IndexError, TypeError, ValueError) as error:
        raise RecordError(f"{path.name}: can't be parsed ({type(error).__name__}: {error})")


def record(dumps, modes, rows):
    failures = []
    inputs = {}
    body = []
    for mode in modes:
        tables = {}
        for corner in CORNERS:
            try:
                session = read_session(dumps / f"{mode}_{corner}.session", mode, corner)
                inputs[corner] = (session["database"], session["parasitics"])
                for check in session["checks"]:
                    hold = check == "hold"
                    paths = analyse_dump(dumps / f"{mode}_{corner}_{check}.json", session, hold)
                    tables[check, corner] = worst_table(f"{mode}: {check} at the {corner} corner", paths, rows)
                if corner == "slow":
                    focus = []
                    # test_mode cuts the macros' read ports in shift and capture
                    for stem, name in FOCUS:
                        paths = analyse_dump(dumps / f"{mode}_{corner}_{stem}.json", session, False, empty=True)
                        focus.append((name, min(paths, key=lambda path: path["slack"]) if paths else None))
                    tables["focus", corner] = focus_table(
                        f"{mode}: lane read and multiply-add, setup at the slow corner", focus)
            except RecordError as error:
                failures.append(str(error))
        if tables:
            body += [mode, "-" * len(mode), ""]
            for key in (("setup", "slow"), ("focus", "slow"), ("hold", "slow"), ("hold", "fast")):
                body += tables.get(key, [])

    lines = [".. generated by scripts/timing_record.py from the dumps of scripts/timing_record.tcl", ""]
    for corner in CORNERS:
        if corner in inputs:
            database, spef = inputs[corner]
            lines.append(f"The {corner} corner: database ``{database}``, parasitics ``{spef}``.")
            lines.append("")
    return lines + body, failures


def main():
    parser = argparse.ArgumentParser(
        description="Tables of the worst setup and hold endpoints from the dumps of scripts/timing_record.tcl.",
        epilog="Exits with 1 when a session is missing or unfinished, or one of its dumps is missing, "
               "empty or can't be parsed.")
    parser.add_argument("dumps", type=Path, help="folder of the sessions' dumps")
    parser.add_argument("--modes", default="func shift capture bist jtag")
    parser.add_argument("--rows", type=int, default=10)
    parser.add_argument("-o", "--output", type=Path)
    arguments = parser.parse_args()

    lines, failures = record(arguments.dumps, arguments.modes.split(), arguments.rows)
    text = "\n".join(lines).rstrip() + "\n"
    if arguments.output:
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)
    for failure in failures:
        print(f"error: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
