#!/bin/sh
# Proves a placed netlist of one level equal to its RTL with eqcheck, in functional mode (scan_en at 0,
# scan outputs taken off both sides). Arguments: top, netlist, work folder, RTL files, macro libraries,
# synthesis stages folder.
set -e
top="$1"
netlist="$2"
work="$3"
rtl="$4"
macro_libs="$5"
stages="$6"
threads="${NUM_CORES:-8}"

# eqcheck refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
root=$(pwd)
rm -rf "$work/in"
mkdir -p "$work/in"

libs=""
lib_list=""
for flavour in LVT RVT SLVT; do
  for file in "AO_${flavour}_SS_nldm_211120.lib.gz" "INVBUF_${flavour}_SS_nldm_220122.lib.gz" \
              "OA_${flavour}_SS_nldm_211120.lib.gz" "SIMPLE_${flavour}_SS_nldm_211120.lib.gz" "SEQ_${flavour}_SS_nldm_220123.lib"; do
    libs="$libs --lib $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$file"
    lib_list="$lib_list, '$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$file'"
  done
done
for lib in $macro_libs; do
  libs="$libs --lib $(realpath $lib)"
  lib_list="$lib_list, '$(realpath $lib)'"
done
lib_list="[${lib_list#, }]"

# REFERENCE
# shellcheck disable=SC2086
gatesyn ref --top "$top" $libs --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)" "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# CANDIDATE
# The scan outputs become plain wires of the netlist, since the RTL ties them off.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
ports = [p.strip() for p in head[head.index("(") + 1:].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(p for p in ports if p != "scan_out")
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PY
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $lib_list
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(grep -oE "^ *input +(clk_[a-z]+|rx_clk[0-9]*|hclk|scan_clk)" "$work/in/net.v" | awk '{print $2}' | paste -sd, -)]
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
threads: $threads
budget_wall_s: 1500
report_json: 'report.json'
JOB

cd "$work"
if eqcheck --config job.yaml > "$work/eqcheck.log" 2>&1; then
  status=0
else
  status=$?
fi
cd "$root"
tail -5 "$work/eqcheck.log"
exit $status
