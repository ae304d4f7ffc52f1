#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"FAIL four_state_sim: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="four-state RTL simulation of rsu_top after reset")
parser.add_argument("--out", default="build/checks/four_state")
parser.add_argument("--reset-ns", type=int, default=20)
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--inputs", choices=["zero", "unknown", "both"], default="both",
                    help="idle data and tag inputs of the mwb_ and peer_ ports held at 0, unknown, or one run of each")
args = parser.parse_args()

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")

# sources
design = json.loads((ROOT / "design.json").read_text())
sources = [ROOT / name for name in design["files"]]
sources += sorted((ROOT / "sim").glob("*.sv"))
sources += [ROOT / "tests/models/icg_model.v", ROOT / "scripts/four_state_sim_tb.sv"]
missing = [str(path) for path in sources if not path.is_file()]
if missing:
    fail("missing " + ", ".join(missing))

out = ROOT / args.out
out.mkdir(parents=True, exist_ok=True)
image = out / "four_state.vvp"

# compile
# Icarus reports, as "sorry", that a process reading a constant part select
# is made sensitive to the whole vector. That costs run time only.
command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_sim_tb"] + [str(path) for path in sources]
compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
(out / "compile.log").write_text(compiled.stdout + compiled.stderr)
unexpected = [line for line in (compiled.stdout + compiled.stderr).splitlines()
              if line.strip() and "sorry: constant selects in always_* processes" not in line]
if compiled.returncode != 0 or unexpected:
    fail(f"iverilog exit {compiled.returncode}: " + (unexpected[0] if unexpected else "see compile.log"))

# run
def run_variant(name, plusargs):
    log = out / f"run_{name}.log"
    try:
        run = subprocess.run(["vvp", "-n", str(image), f"+reset_ns={args.reset_ns}"] + plusargs,
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name} inputs: vvp timed out after {args.timeout} s")
    log.write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"{name} inputs: vvp exit {run.returncode}, see {log}")

    summary = re.search(r"^four_state: cycles (\d+), unknown samples (\d+), local beats (\d+), "
                        r"peer beats (\d+), released (\d+), timeouts (\d+)$", run.stdout, re.M)
    if summary is None:
        fail(f"{name} inputs: no summary line in {log}")
    cycles, unknown, local, peer, released, timeouts = (int(value) for value in summary.groups())
    for line in run.stdout.splitlines():
        if line.startswith("four_state: unknown "):
            print(f"{name} inputs: {line}")

    figure = (f"{name} idle inputs: {unknown} of {cycles} cycles with an unknown control output after a "
              f"{args.reset_ns} ns reset ({local} writeback and {peer} peer beats, {released} released)")
    if cycles == 0 or unknown > 0:
        fail(figure)
    if local == 0 or peer == 0 or timeouts > 0:
        fail(f"traffic did not run ({timeouts} handshakes timed out); " + figure)
    return figure


variants = {"zero": [], "unknown": ["+unknown_inputs"]}
names = list(variants) if args.inputs == "both" else [args.inputs]
figures = [run_variant(name, variants[name]) for name in names]
print("PASS four_state_sim: " + "; ".join(figures))
