#!/usr/bin/env python3
"""Writes the block's Liberty timing models of one mode and corner from the characterization
tables of flow/handoff_timing.tcl and the boundary file of flow/handoff_boundary.tcl.

Two libraries come out, since a Liberty arc holds one delay: the late one for maximum-delay
analysis (late clock-to-output delays and transitions) and the early one for minimum-delay
analysis (early ones). Both carry every setup, recovery, hold and removal arc, the clock pins'
tree latency, the input capacitances and the pin limits, so that either one read alone still
checks every input."""

import argparse
import pathlib
import re
import subprocess
import sys


class ModelError(Exception):
    pass


def read_lines(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error.strerror}")
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        words = tcl_words(line, path, number)
        if words:
            lines.append((number, words))
    return lines


def tcl_words(line, path, number):
    # The files are written by Tcl's list command: words apart by spaces, a word with spaces or
    # brackets in braces, or with its brackets escaped.
    words = []
    position = 0
    while position < len(line):
        if line[position] == " ":
            position += 1
            continue
        if line[position] == "{":
            end = line.find("}", position)
            if end < 0:
                raise ModelError(f"{path}:{number}: unclosed brace")
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = line.find(" ", position)
            end = len(line) if end < 0 else end
            words.append(re.sub(r"\\(.)", r"\1", line[position:end]))
            position = end
    return words


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise ModelError(f"{where}: '{word}' is not a number")


def read_boundary(path):
    boundary = {"clocks": {}, "capacitance": {}, "directions": {}, "supplies": []}
    for line_number, words in read_lines(path):
        where = f"{path}:{line_number}"
        kind = words[0]
        if kind == "mode":
            boundary["mode"], boundary["corner"] = words[1], words[3]
        elif kind == "area":
            boundary["area"] = number(words[1], where)
        elif kind == "supply":
            if words[2] not in ("power", "ground"):
                raise ModelError(f"{where}: supply type '{words[2]}'")
            boundary["supplies"].append((words[1], words[2]))
        elif kind == "clock":
            fields = dict(zip(words[2::2], words[3::2]))
            boundary["clocks"][words[1]] = fields
        elif kind == "capacitance":
            boundary["capacitance"][words[1]] = number(words[2], where)
        elif kind == "slack":
            boundary["directions"][words[1]] = words[2]
        elif kind == "drive":
            if len(words) != 9:
                raise ModelError(f"{where}: unreadable drive line")
            boundary.setdefault("drive", {})[words[1]] = words
        else:
            raise ModelError(f"{where}: unknown line '{kind}'")
    for key in ("mode", "area"):
        if key not in boundary:
            raise ModelError(f"{path}: no {key} line")
    if not boundary["clocks"] or not boundary["supplies"]:
        raise ModelError(f"{path}: no clocks or no supplies")
    return boundary


