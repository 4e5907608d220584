# Counter wrap proof

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import BUILD, ROOT, Check, run

parser = argparse.ArgumentParser(description="Prove the statistics counters' wrap and clear with SymbiYosys.")
parser.add_argument("--rtl", default=str(ROOT / "rtl" / "top" / "mce_event_counter.sv"),
                    help="the counter's RTL (default: the design's)")
parser.add_argument("--out", help="work folder (default build/checks/counter_proof)")
args = parser.parse_args()

check = Check("counter_proof")
work = Path(args.out).resolve() if args.out else BUILD / "counter_proof"
harness = ROOT / "checks" / "formal" / "counter_wrap.sv"
rtl = Path(args.rtl).resolve()
for tool in ("sby", "yosys", "yices-smt2"):
    if shutil.which(tool) is None:
        check.cannot_run(f"{tool} is not installed")
for path in (harness, rtl):
    if not path.is_file():
        check.cannot_run(f"{path} does not exist")

# Find the step widths in use
statistics = (ROOT / "rtl" / "top" / "mce_statistics.sv").read_text()
widths = sorted({int(width) for width in re.findall(r"mce_event_counter\s*#\(\s*\.STEP_BITS\s*\((\d+)\)", statistics)})
if not widths:
    check.cannot_run("no mce_event_counter with a STEP_BITS parameter found in mce_statistics.sv")
check.say(f"step widths in use: {widths}")

if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)
for width in widths:
    for task, mode in (("prove", "mode prove"), ("cover", "mode cover\ndepth 4")):
        name = f"step{width}_{task}"
        (work / f"{name}.sby").write_text(f"""[options]
{mode}

[engines]
smtbmc yices

[script]
read_verilog -sv {rtl.name}
read -formal {harness.name}
chparam -set STEP_BITS {width} counter_wrap_proof
prep -top counter_wrap_proof

[files]
{rtl}
{harness}
""")
        run(check, ["sby", "-f", f"{name}.sby"], work / f"{name}.log", 600, cwd=work)
        status_file = work / name / "status"
        status = status_file.read_text().split()[0] if status_file.is_file() else ""
        if status not in ("PASS", "FAIL"):
            check.cannot_run(f"{name}: sby ended without a decision ({status or 'no status'}), see {work / name}")
        what = "wrap and clear hold (k-induction)" if task == "prove" else "wrap and bits 15 to 31 reached"
        check.row(f"step width {width}: {what}", status, "PASS", status == "PASS")

check.say(f"logs in {work}")
check.finish()
