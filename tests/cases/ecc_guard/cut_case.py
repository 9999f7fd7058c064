#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cut_case.py    ecc case with frame 0 cut in its middle row
# ---------------------------------------------------------------------------

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_cases  # noqa: E402

model = gen_cases.model

# The next frame starts one pixel into frame 0's middle row, so the list of
# frame 0 ends before any ring access started at that row can be answered.
# The completed frame needs the model's long blanking behind it.
CUT_COLUMN = 1
BLANKING   = 12000

if len(sys.argv) != 2:
    sys.exit("usage: cut_case.py CASE_ROOT")

case, plan, count = gen_cases.ecc_case()
case.faults[0] = model.fault_word(model.FAULT_EARLY_START, case.height // 2, CUT_COLUMN)
case.vblank[0] = BLANKING
gen_cases.CASES = sys.argv[1]
gen_cases.write_case("ecc", case, plan, model.run_sequence(case))
