"""Scan shift simulation through every chain of a level's netlist"""
import argparse
import os
import random
import re
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
KIT = os.path.join(PLATFORM, "verilog/stdcell")
SEQUENTIAL_LIBERTY = os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
SRAM_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv", "tb/models/fakeram7_128x64.sv"]
TIMEOUT = 600

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Fail(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Fail(f"netlist: cannot read text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if position != len(text):
        raise Fail(f"netlist: cannot read text at offset {position}")


def statements(text):
    """Statements of a netlist, as token lists, with endmodule on its own."""
    current = []
    depth = 0
    for kind, value in tokens(text):
        if kind == "name" and value == "endmodule" and depth == 0:
            if current:
                raise Fail("netlist: statement without a semicolon before endmodule")
            yield [(kind, value)]
            continue
        if value in "({[" and kind == "punct":
            depth += 1
        elif value in ")}]" and kind == "punct":
            depth -= 1
        if value == ";" and kind == "punct" and depth == 0:
            yield current
            current = []
        else:
            current.append((kind, value))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.wires = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.text = {}


def read_range(items, index):
    """A [msb:lsb] range at items[index], or None."""
    if index < len(items) and items[index][1] == "[":
        msb = int(items[index + 1][1])
        lsb = int(items[index + 3][1])
        return (msb, lsb), index + 5
    return None, index


def expand(items, module):
    """Bits of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(items):
        kind, value = items[index]
        if value in ("{", "}", ","):
            index += 1
            continue
        if kind == "number":
            found = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", value)
            if not found:
                raise Fail(f"netlist: constant {value} is not a sized binary number")
            digits = found.group(2).replace("_", "").lower()
            digits = digits.rjust(int(found.group(1)), "x" if digits[0] in "xz" else "0")[-int(found.group(1)):]
            bits.extend("1'b" + digit for digit in digits)
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1][1] == "[":
            if items[index + 3][1] == ":":
                msb, lsb = int(items[index + 2][1]), int(items[index + 4][1])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                index += 6
            else:
                bits.append(f"{value}[{items[index + 2][1]}]")
                index += 4
            continue
        declared = module.ranges.get(value) or module.wires.get(value)
        if declared:
            msb, lsb = declared
            step = -1 if msb >= lsb else 1
            bits.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(value)
        index += 1
    return bits


def source(items):
    return " ".join(escape(value) if kind == "name" else value for kind, value in items)


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for items in statements(text):
        head = items[0][1] if items else ""
        if head == "module":
            module = Module(items[1][1])
            modules[module.name] = module
            module.ports = [value for kind, value in items[2:] if kind == "name"]
        elif head == "endmodule":
            module = None
        elif module is None:
            raise Fail(f"{path}: statement outside a module")
        elif head in ("input", "output", "inout", "wire"):
            span, index = read_range(items, 1)
            for kind, value in items[index:]:
                if kind != "name":
                    continue
                if head == "wire":
                    module.wires[value] = span
                else:
                    module.direction[value] = head
                    module.ranges[value] = span
        elif head == "assign":
            split = [value for kind, value in items].index("=")
            left = expand(items[1:split], module)
            right = expand(items[split + 1:], module)
            if len(left) != len(right):
                raise Fail(f"{path}: assign of unequal widths")
            module.assigns.append((left, right, source(items)))
        else:
            index = 1
            if items[index][1] == "#":
                raise Fail(f"{path}: parameterized instance of {head}")
            instance = Instance(head, items[index][1])
            index += 2
            while index < len(items) - 1:
                if items[index][1] != ".":
                    index += 1
                    continue
                pin = items[index + 1][1]
                depth = 0
                end = index + 2
                while True:
                    if items[end][1] == "(":
                        depth += 1
                    elif items[end][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                connection = items[index + 3:end]
                instance.pins[pin] = expand(connection, module)
                instance.text[pin] = source(connection)
                index = end + 1
            module.instances.append(instance)
    return modules


def library_pins():
    """Pin directions of the kit cells (R masters) and the SRAM models."""
    pins = {}
    for name in sorted(os.listdir(KIT)):
        if not name.startswith("asap7sc7p5t_"):
            continue
        with open(os.path.join(KIT, name)) as handle:
            text = handle.read()
        for body in re.findall(r"^module\s+(.*?)^endmodule", text, re.S | re.M):
            cell = re.match(r"(\w+)", body).group(1)
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = direction
            pins[cell] = directions
    for path in SRAM_MODELS:
        with open(path) as handle:
            text = handle.read()
        cell = re.search(r"module\s+(\w+)", text).group(1)
        pins[cell] = {pin: direction for direction, pin in
                      re.findall(r"(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text)}
    return pins


def cell_models(work):
    """Cell models for Icarus: the kit's, with the scan flops rebuilt from the
    next-state function of their Liberty. The kit's scan flop model evaluates
    about twenty timing-check gates on every edge and made the lane's shift
    about five times slower."""
    with open(SEQUENTIAL_LIBERTY) as handle:
        liberty = handle.read()
    lines = []
    flops = []
    for cell in re.findall(r"cell \((SDFH\w+_ASAP7_75t_R)\)", liberty):
        body = liberty[liberty.index(f"cell ({cell})"):]
        body = body[:body.index("cell (", 10)] if "cell (" in body[10:] else body
        found = re.search(r'ff \((\w+),\w+\) \{\s*clocked_on : "(\w+)";\s*next_state : "([^"]+)";', body)
        output = re.search(r'pin \((\w+)\) \{\s*direction : output;.*?function : "(\w+)";', body, re.S)
        if not found or not output:
            raise Fail(f"{SEQUENTIAL_LIBERTY}: no plain flop function for {cell}")
        state, clock, next_state = found.groups()
        if output.group(2) != state:
            raise Fail(f"{SEQUENTIAL_LIBERTY}: {cell} does not drive its output from its state")
        inputs = sorted(set(re.findall(r"[A-Za-z]\w*", next_state)))
        expression = next_state.replace("!", "~").replace("*", "&").replace("+", "|")
        lines += [f"module {cell} ({output.group(1)}, {', '.join(inputs)}, {clock});",
                  f"  output reg {output.group(1)};",
                  f"  input {', '.join(inputs)}, {clock};",
                  f"  always @(posedge {clock}) {output.group(1)} <= {expression};",
                  "endmodule"]
        flops.append(cell)
    if not flops:
        raise Fail(f"{SEQUENTIAL_LIBERTY}: no scan flops")
    models = [os.path.join(work, "scan_flops.v")]
    with open(models[0], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for name in sorted(os.listdir(KIT)):
        if not name.startswith("asap7sc7p5t_"):
            continue
        path = os.path.join(KIT, name)
        if "_SEQ_" in name:
            with open(path) as handle:
                text = handle.read()
            for cell in flops:
                text = re.sub(r"module " + cell + r" \(.*?endmodule", "", text, flags=re.S)
            path = os.path.join(work, "kit_sequential.v")
            with open(path, "w") as handle:
                handle.write(text)
        models.append(path)
    return models


def kit_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


class Design:
    """One flat level, with the lane below it when there is one."""

    def __init__(self, module, library, lane=None):
        self.module = module
        self.library = library
        self.lane = lane
        self.driver = {}
        for port in module.ports:
            if module.direction[port] == "input":
                for bit in self.port_bits(port):
                    self.driver[bit] = ("port", bit)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.direction(instance, pin) == "output":
                    for position, bit in enumerate(bits):
                        if bit in self.driver:
                            raise Fail(f"net {bit} has two drivers")
                        self.driver[bit] = (instance, pin, len(bits) - 1 - position)
        for left, right, text in module.assigns:
            for target, origin in zip(left, right):
                self.driver[target] = ("assign", origin)

    def port_bits(self, port):
        span = self.module.ranges.get(port)
        if not span:
            return [port]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]

    def direction(self, instance, pin):
        if instance.cell == "harq_lane":
            if not self.lane:
                raise Fail("the netlist instantiates harq_lane, so --lane is needed")
            return self.lane.module.direction.get(pin)
        cell = self.library.get(kit_name(instance.cell))
        if cell is None:
            raise Fail(f"no simulation model for cell {instance.cell} ({instance.name})")
        if pin not in cell:
            raise Fail(f"cell {instance.cell} has no pin {pin}")
        return cell[pin]

    def source_of(self, bit):
        """The instance pin or port that drives a bit, through assigns."""
        seen = 0
        while True:
            found = self.driver.get(bit)
            if found is None or found[0] != "assign":
                return found
            bit = found[1]
            seen += 1
            if seen > 100:
                raise Fail(f"assign loop at {bit}")

    def scan_flops(self):
        return [instance for instance in self.module.instances if instance.cell.startswith("SDFH")]

    def chain_count(self):
        return len(self.port_bits("scan_out")) if "scan_out" in self.module.direction else 0

    # Chains
    def trace(self):
        """Each chain from scan_out back to scan_in: flops, inversions, clock."""
        chains = []
        owner = {}
        for chain in range(self.chain_count()):
            flops = 0
            inversions = 0
            members = []
            clocks = set()
            lanes = []
            bit = f"scan_out[{chain}]"
            problem = None
            while True:
                found = self.source_of(bit)
                if found is None:
                    problem = f"net {bit} has no driver"
                    break
                if found[0] == "port":
                    if found[1] != f"scan_in[{chain}]":
                        problem = f"starts at {found[1]}, not at scan_in[{chain}]"
                    break
                instance, pin, position = found
                cell = instance.cell
                if instance.name in owner:
                    problem = f"runs into {instance.name}, already on chain {owner[instance.name]}"
                    break
                if cell.startswith("SDFH") and pin == "QN":
                    owner[instance.name] = chain
                    flops += 1
                    inversions += 1
                    members.append(instance.name)
                    clocks.add(self.clock_root(instance.pins["CLK"][0]))
                    bit = instance.pins["SI"][0]
                elif cell.startswith(("BUF", "HB")):
                    bit = instance.pins["A"][0]
                elif cell.startswith("INV"):
                    inversions += 1
                    bit = instance.pins["A"][0]
                elif cell == "harq_lane" and pin == "scan_out" and self.lane:
                    inner = self.lane.chains[position]
                    if inner["problem"]:
                        problem = f"lane chain {position} of {instance.name} is broken"
                        break
                    flops += inner["length"]
                    inversions += inner["inversions"]
                    lanes.append(f"{instance.name}/{position}")
                    clocks.add(self.clock_root(instance.pins["clk"][0]))
                    bit = instance.pins["scan_in"][len(instance.pins["scan_in"]) - 1 - position]
                else:
                    problem = f"broken at {instance.name} ({cell} pin {pin})"
                    break
            chains.append({"chain": chain, "length": flops, "inversions": inversions % 2,
                           "clocks": sorted(clocks), "lanes": lanes, "problem": problem,
                           "members": members})
        unchained = [instance.name for instance in self.scan_flops() if instance.name not in owner]
        return chains, unchained

    def clock_root(self, bit):
        for depth in range(40):
            found = self.source_of(bit)
            if found is None:
                return f"undriven {bit}"
            if found[0] == "port":
                return found[1]
            instance, pin, position = found
            if instance.cell.startswith(("BUF", "HB", "INV")):
                bit = instance.pins["A"][0]
            elif instance.cell.startswith("ICG"):
                bit = instance.pins["CLK"][0]
            else:
                return f"{instance.name} ({instance.cell})"
        return "clock path over 40 cells"

    # Reduction
    # Only the logic that the shift can see is simulated: the fan-in of every
    # scan flop's SI, SE and CLK and of scan_out, back to flops and ports. The
    # D inputs are tied to X, so a flop that does not take SI in shift shows
    # up as X at scan_out instead of passing a functional value that happens
    # to match. The lane shifts about four times faster for it.
    def reduce(self):
        """Instances that the shift can see, and the input port bits they read."""
        keep = set()
        inputs = set()
        work = []
        for instance in self.scan_flops():
            work.extend(instance.pins["SI"] + instance.pins["SE"] + instance.pins["CLK"])
        if self.chain_count():
            work.extend(self.port_bits("scan_out"))
        seen = set()
        while work:
            bit = work.pop()
            if bit in seen:
                continue
            seen.add(bit)
            found = self.driver.get(bit)
            if found is None:
                continue
            if found[0] == "port":
                inputs.add(bit)
                continue
            if found[0] == "assign":
                work.append(found[1])
                continue
            instance = found[0]
            if instance.name in keep:
                continue
            keep.add(instance.name)
            if instance.cell.startswith("SDFH"):
                followed = ["SI", "SE", "CLK"]
            elif instance.cell == "harq_lane":
                followed = [pin for pin in instance.pins if self.lane.module.direction.get(pin) == "input"]
            else:
                followed = [pin for pin in instance.pins if self.direction(instance, pin) == "input"]
            for pin in followed:
                bits = instance.pins[pin]
                for position, inner in enumerate(bits):
                    if instance.cell == "harq_lane":
                        name = pin if len(bits) == 1 and not self.lane.module.ranges.get(pin) else f"{pin}[{len(bits) - 1 - position}]"
                        if name not in self.lane.inputs:
                            continue
                    work.append(inner)
        self.keep = keep
        self.inputs = inputs

    def write(self, path):
        module = self.module
        lines = [f"module {module.name} ({', '.join(module.ports)});"]
        for port in module.ports:
            span = module.ranges.get(port)
            width = f" [{span[0]}:{span[1]}]" if span else ""
            lines.append(f"  {module.direction[port]}{width} {escape(port)};")
        used = set()
        for instance in module.instances:
            if instance.name in self.keep:
                for bits in instance.pins.values():
                    used.update(bit.split("[")[0] if bit not in module.wires else bit for bit in bits)
        for left, right, text in module.assigns:
            used.update(bit.split("[")[0] if bit not in module.wires else bit for bit in left + right)
        for wire, span in module.wires.items():
            if wire in used:
                width = f" [{span[0]}:{span[1]}]" if span else ""
                lines.append(f"  wire{width} {escape(wire)};")
        for left, right, text in module.assigns:
            lines.append(f"  {text};")
        for instance in module.instances:
            if instance.name not in self.keep:
                continue
            connections = []
            for pin, text in instance.text.items():
                if instance.cell.startswith("SDFH") and pin == "D":
                    text = "1'bx"
                connections.append(f".{pin}({text})")
            lines.append(f"  {kit_name(instance.cell)} {escape(instance.name)} ({', '.join(connections)});")
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def write_lane_stub(path, lane):
    """The lane with one flop per chain and every other output unknown. The
    top's check then covers its own chains and the wiring of the lane chains
    through the top, and leaves the lane's flops to the lane's own check."""
    module = lane.module
    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for port in module.ports:
        span = module.ranges.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        kind = "output reg" if port == "scan_out" else module.direction[port]
        lines.append(f"  {kind}{width} {escape(port)};")
    for port in module.ports:
        if module.direction[port] == "output" and port != "scan_out":
            lines.append(f"  assign {escape(port)} = 'x;")
    lines.append("  always @(posedge clk) scan_out <= scan_in;")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def escape(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def load(path, library, lane=None):
    modules = parse_netlist(path)
    if len(modules) != 1:
        raise Fail(f"{path}: expected one flat module, found {len(modules)}")
    design = Design(next(iter(modules.values())), library, lane)
    chains, unchained = design.trace()
    design.chains = chains
    design.unchained = unchained
    design.reduce()
    return design


# Testbench
WALK = 64


def patterns(chains, cycles):
    """Per chain: a 0011 walk, then random bits. The walk starts at a
    different phase on each chain and the random bits differ, so that two
    chains crossed over do not give the same bits. With 2 x longest + 72
    cycles every chain is checked on the whole walk and on more random bits
    than it has flops."""
    generator = random.Random(20260101)
    walk = [0, 0, 1, 1]
    bits = []
    for chain in range(chains):
        sequence = [walk[(step + chain) % 4] for step in range(WALK)]
        sequence += [generator.randrange(2) for step in range(cycles - WALK)]
        bits.append(sequence)
    return bits


def write_bench(path, design, cycles, stimulus_path, response_path):
    module = design.module
    chains = design.chain_count()
    connections = []
    held = []
    for port in module.ports:
        direction = module.direction[port]
        span = module.ranges.get(port)
        width = span[0] - span[1] + 1 if span else 1
        if direction == "output":
            connections.append(f".{port}({'scan_out' if port == 'scan_out' else ''})")
            continue
        if port == "clk" or port.endswith("_clk"):
            value = "clk"
        elif port == "scan_in":
            value = "scan_in"
        elif port in ("scan_en", "scan_mode") or port.endswith("rst_n"):
            value = "1'b1"
        else:
            value = f"{{{width}{{1'bx}}}}"
        connections.append(f".{port}({value})")
    text = f"""`timescale 1ns/10ps
module scan_shift_bench;
  logic clk = 1'b0;
  logic [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] stimulus [0:{cycles - 1}];
  integer response;
  integer cycle;

  {module.name} dut (
    {(","  + chr(10) + "    ").join(connections)}
  );

  always #5 clk = ~clk;

  initial begin
    $readmemb("{stimulus_path}", stimulus);
    response = $fopen("{response_path}", "w");
    scan_in = stimulus[0];
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #4;
      $fdisplay(response, "%b", scan_out);
      @(posedge clk);
      #2;
      if (cycle + 1 < {cycles}) scan_in = stimulus[cycle + 1];
    end
    $fclose(response);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Fail(f"{command[0]} ran over {timeout} s, see {log}")
        except OSError as error:
            raise Fail(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        raise Fail(f"{command[0]} failed with status {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane")
    parser.add_argument("--lane-stub", action="store_true")
    parser.add_argument("--work", required=True)
    parser.add_argument("--config")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    start = time.time()
    failures = []
    limit = None
    if options.config:
        with open(options.config) as handle:
            found = re.search(r"^set scan\(max_length\)\s+(\d+)", handle.read(), re.M)
        if not found:
            raise Fail(f"{options.config} sets no scan(max_length)")
        limit = int(found.group(1))

    library = library_pins()
    lane = None
    files = []
    if options.lane:
        lane = load(options.lane, library)
        lane_file = os.path.join(options.work, "lane_shift.v")
        if options.lane_stub:
            lane.chains = [{"length": 1, "inversions": 0, "problem": None} for chain in lane.chains]
            lane.inputs = {"clk"} | set(lane.port_bits("scan_in"))
            write_lane_stub(lane_file, lane)
        else:
            lane.write(lane_file)
        files.append(lane_file)
    design = load(options.netlist, library, lane)
    level_file = os.path.join(options.work, "level_shift.v")
    design.write(level_file)
    files.insert(0, level_file)
    chains = design.chain_count()
    if chains == 0:
        raise Fail("no scan_out port")
    print(f"scan: {design.module.name}, {chains} chains, {len(design.scan_flops())} scan flops, "
          f"{len(design.keep)} of {len(design.module.instances)} instances simulated")
    if lane and options.lane_stub:
        print("scan: harq_lane below it stands in as one flop per chain")
    elif lane:
        print(f"scan: harq_lane below it, {len(lane.keep)} of {len(lane.module.instances)} instances simulated")

    # Structure
    for name, level in (("lane", None if options.lane_stub else lane), ("level", design)):
        if level and level.unchained:
            failures.append(f"{len(level.unchained)} scan flops of the {name} are on no chain, "
                            f"for example {level.unchained[0]}")
    for chain in design.chains:
        if chain["problem"]:
            failures.append(f"chain {chain['chain']}: {chain['problem']}")
        elif len(chain["clocks"]) != 1:
            failures.append(f"chain {chain['chain']} mixes clocks {', '.join(chain['clocks'])}")

    # Shift
    longest = max(chain["length"] for chain in design.chains)
    cycles = 2 * longest + WALK + 8
    bits = patterns(chains, cycles)
    stimulus = os.path.join(options.work, "stimulus.txt")
    with open(stimulus, "w") as handle:
        for time_step in range(cycles):
            handle.write("".join(str(bits[chain][time_step]) for chain in reversed(range(chains))) + "\n")
    response = os.path.join(options.work, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    bench = os.path.join(options.work, "scan_shift_bench.sv")
    write_bench(bench, design, cycles, stimulus, response)
    models = cell_models(options.work)
    image = os.path.join(options.work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_bench", bench] + files + models + SRAM_MODELS,
        os.path.join(options.work, "iverilog.log"), TIMEOUT)
    run(["vvp", "-n", image], os.path.join(options.work, "vvp.log"), TIMEOUT)
    if not os.path.exists(response):
        raise Fail("the simulation wrote no response")
    with open(response) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        raise Fail(f"the simulation gave {len(lines)} of {cycles} cycles")
    seen = [[line[chains - 1 - chain] for line in lines] for chain in range(chains)]

    # Compare
    print(f"scan: {cycles} shift cycles, a 0011 walk then random bits")
    print(f"{'chain':>5} {'flops':>6} {'inverts':>7} {'clock':<10} {'result':<8} note")
    for chain in design.chains:
        index = chain["chain"]
        if chain["problem"]:
            print(f"{index:>5} {'-':>6} {'-':>7} {'-':<10} {'FAIL':<8} {chain['problem']}")
            failures.append(f"chain {index}: no shift result, the chain is broken")
            continue
        length = chain["length"]
        invert = chain["inversions"]
        wrong = []
        for time_step in range(length, cycles):
            expected = str(bits[index][time_step - length] ^ invert)
            if seen[index][time_step] != expected:
                wrong.append((time_step, seen[index][time_step], expected))
        note = []
        if chain["lanes"]:
            note.append("through " + ", ".join(chain["lanes"]) + (" as one flop" if options.lane_stub else ""))
        if limit and length > limit:
            note.append(f"over the {limit}-flop limit")
        if wrong:
            time_step, got, expected = wrong[0]
            unknown = sum(1 for item in wrong if item[1] not in "01")
            failures.append(f"chain {index}: {len(wrong)} of {cycles - length} bits wrong ({unknown} unknown), "
                            f"first at cycle {time_step}: {got} for {expected}")
            note.append(f"{len(wrong)} wrong bits, {unknown} unknown")
        result = "FAIL" if wrong else "pass"
        clock = ",".join(chain["clocks"])
        print(f"{index:>5} {length:>6} {'yes' if invert else 'no':>7} {clock:<10} {result:<8} {'; '.join(note)}")

    print(f"scan: {time.time() - start:.0f} s")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("scan: every chain shifts its pattern after exactly its length")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fail as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL: the check could not run: {error!r}")
        sys.exit(1)