def read_arcs(path):
    arcs = {"checks": [], "delays": {}, "transitions": {}, "clock_tree": {}}
    for line_number, words in read_lines(path):
        where = f"{path}:{line_number}"
        kind = words[0]
        if kind == "mode":
            arcs["mode"], arcs["corner"] = words[1], words[3]
        elif kind == "input_slews":
            arcs["input_slews"] = [number(word, where) for word in words[1:]]
        elif kind == "output_loads":
            arcs["output_loads"] = [number(word, where) for word in words[1:]]
        elif kind == "clock_slews":
            arcs["clock_slews"] = [number(word, where) for word in words[1:]]
        elif kind == "reference_arrival":
            if len(words) != 4:
                raise ModelError(f"{where}: unreadable reference arrival")
            arcs.setdefault("reference_arrival", {})[words[1]] = [number(word, where) for word in words[2:4]]
        elif kind == "clock_tree":
            values = [number(word, where) for word in words[3:]]
            if len(values) != 4:
                raise ModelError(f"{where}: a clock tree line needs four values")
            arcs["clock_tree"][words[2]] = (words[1], values)
        elif kind == "check":
            port, clock, timing_type, transition = words[1:5]
            values = [number(word, where) for word in words[5:]]
            if len(values) != len(arcs.get("input_slews", [])) * len(arcs.get("clock_slews", [])):
                raise ModelError(f"{where}: {len(values)} values for the input and clock transitions")
            arcs["checks"].append((port, clock, timing_type, transition, values))
        elif kind in ("comb", "comb_transition"):
            source, port, side, transition = words[1:5]
            values = [number(word, where) for word in words[5:]]
            if len(values) != len(arcs.get("input_slews", [])) * len(arcs.get("output_loads", [])):
                raise ModelError(f"{where}: {len(values)} values for the input transitions and output loads")
            arcs.setdefault(kind, {})[(port, source, side, transition)] = values
        elif kind in ("delay", "transition"):
            port, clock, side, transition = words[1:5]
            values = [number(word, where) for word in words[5:]]
            if len(values) != len(arcs.get("output_loads", [])) * len(arcs.get("clock_slews", [])):
                raise ModelError(f"{where}: {len(values)} values for the clock transitions and output loads")
            arcs["delays" if kind == "delay" else "transitions"][(port, clock, side, transition)] = values
        else:
            raise ModelError(f"{where}: unknown line '{kind}'")
    for key in ("mode", "input_slews", "output_loads", "clock_slews"):
        if key not in arcs:
            raise ModelError(f"{path}: no {key} line")
    if set(arcs["delays"]) != set(arcs["transitions"]):
        raise ModelError(f"{path}: delays and transitions name different arcs")
    if set(arcs.get("comb", {})) != set(arcs.get("comb_transition", {})):
        raise ModelError(f"{path}: combinational delays and transitions name different arcs")
    return arcs


CALIBRATION_TCL = """
read_liberty {library}
read_verilog {verilog}
link_design swd_input_pins
create_clock -name virtual -period 10000
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_driving_cell -lib_cell {cell} -pin {pin} [all_inputs]
set pin_capacitance [get_property [get_lib_pins */{load_cell}/A] capacitance]
set ports {{{ports}}}
set targets {{{targets}}}
set totals {{{totals}}}
set rising {{{rising}}}
set slopes {{{slopes}}}
set port_slews {{{port_slews}}}
# The driver's delay into each port's lumped load: of the rising edge at a clock pin, else the mean
# of rise and fall.
proc delays {{loads}} {{
  global pin_capacitance rising slopes port_slews
  set index 0
  foreach load $loads {{
    set_load [expr {{max(0.0, $load - $pin_capacitance)}}] [get_nets a$index]
    incr index
  }}
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set found {{}}
  for {{set index 0}} {{$index < [llength $loads]}} {{incr index}} {{
    set pin [get_pins u$index/A]
    if {{[lindex $rising $index]}} {{
      # A clock pin's edge also moves the tree's arrival by its transition, as the models' own tables
      # give it (slope ps/ps), against the transition that the driver gives the block's net.
      set slew [get_property $pin slew_max_rise]
      lappend found [expr {{[get_property $pin arrival_max_rise] + [lindex $slopes $index] * ($slew - [lindex $port_slews $index])}}]
    }} else {{
      # A data input's transition moves its paths' delay too, by the slope of its setup arcs.
      set slew [expr {{([get_property $pin slew_max_rise] + [get_property $pin slew_max_fall]) / 2.0}}]
      lappend found [expr {{([get_property $pin arrival_max_rise] + [get_property $pin arrival_max_fall]) / 2.0 + [lindex $slopes $index] * ($slew - [lindex $port_slews $index])}}]
    }}
  }}
  return $found
}}
set low {{}}
set high $totals
foreach total $totals {{
  lappend low $pin_capacitance
}}
for {{set step 0}} {{$step < 30}} {{incr step}} {{
  set middle {{}}
  foreach a $low b $high {{
    lappend middle [expr {{($a + $b) / 2.0}}]
  }}
  set next_low {{}}
  set next_high {{}}
  foreach delay [delays $middle] target $targets m $middle a $low b $high {{
    if {{$delay < $target}} {{
      lappend next_low $m
      lappend next_high $b
    }} else {{
      lappend next_low $a
      lappend next_high $m
    }}
  }}
  set low $next_low
  set high $next_high
}}
foreach port $ports a $low b $high total $totals {{
  puts "effective $port [expr {{($a + $b) / 2.0}}] $total"
}}
"""


