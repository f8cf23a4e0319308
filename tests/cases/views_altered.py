#!/usr/bin/env python3
# ============================================================================
# views_altered.py  Views with a moved pin and a raised setup figure
# ============================================================================

import re
import shutil
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit(f"usage: {sys.argv[0]} VIEWS_FOLDER CASE_FOLDER")
source = Path(sys.argv[1])
case = Path(sys.argv[2])
shutil.rmtree(case, ignore_errors=True)
case.mkdir(parents=True)
shutil.copy(source / "trk_fast.lib", case)

# bus_out[0] belongs on the east edge; here its pin lies on the west edge,
# between the bus inputs, on the same layer.
lef = (source / "trk.lef").read_text()
pin = re.search(r"(  PIN bus_out\[0\]\n.*?RECT\s+)([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+)( ;.*?  END bus_out\[0\]\n)", lef, re.S)
if pin is None:
    sys.exit("no pin bus_out[0] in the abstract")
x0, y0, x1, y1 = (float(value) for value in pin.group(2).split())
moved = f"0 {y0:.3f} {x1 - x0:.3f} {y1:.3f}"
(case / "trk.lef").write_text(lef[:pin.start(2)] + moved + lef[pin.end(2):])

# The slow model's rising setup of haddr[2] to hclk, 50 ps later than the layout's
model = (source / "trk_slow.lib").read_text()
arc = re.search(r'pin\("haddr\[2\]"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)',
                model, re.S)
if arc is None:
    sys.exit("no setup arc of haddr[2] in the slow model")
raised = f"{float(arc.group(1)) + 0.050:.5f}"
(case / "trk_slow.lib").write_text(model[:arc.start(1)] + raised + model[arc.end(1):])

print(f"bus_out[0] moved to {moved}; haddr[2] setup {arc.group(1)} -> {raised} ns")
