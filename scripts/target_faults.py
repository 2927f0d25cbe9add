#!/usr/bin/env python3
"""Bad copies of the inputs of the project's own target checks, one fault each."""

import argparse
import concurrent.futures
import csv
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time


def spef_load(args):
    """Multiply the wire capacitance of every net that reaches one of the named slice pins."""
    text = pathlib.Path(args.source).read_text()
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)\s*$", text.split("*PORTS", 1)[0], re.M))
    pins = re.compile(args.pins)
    count = 0

    def scale(block):
        nonlocal count
        connections = re.findall(r"^\*I\s+(\S+)", block.group(0), re.M)
        resolved = [re.sub(r"^\*(\d+)", lambda ref: names.get(ref.group(1), ref.group(0)), pin) for pin in connections]
        if not any(pins.search(pin.replace("\\", "")) for pin in resolved):
            return block.group(0)
        count += 1
        head, caps, tail = re.match(r"(.*?\*CAP\n)(.*?)(\*RES.*)", block.group(0), re.S).groups()
        caps = re.sub(r"^(\d+\s+\S+\s+)([0-9.eE+-]+)$", lambda cap: f"{cap.group(1)}{float(cap.group(2)) * args.factor:g}",
                      caps, flags=re.M)
        return head + caps + tail

    text = re.sub(r"^\*D_NET .*?^\*END$", scale, text, flags=re.M | re.S)
    if not count:
        sys.exit(f"no net reaches {args.pins}")
    pathlib.Path(args.target).write_text(text)
    print(f"{count} nets with their capacitance times {args.factor:g}")


def spef_drop(args):
    """Leave out the parasitics of every net that reaches one of the named slice pins."""
    text = pathlib.Path(args.source).read_text()
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)\s*$", text.split("*PORTS", 1)[0], re.M))
    pins = re.compile(args.pins)
    count = 0

    def drop(block):
        nonlocal count
        connections = re.findall(r"^\*I\s+(\S+)", block.group(0), re.M)
        resolved = [re.sub(r"^\*(\d+)", lambda ref: names.get(ref.group(1), ref.group(0)), pin) for pin in connections]
        if not any(pins.search(pin.replace("\\", "")) for pin in resolved):
            return block.group(0)
        count += 1
        return ""

    text = re.sub(r"^\*D_NET .*?^\*END\n", drop, text, flags=re.M | re.S)
    if not count:
        sys.exit(f"no net reaches {args.pins}")
    pathlib.Path(args.target).write_text(text)
    print(f"{count} nets left without parasitics")


def clock_delay(args):
    """Put a chain of delay cells into the clock pin of one slice placement."""
    text = pathlib.Path(args.source).read_text()
    instance = re.search(rf"\bsgm_slice\s+{re.escape(args.instance)}\s*\((.*?)\);", text, re.S)
    clock = instance and re.search(r"\.clk\((\S+?)\s*\)", instance.group(1))
    if not clock:
        sys.exit(f"no clock pin of {args.instance} in {args.source}")
    nets = [clock.group(1)] + [f"fault_clock_{index}" for index in range(1, args.cells + 1)]
    cells = "".join(f" wire {net};\n" for net in nets[1:])
    cells += "".join(f" sg13g2_dlygate4sd3_1 fault_delay_{index} (.A({nets[index - 1]} ), .X({nets[index]}));\n"
                     for index in range(1, args.cells + 1))
    body = instance.group(0).replace(clock.group(0), f".clk({nets[-1]})")
    text = text[:instance.start()] + body + text[instance.end():]
    text = text.replace("endmodule", cells + "endmodule", 1)
    pathlib.Path(args.target).write_text(text)
    print(f"{args.cells} delay cells between {clock.group(1)} and {args.instance}/clk")


