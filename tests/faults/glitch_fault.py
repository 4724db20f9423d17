"""The glitch check must pass on the partition's extraction and fail on copies with a planted coupling or a broken line."""

import csv
import os
import re
import shutil
import subprocess
import sys

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
work = "build/glitch_fault"
source = "build/fill_timing/pdc_chan/fill"
corners = ("slow_1p08V_125C", "fast_1p32V_m40C")
script = [sys.executable, "scripts/glitch.py", "--level", "pdc_chan"]
# A coupling this large to a strongly driven neighbour is beyond what any clock leaf driver can hold.
PLANTED_PF = 0.2
passed = 0
failed = 0


def run(name, folder, expect):
    """Runs the check on one extraction into its own folder; the real one must pass and every copy must fail
    with the expected line."""
    global passed, failed
    out = os.path.join(work, name)
    result = subprocess.run(script + ["--out", out, "--extraction", f"pdc_chan={folder}"],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    with open(os.path.join(work, name + ".log"), "w") as log:
        log.write(text)
    verdict = [line for line in text.splitlines() if line.startswith("glitch:")]
    shown = verdict[-1] if verdict else "(no verdict line)"
    good = (result.returncode == 0) == (name == "real") and all(re.search(pattern, text, re.M) for pattern in expect)
    print(f"{'ok  ' if good else 'BAD '} {name}: exit {result.returncode}, {shown}")
    for line in text.splitlines():
        if line.startswith("problem:") or (line.startswith("glitch: FAIL,")):
            print(f"       {line}")
    if good:
        passed += 1
    else:
        failed += 1
    return out


def copy_extraction(name, change):
    """Copy of the partition's netlist and corner extractions, each SPEF passed through change(text)."""
    folder = os.path.join(work, name + "_extraction")
    os.makedirs(os.path.join(folder, "layout"), exist_ok=True)
    os.makedirs(os.path.join(folder, "parasitics"), exist_ok=True)
    shutil.copy(os.path.join(source, "layout/final.v"), os.path.join(folder, "layout/final.v"))
    for corner in corners:
        with open(os.path.join(source, "parasitics", corner + ".spef")) as text:
            content = text.read()
        with open(os.path.join(folder, "parasitics", corner + ".spef"), "w") as text:
            text.write(change(content))
    return folder


def net_block(content, name):
    """Key, start of the *D_NET line and the first *CAP node of a named net."""
    found = re.search(r"^(\*\d+) " + re.escape(name) + r"$", content, re.M)
    if not found:
        raise SystemExit(f"no net {name} in the name map")
    key = found.group(1)
    header = re.search(r"^\*D_NET " + re.escape(key) + r" (\S+)$", content, re.M)
    node = re.search(r"^\*CAP\n\d+ (\S+) ", content[header.end():], re.M)
    return key, header, node.group(1)


def plant(content, victim, aggressor):
    """Adds one coupling between two nets, listed in both, with both totals raised to match."""
    for first, second in ((victim, aggressor), (aggressor, victim)):
        key, header, node = net_block(content, first)
        _, _, other = net_block(content, second)
        total = float(header.group(1)) + PLANTED_PF
        cap = content.index("*CAP\n", header.end()) + len("*CAP\n")
        content = content[:cap] + f"999999 {node} {other} {PLANTED_PF}\n" + content[cap:]
        content = content[:header.start()] + f"*D_NET {key} {total:.6g}" + content[header.end():]
    return content


os.makedirs(work, exist_ok=True)

# Real extraction
real = run("real", source, [r"^glitch: PASS"])

# A clock leaf, and the fastest switching data net of the strongest buffers that is no victim
with open(os.path.join(real, "nets.csv")) as text:
    rows = list(csv.DictReader(line for line in text if not line.startswith("#")))
victims = {row["net"] for row in rows}
clocks = sorted((row for row in rows if row["classes"] == "clock" and row["net"].startswith("clknet_leaf")),
                key=lambda row: row["net"])
victim = clocks[0]["net"]
fastest = None
with open(os.path.join(real, "pdc_chan", "session_fast.txt")) as text:
    for line in text:
        fields = line.rstrip("\n").split("\t")
        strength = re.fullmatch(r"sg13g2_buf_(\d+)", fields[3]) if fields[0] == "driver" else None
        if not strength or fields[7] != "X" or fields[1] in victims or not int(fields[4]):
            continue
        key = (-int(strength.group(1)), min(float(fields[5]), float(fields[6])))
        if fastest is None or key < fastest[1]:
            fastest = (fields[1], key, fields[3])
aggressor = fastest[0]
print(f"     planting {PLANTED_PF} pF between clock net {victim} and data net {aggressor} "
      f"({fastest[2]}, {fastest[1][1]} ns)")

folder = copy_extraction("planted", lambda content: plant(content, victim, aggressor))
run("planted", folder, [r"^glitch: FAIL$",
                        rf"^problem: pdc_chan: {re.escape(victim)} \(clock\) reaches .* \(simulated\), over 25 %; "
                        rf"largest aggressor {re.escape(aggressor)} \({PLANTED_PF * 1.12 * 1e3:.1f}"])


def break_line(content):
    key, header, node = net_block(content, victim)
    cap = content.index("*CAP\n", header.end()) + len("*CAP\n")
    return content[:cap] + f"999999 {node} coupling\n" + content[cap:]


# The timer reads the extraction first and stops on the broken line.
folder = copy_extraction("broken", break_line)
broken = run("broken", folder, [r"^glitch: FAIL, timing session of pdc_chan at (fast|slow) failed"])
logs = [os.path.join(broken, "pdc_chan", f"session_{corner}.log") for corner in ("fast", "slow")]
errors = [line.strip() for path in logs if os.path.isfile(path) for line in open(path) if "syntax error" in line]
print(f"       {errors[0] if errors else 'no syntax error in the session logs'}")
if not errors:
    passed -= 1
    failed += 1

print(f"glitch faults: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
