#!/usr/bin/env python3
"""Copies the nets of a SPEF file that connect to a top-level port into a SPEF file of their own.

The timing models' characterization sweeps the outputs' loads, and OpenSTA keeps a net's
parasitics only until its load changes after timing: it reads this file again after each new
load. The header is kept, and the name map only for the names that the copied nets use."""

import argparse
import pathlib
import re
import sys

REFERENCE = re.compile(r"\*\d+")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()
    try:
        source = args.spef.open()
    except OSError as error:
        print(f"spef_port_nets: cannot read {args.spef}: {error.strerror}", file=sys.stderr)
        return 1
    header, name_map, nets, ports = [], {}, [], []
    section = "header"
    net = None
    with source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("*NAME_MAP"):
                section = "map"
                continue
            if stripped.startswith("*PORTS"):
                section = "ports"
                continue
            if stripped.startswith("*POWER_NETS") or stripped.startswith("*GROUND_NETS"):
                section = "skip"
                continue
            if stripped.startswith("*D_NET"):
                section = "nets"
                net = [line]
                continue
            if section == "header":
                header.append(line)
            elif section == "map":
                if stripped:
                    key, _, name = stripped.partition(" ")
                    name_map[key] = name.strip()
            elif section == "ports":
                if stripped:
                    ports.append(line)
            elif section == "nets" and net is not None:
                net.append(line)
                if stripped.startswith("*END"):
                    nets.append(net)
                    net = None
    if net is not None:
        print(f"spef_port_nets: {args.spef} ends inside a net", file=sys.stderr)
        return 1
    chosen = []
    in_conn = False
    for net in nets:
        port = False
        for line in net[1:]:
            stripped = line.strip()
            if stripped.startswith("*CONN"):
                in_conn = True
                continue
            if stripped.startswith("*CAP") or stripped.startswith("*RES") or stripped.startswith("*END"):
                in_conn = False
            if in_conn and stripped.startswith("*P "):
                port = True
        if port:
            chosen.append(net)
    if not chosen:
        print(f"spef_port_nets: no net in {args.spef} connects to a port", file=sys.stderr)
        return 1
    used = set()
    for net in chosen:
        for line in net:
            used.update(REFERENCE.findall(line))
    partial = args.output.with_name(args.output.name + ".partial")
    with partial.open("w") as output:
        output.writelines(header)
        names = sorted(used & set(name_map), key=lambda key: int(key[1:]))
        if names:
            output.write("\n*NAME_MAP\n")
            for key in names:
                output.write(f"{key} {name_map[key]}\n")
        if ports:
            output.write("\n*PORTS\n")
            output.writelines(ports)
        output.write("\n")
        for net in chosen:
            output.writelines(net)
            output.write("\n")
    partial.replace(args.output)
    print(f"spef_port_nets: {len(chosen)} of {len(nets)} nets copied to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
