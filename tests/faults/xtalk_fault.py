"""The crosstalk bound must fail once a coupling is planted on a near-critical net of the partition.

A copy of the partition's extraction with fill gets one coupling capacitance between a net of the worst
setup path and a fast neighbour. scripts/xtalk.py then runs on the copy and on an unchanged copy; the
planted one must fail, for setup at the slow corner, and lose at least LOSS ns against the unchanged one.
"""

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import xtalk  # noqa: E402

PLANTED_PF = 0.2
LOSS = 0.10
SOURCE = "build/fill_timing"
OUT = "build/xtalk_fault"


def copy_tree(planted):
    """Copy of the partition's part of the fill timing's folder, with links for what is not changed."""
    target = os.path.join(OUT, "planted" if planted else "unchanged", "fill_timing")
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    shutil.copy(xtalk.need(os.path.join(SOURCE, "summary.txt")), target)
    for state in ("fill", "no_fill"):
        for part in ("layout", "parasitics"):
            os.makedirs(os.path.join(target, "pdc_chan", state, part))
        os.symlink(os.path.abspath(xtalk.need(os.path.join(SOURCE, "pdc_chan", state, "layout", "final.v"))),
                   os.path.join(target, "pdc_chan", state, "layout", "final.v"))
        for corner in xtalk.CORNERS.values():
            os.symlink(os.path.abspath(xtalk.need(os.path.join(SOURCE, "pdc_chan", state, "parasitics",
                                                              corner + ".spef"))),
                       os.path.join(target, "pdc_chan", state, "parasitics", corner + ".spef"))
    return target


def plant(target):
    """Replaces the slow extraction with fill by one with the planted coupling; returns the two nets."""
    path = os.path.join(target, "pdc_chan", "fill", "parasitics", xtalk.CORNERS["slow"] + ".spef")
    real = os.path.realpath(path)
    os.remove(path)
    spef = xtalk.Spef(real)
    with open(xtalk.need(os.path.join(SOURCE, "pdc_chan", "worst_setup_nets.txt"))) as text:
        path_nets = [line.strip() for line in text if line.strip() and not line.startswith("#")]
    by_name = {net["name"]: net for net in spef.nets}
    candidates = [by_name[name] for name in path_nets if name in by_name and by_name[name]["caps"]]
    if not candidates:
        raise SystemExit(f"FAIL: no net of the worst setup path is in {real}")
    victim = candidates[len(candidates) // 2]
    neighbour = next(net for net in spef.nets if net["name"].startswith("clknet_") and net["caps"])
    victim_node = spef.lines[victim["caps"][0]].split()[1]
    neighbour_node = spef.lines[neighbour["caps"][0]].split()[1]
    value = PLANTED_PF / spef.unit
    lines = list(spef.lines)
    for net in (victim, neighbour):
        last = net["caps"][-1]
        index = int(lines[last].split()[0]) + 1
        lines[last] += f"\n{index} {victim_node} {neighbour_node} {value:.6g}"
        header = lines[net["header"]].split()
        lines[net["header"]] = f"*D_NET {header[1]} {float(header[2]) + value:.6g}"
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return victim["name"], neighbour["name"]


def run(target, label):
    out = os.path.join(os.path.dirname(target), "xtalk")
    result = subprocess.run([sys.executable, "scripts/xtalk.py", "--out", out, "--fill-timing", target, "--level",
                             "pdc_chan", "--mode", "func", "--no-one", "--no-flat"], cwd=ROOT, capture_output=True,
                            text=True)
    summary = os.path.join(out, "summary.txt")
    if not os.path.isfile(summary):
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise SystemExit(f"FAIL: the {label} run wrote no {summary}")
    with open(summary) as text:
        report = text.read()
    found = re.search(r"^pdc_chan\s+func\s+setup at slow\s+\S+\s+\S+\s+(-?\d+\.\d+)", report, re.M)
    if not found:
        raise SystemExit(f"FAIL: no setup slack at slow in {summary}")
    verdict = re.search(r"^crosstalk: (PASS|FAIL)", report, re.M)
    if not verdict:
        raise SystemExit(f"FAIL: no verdict in {summary}")
    return float(found.group(1)), verdict.group(1), report, result.returncode


def main():
    os.chdir(ROOT)
    unchanged = copy_tree(False)
    planted = copy_tree(True)
    victim, neighbour = plant(planted)
    print(f"planted {PLANTED_PF} pF between {victim} (worst setup path) and {neighbour}")
    base, base_verdict, _, _ = run(unchanged, "unchanged")
    fault, fault_verdict, report, status = run(planted, "planted")
    print(f"setup at slow under the bound: unchanged {base:.3f} ns ({base_verdict}), planted {fault:.3f} ns "
          f"({fault_verdict}, exit {status})")
    if fault_verdict != "FAIL" or status == 0:
        raise SystemExit("FAIL: the planted coupling was not found")
    if "pdc_chan func setup at slow under the bound" not in report:
        raise SystemExit("FAIL: the planted run failed, but not for setup at slow")
    if fault > base - LOSS or fault >= 0:
        raise SystemExit(f"FAIL: the planted coupling cost only {base - fault:.3f} ns")
    print("crosstalk fault: PASS (the planted coupling fails the bound)")


if __name__ == "__main__":
    main()
