#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

# A copy of the RTL in which the raw rx_rst_n also clears the receiver registers, beside its
# synchronizer, so that the port reaches registers that no synchronizer protects.
out = Path(sys.argv[1])
if out.exists():
    shutil.rmtree(out)
shutil.copytree("rtl", out / "rtl")
port = out / "rtl/port/lsched_port.sv"
text = port.read_text()
reset = "assign rx_reset_n   = rx_keep_rst_n & rx_pin_rst_n;"
if reset not in text:
    sys.exit("async_input_bad: the receiver reset is no longer where this case expects it")
port.write_text(text.replace(reset, "assign rx_reset_n   = rx_keep_rst_n & rx_pin_rst_n & rx_rst_n;"))
