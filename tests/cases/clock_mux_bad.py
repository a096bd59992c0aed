#!/usr/bin/env python3
import sys
from pathlib import Path

# A copy of the clock mux whose enable flops take clk_sel inverted, so that the source that clk_sel
# leaves idle keeps its gate open, and a copy of the proof that reads it.
out = Path(sys.argv[1]).resolve()
out.mkdir(parents=True, exist_ok=True)
proof = Path("tests/formal/clock_mux_idle/clock_mux_idle.sby")

text = Path("rtl/top/top_clock_mux.sv").read_text()
enables = {
    "enable_a <= !select_seen_a && !other_on_a;": "enable_a <= select_seen_a && !other_on_a;",
    "enable_b <= select_seen_b && !other_on_b;": "enable_b <= !select_seen_b && !other_on_b;",
}
for good, bad in enables.items():
    if good not in text:
        sys.exit("clock_mux_bad: an enable flop is no longer what this case expects")
    text = text.replace(good, bad)
(out / "top_clock_mux.sv").write_text(text)

lines = []
in_files = False
for line in proof.read_text().splitlines():
    if line.startswith("["):
        in_files = line == "[files]"
    elif in_files and line.strip():
        name, source = line.split()
        source = out / name if name == "top_clock_mux.sv" else Path(source).resolve()
        line = f"{name} {source}"
    lines.append(line)
(out / "clock_mux_idle.sby").write_text("\n".join(lines) + "\n")
