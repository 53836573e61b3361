#!/usr/bin/env python3
"""eqcheck job for the placed netlist against the RTL.

usage: eqcheck_job.py FOLDER NETLIST REFERENCE STAGES LIB...
"""
import os
import re
import shutil
import sys

folder, netlist, reference, stages, *libs = sys.argv[1:]
# eqcheck refuses links and inputs in its working folder, so FOLDER is a real path and
# the inputs go one folder below it.
inputs = os.path.join(folder, "in")
os.makedirs(inputs, exist_ok=True)

# The netlist without its scan_out port, as gatesyn ref leaves it out of the reference:
# the port leaves the header and its declaration becomes a wire.
with open(netlist) as handle:
    text = handle.read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;",
              text[header_end:], count=1)
with open(os.path.join(inputs, "net.v"), "w") as handle:
    handle.write(header + body)

shutil.copy(reference, os.path.join(inputs, "ref.v"))
shutil.copy(reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
if os.path.exists(os.path.join(inputs, "stages")):
    shutil.rmtree(os.path.join(inputs, "stages"))
shutil.copytree(stages, os.path.join(inputs, "stages"))

# Where the reference holds values that the RTL leaves open (x, undriven nets, full or
# parallel cases), gatesyn ref's findings name them, and the netlist may take any value there.
open_kinds = {"x", "undriven", "full_case", "parallel_case"}
golden_x = "free"
findings = reference.rsplit(".", 1)[0] + ".findings"
if os.path.exists(findings):
    with open(findings) as handle:
        if any(line.split()[:1] and line.split()[0] in open_kinds for line in handle):
            golden_x = "dont_care"


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"

job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cabac_dec'
verilog_design2_top: 'cabac_dec'
liberty_files: {quoted(libs)}
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['core_clk', 'cfg_clk']
control_rule: off
constants: {{scan_en: 0}}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
threads: 8
"""
with open(os.path.join(folder, "job.yaml"), "w") as handle:
    handle.write(job)