def effective_capacitances(work, library, cell, pin, ports, sta):
    """{port: capacitance}: the lumped load into which the driver has the delay that it has into the
    port's net in the flat block. ports: {port: (total capacitance, target delay in ps, clock pin,
    slope of the tree's arrival over the clock pin's transition, the transition at the block's port)}."""
    work.mkdir(parents=True, exist_ok=True)
    names = sorted(ports)
    verilog = work / "input_pins.v"
    lines = ["// One driver's load for each input, for scripts/write_liberty_model.py.",
             "module swd_input_pins(" + ", ".join(f"a{i}, y{i}" for i in range(len(names))) + ");"]
    for index in range(len(names)):
        lines += [f"  input a{index};", f"  output y{index};",
                  f"  BUFx2_ASAP7_75t_R u{index} (.A(a{index}), .Y(y{index}));"]
    lines.append("endmodule")
    verilog.write_text("\n".join(lines) + "\n")
    script = work / "input_pins.tcl"
    script.write_text(CALIBRATION_TCL.format(
        library=library, verilog=verilog, cell=cell, pin=pin, load_cell="BUFx2_ASAP7_75t_R",
        ports=" ".join("{" + name + "}" for name in names),
        targets=" ".join(f"{ports[name][1]:.4f}" for name in names),
        totals=" ".join(f"{ports[name][0]:.4f}" for name in names),
        rising=" ".join("1" if ports[name][2] else "0" for name in names),
        slopes=" ".join(f"{ports[name][3]:.5f}" for name in names),
        port_slews=" ".join(f"{ports[name][4]:.3f}" for name in names)))
    try:
        completed = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                                   text=True, timeout=600)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        raise ModelError(f"the input capacitance calibration did not run: {error}")
    (work / "input_pins.log").write_text(completed.stdout + completed.stderr)
    found = {}
    for match in re.finditer(r"^effective (\S+) (\S+) (\S+)$", completed.stdout, re.M):
        found[match.group(1)] = float(match.group(2))
    if completed.returncode != 0 or set(found) != set(names):
        raise ModelError(f"the input capacitance calibration failed; see {work / 'input_pins.log'}")
    return found


def read_drive(path, boundary_drive, rising_ports):
    """{port: drive delay in ps} from the delays to each input's first load with the driver
    (boundary) and without it (path): mean of late and early, of the rising edge at a clock pin and
    of rise and fall elsewhere."""
    without = {}
    for line_number, words in read_lines(path):
        if words[0] != "drive" or len(words) != 9:
            raise ModelError(f"{path}:{line_number}: unreadable drive line")
        without[words[1]] = words
    delays = {}
    for port, words in boundary_drive.items():
        if port not in without or without[port][2] != words[2]:
            raise ModelError(f"{path}: no drive line for {port} at load {words[2]}")
        differences = []
        # The fields are late rise, late fall, early rise, early fall.
        for index in ((5, 7) if port in rising_ports else range(5, 9)):
            if words[index] == "none" or without[port][index] == "none":
                continue
            differences.append(float(words[index]) - float(without[port][index]))
        # A constant input (case analysis) has no timed edge and no drive delay.
        if differences:
            delays[port] = sum(differences) / len(differences)
    return delays


def load_at_limit(loads, slews, limit):
    """The load at which the output's transition reaches the limit, linear between points."""
    if slews[0] > limit:
        return None
    for index in range(1, len(loads)):
        if slews[index] >= limit:
            low, high = slews[index - 1], slews[index]
            return loads[index - 1] + (limit - low) * (loads[index] - loads[index - 1]) / (high - low)
    return loads[-1]


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def values_text(values):
    return ", ".join(f"{value:.2f}" for value in values)


def rows_text(values, width, indent):
    rows = [values[start:start + width] for start in range(0, len(values), width)]
    return (", \\\n" + " " * indent).join(f'"{values_text(row)}"' for row in rows)


