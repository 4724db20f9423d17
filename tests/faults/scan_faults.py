# Broken copies of the partition netlist, on each of which the scan shift simulation must fail
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift_sim as scan  # noqa: E402


def run_check(level, work, netlist=None, chan_netlist=None, def_path=None):
    command = [sys.executable, str(ROOT / "scripts/scan_shift_sim.py"), level, "--work", str(work)]
    if def_path:
        command += ["--def", str(def_path)]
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


def rename(text, name, new_name):
    start, _ = instance_block(text, name)
    return text[:start + 1] + new_name + text[start + 1 + len(name):]


def add_spare_flop(text, name):
    """A spare flop as the flow ties it, for a layout that has none yet."""
    tie = f"{name}_tie"
    cells = (f" sg13g2_tielo {tie} (.L_LO({tie}));\n"
             f" sg13g2_sdfrbp_1 {name} (.RESET_B({tie}),\n    .SCD({tie}),\n    .CLK({tie}),\n"
             f"    .D({tie}),\n    .SCE({tie}));\n")
    start = text.index("module pdc_chan")
    end = text.index("endmodule", start)
    declaration = text.index(";", start) + 1
    return text[:declaration] + f"\n wire {tie};" + text[declaration:end] + cells + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Fault tests of the scan shift simulation")
    parser.add_argument("--def", dest="def_path", help="partition DEF in place of the final one")
    parser.add_argument("--work", default=str(ROOT / "build/scan_sim/faults"), help="scratch folder")
    args = parser.parse_args()
    work_root = Path(args.work).absolute()
    work_root.mkdir(parents=True, exist_ok=True)

    # Good partition netlist and its chains
    def_path = Path(args.def_path).absolute() if args.def_path else None
    code, output = run_check("pdc_chan", work_root / "good", def_path=def_path)
    print(output.strip().splitlines()[-1])
    if code != 0:
        print("FAIL the good partition netlist does not pass, so no fault can be judged")
        return 1
    good = work_root / "good/pdc_chan.v"
    text = good.read_text()
    chan = scan.parse_netlist(good)["pdc_chan"]
    results, _, _ = scan.trace_level(chan, scan.Graph(chan, scan.cell_outputs()))
    chains = {bit: flops for bit, (_, _, _, flops) in results.items()}

    # Spare flops of the layout, or one added where the layout has none
    spares = sorted(name for master, name, _ in chan.instances
                    if scan.SCAN_FLOP.match(master) and name.startswith(scan.SPARE))
    added = not spares
    if added:
        spares = ["spare_g00_sdfrbp_1_0"]
    spare = spares[0]
    spare_text = add_spare_flop(text, spare) if added else text
    print(f"spare flops in the netlist: {len(spares)}{' (one added)' if added else ''}")

    # Each fault: the netlist change, the level it runs at, the chains that must fail and a line that must
    # be printed
    faults = []

    # Chain 1 cut in the middle, its scan input tied low
    cut = chains[1][200]
    faults.append(("cut", set_pin(text, cut, "SCD", "1'b0"), "pdc_chan", {1}, None))

    # Flops of chains 0 and 2 at different depths exchange their scan inputs, so the chains cross
    first, second = chains[0][100], chains[2][300]
    swapped = set_pin(text, first, "SCD", pin_net(text, second, "SCD"))
    swapped = set_pin(swapped, second, "SCD", pin_net(text, first, "SCD"))
    faults.append(("swap", swapped, "pdc_chan", {0, 2}, None))

    # One flop of chain 3 loses its scan enable, which only the simulation can see
    faults.append(("enable", set_pin(text, chains[3][50], "SCE", "1'b0"), "pdc_chan", {3}, None))

    # The same at the top, through all four copies of the partition
    faults.append(("top_enable", set_pin(text, chains[2][50], "SCE", "1'b0"), "pdc_top", {2, 6, 10, 14}, None))

    # A spare flop without its spare_ name is a flop off every chain, although every chain shifts
    renamed = rename(spare_text, spare, "orphan" + spare[len("spare"):])
    faults.append(("spare_renamed", renamed, "pdc_chan", set(),
                   r"^FAIL scan flops of pdc_chan: 1 off every chain, 0 on two chains$"))

    # The same netlist with the spare's own name must pass, reporting the spares on their own line
    work = work_root / "spare"
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "pdc_chan_spare.v"
    netlist.write_text(spare_text)
    code, output = run_check("pdc_chan", work, netlist=netlist)
    (work / "check.log").write_text(output)
    counted = re.search(r"^pdc_chan: spare flops off the chains: (\d+) ", output, flags=re.M)
    spares_pass = code == 0 and counted is not None and int(counted.group(1)) == len(spares)
    if spares_pass:
        print(f"PASS spares: {counted.group(1)} spare flops skipped by name and the check passes")
    else:
        print(f"FAIL spares: exit {code}, spare line {counted.group(0) if counted else 'missing'}, "
              f"{len(spares)} expected (log {work / 'check.log'})")

    failures = 0
    for name, netlist_text, level, expected, pattern in faults:
        work = work_root / name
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
        printed = pattern is None or re.search(pattern, output, flags=re.M)
        if code != 0 and failing == expected and len(passing) == total - len(expected) and printed:
            print(f"PASS fault {name}: the check failed " +
                  (f"on chains {sorted(failing)}" if failing else f"with every chain passing ({printed.group(0)})"))
        else:
            print(f"FAIL fault {name}: exit {code}, failing chains {sorted(failing)}, expected {sorted(expected)}"
                  f"{'' if printed else ', line missing: ' + pattern} (log {work / 'check.log'})")
            failures += 1
    print(f"{len(faults) - failures} faults caught, {failures} missed")
    return 1 if failures or not spares_pass else 0


if __name__ == "__main__":
    sys.exit(main())
