"""Four-state reset simulation of harq_top, on the RTL or on netlists"""
import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
SRAM_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv", "tb/models/fakeram7_128x64.sv"]
BENCH = "scripts/reset_sim/reset_sim_tb.sv"
POWER_UP_PACKAGE = "scripts/reset_sim/power_up_pkg.sv"
PACKAGE = "rtl/harq_pkg.sv"
TIMEOUT = 1200
FLOP_PRIMITIVE = r"altos_dff(?:_r|_s|_sr_0|_sr_1)?"


class Fail(Exception):
    pass


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Fail(f"{command[0]} ran over {timeout} s, see {log}")
        except OSError as error:
            raise Fail(f"{command[0]} cannot run: {error}")
    return result.returncode


def kit_netlist(source, target):
    """The netlist with every cell on the RVT master, the only Vt with models.
    The Vt class changes no function."""
    if not os.path.exists(source):
        raise Fail(f"no netlist {source}")
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))


def compile_bench(sources, image, log, label, defines=()):
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_sim_tb"] + [f"-D{name}" for name in defines]
    if run(command + sources + SRAM_MODELS + [BENCH], log, TIMEOUT) != 0:
        with open(log) as handle:
            errors = [line.rstrip() for line in handle if "error" in line.lower()]
        raise Fail("iverilog cannot compile the " + label + ":\n" + "\n".join(errors[:20]))


# Power-up values
# The kit holds a flop's state in a sequential UDP (altos_dff and its set and
# reset forms), which no testbench can deposit into. Each copy of these UDPs
# gets two inputs, and a rising power_load copies power_value into the state
# unless a set or reset is active. Every flop cell drives them from the
# power_up package at time zero. Latches get no value because the clocks
# start low, so the clock gate latches are open and take their enable at
# once. The SRAM models keep their unknown contents.
def load_primitive(match):
    name, ports, body = match.group(1), match.group(2), match.group(3)
    inputs = [port.strip() for port in ports.split(",")][1:]
    body = re.sub(r"(\binput\b[^;]*);", r"\1, power_load, power_value;", body, count=1)
    rows = []
    for line in body.split("\n"):
        row = re.match(r"(\s*)([^:/]+?)\s*(:.*;)\s*$", line)
        if row:
            line = f"{row.group(1)}{row.group(2)} ? ? {row.group(3)}"
        if line.strip() == "endtable":
            idle = " ".join("0" if port in ("s", "r") else "?" for port in inputs)
            any_level = " ".join("?" for port in inputs)
            rows += [f"\t\t{idle} (01) 0 : ? : 0;",
                     f"\t\t{idle} (01) 1 : ? : 1;",
                     f"\t\t{any_level} (?0) ? : ? : -;",
                     f"\t\t{any_level} ? * : ? : -;"]
        rows.append(line)
    body = "\n".join(rows)
    if "(01) 1 : ? : 1;" not in body:
        raise Fail(f"cannot add a power-up load to the UDP {name}")
    return f"primitive {name} ({ports}, power_load, power_value);{body}endprimitive"


def load_cell(match):
    text = match.group(0)
    if not re.search(r"\b" + FLOP_PRIMITIVE + r" \(", text):
        return text
    if "reg notifier;" not in text:
        raise Fail(f"no notifier in the cell {match.group(1)}")

    # The UDP of a QN cell holds QN, so it loads the inverse of the drawn Q
    invert = "~" if match.group(2) == "QN" else ""
    text = re.sub(r"(\b" + FLOP_PRIMITIVE + r" \([^;]*?)\);", r"\1, power_load, power_value);", text, count=1)
    return text.replace("reg notifier;", "reg notifier;\n"
                        "\treg power_load;\n"
                        "\treg power_value;\n\n"
                        "\tinitial begin\n"
                        "\t\tpower_load = 1'b0;\n"
                        f"\t\tpower_value = {invert}power_up::draw($sformatf(\"%m\"));\n"
                        "\t\t#0.05 power_load = power_value !== 1'bx;\n"
                        "\tend", 1)


def power_up_models(models, work):
    copies = []
    cells = 0
    for model in models:
        with open(model) as handle:
            text = handle.read()
        text = re.sub(r"primitive (" + FLOP_PRIMITIVE + r") \(([^)]*)\);(.*?)endprimitive", load_primitive, text,
                      flags=re.S)
        text = re.sub(r"module (\w+) \((\w+),.*?endmodule", load_cell, text, flags=re.S)
        cells += text.count("power_up::draw")
        copy = os.path.join(work, os.path.basename(model))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    if cells == 0:
        raise Fail(f"no flop cell under {KIT} takes a power-up value")
    return copies


# Runs and their results
def simulate(image, log, plusargs):
    start = time.time()
    status = run(["vvp", "-n", image] + plusargs, log, TIMEOUT)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    return {"status": status, "lines": lines, "seconds": time.time() - start, "log": log}


