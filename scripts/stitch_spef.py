#!/usr/bin/env python3
"""Join the top's SPEF and the lane's SPEF into one flat SPEF for sta.

sta does not join the two halves of a net that crosses a lane's edge when
each level's SPEF is read on its own: it keeps the half that it finds for the
net and drops the other, so a lane's clock pin lost the 60 ps of its top
wire. Here each top net that reaches lane pins takes in the lane's port nets
behind those pins, joined at one node a pin, and every lane net is renamed
into its instance. Coupling capacitors become grounded ones at their own
node, as sta makes them when it reads coupling without keeping it.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_spef(path):
    """Header lines, name map, port lines and net blocks of a SPEF file."""
    header = []
    names = {}
    ports = []
    nets = []
    section = "header"
    block = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if section == "nets" or line.startswith("*D_NET"):
                section = "nets"
                if line.startswith("*D_NET"):
                    block = [line]
                    nets.append(block)
                elif block is not None:
                    block.append(line)
                    if line.startswith("*END"):
                        block = None
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                ports.append(line)
                continue
            if section == "header":
                header.append(line)
            elif section == "names":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif fields:
                    fail(f"{path}: unparsed name map line: {line.strip()}")
            elif section == "ports":
                ports.append(line)
    if not nets:
        fail(f"{path} holds no net")
    return header, names, ports, nets


def parse_net(block, path):
    """Net index, total capacitance, connections, capacitors, resistors."""
    fields = block[0].split()
    if len(fields) != 3:
        fail(f"{path}: unparsed net line: {block[0].strip()}")
    net, total = fields[1], float(fields[2])
    conns, caps, resistors = [], [], []
    part = None
    for line in block[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            part = fields[0]
            continue
        if fields[0] == "*END":
            break
        if part == "*CONN":
            conns.append(fields)
        elif part == "*CAP":
            if len(fields) == 3:
                caps.append((fields[1], fields[2]))
            elif len(fields) == 4:
                # Coupling to another net, grounded at this net's node,
                # which OpenRCX writes first or second
                own = [node for node in fields[1:3] if is_own(node, net, conns)]
                if len(own) != 1:
                    fail(f"{path}: coupling capacitor with no node of its net: {line.strip()}")
                caps.append((own[0], fields[3]))
            else:
                fail(f"{path}: unparsed capacitor: {line.strip()}")
        elif part == "*RES":
            if len(fields) != 4:
                fail(f"{path}: unparsed resistor: {line.strip()}")
            resistors.append((fields[1], fields[2], fields[3]))
        else:
            fail(f"{path}: line outside a section of net {net}: {line.strip()}")
    return net, total, conns, caps, resistors


def is_own(node, net, conns):
    owner, _, suffix = node.partition(":")
    if owner == net:
        return True
    return any(conn[1] == node for conn in conns)


def write_net(out, net, total, conns, caps, resistors):
    out.write(f"*D_NET {net} {total:.6g}\n*CONN\n")
    for conn in conns:
        out.write(" ".join(conn) + "\n")
    out.write("*CAP\n")
    for number, (node, value) in enumerate(caps, 1):
        out.write(f"{number} {node} {value}\n")
    out.write("*RES\n")
    for number, (one, two, value) in enumerate(resistors, 1):
        out.write(f"{number} {one} {two} {value}\n")
    out.write("*END\n\n")


def escape(name):
    return name.replace("/", "\\/")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--instances", required=True, help="lane instances, comma-separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_header, top_names, top_ports, top_nets = read_spef(args.top)
    lane_header, lane_names, _, lane_nets = read_spef(args.lane)
    instances = args.instances.split(",")
    for unit in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DELIMITER", "*BUS_DELIMITER"):
        top_unit = [line.split() for line in top_header if line.startswith(unit + " ")]
        lane_unit = [line.split() for line in lane_header if line.startswith(unit + " ")]
        if top_unit != lane_unit:
            fail(f"{unit} differs between {args.top} and {args.lane}")

    # Index offsets of each lane copy
    # Names outside a name map are prefixed with the instance instead.
    limit = max([int(index[1:]) for index in list(top_names) + list(lane_names)] + [1])
    stride = 10 ** len(str(limit))
    offsets = {instance: stride * (number + 1) for number, instance in enumerate(instances)}
    instance_of = {instance: instance for instance in instances}
    for index, name in top_names.items():
        if name in offsets:
            instance_of[index] = name

    def lane_token(token, instance):
        if not token.startswith("*"):
            return f"{instance}/{escape(token)}"
        return re.sub(r"\*(\d+)", lambda match: f"*{int(match.group(1)) + offsets[instance]}", token)

    # Port nets of the lane
    port_nets = {}
    lane_parsed = []
    for block in lane_nets:
        parsed = parse_net(block, args.lane)
        lane_parsed.append(parsed)
        for conn in parsed[2]:
            if conn[0] == "*P":
                if parsed[0] in port_nets.values():
                    fail(f"{args.lane}: net {lane_names.get(parsed[0], parsed[0])} reaches two ports")
                port_nets[conn[1]] = parsed[0]
    by_index = {parsed[0]: parsed for parsed in lane_parsed}

    def pins_of(lane_net):
        return {conn[1].partition(":")[0] for conn in by_index[lane_net][2] if conn[0] == "*I"}

    with open(args.out, "w") as out:
        for line in top_header:
            if line.startswith("*DIVIDER"):
                line = "*DIVIDER /\n"
            out.write(line)
        if top_names or lane_names:
            out.write("*NAME_MAP\n")
            for index, name in top_names.items():
                out.write(f"{index} {escape(name)}\n")
            for instance in instances:
                for index, name in lane_names.items():
                    out.write(f"*{int(index[1:]) + offsets[instance]} {instance}/{escape(name)}\n")
            out.write("\n")
        out.writelines(top_ports)
        out.write("\n")

        # Top nets, with the lane halves of those that reach a lane
        joined = set()
        stitched = 0
        for block in top_nets:
            net, total, conns, caps, resistors = parse_net(block, args.top)
            junctions = {}
            kept = []
            for conn in conns:
                index, _, pin = conn[1].partition(":")
                if conn[0] == "*I" and index in instance_of:
                    junctions[conn[1]] = (instance_of[index], pin)
                else:
                    kept.append(conn)
            if not junctions:
                out.writelines(block)
                continue
            stitched += 1
            node_of = {}
            for number, (token, (instance, pin)) in enumerate(sorted(junctions.items())):
                node_of[token] = f"{net}:{10 ** 9 + number}"
            pieces = []
            for token, (instance, pin) in sorted(junctions.items()):
                lane_net = port_nets.get(pin)
                if lane_net is None:
                    continue
                joined.add((instance, lane_net))
                _, lane_total, lane_conns, lane_caps, lane_resistors = by_index[lane_net]
                shift = 10 ** 8 * (instances.index(instance) + 1)

                def rename(node, instance=instance, lane_net=lane_net, pin=pin, token=token, shift=shift):
                    if node == pin:
                        return node_of[token]
                    owner, _, suffix = node.partition(":")
                    if owner == lane_net and suffix.isdigit():
                        return f"{net}:{shift + int(suffix)}"
                    if node.startswith("*") or owner in pins_of(lane_net):
                        return lane_token(node, instance)
                    fail(f"{args.lane}: node {node} of net {lane_names.get(lane_net)} is neither a pin nor its port")

                total += lane_total
                for conn in lane_conns:
                    if conn[0] == "*I":
                        kept.append(["*I", lane_token(conn[1], instance)] + conn[2:])
                pieces.append(([(rename(node), value) for node, value in lane_caps],
                               [(rename(one), rename(two), value) for one, two, value in lane_resistors]))

            def top_node(node):
                return node_of.get(node, node)

            all_caps = [(top_node(node), value) for node, value in caps]
            all_resistors = [(top_node(one), top_node(two), value) for one, two, value in resistors]
            for piece_caps, piece_resistors in pieces:
                all_caps += piece_caps
                all_resistors += piece_resistors
            write_net(out, net, total, kept, all_caps, all_resistors)

        # Lane nets inside each instance
        for instance in instances:
            for net, total, conns, caps, resistors in lane_parsed:
                if (instance, net) in joined:
                    continue
                ports = [conn[1] for conn in conns if conn[0] == "*P"]
                renamed = lane_token(net, instance)

                def rename(node, ports=ports, renamed=renamed, instance=instance):
                    if node in ports:
                        return f"{renamed}:{10 ** 9}"
                    return lane_token(node, instance)

                write_net(out, renamed, total,
                          [["*I", lane_token(conn[1], instance)] + conn[2:] for conn in conns if conn[0] == "*I"],
                          [(rename(node), value) for node, value in caps],
                          [(rename(one), rename(two), value) for one, two, value in resistors])

    if not stitched:
        fail(f"no net of {args.top} reaches a pin of {', '.join(instances)}")
    print(f"stitch: {stitched} top nets joined to {len(joined)} lane port nets of {len(instances)} instances")


if __name__ == "__main__":
    main()
