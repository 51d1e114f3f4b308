#!/usr/bin/env python3
"""usage: run.py WORK_DIR NETLIST STAGES_DIR RTL_FILES..
environment: PLATFORM_DIR, THREADS, SCAN (1 for a netlist with stitched chains), EQCHECK_BUDGET_S
"""

import os
import re
import shutil
import string
import subprocess
import sys
from pathlib import Path

TOP = "avocet_pims"
MACROS = os.environ.get("MACRO_MASTERS", "").split() or ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64",
                                                     "fakeregfile_64x64"]


def libraries(platform):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for flavor in ("RVT", "LVT", "SLVT"):
        files += [folder / f"asap7sc7p5t_INVBUF_{flavor}_SS_nldm_220122.lib.gz",
                  folder / f"asap7sc7p5t_SIMPLE_{flavor}_SS_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_AO_{flavor}_SS_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_OA_{flavor}_SS_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_SEQ_{flavor}_SS_nldm_220123.lib"]
    return [str(path) for path in files + [folder / f"{macro}.lib" for macro in MACROS]]


def without_port(text, port):
    """The netlist with an output port turned into an inner wire of the same name."""
    header = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {TOP} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"the netlist has no port {port}")
    ports = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + ports + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text)
    if count != 1:
        sys.exit(f"no single declaration of output {port}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    work, netlist, stages = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    sources = sys.argv[4:]
    scan = os.environ.get("SCAN", "0") == "1"
    libs = libraries(os.environ["PLATFORM_DIR"])

    # eqcheck refuses paths through links and inputs in its own folder
    work.mkdir(parents=True, exist_ok=True)
    work = work.resolve()
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir()
    for old in ("report.json", "eqcheck.log", "job.yaml"):
        (work / old).unlink(missing_ok=True)

    reference = ["gatesyn", "ref", "--top", TOP, "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    reference += [word for lib in libs for word in ("--lib", lib)]
    reference += ["--remove-port", "scan_out"] if scan else []
    subprocess.run(reference + sources, check=True)

    text = netlist.read_text()
    (inputs / "net.v").write_text(without_port(text, "scan_out") if scan else text)
    if not stages.is_dir():
        sys.exit(f"no stages folder at {stages}")
    shutil.copytree(stages, inputs / "stages")

    # An x in the RTL may take any value where the findings name one, as the reference help asks.
    findings = (inputs / "ref.findings").read_text()
    loose = re.search(r"^(x|undriven|full_case|parallel_case)\b", findings, re.M)
    template = string.Template((Path(__file__).parent / "job.yaml").read_text())
    job = template.substitute(
        libraries="[" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        golden_x="dont_care" if loose else "free",
        constants="{scan_en: 0}" if scan else "{}",
        threads=os.environ.get("THREADS", "4"),
        budget=os.environ.get("EQCHECK_BUDGET_S", "3600"))
    (work / "job.yaml").write_text(job)

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"eqcheck exit {result.returncode} ({'equivalent' if result.returncode == 0 else 'not proved'}); log in {work}/eqcheck.log")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
