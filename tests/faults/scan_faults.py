# deliberate test bug: writes broken copies of the partition netlist, and the scan shift simulation must fail on each
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift_sim as scan  # noqa: E402

WORK = ROOT / "build/scan_sim/faults"


def run_check(level, work, netlist=None, chan_netlist=None):
    command = [sys.executable, str(ROOT / "scripts/scan_shift_sim.py"), level, "--work", str(work)]
    if netlist:
        command += ["--netlist", str(netlist)]
    if chan_netlist:
        command += ["--chan-netlist", str(chan_netlist)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def instance_block(text, name):
    """Span of one instance statement in OpenROAD's netlist."""
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        raise RuntimeError(f"instance {name} not found")
    end = text.index(";", start)
    return start, end


def set_pin(text, name, pin, value):
    start, end = instance_block(text, name)
    block = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]*)\)", lambda _: f".{pin}({value})", block)
    if count != 1:
        raise RuntimeError(f"{name} has no single pin {pin}")
    return text[:start] + changed + text[end:]


def pin_net(text, name, pin):
    start, end = instance_block(text, name)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    return found.group(1)


def main():
    WORK.mkdir(parents=True, exist_ok=True)

    # Good partition netlist and its chains
    code, output = run_check("pdc_chan", WORK / "good")
    print(output.strip().splitlines()[-1])
    if code != 0:
        print("FAIL the good partition netlist does not pass, so no fault can be judged")
        return 1
    good = WORK / "good/pdc_chan.v"
    text = good.read_text()
    chan = scan.parse_netlist(good)["pdc_chan"]
    results, _, _ = scan.trace_level(chan, scan.Graph(chan, scan.cell_outputs()))
    chains = {bit: flops for bit, (_, _, _, flops) in results.items()}

    # Each fault: the netlist change, the level it runs at and the chains that must fail
    faults = []

    # Chain 1 cut in the middle, its scan input tied low
    cut = chains[1][200]
    faults.append(("cut", set_pin(text, cut, "SCD", "1'b0"), "pdc_chan", {1}))

    # Flops of chains 0 and 2 at different depths exchange their scan inputs, so the chains cross
    first, second = chains[0][100], chains[2][300]
    swapped = set_pin(text, first, "SCD", pin_net(text, second, "SCD"))
    swapped = set_pin(swapped, second, "SCD", pin_net(text, first, "SCD"))
    faults.append(("swap", swapped, "pdc_chan", {0, 2}))

    # One flop of chain 3 loses its scan enable, which only the simulation can see
    faults.append(("enable", set_pin(text, chains[3][50], "SCE", "1'b0"), "pdc_chan", {3}))

    # The same at the top, through all four copies of the partition
    faults.append(("top_enable", set_pin(text, chains[2][50], "SCE", "1'b0"), "pdc_top", {2, 6, 10, 14}))

    failures = 0
    for name, netlist_text, level, expected in faults:
        work = WORK / name
        work.mkdir(parents=True, exist_ok=True)
        netlist = work / "pdc_chan_fault.v"
        netlist.write_text(netlist_text)
        if level == "pdc_chan":
            code, output = run_check(level, work, netlist=netlist)
        else:
            code, output = run_check(level, work, chan_netlist=netlist)
        (work / "check.log").write_text(output)
        failing = {int(bit) for bit in re.findall(r"^FAIL chain (\d+)", output, flags=re.M)}
        passing = {int(bit) for bit in re.findall(r"^PASS chain (\d+)", output, flags=re.M)}
        total = 4 if level == "pdc_chan" else 24
        # The fault counts as caught only where exactly its chains fail and every other chain still passes
        if code != 0 and failing == expected and len(passing) == total - len(expected):
            print(f"PASS fault {name}: the check failed on chains {sorted(failing)}")
        else:
            print(f"FAIL fault {name}: exit {code}, failing chains {sorted(failing)}, expected {sorted(expected)} "
                  f"(log {work / 'check.log'})")
            failures += 1
    print(f"{len(faults) - failures} faults caught, {failures} missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
