#!/usr/bin/env python3
"""Fan-in cones of the changed registers, taken from a resynthesized netlist.

Writes the patch as lines that the layout script applies to the routed
database: new cells and their connections, each input either a new net or
an existing pin (a register's output, a macro's output or a port).
"""
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict


def read_liberty(paths):
    directions = {}
    stops = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            headers = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
            for index, header in enumerate(headers):
                end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[header.end():end])
                if direction and header.group(2) not in pins:
                    pins[header.group(2)] = direction.group(1)
            directions[name] = pins
            # registers, latches, clock gates and macros end a cone
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
               "clock_gating_integrated_cell" in body or "memory" in body or \
               re.search(r"is_macro_cell\s*:\s*true", body):
                stops.add(name)
    return directions, stops


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        sys.exit("eco_cones: module %s not found in %s" % (top, path))
    body = module.group(1)
    ports = {}
    for kind, rng, names in re.findall(r"\b(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = unescape(name)
            if rng:
                high, low = [int(value) for value in rng[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = kind
            ports[name] = kind
    instances = {}
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
            net = net.strip()
            if not net:
                continue
            if "'" in net or ":" in net:
                sys.exit("eco_cones: unsupported connection %s.%s(%s)" % (name, pin, net))
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = bit
                continue
            pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    if re.search(r"\bassign\b", body):
        sys.exit("eco_cones: assign statements are not supported")
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--difference", required=True, help="equivalence report that lists the differing registers")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions, stops = read_liberty(args.liberty)
    ports, instances = read_netlist(args.netlist, args.top)

    with open(args.difference) as handle:
        report = json.load(handle)
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing")
    if failing is None or diagnosis.get("failing_found") != len(failing):
        sys.exit("eco_cones: the report does not list every differing point")
    if diagnosis.get("undecided"):
        sys.exit("eco_cones: the report leaves %s points undecided" % diagnosis["undecided"])
    endpoints = []
    for point in failing:
        name, _, kind = point["candidate"].rpartition(":")
        if kind != "data":
            sys.exit("eco_cones: differing point %s is not a register's data input" % point["candidate"])
        endpoints.append(name)

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit("eco_cones: no Liberty cell for %s (%s)" % (master, name))
        for pin, net in pins.items():
            direction = directions[master].get(pin) or directions[master].get(pin.split("[")[0])
            if direction is None:
                sys.exit("eco_cones: no direction for %s/%s" % (master, pin))
            if direction == "output":
                if net in drivers:
                    sys.exit("eco_cones: net %s has two drivers" % net)
                drivers[net] = (name, pin)

    def data_pin(master):
        for pin in ("D",):
            if pin in directions[master]:
                return pin
        sys.exit("eco_cones: register cell %s has no D pin" % master)

    # backward walk from each endpoint to registers, macros and ports
    cone = {}
    leaves = {}
    groups = defaultdict(int)
    for endpoint in endpoints:
        if endpoint not in instances:
            sys.exit("eco_cones: register %s is not in the netlist" % endpoint)
        master, pins = instances[endpoint]
        if master not in stops:
            sys.exit("eco_cones: %s is not a register" % endpoint)
        start = pins[data_pin(master)]
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in drivers:
                cell, pin = drivers[net]
                cell_master = instances[cell][0]
                if cell_master in stops or cell_master not in directions or cell_master.startswith(("fakeram", "nhu_")):
                    leaves[net] = ("pin", cell, pin)
                    continue
                if cell not in cone:
                    cone[cell] = cell_master
                    groups[endpoint.split(".")[0]] += 1
                for input_pin, input_net in instances[cell][1].items():
                    if directions[cell_master].get(input_pin) == "input":
                        stack.append(input_net)
            elif ports.get(net) == "input":
                leaves[net] = ("port", net)
            else:
                sys.exit("eco_cones: net %s has no driver" % net)

    cone_nets = {}
    for cell in cone:
        for pin, net in instances[cell][1].items():
            if directions[cone[cell]].get(pin) == "output":
                cone_nets[net] = "%sn%s" % (args.prefix, re.sub(r"\W", "_", net).strip("_"))

    def reference(net):
        if net in cone_nets:
            return "net %s" % cone_nets[net]
        leaf = leaves.get(net)
        if leaf is None:
            sys.exit("eco_cones: net %s is neither a cone net nor a leaf" % net)
        return " ".join(leaf)

    lines = []
    for cell in sorted(cone):
        new_name = "%s%s" % (args.prefix, re.sub(r"\W", "_", cell).strip("_"))
        lines.append("cell %s %s" % (new_name, cone[cell]))
        for pin, net in sorted(instances[cell][1].items()):
            lines.append("connect %s %s %s" % (new_name, pin, reference(net)))
    for endpoint in endpoints:
        master, pins = instances[endpoint]
        pin = data_pin(master)
        lines.append("endpoint %s %s %s" % (endpoint, pin, reference(pins[pin])))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for master in cone.values():
        masters[master] += 1
    summary = {
        "endpoints": len(endpoints),
        "cells": len(cone),
        "nets": len(cone_nets),
        "leaves": len(leaves),
        "leaf_ports": sorted(leaf[1] for leaf in leaves.values() if leaf[0] == "port"),
        "cells_by_module": dict(groups),
        "masters": dict(sorted(masters.items())),
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    print("eco_cones: %d endpoints, %d cells, %d new nets, %d leaves" %
          (len(endpoints), len(cone), len(cone_nets), len(leaves)))


if __name__ == "__main__":
    main()
