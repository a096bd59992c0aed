#!/usr/bin/env python3
import sys
from pathlib import Path

# A copy of the bench that raises scan_en for 20 ns after every power-on, with test_mode still low.
# Only the exception checker that the bench instantiates can catch it.
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
text = Path(sys.argv[2] if len(sys.argv) > 2 else "tb/lsched_tb.sv").read_text()
if "lsched_tb_exceptions" not in text:
    sys.exit("scan_en_bad: the bench does not instantiate lsched_tb_exceptions")
release = '    check_known("after reset");\n'
if text.count(release) != 1:
    sys.exit("scan_en_bad: the power-on check is no longer where this case expects it")
text = text.replace(release, release + "    scan_en = 1;\n    #20.0;\n    scan_en = 0;\n")
(out / "lsched_tb.sv").write_text(text)