def summary(result):
    lines = result["lines"]
    errors = [line for line in lines if "VVP ERROR" in line or line.startswith("%")]
    if errors:
        raise Fail(f"vvp reports {len(errors)} errors in {result['log']}, the first: {errors[0]}")
    verdicts = [line for line in lines if line in ("RESET SIM PASS", "RESET SIM FAIL")]
    counts = [re.match(r"reset: (\d+) clk and (\d+) ldpc_clk cycles checked, (\d+) beats out, (\d+) misses", line)
              for line in lines]
    counts = [match for match in counts if match]
    if len(verdicts) != 1 or not counts:
        raise Fail(f"no result in {result['log']} (vvp exit {result['status']})")
    clk, ldpc, beats, misses = (int(value) for value in counts[-1].groups())
    passed = verdicts[0] == "RESET SIM PASS" and result["status"] == 0
    text = f"{'pass' if passed else 'FAIL'}, {misses} misses in {clk} clk and {ldpc} ldpc_clk cycles, " \
           f"{beats} beats out, {result['seconds']:.0f} s"
    return passed, text


def read_trace(path):
    if not os.path.exists(path):
        raise Fail(f"no trace {path}")
    fields = {}
    samples = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                fields[words[1]] = words[2:]
            else:
                samples.append((words[0], int(words[1]), words[2:]))
    if not samples or not fields:
        raise Fail(f"the trace {path} is empty")
    for clock, cycle, values in samples:
        if len(values) != len(fields.get(clock, [])):
            raise Fail(f"the trace {path} has a {clock} line of {len(values)} fields at cycle {cycle}")
    return fields, samples


def compare_traces(fields, reference, other):
    """Each field that differs, with the first clock and cycle where it does"""
    differences = {}
    if len(reference) != len(other):
        differences["trace length"] = (reference[-1][0], min(len(reference), len(other)),
                                       str(len(reference)), str(len(other)))
    for (clock, cycle, values), (other_clock, other_cycle, other_values) in zip(reference, other):
        if (clock, cycle) != (other_clock, other_cycle):
            differences.setdefault("sample order", (clock, cycle, f"{clock} {cycle}", f"{other_clock} {other_cycle}"))
            break
        names = fields[clock]
        for index, name in enumerate(names):
            signal, _, valid = name.partition("@")
            if valid and values[names.index(valid)] != "1":
                continue
            if values[index] != other_values[index] and signal not in differences:
                differences[signal] = (clock, cycle, values[index], other_values[index])
    return differences


