#!/usr/bin/env python3
"""Top parasitics with the partition's wires joined across its pins"""

# OpenSTA times a net that crosses a hierarchy boundary with the parasitics
# of its highest segment alone. Read flat, the top's extraction then has no
# driver on the nets out of a partition, and the partition's segments of the
# nets into it are dropped, so each such net is timed with pin loads only.
# This writes the top's extraction again with each of those nets joined to
# the partition's segment of every partition pin on it. The partition's
# coupling capacitors on a joined net are grounded, as OpenSTA grounds every
# coupling capacitor when it reads a file.

import argparse
import re
import sys


def fail(message):
    print(f"stitch: FAIL, {message}")
    sys.exit(1)


def read_name_map(lines):
    """Give the name map of a SPEF file and the index of its first line after it"""
    names = {}
    index = 0
    while index < len(lines) and not lines[index].startswith("*NAME_MAP"):
        index += 1
    if index == len(lines):
        return names, 0
    index += 1
    while index < len(lines):
        line = lines[index]
        if line.startswith("*D_NET") or line.startswith("*PORTS"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = fields[1]
        index += 1
    return names, index


def net_blocks(lines, start):
    """Give each D_NET block as (first line, last line) from a start line"""
    index = start
    while index < len(lines):
        if lines[index].startswith("*D_NET"):
            end = index
            while not lines[end].startswith("*END"):
                end += 1
                if end == len(lines):
                    fail(f"D_NET at line {index + 1} has no *END")
            yield index, end
            index = end + 1
        else:
            index += 1


def sections(block):
    """Split a D_NET block into its connections, capacitors and resistors"""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:-1]:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped in parts:
            current = stripped
            continue
        if current is None:
            fail(f"unparsed line '{stripped}' in {block[0].strip()}")
        parts[current].append(stripped)
    return parts


def read_lane(path):
    """Give the partition's port nets by port name, each as its parts"""
    with open(path) as handle:
        lines = handle.read().split("\n")
    names, start = read_name_map(lines)
    ports = {}
    for first, last in net_blocks(lines, start):
        block = lines[first:last + 1]
        parts = sections(block)
        net_ports = [line.split()[1] for line in parts["*CONN"] if line.startswith("*P ")]
        if not net_ports:
            continue
        if len(net_ports) > 1:
            fail(f"partition net {block[0].split()[1]} reaches {len(net_ports)} ports")
        header = block[0].split()
        ports[net_ports[0]] = {"net": header[1], "cap": float(header[2]), "parts": parts}
    return names, ports


def lane_node(token, prefix, names, junction, port):
    """Give a partition node's name as seen from the top"""
    if ":" not in token:
        if token != port:
            fail(f"node {token} of the partition's net on {port} is another port")
        return junction
    owner, suffix = token.rsplit(":", 1)
    return f"{prefix}/{names.get(owner, owner)}:{suffix}"


def lane_is_local(token, net, pins, port):
    if ":" not in token:
        return token == port
    owner = token.rsplit(":", 1)[0]
    return owner == net or token in pins


def stitch_net(block, lane_pins, lane_ports, lane_names, prefixes):
    """Give a top D_NET block joined to the partition segments of its lane pins"""
    parts = sections(block)
    header = block[0].split()
    total = float(header[2])
    connections = []
    for line in parts["*CONN"]:
        fields = line.split()
        if fields[0] == "*I" and fields[1] in lane_pins:
            continue
        connections.append(line)
    capacitors = [line.split(None, 1)[1] for line in parts["*CAP"]]
    resistors = [line.split(None, 1)[1] for line in parts["*RES"]]

    for junction in lane_pins:
        owner, port = junction.rsplit(":", 1)
        prefix = prefixes[owner]
        lane = lane_ports.get(port)
        if lane is None:
            fail(f"no partition net on port {port}, which {header[1]} reaches at {prefix}")
        total += lane["cap"]
        pins = set()
        for line in lane["parts"]["*CONN"]:
            fields = line.split()
            if fields[0] == "*I":
                pins.add(fields[1])
                fields[1] = lane_node(fields[1], prefix, lane_names, junction, port)
                connections.append(" ".join(fields))
        for line in lane["parts"]["*CAP"]:
            fields = line.split()
            if len(fields) == 3:
                node = fields[1]
            elif len(fields) == 4:
                local = [token for token in fields[1:3] if lane_is_local(token, lane["net"], pins, port)]
                if len(local) != 1:
                    fail(f"coupling capacitor '{line}' of {lane['net']} has no single node on its net")
                node = local[0]
            else:
                fail(f"unparsed capacitor '{line}' of {lane['net']}")
            capacitors.append(f"{lane_node(node, prefix, lane_names, junction, port)} {fields[-1]}")
        for line in lane["parts"]["*RES"]:
            fields = line.split()
            if len(fields) != 4:
                fail(f"unparsed resistor '{line}' of {lane['net']}")
            first = lane_node(fields[1], prefix, lane_names, junction, port)
            second = lane_node(fields[2], prefix, lane_names, junction, port)
            resistors.append(f"{first} {second} {fields[3]}")

    text = [f"*D_NET {header[1]} {total:.6g}", "*CONN"]
    text += connections
    text.append("*CAP")
    text += [f"{index} {entry}" for index, entry in enumerate(capacitors, 1)]
    text.append("*RES")
    text += [f"{index} {entry}" for index, entry in enumerate(resistors, 1)]
    text.append("*END")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--lane", required=True, help="the partition's SPEF")
    parser.add_argument("--instances", required=True, help="partition instances, such as u_lane0,u_lane1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    instances = arguments.instances.split(",")

    # Read the partition's port nets
    print(f"stitch: reading {arguments.lane}", flush=True)
    lane_names, lane_ports = read_lane(arguments.lane)
    print(f"stitch: {len(lane_ports)} port nets in the partition", flush=True)

    # Find the partition instances in the top's name map
    print(f"stitch: reading {arguments.top}", flush=True)
    with open(arguments.top) as handle:
        lines = handle.read().split("\n")
    top_names, start = read_name_map(lines)
    prefixes = {}
    for key, name in top_names.items():
        if name in instances:
            prefixes[key] = name
    for name in instances:
        if name not in top_names.values():
            prefixes[name] = name
    if len(set(prefixes.values())) != len(instances):
        fail(f"the top names {sorted(set(prefixes.values()))} of the instances {instances}")

    # Join every net that reaches a partition pin
    pin_pattern = re.compile(r"^\*I (\S+):(\S+) ")
    output = lines[:start]
    position = start
    joined = 0
    segments = 0
    reached = {name: set() for name in instances}
    for first, last in net_blocks(lines, start):
        output += lines[position:first]
        position = last + 1
        block = lines[first:last + 1]
        lane_pins = []
        for line in block:
            match = pin_pattern.match(line)
            if match and match.group(1) in prefixes:
                lane_pins.append(f"{match.group(1)}:{match.group(2)}")
                reached[prefixes[match.group(1)]].add(match.group(2))
        if not lane_pins:
            output += block
            continue
        output += stitch_net(block, lane_pins, lane_ports, lane_names, prefixes)
        joined += 1
        segments += len(lane_pins)
    output += lines[position:]

    # Every partition net on a port must have met its pin at each placement
    for name in instances:
        missing = set(lane_ports) - reached[name]
        if missing:
            fail(f"{len(missing)} port nets of {name} meet no top net, such as {sorted(missing)[0]}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"stitch: joined {joined} top nets to {segments} partition segments, wrote {arguments.out}")


if __name__ == "__main__":
    main()
