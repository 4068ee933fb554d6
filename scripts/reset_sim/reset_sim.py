"""Four-state reset simulation of harq_top, on the RTL or on netlists"""
import argparse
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
PACKAGE = "rtl/harq_pkg.sv"
TIMEOUT = 1200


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--netlist")
    parser.add_argument("--lane-netlist")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    start = time.time()

    models = sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_*.v")))
    if not models:
        raise Fail(f"no cell models under {KIT}")
    if options.netlist:
        if not options.lane_netlist:
            raise Fail("a netlist of the top needs --lane-netlist")
        top = os.path.join(options.work, "harq_top.v")
        lane = os.path.join(options.work, "harq_lane.v")
        kit_netlist(options.netlist, top)
        kit_netlist(options.lane_netlist, lane)
        sources = [PACKAGE, top, lane] + models
        label = f"netlists {options.netlist} and {options.lane_netlist}"
    else:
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
    compile_log = os.path.join(options.work, "iverilog.log")
    if run(["iverilog", "-g2012", "-o", image, "-s", "reset_sim_tb"] + sources + SRAM_MODELS + [BENCH],
           compile_log, TIMEOUT) != 0:
        with open(compile_log) as handle:
            errors = [line.rstrip() for line in handle if "error" in line.lower()]
        raise Fail("iverilog cannot compile the " + label + ":\n" + "\n".join(errors[:20]))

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