def ir_drop(args):
    """Raise one net's drop to the given share: in a sign-off report, or in a voltage file of analyze_power_grid."""
    source, target = pathlib.Path(args.source), pathlib.Path(args.target)
    if source.is_dir():
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(source, target)
        path = target / f"{args.net}.voltage.csv"
        with open(path) as stream:
            rows = list(csv.DictReader(stream))
        nominal = args.supply if sum(float(row["Voltage"]) for row in rows) / len(rows) > args.supply / 2 else 0.0
        sign = -1 if nominal else 1
        rows[0]["Voltage"] = f"{nominal + sign * args.pct / 100 * args.supply:.6f}"
        with open(path, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
        print(f"{rows[0]['Instance']} on {args.net} at {rows[0]['Voltage']} V")
        return
    report = json.loads(source.read_text())
    items = [item for item in report["checks"]["ir"]["items"] if item["name"] == f"drop/{args.net}"]
    if not items:
        sys.exit(f"{source} judges no drop of {args.net}")
    items[0]["text"] = re.sub(r"^\s*[-+0-9.eE]+ %", f"{args.pct:.5g} %", items[0]["text"])
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(json.dumps(report, indent=1))
    print(f"drop/{args.net} reads {items[0]['text']}")


def check(command, log, **env):
    """Run one check; returns its exit status, the names of its failed items and its time in seconds."""
    started = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=os.environ | env).returncode
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    failed = {line.split()[1]: line for line in lines if line.startswith("FAIL ") and len(line.split()) > 1}
    return status, failed, round(time.time() - started)


def copy_views(source, target, spef=True):
    """A level's netlist and parasitics, as the flat checks read them, in a folder of their own."""
    shutil.rmtree(target, ignore_errors=True)
    (target / "layout").mkdir(parents=True)
    (target / "parasitics").mkdir()
    shutil.copy(source / "layout" / "final.v", target / "layout")
    if spef:
        for path in (source / "parasitics").glob("*.spef"):
            shutil.copy(path, target / "parasitics")


