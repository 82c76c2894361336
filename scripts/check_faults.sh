#!/usr/bin/env bash
# ============================================================================
# check_faults.sh  --  the project's checks run on bad inputs
# ============================================================================
# check_faults.sh [BUILD] [WORK]   (OUTLINE=compact, the default, or base chooses the runs)
set -uo pipefail

cd "$(dirname "$0")/.."
outline=${OUTLINE:-compact}
build=${1:-build/$outline}
work=${2:-$build/faults}
runs=build/signoff
mkdir -p "$work"
export PYTHONDONTWRITEBYTECODE=1

unit_final=$build/salu_unit/final/salu_unit.v
top_final=$build/salu/final/salu.v
unit_chains=$build/salu_unit/scan/chains.json
top_chains=$build/salu/scan/chains.json
macro_model=macros/fakeregfile_128x64.v
caught=0
missed=0

# A case counts as caught only when the check fails and prints the expected
# line, so that a check which can't run is never taken for a catch.
expect() {
    local name=$1 pattern=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    local line
    line=$(grep -m1 -E -- "$pattern" "$work/$name.log")
    if [ "$status" -ne 0 ] && [ -n "$line" ]; then
        caught=$((caught + 1))
        printf '%-18s caught (exit %d): %s\n' "$name" "$status" "$line"
    else
        missed=$((missed + 1))
        printf '%-18s NOT CAUGHT (exit %d): %s\n' "$name" "$status" "$(tail -1 "$work/$name.log")"
    fi
}

# chain_fault skip|swap NETLIST CHAINS CHAIN OUT: the chain's second flop
# left out, or its second and third flops swapped
chain_fault() {
    python3 - "$@" <<'EOF'
import json, re, sys
mode, netlist, report, number, out = sys.argv[1:]
text = open(netlist).read()
first, second, third, fourth = [name.replace("\\", "") for name in json.load(open(report))[number]["flops"][:4]]

def pin(name, port):
    start = re.search(rf"^\s*\w+\s+{re.escape(chr(92) + name)}\s", text, re.M).start()
    return re.compile(rf"\.{port}\(([^)]*)\)").search(text, start)

if mode == "skip":
    links = {third: pin(second, "SI").group(1)}
else:
    links = {second: pin(third, "QN").group(1), third: pin(second, "SI").group(1), fourth: pin(second, "QN").group(1)}
for name in sorted(links, key=lambda name: -pin(name, "SI").start()):
    found = pin(name, "SI")
    text = text[:found.start(1)] + links[name] + text[found.end(1):]
open(out, "w").write(text)
EOF
}

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------

cells=$work/cells/files.f
python3 scripts/cell_models.py --platform-models "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" \
    --netlist "$unit_final" --netlist "$top_final" --out "$work/cells/aliases.v" --list "$cells" > /dev/null

chain_fault skip "$unit_final" "$unit_chains" 3 "$work/unit-skip.v"
expect scan-skip "FAIL: chain 3: length" \
    python3 scripts/scan_sim.py --level unit --netlist "$work/unit-skip.v" --unit-chains "$unit_chains" \
    --cells "$cells" --macro "$macro_model" --work "$work/scan-skip"