def pin_text(name, direction, body, indent):
    pad = " " * indent
    lines = [f'{pad}pin("{name}") {{', f"{pad}  direction : {direction};"]
    lines += [f"{pad}  {line}" if line else "" for line in body]
    lines.append(f"{pad}}}")
    return lines


def guarded(arcs, guard):
    """The arcs with the guard band: every check and late delay longer, every early delay shorter."""
    result = dict(arcs)
    result["checks"] = [(port, clock, kind, transition, [value + guard for value in values])
                        for port, clock, kind, transition, values in arcs["checks"]]
    result["delays"] = {key: [value + (guard if key[2] == "late" else -guard) for value in values]
                        for key, values in arcs["delays"].items()}
    result["comb"] = {key: [value + (guard if key[2] == "late" else -guard) for value in values]
                      for key, values in arcs.get("comb", {}).items()}
    return result


def model_text(boundary, arcs, side, library, note, voltage, temperature, max_transition, input_capacitance):
    slews = arcs["input_slews"]
    loads = arcs["output_loads"]
    clock_slews = arcs["clock_slews"]
    checks_by_port = {}
    for port, clock, timing_type, transition, values in arcs["checks"]:
        checks_by_port.setdefault(port, {}).setdefault((clock, timing_type), {})[transition] = values
    delays_by_port = {}
    for (port, clock, arc_side, transition), values in arcs["delays"].items():
        if arc_side == side:
            slew_values = arcs["transitions"][(port, clock, arc_side, transition)]
            delays_by_port.setdefault(port, {}).setdefault(clock, {})[transition] = (values, slew_values)
    clock_ports = {fields["port"]: name for name, fields in boundary["clocks"].items()}
    for port in clock_ports:
        if port not in arcs["clock_tree"]:
            raise ModelError(f"clock port {port} has no tree latency")

    pins = {}
    for port, direction in boundary["directions"].items():
        body = []
        if direction == "input":
            if port not in boundary["capacitance"]:
                raise ModelError(f"input {port} has no capacitance")
            body.append(f"capacitance : {input_capacitance[port]:.4f};")
            limit = max(clock_slews) if port in clock_ports else max_transition
            body.append(f"max_transition : {limit:.1f};")
            if port in clock_ports:
                body.append("clock : true;")
                clock, values = arcs["clock_tree"][port]
                for timing_type, pair in (("min_clock_tree_path", values[0:2]), ("max_clock_tree_path", values[2:4])):
                    body += ["timing() {", "  timing_sense : positive_unate;", f"  timing_type : {timing_type};",
                             f'  cell_rise(scalar) {{ values("{pair[0]:.3f}"); }}',
                             f'  cell_fall(scalar) {{ values("{pair[1]:.3f}"); }}', "}"]
            for (clock, timing_type), transitions in sorted(checks_by_port.get(port, {}).items()):
                if clock not in boundary["clocks"]:
                    raise ModelError(f"input {port} is checked on {clock}, which has no port")
                body += ["timing() {", f'  related_pin : "{boundary["clocks"][clock]["port"]}";',
                         f"  timing_type : {timing_type};"]
                for transition in ("rise", "fall"):
                    if transition in transitions:
                        body += [f"  {transition}_constraint(swd_input_transition) {{",
                                 f"    values({rows_text(transitions[transition], len(clock_slews), 11)});", "  }"]
                body.append("}")
        elif direction == "output":
            if port in checks_by_port:
                raise ModelError(f"output {port} has check arcs")
            body.append("capacitance : 0.0000;")
            arcs_of_port = delays_by_port.get(port, {})
            limits = []
            for clock in arcs_of_port:
                for transition, (values, slew_values) in arcs_of_port[clock].items():
                    late = arcs["transitions"].get((port, clock, "late", transition), slew_values)
                    limit = load_at_limit(loads, late[:len(loads)], max_transition)
                    if limit is None:
                        raise ModelError(f"output {port} exceeds {max_transition} ps at the smallest load")
                    limits.append(limit)
            if limits:
                body.append(f"max_capacitance : {min(limits):.3f};")
            combinational = {}
            for (output, source, arc_side, transition), values in arcs.get("comb", {}).items():
                if output == port and arc_side == side:
                    combinational.setdefault(source, {})[transition] = (
                        values, arcs["comb_transition"][(output, source, arc_side, transition)])
            for source, transitions in sorted(combinational.items()):
                body += ["timing() {", f'  related_pin : "{source}";', "  timing_sense : non_unate;",
                         "  timing_type : combinational;"]
                for transition in ("rise", "fall"):
                    if transition in transitions:
                        values, slew_values = transitions[transition]
                        for group, table in ((f"cell_{transition}", values), (f"{transition}_transition", slew_values)):
                            body += [f"  {group}(swd_combinational) {{",
                                     f"    values({rows_text(table, len(loads), 11)});", "  }"]
                body.append("}")
            for clock, transitions in sorted(arcs_of_port.items()):
                if clock not in boundary["clocks"]:
                    raise ModelError(f"output {port} is launched by {clock}, which has no port")
                body += ["timing() {", f'  related_pin : "{boundary["clocks"][clock]["port"]}";',
                         "  timing_type : rising_edge;"]
                for transition in ("rise", "fall"):
                    if transition in transitions:
                        values, slew_values = transitions[transition]
                        for group, table in ((f"cell_{transition}", values), (f"{transition}_transition", slew_values)):
                            body += [f"  {group}(swd_output_load) {{",
                                     f"    values({rows_text(table, len(loads), 11)});", "  }"]
                body.append("}")
        else:
            raise ModelError(f"port {port} has direction {direction}")
        pins[port] = (direction, body)

    for port, _, _, _, _ in arcs["checks"]:
        if port not in pins:
            raise ModelError(f"arc on {port}, which the boundary does not list")

    lines = [f"library ({library}) {{", f'  comment : "{note}";', "  delay_model : table_lookup;",
             "  simulation : false;", "  capacitive_load_unit (1,fF);", "  leakage_power_unit : 1pW;",
             '  current_unit : "1mA";', '  pulling_resistance_unit : "1kohm";', '  time_unit : "1ps";',
             '  voltage_unit : "1v";', ""]
    for threshold in ("input_threshold_pct", "output_threshold_pct"):
        lines += [f"  {threshold}_rise : 50;", f"  {threshold}_fall : 50;"]
    for threshold, value in (("slew_lower_threshold_pct", 10), ("slew_upper_threshold_pct", 90)):
        lines += [f"  {threshold}_rise : {value};", f"  {threshold}_fall : {value};"]
    lines += ["  slew_derate_from_library : 1.0;", "", "  nom_process : 1.0;",
              f"  nom_temperature : {temperature:.1f};", f"  nom_voltage : {voltage:.2f};"]
    for name, kind in boundary["supplies"]:
        lines.append(f"  voltage_map ({name}, {voltage if kind == 'power' else 0.0:.2f});")
    lines += ["", "  lu_table_template(swd_input_transition) {", "    variable_1 : constrained_pin_transition;",
              "    variable_2 : related_pin_transition;", f'    index_1("{values_text(slews)}");',
              f'    index_2("{values_text(clock_slews)}");', "  }", "  lu_table_template(swd_output_load) {",
              "    variable_1 : input_net_transition;", "    variable_2 : total_output_net_capacitance;",
              f'    index_1("{values_text(clock_slews)}");', f'    index_2("{values_text(loads)}");', "  }",
              "  lu_table_template(swd_combinational) {", "    variable_1 : input_net_transition;",
              "    variable_2 : total_output_net_capacitance;", f'    index_1("{values_text(slews)}");',
              f'    index_2("{values_text(loads)}");', "  }"]

    buses = {}
    singles = []
    for port in sorted(pins):
        base, index = split_bus(port)
        if index is None:
            singles.append(port)
        else:
            buses.setdefault(base, []).append((index, port))
    for base, members in sorted(buses.items()):
        indices = [index for index, _ in members]
        if sorted(indices) != list(range(len(indices))):
            raise ModelError(f"bus {base} has bits {sorted(indices)}, not 0 to {len(indices) - 1}")
        lines += [f'  type ("{base}") {{', "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {len(indices)};", f"    bit_from : {len(indices) - 1};", "    bit_to : 0;", "  }"]

    lines += ["", '  cell ("swd_top") {', f"    area : {boundary['area']:.3f};", "    is_macro_cell : true;"]
    for name, kind in boundary["supplies"]:
        lines += [f'    pg_pin("{name}") {{', f"      pg_type : primary_{kind};", f"      voltage_name : {name};", "    }"]
    for port in singles:
        direction, body = pins[port]
        lines += pin_text(port, direction, body, 4)
    for base, members in sorted(buses.items()):
        directions = {pins[port][0] for _, port in members}
        if len(directions) != 1:
            raise ModelError(f"bus {base} mixes directions")
        lines += [f'    bus("{base}") {{', f"      bus_type : {base};", f"      direction : {directions.pop()};"]
        for _, port in sorted(members, reverse=True):
            direction, body = pins[port]
            lines += pin_text(port, direction, body, 6)
        lines.append("    }")
    lines += ["  }", "}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("boundary", type=pathlib.Path)
    parser.add_argument("arcs", type=pathlib.Path)
    parser.add_argument("--late", type=pathlib.Path, required=True, help="the maximum-delay library")
    parser.add_argument("--early", type=pathlib.Path, required=True, help="the minimum-delay library")
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--temperature", type=float, required=True)
    parser.add_argument("--max-transition", type=float, required=True, help="ps, the cells' own limit")
    parser.add_argument("--drive", type=pathlib.Path, required=True,
                        help="the characterization's delays to each input's first load, without the driver")
    parser.add_argument("--driver-library", type=pathlib.Path, required=True, help="the constraints' driver's Liberty")
    parser.add_argument("--driver-cell", required=True)
    parser.add_argument("--driver-pin", required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--guard", type=float, required=True,
                        help="ps added to every check and late delay and taken from every early delay")
    args = parser.parse_args()
    try:
        boundary = read_boundary(args.boundary)
        arcs = read_arcs(args.arcs)
        if (boundary["mode"], boundary["corner"]) != (arcs["mode"], arcs["corner"]):
            raise ModelError("the boundary and the arcs are of different modes or corners")
        mode, corner = arcs["mode"], arcs["corner"]
        # INPUT CAPACITANCE
        # An input's net may run far into the block, and its resistance hides part of its capacitance from
        # the driver: lumped, the whole of it would give a driver at the top level a longer delay than it has
        # here, which moves the clock pins' edges and the data's arrival. Each input gets the capacitance
        # into which the constraints' driver has the delay that it has into the block's net: the delay to the
        # net's first load with the driver (boundary session) less that with an ideal edge of the same
        # transition (characterization), mean of rise and fall, late and early.
        # An input that drives no pin, or that the mode holds constant, keeps its net's capacitance.
        clock_ports = {fields["port"] for fields in boundary["clocks"].values()}
        delays = read_drive(args.drive, boundary.get("drive", {}), clock_ports)
        # A clock pin's driver matters where the clock reaches the registers: its delay is the reference
        # register's rising arrival with the driver less that without it, mean of late and early.
        for name, fields in boundary["clocks"].items():
            if name not in arcs.get("reference_arrival", {}):
                raise ModelError(f"the arcs give no reference arrival of clock {name}")
            late, early = arcs["reference_arrival"][name]
            delays[fields["port"]] = ((float(fields["reference_late"]) - late) +
                                      (float(fields["reference_early"]) - early)) / 2
        # The tree's arrival over the clock pin's transition, from the late clock-to-output delays at the
        # constraints' load: mean slope between the two clock transitions around the port's own.
        slopes = {}
        clock_slews = arcs["clock_slews"]
        nominal = arcs["output_loads"].index(4.0) if 4.0 in arcs["output_loads"] else 0
        for name, fields in boundary["clocks"].items():
            port_slew = float(fields["slew_rise"])
            upper = min(max(next((i for i, value in enumerate(clock_slews) if value >= port_slew), len(clock_slews) - 1), 1),
                        len(clock_slews) - 1)
            found = []
            for (port, clock, side, transition), values in arcs["delays"].items():
                if clock == name and side == "late":
                    width = len(arcs["output_loads"])
                    low = values[(upper - 1) * width + nominal]
                    high = values[upper * width + nominal]
                    found.append((high - low) / (clock_slews[upper] - clock_slews[upper - 1]))
            slopes[fields["port"]] = (sum(found) / len(found) if found else 0.0, port_slew)
        # A data input's paths over its transition: the slope of its setup and recovery arcs between the two
        # input transitions around the one that the driver gives it, mean of rise and fall, or the negative
        # slope of its hold arcs where it has no setup arc.
        input_slews = arcs["input_slews"]
        width = len(arcs["clock_slews"])
        for port, words in boundary.get("drive", {}).items():
            if port in clock_ports:
                continue
            port_slew = (float(words[3]) + float(words[4])) / 2
            upper = min(max(next((i for i, value in enumerate(input_slews) if value >= port_slew), len(input_slews) - 1), 1),
                        len(input_slews) - 1)
            found = {"setup": [], "hold": []}
            for arc_port, clock, timing_type, transition, values in arcs["checks"]:
                if arc_port != port:
                    continue
                slope = (values[upper * width] - values[(upper - 1) * width]) / (input_slews[upper] - input_slews[upper - 1])
                if timing_type.startswith(("setup", "recovery")):
                    found["setup"].append(slope)
                else:
                    found["hold"].append(-slope)
            chosen = found["setup"] or found["hold"]
            slopes[port] = (sum(chosen) / len(chosen) if chosen else 0.0, port_slew)
        inputs = {port: (boundary["capacitance"][port], delays[port], port in clock_ports,
                         slopes.get(port, (0.0, 0.0))[0], slopes.get(port, (0.0, 0.0))[1])
                  for port, direction in boundary["directions"].items() if direction == "input" and port in delays}
        capacitance = effective_capacitances(args.work / f"{mode}_{corner}", args.driver_library, args.driver_cell,
                                             args.driver_pin, inputs, args.sta)
        kept = []
        for port, direction in boundary["directions"].items():
            if direction == "input" and port not in capacitance:
                capacitance[port] = boundary["capacitance"][port]
                kept.append(port)
        if kept:
            print(f"write_liberty_model: {mode} {corner}: {len(kept)} inputs without a drive delay (no load or "
                  f"constant) keep their net's capacitance: {' '.join(sorted(kept)[:6])}{' ...' if len(kept) > 6 else ''}")
        for port in sorted(clock_ports):
            print(f"write_liberty_model: {mode} {corner} {port}: the driver's delay {delays[port]:.2f} ps, "
                  f"tree slope {slopes[port][0]:.3f}, capacitance {capacitance[port]:.3f} of "
                  f"{boundary['capacitance'][port]:.3f} fF")
        ratios = sorted(capacitance[port] / inputs[port][0] for port in inputs if inputs[port][0] > 0)
        if not ratios:
            raise ModelError("no input has a drive delay")
        print(f"write_liberty_model: {mode} {corner}: {len(inputs)} inputs, effective over total capacitance "
              f"{ratios[0]:.2f} to {ratios[-1]:.2f}")
        prefix = "swd_top" if mode == "func" else f"swd_top_{mode}"
        for side, path in (("late", args.late), ("early", args.early)):
            library = f"{prefix}_{corner}" + ("_early" if side == "early" else "")
            analysis = "maximum" if side == "late" else "minimum"
            note = (f"Generated by make handoff (flow/handoff_timing.tcl, scripts/write_liberty_model.py) from the "
                    f"block's final database: {mode} mode, {corner} corner, {side} arcs for {analysis}-delay analysis. "
                    f"Do not edit.")
            text = model_text(boundary, guarded(arcs, args.guard), side, library, note, args.voltage,
                              args.temperature, args.max_transition, capacitance)
            partial = path.with_name(path.name + ".partial")
            partial.write_text(text)
            partial.replace(path)
    except ModelError as error:
        print(f"write_liberty_model: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
