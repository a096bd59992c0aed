#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

# A copy of the RTL whose stream register m_axis_tvalid has lost its reset value, so that it stays
# unknown while the sink holds m_axis_tready low.
out = Path(sys.argv[1])
if out.exists():
    shutil.rmtree(out)
shutil.copytree("rtl", out / "rtl")
stream = out / "rtl/top/top_stream.sv"
text = stream.read_text()
reset = "      m_axis_tvalid <= 1'b0;\n      skid_valid <= 1'b0;\n"
if reset not in text:
    sys.exit("reset_x_bad: the stream reset is no longer where this case expects it")
stream.write_text(text.replace(reset, "      skid_valid <= 1'b0;\n"))
