#!/usr/bin/env python3
"""Times the block's Liberty models at a top level and compares every port's slack with the flat
timing of the routed block.

For each mode and corner, a top level that holds only the block, read by its late and early
models, is timed in OpenSTA with the mode's own constraints: the clocks and their uncertainty,
the input drivers, the output loads, the port budgets and the delay bounds. The budgets count
from each clock's reference register, whose late and early arrival the boundary file gives, as
sign-off counts them. Each port's worst slack in the required analyses is then compared with the
flat timing's (the boundary file): the Liberty may be at most 2 ps above it and at most 15 ps
below it. A port that one side times and the other doesn't fails, and so does any pin of the
model that the top level drives beyond its max_transition or loads beyond its max_capacitance.
"""

import argparse
import pathlib
import re
import subprocess
import sys

OPTIMISM_PS = 2.0
PESSIMISM_PS = 15.0
# The analyses that each corner is judged in.
ANALYSES = {"slow": ("max",), "typ": ("max", "min"), "fast": ("min",)}
GROUPS = (
    ("activations", r"act_.*"),
    ("fill", r"fill_.*"),
    ("pairs", r"pair_.*"),
    ("resets", r"rst_n|hresetn"),
    ("AHB", r"h.*|irq"),
    ("scan", r"scan_.*"),
    ("test", r"test_mode"),
)
SIDE_NAME = {"max": "setup", "min": "hold"}


class CheckError(Exception):
    pass


def tcl_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position] == " ":
            position += 1
        elif line[position] == "{":
            end = line.find("}", position)
            if end < 0:
                raise CheckError(f"unclosed brace in '{line}'")
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = line.find(" ", position)
            end = len(line) if end < 0 else end
            words.append(re.sub(r"\\(.)", r"\1", line[position:end]))
            position = end
    return words


def read_slacks(path, kinds=("slack",)):
    """{(port, side): (slack or None, other end)}, {port: direction}, and the clock lines."""
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    slacks, directions, clocks = {}, {}, {}
    for number, line in enumerate(text.splitlines(), 1):
        words = tcl_words(line)
        if not words:
            continue
        if words[0] == "slack":
            if len(words) != 6 or words[3] not in ("max", "min"):
                raise CheckError(f"{path}:{number}: unreadable slack line")
            port, direction, side, value, other = words[1:]
            try:
                slacks[(port, side)] = (None if value == "none" else float(value), other)
            except ValueError:
                raise CheckError(f"{path}:{number}: slack '{value}' is not a number")
            directions[port] = direction
        elif words[0] == "clock":
            clocks[words[1]] = dict(zip(words[2::2], words[3::2]))
        elif words[0] in ("mode", "area", "supply", "capacitance", "drive", "violation"):
            if words[0] == "violation":
                slacks.setdefault("violations", []).append(" ".join(words[1:]))
        else:
            raise CheckError(f"{path}:{number}: unknown line '{words[0]}'")
    if not slacks:
        raise CheckError(f"{path}: no slack lines")
    return slacks, directions, clocks


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return "other"


def wrapper_verilog(directions):
    buses = {}
    for port, direction in directions.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        base, index = (match.group(1), int(match.group(2))) if match else (port, None)
        entry = buses.setdefault(base, [direction, []])
        if entry[0] != direction:
            raise CheckError(f"bus {base} mixes directions")
        if index is not None:
            entry[1].append(index)
    declarations = []
    for base, (direction, indices) in sorted(buses.items()):
        width = f"[{max(indices)}:0] " if indices else ""
        declarations.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    names = ", ".join(sorted(buses))
    return (f"// The block alone, read by its Liberty model; written by scripts/check_liberty_agreement.py.\n"
            f"module swd_top_level({names});\n" + "\n".join(declarations) +
            f"\n  swd_top u_swd (\n{connections}\n  );\nendmodule\n")