chain_fault swap "$top_final" "$top_chains" 35 "$work/top-swap.v"
expect scan-swap "FAIL: chain 35: links" \
    python3 scripts/scan_sim.py --level top --netlist "$unit_final" --netlist "$work/top-swap.v" \
    --unit-chains "$unit_chains" --top-chains "$top_chains" \
    --cells "$cells" --macro "$macro_model" --work "$work/scan-swap"

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# CTRL.HOLD without its reset leaves dec_stall unknown.
mkdir -p "$work/rtl"
cp rtl/*.v "$work/rtl/"
perl -0pi -e 's/if \(!rst_n\) begin\s*hold_q <= 1.b1;\s*end else //' "$work/rtl/salu_config.v"
expect reset-hold "FAIL: dec_stall" \
    python3 scripts/reset_sim.py --level top $(printf -- '--source %s ' "$work"/rtl/*.v) \
    --cells "$cells" --macro "$macro_model" --work "$work/reset-hold"

# ----------------------------------------------------------------------------
# BIST
# ----------------------------------------------------------------------------

expect bist-stuck "FAIL: unit 3:" \
    python3 scripts/bist_sim.py --top-netlist --source "$unit_final" --source "$top_final" \
    --cells "$cells" --macro "$macro_model" --work "$work/bist-stuck" \
    --plusarg '+regfile_fault=g_unit[3]*g_bank[5]:17:0'

expect bist-coupling "FAIL: unit 6:" \
    python3 scripts/bist_sim.py --top-netlist --source "$unit_final" --source "$top_final" \
    --cells "$cells" --macro "$macro_model" --work "$work/bist-coupling" \
    --plusarg '+regfile_fault=g_unit[6]*g_bank[2]:40:30>90'

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------

place_def=$build/salu_unit/4_place.def
floorplan=$build/salu_unit/floorplan.json

sed '/^    - ring_in_valid + NET/,/FIXED/ s/FIXED ( \(-\?[0-9]*\) [0-9]* )/FIXED ( \1 1044 )/' "$place_def" \
    > "$work/pin-moved.def"
sed '/^    - ring_address\[3\] + NET/,/FIXED/ s/FIXED ( \(-\?[0-9]*\) [0-9]* )/FIXED ( \1 48000 )/' "$place_def" \
    > "$work/pin-off-die.def"
sed '/g_bank\\\[1\\\]\.u_bank\.u_macro fakeregfile_128x64/ s/) N ;/) S ;/' "$place_def" > "$work/macro-rotated.def"
perl -pe 's/(g_bank\\\[3\\\]\.u_bank\.u_macro fakeregfile_128x64 \+ FIXED \( \d+ )(\d+)/$1.($2 - 270)/e' \
    "$place_def" > "$work/macro-moved.def"
python3 -c 'import json, sys; chains = json.load(open(sys.argv[1])); flops = chains["3"]["flops"]
flops[1], flops[2] = flops[2], flops[1]; json.dump(chains, open(sys.argv[2], "w"), indent=1)' \
    "$unit_chains" "$work/chains-swapped.json"

for fault in pin-moved:"pin order" pin-off-die:"pin side" macro-rotated:"pair 0 orientation" \
             macro-moved:"macro .*g_bank.3.* north"; do
    expect "${fault%%:*}" "FAIL  ${fault#*:}" \
        python3 scripts/check_floorplan.py --def "$work/${fault%%:*}.def" --settings "$floorplan" --chains "$unit_chains"
done
# Bank 2 moved 24 nm south puts its pins between M4 tracks; ten units make
# a top die over the outline's target.
perl -pe 's/(g_bank\\\[2\\\]\.u_bank\.u_macro fakeregfile_128x64 \+ FIXED \( \d+ )(\d+)/$1.($2 - 24)/e' \
    "$place_def" > "$work/bank-off-track.def"
expect bank-off-track "FAIL  bank pins on M4 tracks" \
    python3 scripts/check_floorplan.py --def "$work/bank-off-track.def" --settings "$floorplan" --chains "$unit_chains"
python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); plan["num_units"] = 10
json.dump(plan, open(sys.argv[2], "w"), indent=1)' "$floorplan" "$work/ten-units.json"
expect top-die-over "FAIL  top die after rounding" \
    python3 scripts/check_floorplan.py --def "$place_def" --settings "$work/ten-units.json" --chains "$unit_chains"
expect chains-swapped "FAIL  chain 3 links" \
    python3 scripts/check_floorplan.py --def "$place_def" --settings "$floorplan" --chains "$work/chains-swapped.json"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# A hot spot over the whole die holds each net's worst place after the ECO:
# with only VSS's rule listed open, VDD's miss must still fail; and an open
# rule without its reason can't be read.
eco_targets() {
    python3 scripts/eco_targets.py --before "$runs/salu-$outline/report.json" \
        --after "$runs/salu-eco-$outline/report.json" "$@"
}
expect eco-open-other "VDD worst place .* MISSED" \
    eco_targets --hot-spot VDD:0:0:1000:1000 --hot-spot VSS:0:0:1000:1000 --open "VSS:listed open for this test"
expect eco-open-bare "give NET:REASON" eco_targets --open VDD

# ----------------------------------------------------------------------------
# Targets table
# ----------------------------------------------------------------------------

# Unit 3 moved 5 um south widens the channel north of it to 13 um.
perl -pe 's/(g_unit\\\[3\\\]\.u_unit salu_unit \+ FIXED \( \d+ )(\d+)/$1.($2 - 5000)/e' \
    "$build/salu/final/salu.def" > "$work/unit-moved.def"
sed '/"name": "drop\/VDD"/,/"text"/ s/"[0-9.]* % (at most/"2.6 % (at most/' "$runs/salu-$outline/report.json" \
    > "$work/report-drop.json"

targets() {
    python3 scripts/targets.py --unit-def "$build/salu_unit/final/salu_unit.def" \
        --unit-lef "$build/salu_unit/views/salu_unit.lef" --unit-signoff "$runs/salu_unit-$outline/report.json" \
        --flat-timing "$build/checks/flat_timing.json" "$@"
}
expect targets-channel "channel between units, widest .*MISSED" \
    targets --top-def "$work/unit-moved.def" --top-signoff "$runs/salu-$outline/report.json" \
    --json "$work/targets-channel.json"
expect targets-drop "static IR drop .*VDD .*MISSED" \
    targets --top-def "$build/salu/final/salu.def" --top-signoff "$work/report-drop.json" \
    --json "$work/targets-drop.json"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The top's clock net into unit 0 gets 4 kOhm more on its first segment,
# which moves that unit's whole tree later. Make's own recipe runs, one
# thread a session.
mkdir -p "$work/flat-top/parasitics"
ln -sfn "$(realpath "$runs/salu-$outline/layout")" "$work/flat-top/layout"
for corner in SS FF; do
    python3 - "$work/flat-top/layout/final.v" "$runs/salu-$outline/parasitics/$corner.spef" \
        "$work/flat-top/parasitics/$corner.spef" <<'EOF'
import re, sys
netlist, source, out = sys.argv[1:]
text = open(netlist).read()
net = re.search(r"\.core_clk\((\S+?)\)", text[text.index("\\g_unit[0].u_unit "):]).group(1)
text = open(source).read()
index = re.search(rf"^\*(\d+) {re.escape(net)}$", text, re.M).group(1)
start = text.index("*RES\n", text.index(f"*D_NET *{index} ")) + 5
end = text.index("\n", start)
words = text[start:end].split()
words[3] = str(float(words[3]) + 4000)
open(out, "w").write(text[:start] + " ".join(words) + " " + text[end:])
EOF
done
expect flat-timing "^miss: .*core_clk skew" \
    "${MAKE:-make}" --no-print-directory flat-timing OUTLINE="$outline" BUILD="$build" SO_TOP="$work/flat-top" CHECKS="$work/flat" THREADS=1

echo "$caught bad inputs caught, $missed passed or failed for another reason"
[ "$missed" -eq 0 ]
