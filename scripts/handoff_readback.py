"""Static timing of the handed-over top in sta and openroad, against the sign-off or flow figures."""

import hashlib
import json
import os
import re
import subprocess
import sys

HANDOFF = os.environ.get("HANDOFF_DIR", "build/handoff")
OUT = os.path.join(os.environ.get("HANDOFF_WORK", "build/handoff_work"), "readback")
THREADS = os.environ.get("HANDOFF_THREADS", "4")
CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
# The top as handed over and the sign-off run that judged it
LAYOUT = os.environ.get("READBACK_LAYOUT", "build/pdc_top")
SIGNOFF = os.environ.get("READBACK_SIGNOFF", "build/signoff/pdc_top_g140")
TOOLS = {
    "netlist": ["sta", "-no_splash", "-threads", THREADS, "-exit"],
    "block": ["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit"],
}


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(view, mode, corner):
    log = os.path.join(OUT, f"{view}_{mode}_{corner}.log")
    environment = dict(os.environ, READBACK_VIEW=view, READBACK_MODE=mode, READBACK_CORNER=corner)
    with open(log, "w") as stream:
        code = subprocess.run(TOOLS[view] + ["scripts/handoff_readback.tcl"], env=environment,
                              stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()
    results = {}
    for line in text.splitlines():
        if line.startswith("RESULT "):
            words = line.split()[1:]
            if words[0] in ("check", "port"):
                results[tuple(words[:3])] = words[3]
            else:
                results[words[0]] = words[1:]
    warnings = [line for line in text.splitlines() if re.match(r"(\[WARNING|Warning)", line)]
    setup_notes = [line for line in text.splitlines() if line.startswith("check_setup:")]
    return {"log": log, "code": code, "results": results, "warnings": warnings, "setup": setup_notes}


# The figures to compare with: a sign-off run of the same DEF, or else the flow's own summary
def reference():
    handed = checksum(os.path.join(HANDOFF, "pdc_top.def"))
    report_path = os.path.join(SIGNOFF, "report.json")
    if os.path.exists(report_path):
        with open(report_path) as stream:
            report = json.load(stream)
        judged = report.get("inputs", {}).get(os.path.join(LAYOUT, "final.def"))
        figures = {}
        for mode in ("func", "shift"):
            for corner, name in CORNER_NAMES.items():
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{name}_ns"
                    if key in report.get("figures", {}):
                        figures[(mode, corner, check)] = report["figures"][key]
        if judged == handed:
            return f"sign-off run in {report_path} (verdict {report.get('verdict')}), of the same DEF", figures
        print(f"{report_path} judged another DEF ({judged}), so it is not compared")
    summary_path = os.path.join(LAYOUT, "final_summary.rpt")
    with open(summary_path) as stream:
        text = stream.read()
    same = checksum(os.path.join(LAYOUT, "final.def")) == handed
    setup = float(re.search(r"worst slack max (\S+)", text)[1])
    hold = float(re.search(r"worst slack min (\S+)", text)[1])
    source = (f"the flow's {summary_path} (slow and fast in one session, the flow's own extraction), "
              + ("of the same DEF" if same else "whose DEF has since changed from the hand-off's"))
    return source, {("func", "slow", "setup"): setup, ("func", "fast", "hold"): hold}


def main():
    os.makedirs(OUT, exist_ok=True)
    failures = []
    sessions = {}
    for view in ("netlist", "block"):
        for mode in ("func", "shift"):
            for corner in ("slow", "fast", "typ"):
                session = run(view, mode, corner)
                sessions[(view, mode, corner)] = session
                results = session["results"]
                if session["code"] != 0 or "max" not in results or "min" not in results:
                    failures.append(f"{session['log']}: the session did not finish (exit {session['code']})")
                    continue
                for side in ("max", "min"):
                    if results[side][0] != "none" and float(results[side][0]) < 0:
                        failures.append(f"{session['log']}: negative {side} slack {results[side][0]} ns")
                if view == "netlist" and results.get("unannotated_with_loads") != ["0"]:
                    failures.append(f"{session['log']}: drivers without parasitics: {results.get('unannotated_with_loads')}")
                if view == "block" and results.get("lef_pins", [])[4:7:2] != ["0", "0"]:
                    failures.append(f"{session['log']}: abstract and Liberty differ in pins: {results.get('lef_pins')}")

    source, figures = reference()
    lines = [f"Compared with {source}.", ""]
    lines.append("Worst slack over all checks (ns), setup side at max and hold side at min:")
    lines.append(f"{'mode':6} {'corner':6} {'side':5} {'netlist':>9} {'block':>9} {'reference':>10} {'netlist-ref':>12}")
    for mode in ("func", "shift"):
        for corner, side, check in (("slow", "max", "setup"), ("fast", "min", "hold"), ("slow", "min", "hold"),
                                    ("fast", "max", "setup"), ("typ", "max", "setup"), ("typ", "min", "hold")):
            netlist = sessions[("netlist", mode, corner)]["results"].get(side, [""])[0]
            block = sessions[("block", mode, corner)]["results"].get(side, [""])[0]
            figure = figures.get((mode, corner, check))
            difference = f"{float(netlist) - figure:+.4f}" if netlist not in ("", "none") and figure is not None else ""
            lines.append(f"{mode:6} {corner:6} {side:5} {netlist:>9} {block:>9} "
                         f"{'' if figure is None else f'{figure:.4f}':>10} {difference:>12}")
    lines += ["", "Worst slack of each kind of check in the netlist:"]
    for (view, mode, corner), session in sessions.items():
        if view == "netlist":
            checks = sorted((key[1], key[2], value) for key, value in session["results"].items() if isinstance(key, tuple) and key[0] == "check")
            lines.append(f"  {mode} {corner}: " + ", ".join(f"{check} {value}" for side, check, value in checks))
    lines += ["", "Worst port-group slack, netlist against block views (func):"]
    for corner in ("slow", "fast", "typ"):
        netlist = sessions[("netlist", "func", corner)]["results"]
        block = sessions[("block", "func", corner)]["results"]
        for key in sorted(key for key in netlist if isinstance(key, tuple) and key[0] == "port"):
            lines.append(f"  {corner:5} {key[1]:10} {key[2]}  {netlist[key]:>8} {block.get(key, ''):>8}")
    lines += ["", "Warnings and constraint checks:"]
    for (view, mode, corner), session in sessions.items():
        notes = [line for line in session["setup"] if "Warning" in line]
        lines.append(f"  {view} {mode} {corner}: {len(session['warnings'])} tool warnings; " + ("; ".join(notes) or "check_setup clean"))
    lines += [""] + (["FAILED: " + failure for failure in failures] if failures else ["read-back passed"])
    text = "\n".join(lines) + "\n"
    with open(os.path.join(OUT, "summary.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