def netlist_check(options, models, start):
    top = os.path.join(options.work, "harq_top.v")
    lane = os.path.join(options.work, "harq_lane.v")
    kit_netlist(options.netlist, top)
    kit_netlist(options.lane_netlist, lane)
    label = f"netlists {options.netlist} and {options.lane_netlist}"
    if options.netlist_edit:
        changed = False
        for path in (top, lane):
            with open(path) as handle:
                before = handle.read()
            if run(["sed", "-i", "-f", os.path.abspath(options.netlist_edit), path],
                   os.path.join(options.work, "edit.log"), 300) != 0:
                raise Fail(f"{options.netlist_edit} does not run on {path}")
            with open(path) as handle:
                changed |= handle.read() != before
        if not changed:
            raise Fail(f"{options.netlist_edit} changes neither netlist")
        label += f" with {options.netlist_edit}"

    # Each state with the share of flops that must start at 1
    states = [("all 0", ["+power_up=0"], 0, 0), ("all 1", ["+power_up=1"], 1, 1)]
    for seed in options.seeds.split(","):
        if not seed.strip().isdigit():
            raise Fail(f"the seed {seed} is not a number")
        states.append((f"seed {int(seed)}", ["+power_up=random", f"+power_seed={int(seed)}"], 0.45, 0.55))
    if len(states) < 5:
        raise Fail("the power-up runs need at least three random seeds")

    # Images
    # The four-state run uses the kit's models as they are. The two compile
    # one after the other because each takes about 3 GB.
    plain_image = os.path.join(options.work, "reset_sim.vvp")
    compile_bench([PACKAGE, top, lane] + models, plain_image, os.path.join(options.work, "iverilog.log"), label)
    power_image = os.path.join(options.work, "reset_sim_power_up.vvp")
    power_models = os.path.join(options.work, "power_up_models")
    os.makedirs(power_models, exist_ok=True)
    compile_bench([PACKAGE, POWER_UP_PACKAGE, top, lane] + power_up_models(models, power_models), power_image,
                  os.path.join(options.work, "iverilog_power_up.log"), label + " with power-up loads", ["POWER_UP"])

    # Runs
    traces = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        plain = pool.submit(simulate, plain_image, os.path.join(options.work, "reset_sim.log"), [])
        runs = []
        for name, plusargs, _, _ in states:
            file_name = name.replace(" ", "_")
            traces[name] = os.path.join(options.work, f"trace_{file_name}.txt")
            runs.append((name, pool.submit(simulate, power_image, os.path.join(options.work, f"reset_sim_{file_name}.log"),
                                           plusargs + [f"+trace={traces[name]}"])))
        plain = plain.result()
        runs = [(name, future.result()) for name, future in runs]

    print(f"reset: {label}")

    # Four-state run
    # Gate models keep unknowns that the RTL resolves, for example a flop
    # without reset whose D is QN & !QN, so this run is reported and does not
    # decide the check.
    plain_passed, text = summary(plain)
    print(f"reset: four-state run, every flop unknown at power-up: {text}")
    misses = [line[len("FAIL: "):] for line in plain["lines"] if line.startswith("FAIL: ") and ", first at " in line]
    for line in misses[:8]:
        print(f"reset: four-state {line}")
    if len(misses) > 8:
        print(f"reset: four-state run, {len(misses) - 8} more outputs unknown, see {plain['log']}")
    if not plain_passed:
        print("reset: the four-state run fails, as expected of gate-level pessimism on these netlists; "
              "the power-up runs below decide the check")

    # Power-up runs
    passed = True
    for name, result in runs:
        run_passed, text = summary(result)
        loads = [line for line in result["lines"] if line.startswith("reset: power-up ")]
        flops = re.search(r"(\d+) flops loaded, (\d+) of them at 1", loads[0]) if loads else None
        if not flops or int(flops.group(1)) == 0:
            raise Fail(f"the power-up run {name} loaded no flop, see {result['log']}")
        low, high = next(state[2:] for state in states if state[0] == name)
        if not low <= int(flops.group(2)) / int(flops.group(1)) <= high:
            raise Fail(f"the power-up run {name} loaded {flops.group(2)} of {flops.group(1)} flops at 1")
        print(f"reset: power-up {name}, {flops.group(1)} flops, {flops.group(2)} at 1: {text}")
        for line in result["lines"]:
            if line.startswith("FAIL:") and not re.search(r" in \d+ cycles$", line):
                print(f"FAIL: power-up {name}, {line[len('FAIL: '):]}")
        passed &= run_passed

    # Traces after reset
    reference_name = runs[0][0]
    fields, reference = read_trace(traces[reference_name])
    for name, _ in runs[1:]:
        other_fields, other = read_trace(traces[name])
        if other_fields != fields:
            raise Fail(f"the traces of {reference_name} and {name} name different outputs")
        differences = compare_traces(fields, reference, other)
        for signal, (clock, cycle, value, other_value) in sorted(differences.items(), key=lambda item: item[1][1]):
            print(f"FAIL: {signal} differs between power-up runs {reference_name} and {name}, "
                  f"first at {clock} cycle {cycle} ({value} against {other_value})")
        passed &= not differences
    outputs = sum(len(names) for names in fields.values())
    cycles = {clock: sum(1 for sample in reference if sample[0] == clock) for clock in fields}
    bits = sum(len(value) for clock in fields for value in next(sample[2] for sample in reference if sample[0] == clock))
    print(f"reset: {len(runs)} power-up runs, traces of {outputs} control outputs ({bits} bits) compared over "
          f"{cycles.get('clk', 0)} clk and {cycles.get('ldpc_clk', 0)} ldpc_clk cycles")
    print(f"reset: {time.time() - start:.0f} s")
    if not passed:
        print(f"FAIL: the power-up runs of the reset simulation did not pass, see {options.work}")
        return 1
    print("RESET SIM NETLIST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--netlist")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--netlist-edit", help="sed script applied to both netlists")
    parser.add_argument("--seeds", default="1,2,3", help="random power-up seeds, beside all 0 and all 1")
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    start = time.time()

    models = sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_*.v")))
    if not models:
        raise Fail(f"no cell models under {KIT}")
    if options.netlist:
        if not options.lane_netlist:
            raise Fail("a netlist of the top needs --lane-netlist")
        return netlist_check(options, models, start)

    rtl = sorted(glob.glob("rtl/*.sv"))
    if not rtl:
        raise Fail("no RTL under rtl/")
    if options.patch:
        copy = os.path.join(options.work, "rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree("rtl", copy)
        if run(["patch", "-p1", "-s", "-i", os.path.abspath(options.patch)],
               os.path.join(options.work, "patch.log"), 60, cwd=options.work) != 0:
            raise Fail(f"{options.patch} does not apply to rtl/")
        rtl = sorted(glob.glob(os.path.join(copy, "*.sv")))
    package = [path for path in rtl if path.endswith("harq_pkg.sv")]
    sources = package + [path for path in rtl if path not in package]
    # The clock gate wrapper instantiates the kit's ICG
    sources += [path for path in models if "_SEQ_" in path]
    label = "RTL" + (f" with {options.patch}" if options.patch else "")

    image = os.path.join(options.work, "reset_sim.vvp")
    compile_bench(sources, image, os.path.join(options.work, "iverilog.log"), label)

    log = os.path.join(options.work, "reset_sim.log")
    status = run(["vvp", "-n", image], log, TIMEOUT)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    print(f"reset: {label}")
    for line in lines:
        if line.startswith(("reset:", "FAIL:", "RESET SIM")):
            print(line)
    print(f"reset: {time.time() - start:.0f} s")
    if status != 0 or "RESET SIM PASS" not in lines:
        print(f"FAIL: the reset simulation did not pass, see {log}")
        return 1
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