def demonstrate(args):
    """Each check on its good inputs and on one bad input; a fault counts as caught by a failed item that the good
    inputs pass. A missing input must fail each check as well."""
    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    top, slice_ = pathlib.Path(args.flat_top), pathlib.Path(args.flat_slice)
    flat = {"PLATFORM_DIR": args.platform, "FLAT_SLICE_DIR": str(slice_), "FLAT_MODE": "func", "FLAT_CORNER": "slow"}
    sta = ["sta", "-no_init", "-exit"]
    ir = ["python3", "scripts/ir_sum.py", "--level", f"sgm_top={args.ir_top}"]

    # bad inputs
    spef_top = out / "spef_load" / "sgm_top"
    copy_views(top, spef_top)
    spef = spef_top / "parasitics" / "slow_1p08V_125C.spef"
    spef_load(argparse.Namespace(source=top / "parasitics" / spef.name, target=spef, pins=r"^u_slice1:chain_in_census",
                                 factor=500.0))
    drop_top = out / "spef_drop" / "sgm_top"
    copy_views(top, drop_top)
    spef_drop(argparse.Namespace(source=top / "parasitics" / spef.name, target=drop_top / "parasitics" / spef.name,
                                 pins=r"^u_slice2:min_in_left"))
    clock_top = out / "clock_delay" / "sgm_top"
    copy_views(top, clock_top)
    clock_delay(argparse.Namespace(source=top / "layout" / "final.v", target=clock_top / "layout" / "final.v",
                                   instance="u_slice1", cells=6))
    ir_slice = out / "ir_drop" / ("sgm_slice" if pathlib.Path(args.ir_slice).is_dir() else "report.json")
    ir_drop(argparse.Namespace(source=args.ir_slice, target=ir_slice, net="VDD", pct=2.0, supply=1.2))
    repaired = out / "hold_repair" / "sgm_slice.odb"
    repaired.parent.mkdir()

    # runs
    # Each fault is compared with the good run of the same session.
    runs = {
        "good flat": (sta + ["scripts/flat_timing.tcl"], dict(flat, FLAT_TOP_DIR=str(top), FLAT_OUT=str(out / "good_flat"))),
        "good clock": (sta + ["scripts/clock_targets.tcl"], dict(flat, FLAT_TOP_DIR=str(top), FLAT_OUT=str(out / "good_clock"))),
        "good hold": (["openroad", "-no_init", "-exit", "scripts/hold_area.tcl"],
                      {"HOLD_SLICE_DB": args.hold_slice, "HOLD_TOP_DB": args.hold_top}),
        "good ir": (ir + ["--level", f"sgm_slice={args.ir_slice}"], {}),
        "spef_load": (sta + ["scripts/flat_timing.tcl"], dict(flat, FLAT_TOP_DIR=str(spef_top), FLAT_OUT=str(out / "spef_load"))),
        "spef_drop": (sta + ["scripts/flat_timing.tcl"], dict(flat, FLAT_TOP_DIR=str(drop_top), FLAT_OUT=str(out / "spef_drop"))),
        "clock_delay": (sta + ["scripts/clock_targets.tcl"],
                        dict(flat, FLAT_TOP_DIR=str(clock_top), FLAT_OUT=str(out / "clock_delay"))),
        "hold_repair": (["openroad", "-threads", "1", "-no_init", "-exit", "scripts/target_faults.tcl"],
                        {"PLATFORM_DIR": args.platform, "FAULT_DB": args.hold_slice, "FAULT_OUT": str(repaired)}),
        "ir_drop": (ir + ["--level", f"sgm_slice={ir_slice}"], {}),
        "missing flat": (sta + ["scripts/flat_timing.tcl"],
                         dict(flat, FLAT_TOP_DIR=str(out / "none"), FLAT_OUT=str(out / "missing_flat"))),
        "missing clock": (sta + ["scripts/clock_targets.tcl"],
                          dict(flat, FLAT_TOP_DIR=str(out / "none"), FLAT_OUT=str(out / "missing_clock"))),
        "missing hold": (["openroad", "-no_init", "-exit", "scripts/hold_area.tcl"],
                         {"HOLD_SLICE_DB": str(out / "none.odb"), "HOLD_TOP_DB": args.hold_top}),
        "missing ir": (ir + ["--level", f"sgm_slice={out / 'none.json'}"], {}),
    }
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = {name: pool.submit(check, command, out / f"{name.replace(' ', '_')}.log", **env)
                   for name, (command, env) in runs.items()}
        results = {name: future.result() for name, future in futures.items()}
    # The repaired copy must exist, or the check would only show a missing database.
    status, _, seconds = results["hold_repair"]
    if status or not repaired.exists():
        results["hold_repair"] = (0, {}, seconds)
    else:
        status, failed, more = check(["openroad", "-no_init", "-exit", "scripts/hold_area.tcl"],
                                     out / "hold_repair_check.log", HOLD_SLICE_DB=str(repaired), HOLD_TOP_DB=args.hold_top)
        results["hold_repair"] = (status, failed, seconds + more)

    # verdicts
    good = {"spef_load": "good flat", "spef_drop": "good flat", "clock_delay": "good clock", "hold_repair": "good hold", "ir_drop": "good ir",
            "missing flat": "good flat", "missing clock": "good clock", "missing hold": "good hold", "missing ir": "good ir"}
    faults = 0
    for name, baseline in good.items():
        status, failed, seconds = results[name]
        caught = sorted(failed.keys() - results[baseline][1].keys())
        if status and caught:
            print(f"PASS fault {name} ({seconds} s)")
        else:
            print(f"FAIL fault {name} ({seconds} s): not caught, see {out / name.replace(' ', '_')}.log")
            faults += 1
        for item in caught:
            print(f"  {failed[item]}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kinds = parser.add_subparsers(dest="kind", required=True)
    kind = kinds.add_parser("spef-load", help=spef_load.__doc__)
    kind.add_argument("source")
    kind.add_argument("target")
    kind.add_argument("--pins", required=True, help="a regular expression on INSTANCE:PIN")
    kind.add_argument("--factor", type=float, default=500.0)
    kind.set_defaults(run=spef_load)
    kind = kinds.add_parser("clock-delay", help=clock_delay.__doc__)
    kind.add_argument("source")
    kind.add_argument("target")
    kind.add_argument("--instance", required=True)
    kind.add_argument("--cells", type=int, default=4)
    kind.set_defaults(run=clock_delay)
    kind = kinds.add_parser("ir-drop", help=ir_drop.__doc__)
    kind.add_argument("source")
    kind.add_argument("target")
    kind.add_argument("--net", default="VDD")
    kind.add_argument("--pct", type=float, default=2.0)
    kind.add_argument("--supply", type=float, default=1.2)
    kind.set_defaults(run=ir_drop)
    kind = kinds.add_parser("demonstrate", help=demonstrate.__doc__)
    for option in ("out", "flat-top", "flat-slice", "hold-slice", "hold-top", "ir-slice", "ir-top", "platform"):
        kind.add_argument(f"--{option}", required=True)
    kind.set_defaults(run=demonstrate)
    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
