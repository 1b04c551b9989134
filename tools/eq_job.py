#!/usr/bin/env python3
# Equivalence job writer

import argparse
import os
import re
import shutil
import string
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCKS = {"epc_pin": ["clk"], "epc_top": ["core_clk", "tmu_clk", "scan_clk"]}
LOOSE_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def libraries():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    found = [os.path.join(platform, "sg13g2_stdcell_slow_1p08V_125C.lib")]
    for name in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"):
        found.append(os.path.join(srams, f"{name}_slow_1p08V_125C.lib"))
    return found


def sources():
    rtl = os.path.join(ROOT, "rtl")
    package = os.path.join(rtl, "epc_pkg.sv")
    others = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".sv"))
    return [package] + [path for path in others if path != package]


def drop_outputs(text, top, patterns):
    """Turn the top's outputs that match into plain wires."""
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b.*?\bendmodule\b", text, flags=re.S)
    if not match:
        sys.exit(f"eq job: no module {top} in the netlist")
    module = match.group(0)
    dropped = []

    def declaration(found):
        names = [name.strip() for name in found.group(2).split(",")]
        if all(any(re.fullmatch(pattern, name) for pattern in patterns) for name in names):
            dropped.extend(names)
            return f"wire{found.group(1)}{found.group(2)};"
        return found.group(0)

    module = re.sub(r"\boutput\b(\s*(?:\[[^\]]*\]\s*)?)([^;]*);", declaration, module)
    header, _, rest = module.partition(";")
    for name in dropped:
        header = re.sub(rf",\s*{re.escape(name)}\b|\b{re.escape(name)}\s*,", "", header)
    return text[:match.start()] + header + ";" + rest + text[match.end():], dropped


def main():
    parser = argparse.ArgumentParser(description="Write an equivalence job of a netlist against the RTL")
    parser.add_argument("--level", required=True, choices=sorted(CLOCKS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="inner stages of the synthesis run")
    parser.add_argument("--work", required=True, help="job folder, outside any symbolic link")
    parser.add_argument("--scan", action="store_true", help="the netlist holds stitched scan chains")
    parser.add_argument("--ignore", action="append", default=[], help="cell without function, such as fill")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    if os.path.realpath(work) != work:
        sys.exit(f"eq job: {work} passes a symbolic link; give {os.path.realpath(work)}")
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    print(f"eq job: {arguments.level} in {work}", flush=True)

    command = ["gatesyn", "ref", "--top", arguments.level, "--threads", "4",
               "-o", os.path.join(inputs, "reference.v"), "--findings", os.path.join(inputs, "reference.found")]
    for library in libraries():
        command += ["--lib", library]
    if arguments.level == "epc_top":
        command += ["--blackbox", "epc_pin"]
    if arguments.scan:
        command += ["--remove-port", "scan_out"]
    command += sources()
    print("eq job: writing the reference from the RTL", flush=True)
    subprocess.run(command, check=True)

    findings = open(os.path.join(inputs, "reference.found")).read().split()
    loose = sorted({word for word in findings if word in LOOSE_FINDINGS})
    golden_x = "dont_care" if loose else "free"
    if loose:
        print(f"eq job: the RTL leaves values open ({', '.join(loose)}), so x is a don't-care", flush=True)

    text = open(arguments.netlist).read()
    if arguments.scan:
        text, dropped = drop_outputs(text, arguments.level, [r"scan_out"])
        print(f"eq job: scan outputs taken off the netlist: {', '.join(dropped) or 'none'}", flush=True)
    with open(os.path.join(inputs, "netlist.v"), "w") as netlist:
        netlist.write(text)

    options = []
    if arguments.stages:
        shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))
        options.append("hints: ['in/stages']")
    if len(CLOCKS[arguments.level]) > 1:
        options.append("control_rule: off")
    if arguments.scan:
        options.append("constants: {scan_en: 0}")
    if arguments.ignore:
        options.append("ignored_cells: [" + ", ".join(f"'{cell}'" for cell in arguments.ignore) + "]")

    template = string.Template(open(os.path.join(ROOT, "tools", "eq_job.yaml.in")).read())
    job = template.substitute(
        top=arguments.level,
        liberty=", ".join(f"'{path}'" for path in libraries()),
        golden_x=golden_x,
        clocks=", ".join(f"'{clock}'" for clock in CLOCKS[arguments.level]),
        options="\n".join(options))
    with open(os.path.join(work, "job.yaml"), "w") as output:
        output.write(job)
    print(f"eq job: wrote {os.path.join(work, 'job.yaml')}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
