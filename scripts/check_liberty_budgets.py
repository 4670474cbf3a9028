#!/usr/bin/env python3

import argparse
import bisect
import pathlib
import re
import sys
import tomllib


class CheckError(Exception):
    pass


# LIBERTY READER
# Groups, simple and complex attributes; anything else stops the check.
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"unreadable text at offset {position}")
        position = match.end()
        word = match.group()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word
    if position != len(text):
        raise CheckError(f"unreadable text at offset {position}")


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_group(stream, kind, names):
    group = {"kind": kind, "names": names, "attributes": {}, "groups": []}
    while True:
        word = next(stream, None)
        if word is None:
            raise CheckError(f"group {kind}({', '.join(names)}) is not closed")
        if word == "}":
            return group
        following = next(stream, None)
        if following == ":":
            value = []
            for part in stream:
                if part == ";":
                    break
                if part in (":", "{", "}", "(", ")"):
                    raise CheckError(f"attribute {word} in {kind} is not closed by a semicolon")
                value.append(unquote(part))
            else:
                raise CheckError(f"attribute {word} is not closed")
            group["attributes"][word] = " ".join(value)
        elif following == "(":
            arguments = []
            for part in stream:
                if part == ")":
                    break
                if part != ",":
                    arguments.append(unquote(part))
            else:
                raise CheckError(f"{word}( is not closed")
            after = next(stream, None)
            if after == "{":
                group["groups"].append(parse_group(stream, word, arguments))
            elif after == ";":
                group["attributes"][word] = arguments
            else:
                raise CheckError(f"{word}(...) is followed by '{after}' in {kind}")
        else:
            raise CheckError(f"unexpected '{following}' after '{word}' in {kind}")


def read_liberty(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    stream = tokens(text)
    if next(stream, None) != "library" or next(stream, None) != "(":
        raise CheckError(f"{path} does not begin with a library group")
    name = next(stream, None)
    if next(stream, None) != ")" or next(stream, None) != "{":
        raise CheckError(f"{path} has a malformed library header")
    library = parse_group(stream, "library", [name])
    if next(stream, None) is not None:
        raise CheckError(f"{path} has text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a list of numbers")


def table_value(table, load, where):
    values = table["attributes"].get("values")
    if values is None:
        raise CheckError(f"{where}: table without values")
    values = numbers(" ".join(values), where)
    if len(values) == 1:
        return values[0]
    index = table["attributes"].get("index_1")
    if index is None:
        raise CheckError(f"{where}: table of {len(values)} values without index_1")
    index = numbers(" ".join(index), where)
    if len(index) != len(values):
        raise CheckError(f"{where}: {len(index)} indices for {len(values)} values")
    # Linear between the two nearest loads, extrapolated at the ends.
    upper = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    lower = upper - 1
    slope = (values[upper] - values[lower]) / (index[upper] - index[lower])
    return values[lower] + slope * (load - index[lower])


def pins(library):
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"expected one cell in the library, found {len(cells)}")
    found = {}
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            members = [group]
        elif group["kind"] == "bus":
            members = [member for member in group["groups"] if member["kind"] == "pin"]
        else:
            continue
        for pin in members:
            direction = pin["attributes"].get("direction") or group["attributes"].get("direction")
            if direction not in ("input", "output", "inout"):
                raise CheckError(f"pin {pin['names'][0]} has no direction")
            found[pin["names"][0]] = (direction, pin)
    return found


def arcs(pin, load):
    name = pin["names"][0]
    found = []
    for timing in pin["groups"]:
        if timing["kind"] != "timing":
            continue
        kind = timing["attributes"].get("timing_type", "combinational")
        related = timing["attributes"].get("related_pin")
        if kind.endswith("clock_tree_path"):
            continue
        if related is None:
            raise CheckError(f"{name}: {kind} arc without related_pin")
        tables = {table["kind"]: table for table in timing["groups"]}
        if kind.startswith(("setup_", "hold_")):
            keys = ("rise_constraint", "fall_constraint")
        else:
            keys = ("cell_rise", "cell_fall")
        values = [table_value(tables[key], load, f"{name} {kind}") for key in keys if key in tables]
        if not values:
            raise CheckError(f"{name}: {kind} arc from {related} without {keys[0]} or {keys[1]}")
        found.append((kind, related, max(values)))
    return found


# CONSTRAINTS
CLOCK = re.compile(r"^create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{?([^}\]\s]+)\}?\]")
PORT_DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s.*-clock\s+\[get_clocks\s+\{?([^}\]\s]+)\}?\]"
                        r".*\s-max\s.*\[get_ports\s+(\{[^}]*\}|\S+?)\]\s*$")


def read_constraints(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    clock_ports = {}
    budgets = {}
    for line in lines:
        if match := CLOCK.match(line):
            clock_ports[match.group(1)] = match.group(2)
        elif line.startswith(("set_input_delay", "set_output_delay")) and " -max " in line:
            match = PORT_DELAY.match(line)
            if not match:
                raise CheckError(f"{path}: unread port delay: {line}")
            direction, delay, clock, ports = match.groups()
            for port in ports.strip("{}").split():
                budgets[port] = (clock, "-reference_pin" in line)
    if not clock_ports or not budgets:
        raise CheckError(f"{path} holds no clocks or no port delays")
    return clock_ports, budgets


def read_arrivals(path):
    arrivals = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) != 3 or fields[1] != "mean_arrival_ps":
            raise CheckError(f"{path}: unread line '{line}'")
        arrivals[fields[0]] = float(fields[2])
    return arrivals


