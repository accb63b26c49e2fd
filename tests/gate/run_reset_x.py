#!/usr/bin/env python3
"""Four-state reset check of the synthesized netlist"""

import argparse
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests/gate/psu_reset_x_tb.sv"
MACRO_MODEL = ROOT / "rtl/model/fakeram_256x128.sv"
CELL_MODELS = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
OTHER_VTS = ["L", "SL"]


def fail(message):
    print(f"reset-x: FAIL: {message}", flush=True)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, to which the file list and plusargs are appended")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--cells", required=True, type=Path, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("plusargs", nargs="*", help="plusargs for the bench, such as +reset=x")
    return parser.parse_args()


# Ports of every cell model, in declaration order, with their directions
def read_cell_ports(model_files):
    cells = {}
    for path in model_files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+_ASAP7_75t_R)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, port_text, body = match.groups()
            ports = [port.strip() for port in port_text.split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            missing = [port for port in ports if port not in directions]
            if missing:
                fail(f"no direction for {', '.join(missing)} of {name} in {path}")
            cells[name] = [(port, directions[port]) for port in ports]
    return cells


# Write a module for each LVT and SLVT cell that instantiates the RVT cell of the same function.
# The kit has behavioural models for RVT only, and the threshold voltage changes no function.
def write_vt_aliases(cells, path):
    lines = ["`timescale 1ns/10ps"]
    for name, ports in sorted(cells.items()):
        base = name[: -len("_R")]
        port_list = ", ".join(port for port, _ in ports)
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        for vt in OTHER_VTS:
            lines.append(f"module {base}_{vt} ({port_list});")
            for port, direction in ports:
                lines.append(f"  {direction} {port};")
            lines.append(f"  {name} rvt_cell ({connections});")
            lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    arguments = parse_arguments()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    model_files = [arguments.cells / name for name in CELL_MODELS]
    for path in [arguments.netlist, BENCH, MACRO_MODEL, *model_files]:
        if not path.is_file():
            fail(f"missing {path}")
    print(f"reset-x: netlist {arguments.netlist}", flush=True)

    # Map the other threshold voltages onto the RVT models
    cells = read_cell_ports(model_files)
    if not cells:
        fail(f"no cell models read from {arguments.cells}")
    aliases = out / "vt_aliases.v"
    write_vt_aliases(cells, aliases)
    print(f"reset-x: {len(cells)} cell models, {len(cells) * len(OTHER_VTS)} threshold aliases", flush=True)

    # List the sources
    file_list = out / "files.f"
    sources = [*model_files, aliases, MACRO_MODEL, arguments.netlist.resolve(), BENCH]
    file_list.write_text("".join(f"{path}\n" for path in sources))

    # Run the bench
    command = shlex.split(arguments.sim) + [str(file_list), *arguments.plusargs]
    log_path = out / "sim.log"
    (out / "sim.log.cmd").write_text(shlex.join(command) + "\n")
    print(f"reset-x: running {' '.join(arguments.plusargs) or 'the reset pulse'}, log in {log_path}", flush=True)
    start = time.time()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(arguments.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if "RESET-X" in line:
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    seconds = time.time() - start
    if timed_out:
        fail(f"no result after {arguments.timeout} s")

    # Judge the run from the simulator's exit and the bench's own verdict
    verdicts = [line for line in lines if line.startswith("RESET-X PASS") or line.startswith("RESET-X FAIL")]
    unknown = [line for line in lines if re.search(r"RESET-X: \S+ is ", line)]
    errors = [line for line in lines if re.search(r"\berror\b|\bfatal\b", line, re.I)]
    if status != 0:
        print("\n".join(lines[-15:]))
        fail(f"the simulator exited with {status} after {seconds:.0f} s")
    if verdicts != ["RESET-X PASS"]:
        fail(f"the bench gave no pass verdict ({verdicts or 'none'})")
    if unknown or errors:
        fail(f"{len(unknown)} unknown outputs and {len(errors)} error lines in {log_path}")
    print(f"reset-x: PASS in {seconds:.0f} s", flush=True)


if __name__ == "__main__":
    main()