TOP_TCL = r"""
foreach library $cell_libraries {{
  read_liberty $library
}}
read_liberty -max {late}
read_liberty -min {early}
read_verilog {verilog}
link_design swd_top_level
source {common}

# The budgets count from each clock's reference register in the block, as sign-off counts them:
# an input's launch is the register's late (max) or early (min) arrival plus the budget, and an
# output's capture the same arrival less the budget. The reference pin that at_mean_arrival finds
# here, the model's clock pin, is set aside.
set reference_late {{{late_arrivals}}}
set reference_early {{{early_arrivals}}}
proc shifted_delay {{original direction arguments}} {{
  set clock ""
  set side ""
  set positional {{}}
  set dropped {{}}
  for {{set index 0}} {{$index < [llength $arguments]}} {{incr index}} {{
    set word [lindex $arguments $index]
    switch -- $word {{
      -clock {{ incr index; set clock [lindex $arguments $index] }}
      -reference_pin {{ incr index; lappend dropped [expr {{$index - 1}}] $index }}
      -max - -min {{ set side $word }}
      -rise - -fall - -clock_fall - -add_delay - -network_latency_included - -source_latency_included {{}}
      default {{ lappend positional $index }}
    }}
  }}
  if {{$clock eq "" || $side eq "" || [llength $positional] != 2}} {{
    error "agreement: cannot read '$direction $arguments'"
  }}
  set clock_name [get_name [get_clocks $clock]]
  set arrival [dict get [expr {{$side eq "-max" ? $::reference_late : $::reference_early}}] $clock_name]
  set index [lindex $positional 0]
  set delay [lindex $arguments $index]
  set delay [expr {{$direction eq "input" ? $delay + $arrival : $delay - $arrival}}]
  set arguments [lreplace $arguments $index $index $delay]
  foreach index [lsort -integer -decreasing $dropped] {{
    set arguments [lreplace $arguments $index $index]
  }}
  $original {{*}}$arguments
}}
rename set_input_delay swd_set_input_delay
rename set_output_delay swd_set_output_delay
proc set_input_delay {{args}} {{ shifted_delay swd_set_input_delay input $args }}
proc set_output_delay {{args}} {{ shifted_delay swd_set_output_delay output $args }}

set ::clock_tree_built 1
foreach sdc $sdc_files {{
  source $sdc
}}

# The top level's own derate, here the block's 5%, on its cells and wires, and none on the block,
# whose models carry its variation.
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -cell_delay -early 1.0 [get_cells u_swd]
set_timing_derate -cell_delay -late 1.0 [get_cells u_swd]

set result {result}
set channel [open $result.partial w]
write_port_slacks $channel
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
foreach line [split [sta::redirect_string_end] "\n"] {{
  if {{[regexp {{VIOLATED}} $line]}} {{
    puts $channel [list violation [string trim $line]]
  }}
}}
close $channel
file rename -force $result.partial $result
"""


def tcl_quote(text):
    return "{" + str(text) + "}"


def run_top(work, mode, corner, late, early, cell_libraries, sdc_files, clocks, directions, common, sta):
    work.mkdir(parents=True, exist_ok=True)
    verilog = work / f"{mode}_{corner}_top.v"
    verilog.write_text(wrapper_verilog(directions))
    result = work / f"{mode}_{corner}_top_slacks.txt"
    if result.exists():
        result.unlink()
    late_arrivals = " ".join(f"{name} {fields['reference_late']}" for name, fields in clocks.items())
    early_arrivals = " ".join(f"{name} {fields['reference_early']}" for name, fields in clocks.items())
    script = work / f"{mode}_{corner}_top.tcl"
    body = TOP_TCL.format(late=tcl_quote(late), early=tcl_quote(early), verilog=tcl_quote(verilog),
                          common=tcl_quote(common), late_arrivals=late_arrivals,
                          early_arrivals=early_arrivals, result=tcl_quote(result))
    header = (f"set cell_libraries [list {' '.join(tcl_quote(path) for path in cell_libraries)}]\n"
              f"set sdc_files [list {' '.join(tcl_quote(path) for path in sdc_files)}]\n")
    script.write_text(header + body)
    log = work / f"{mode}_{corner}_top.log"
    try:
        completed = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                                   text=True, timeout=1800)
    except FileNotFoundError:
        raise CheckError(f"{sta} is not on the path")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the top-level timing of {mode} at {corner} did not end in 30 minutes")
    log.write_text(completed.stdout + completed.stderr)
    if completed.returncode != 0 or not result.exists():
        raise CheckError(f"the top-level timing of {mode} at {corner} failed (exit {completed.returncode}); see {log}")
    errors = [line for line in (completed.stdout + completed.stderr).splitlines() if re.match(r"\s*Error", line)]
    if errors:
        raise CheckError(f"the top-level timing of {mode} at {corner} reported: {errors[0]}")
    return result


