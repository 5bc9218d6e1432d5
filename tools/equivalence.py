#!/usr/bin/env python3
# ==============================================================================
# equivalence.py -- eqcheck job for a netlist against the RTL
# ==============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

NLDM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
TOPS = {"slice": "cdpi_slice", "top": "cdpi_top"}
MACROS = {"slice": ["fakeram7_128x64", "fakeram_256x64", "fakeregfile_128x64"],
          "top": ["fakeram7_2048x39", "fakeregfile_128x64"]}
CLOCKS = {"slice": ["clk"], "top": ["clk", "reg_clk"]}
# The top stretches each reset for eight cycles and pipelines it over six
# stages, so sixteen cycles of reset settle every register at both levels.
RESETS = {"slice": ["rst_n"], "top": ["rst_n", "reg_rst_n"]}
SCAN_OUTPUTS = ["scan_out"]
UNKNOWN_KINDS = ("x", "undriven", "full_case", "parallel_case")


def liberty_files(level):
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found += sorted(glob.glob(f"{NLDM}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))[:1]
    return found + [f"{NLDM}/{name}.lib" for name in MACROS[level]]


def rtl_sources(folder):
    package = os.path.join(folder, "cdpi_pkg.sv")
    rest = sorted(path for path in glob.glob(os.path.join(folder, "*.sv")) if path != package)
    return [package] + rest


def without_ports(text, names):
    """The netlist with the named outputs turned into plain wires."""
    for name in names:
        text = re.sub(rf"(module\s+\w+\s*\()([^;]*?)\);",
                      lambda match: match[1] + ",".join(port for port in match[2].split(",")
                                                        if port.strip().lstrip("\\").strip() != name) + ");",
                      text, count=1, flags=re.S)
        text = re.sub(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?{name}\s*;)", r"\1wire\2", text, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=TOPS, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lanes", default="4")
    parser.add_argument("--wall", default="1200")
    parser.add_argument("--rtl", default="rtl")
    arguments = parser.parse_args()

    # Inputs one folder below a real working folder
    work = os.path.realpath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    for folder in ("ref", "net"):
        os.makedirs(os.path.join(work, folder))
    shutil.copytree(os.path.realpath(arguments.stages), os.path.join(work, "st"))

    # Reference from the RTL
    top = TOPS[arguments.level]
    libraries = liberty_files(arguments.level)
    command = ["gatesyn", "ref", "--top", top, "-o", os.path.join(work, "ref/ref.v"),
               "--findings", os.path.join(work, "ref/findings.txt"), "--threads", "4"]
    command += [word for library in libraries for word in ("--lib", library)]
    command += [word for port in SCAN_OUTPUTS for word in ("--remove-port", port)]
    if arguments.level == "slice":
        command += ["-G", f"LANES={arguments.lanes}"]
    else:
        command += ["--blackbox", "cdpi_slice"]
    subprocess.run(command + rtl_sources(arguments.rtl), check=True)

    # An x of the RTL (a read past the end of an array, say) may take any value
    # in the netlist, so the job then lets it. The findings are printed so that
    # the RTL can be mended instead.
    with open(os.path.join(work, "ref/findings.txt")) as findings:
        unknowns = [line.strip() for line in findings if line.split()[0] in UNKNOWN_KINDS]
    for line in unknowns:
        print(f"reference: {line}")

    # Netlist copy without the scan outputs
    with open(arguments.netlist) as source:
        text = source.read()
    with open(os.path.join(work, "net/net.v"), "w") as copy:
        copy.write(without_ports(text, SCAN_OUTPUTS))

    # Job
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        "  - ['ref/ref.v', 'ref/ref.v.boxes']",
        "  - ['net/net.v', 'ref/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {'dont_care' if unknowns else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS[arguments.level])}",
        "hints: ['st']",
        "reset: {" + ", ".join(f"{name}: 0" for name in RESETS[arguments.level]) + "}",
        "reset_cycles: 16",
        "constants: {scan_en: 0}",
        f"budget_wall_s: {arguments.wall}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # The register port runs on its own clock, so the pulse rule is off and the
    # crossings are left to the crossing check of sign-off.
    if len(CLOCKS[arguments.level]) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    done = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"eqcheck {arguments.level}: exit {done.returncode}")
    return done.returncode


if __name__ == "__main__":
    sys.exit(main())