# LIMITS
def read_limits(path, mode):
    try:
        limits = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    timing = limits.get("timing", {})
    clocks = {}
    for entry in timing.get("clock", []):
        if mode in entry.get("modes", [mode]):
            for name in entry["name"]:
                clocks.setdefault(name, (entry["period_ns"] * 1e3, entry["uncertainty_ns"][1] * 1e3))
    groups = []
    load = None
    for entry in timing.get("port", []):
        if entry["name"] == ["*"] and "load_ff" in entry:
            load = entry["load_ff"]
        if mode not in entry.get("modes", []) or entry["name"] == ["*"]:
            continue
        groups.append((entry["name"], entry["input_ns"][1] * 1e3, entry["output_ns"][1] * 1e3))
    if not groups or not clocks or load is None:
        raise CheckError(f"{path}: no port groups, clocks or port load for mode {mode}")
    return groups, clocks, load


# BUDGETS
# An input's setup and an output's clock-to-output count from the clock pin. The budgets count
# from the register that the constraints name, which sits at the mean arrival, so that arrival
# takes room from an input and gives it to an output.
def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def judge(library_path, sdc_path, limits_path, mode):
    groups, clocks, load = read_limits(limits_path, mode)
    clock_ports, budgets = read_constraints(sdc_path)
    arrival_path = library_path.with_name(library_path.stem + "_arrival.txt")
    arrivals = read_arrivals(arrival_path)
    library_pins = pins(read_liberty(library_path))
    port_budgets = {name: (input_budget, output_budget) for names, input_budget, output_budget in groups
                    for name in names}

    rows = []
    failures = []
    for names, input_budget, output_budget in groups:
        label = f"{names[0]} group"
        members = {pin: entry for pin, entry in library_pins.items() if base(pin) in names}
        missing = sorted(set(names) - {base(pin) for pin in members})
        if missing:
            failures.append(f"{label}: {', '.join(missing)} not in the Liberty")
        worst = {}
        counted = {"input": 0, "output": 0}
        for pin, (direction, group) in sorted(members.items()):
            if pin not in budgets:
                failures.append(f"{label}: {pin} has no -max port delay in the constraints")
                continue
            clock, from_register = budgets[pin]
            if clock not in clocks or clock not in clock_ports:
                failures.append(f"{label}: {pin} is timed on {clock}, which the limits or constraints do not define")
                continue
            if from_register and clock not in arrivals:
                failures.append(f"{label}: no mean arrival of {clock} in {arrival_path.name}")
                continue
            period, uncertainty = clocks[clock]
            arrival = arrivals[clock] if from_register else 0.0
            for kind, related, value in arcs(group, load):
                if direction == "input" and kind.startswith("setup_") and related == clock_ports[clock]:
                    used = value + input_budget + arrival
                    room = period - uncertainty
                    text = f"setup {value:6.1f} + budget {input_budget:6.1f} + arrival {arrival:5.1f}"
                elif direction == "output" and kind in ("rising_edge", "falling_edge") and related == clock_ports[clock]:
                    used = value + output_budget
                    room = period - uncertainty + arrival
                    text = f"clock to output {value:6.1f} + budget {output_budget:6.1f}"
                elif direction == "output" and kind == "combinational":
                    if base(related) not in port_budgets:
                        failures.append(f"{label}: {pin} has a combinational arc from {related}, which has no budget")
                        continue
                    used = port_budgets[base(related)][0] + value + output_budget
                    room = period - uncertainty
                    text = f"from {related} {value:6.1f} + both budgets"
                else:
                    continue
                counted[direction] += 1
                margin = room - used
                if margin < 0:
                    failures.append(f"{label}: {pin} {text} = {used:.1f} ps exceeds {room:.1f} ps by {-margin:.1f} ps")
                if direction not in worst or margin < worst[direction][0]:
                    worst[direction] = (margin, pin, text, used, room)
        for direction in ("input", "output"):
            if any(entry[0] == direction for entry in members.values()) and counted[direction] == 0:
                failures.append(f"{label}: no {direction} arc on its clock in the Liberty")
            if direction in worst:
                margin, pin, text, used, room = worst[direction]
                rows.append(f"  {label:<16} {direction:<6} {pin:<15} {text} = {used:6.1f} of {room:6.1f} ps, "
                            f"margin {margin:6.1f} ps")
    return arrivals, rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("limits", type=pathlib.Path)
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("liberty", type=pathlib.Path, nargs="+")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    failed = 0
    for library_path in args.liberty:
        try:
            arrivals, rows, failures = judge(library_path, args.sdc, args.limits, args.mode)
        except (CheckError, KeyError, IndexError, StopIteration) as error:
            print(f"liberty_budgets: {library_path.name}: FAIL, cannot judge: {error}")
            failed += 1
            continue
        mean = ", ".join(f"{clock} {value:.1f} ps" for clock, value in sorted(arrivals.items()))
        print(f"liberty_budgets: {library_path.name}, budgets from the mean clock arrival ({mean})")
        print("\n".join(rows))
        for failure in failures:
            print(f"liberty_budgets: {library_path.name}: FAIL {failure}")
        failed += bool(failures)
    verdict = "FAIL" if failed else "PASS"
    print(f"liberty_budgets: {verdict}, {len(args.liberty) - failed} of {len(args.liberty)} views within the port budgets")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
