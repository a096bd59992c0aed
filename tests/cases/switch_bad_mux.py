#!/usr/bin/env python3
import sys

# A copy of the clock mux whose enables follow their own synchronized select alone, without waiting
# to see the other source stopped, so that both gated clocks run together for a few cycles at a
# switch and their OR gives pulses narrower than half a clk_a period.
source, target = sys.argv[1:3]
text = open(source).read()
handshake = {
    "enable_a <= !select_seen_a && !other_on_a;": "enable_a <= !select_seen_a;",
    "enable_b <= select_seen_b && !other_on_b;": "enable_b <= select_seen_b;",
}
for old, new in handshake.items():
    if old not in text:
        sys.exit("switch_bad_mux: the handshake is no longer where this case expects it")
    text = text.replace(old, new)
open(target, "w").write(text)