def judge(mode, corner, boundary, top):
    reference, directions, _ = read_slacks(boundary)
    model, model_directions, _ = read_slacks(top)
    failures = []
    for violation in model.get("violations", []):
        failures.append(f"{mode} {corner}: pin limit at the top level: {violation}")
    if set(directions) != set(model_directions):
        missing = sorted(set(directions) ^ set(model_directions))
        failures.append(f"{mode} {corner}: the ports differ between the block and the model: {missing[:5]}")
    rows = {}
    for side in ANALYSES[corner]:
        for port in sorted(directions):
            flat, flat_other = reference[(port, side)]
            lib, _ = model.get((port, side), (None, "-"))
            group = group_of(port)
            label = f"{mode} {corner} {SIDE_NAME[side]} {port}"
            if flat is None and lib is None:
                continue
            if flat is None or lib is None:
                failures.append(f"{label}: timed only in the {'model' if flat is None else 'flat block'}"
                                f" ({lib if flat is None else flat} ps)")
                difference = None
            else:
                difference = lib - flat
                if difference > OPTIMISM_PS or difference < -PESSIMISM_PS:
                    failures.append(f"{label}: Liberty {lib:.1f} ps against flat {flat:.1f} ps, "
                                    f"{difference:+.1f} ps")
            row = rows.setdefault((side, group), {"ports": 0, "worst": None, "high": None, "low": None})
            row["ports"] += 1
            entry = (port, lib, flat, difference, flat_other)
            if flat is not None and (row["worst"] is None or flat < row["worst"][2]):
                row["worst"] = entry
            if difference is not None:
                if row["high"] is None or difference > row["high"][3]:
                    row["high"] = entry
                if row["low"] is None or difference < row["low"][3]:
                    row["low"] = entry
    return rows, failures


def figure(value):
    return "none" if value is None else f"{value:8.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(ANALYSES))
    parser.add_argument("--boundary", type=pathlib.Path, required=True)
    parser.add_argument("--late", type=pathlib.Path, required=True)
    parser.add_argument("--early", type=pathlib.Path, required=True)
    parser.add_argument("--cell-library", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--sdc", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()
    common = pathlib.Path(__file__).resolve().parent.parent / "flow" / "handoff_common.tcl"
    try:
        for path in [args.boundary, args.late, args.early, common] + args.cell_library + args.sdc:
            if not path.is_file():
                raise CheckError(f"{path} does not exist")
        _, directions, clocks = read_slacks(args.boundary)
        for name, fields in clocks.items():
            for key in ("reference_late", "reference_early"):
                if key not in fields:
                    raise CheckError(f"{args.boundary}: clock {name} has no {key}")
        top = run_top(args.work, args.mode, args.corner, args.late.resolve(), args.early.resolve(),
                      [path.resolve() for path in args.cell_library], [path.resolve() for path in args.sdc],
                      clocks, directions, common, args.sta)
        rows, failures = judge(args.mode, args.corner, args.boundary, top)
    except CheckError as error:
        print(f"liberty_agreement: FAIL, {error}")
        return 1
    print(f"liberty_agreement: {args.mode} mode, {args.corner} corner, {args.late.name} and {args.early.name}")
    print(f"  {'check':6} {'group':12} {'ports':>5}  {'worst port':18} {'Liberty':>8} {'flat':>8} {'diff':>6}"
          f"   {'most optimistic':>24}   {'most pessimistic':>24}")
    for (side, group), row in sorted(rows.items()):
        port, lib, flat, difference, _ = row["worst"] or ("-", None, None, None, "-")
        high = row["high"]
        low = row["low"]
        high_text = f"{high[0]} {high[3]:+.1f}" if high else "-"
        low_text = f"{low[0]} {low[3]:+.1f}" if low else "-"
        diff_text = "-" if difference is None else f"{difference:+6.1f}"
        print(f"  {SIDE_NAME[side]:6} {group:12} {row['ports']:5}  {port:18} {figure(lib)} {figure(flat)} {diff_text:>6}"
              f"   {high_text:>24}   {low_text:>24}")
    for failure in failures[:40]:
        print(f"  miss: {failure}")
    if len(failures) > 40:
        print(f"  ... and {len(failures) - 40} more")
    if failures:
        print(f"liberty_agreement: FAIL, {len(failures)} misses in {args.mode} at {args.corner}")
        return 1
    print(f"liberty_agreement: PASS, every port within +{OPTIMISM_PS:.0f}/-{PESSIMISM_PS:.0f} ps of the flat block "
          f"in {args.mode} at {args.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
