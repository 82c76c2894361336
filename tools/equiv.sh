#!/usr/bin/env bash
# ============================================================================
# equiv.sh  --  eqcheck proof of a placed netlist against the RTL
# ============================================================================
# equiv.sh TOP NETLIST "RTL FILES" WORK_DIR
# Libraries come from FLOW_CELL_LIBS and FLOW_MACRO_LIB.
set -euo pipefail

top=$1
netlist=$2
rtl=$3
work=$4

root=$PWD
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in"

# Reference without the scan outputs, which the RTL ties low.
libs=()
for lib in $FLOW_CELL_LIBS $FLOW_MACRO_LIB; do
    libs+=(--lib "$(realpath "$lib")")
done
rtl_paths=()
for file in $rtl; do
    rtl_paths+=("$(realpath "$root/$file")")
done
(cd "$work" && gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out \
    --findings in/findings.txt -o in/ref.v "${rtl_paths[@]}")

# Netlist copy with scan_out turned into an inner wire.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\boutput\s+\[(\d+):0\]\s+scan_out\s*;", r"wire [\1:0] scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY

lib_list=$(for lib in $FLOW_CELL_LIBS $FLOW_MACRO_LIB; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, ring_clk]
control_rule: off
constants: {scan_en: 0}
ignored_cells: [TAPCELL_ASAP7_75t_L]
threads: ${FLOW_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1200}
report_json: out/report.json
log_file: out/eqcheck.log
YAML
mkdir -p "$work/out"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence of $netlist: exit $status"
exit $status
