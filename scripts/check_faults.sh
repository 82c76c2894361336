#!/usr/bin/env bash
# ============================================================================
# check_faults.sh  --  the project's checks run on bad inputs
# ============================================================================
# check_faults.sh [BUILD] [WORK]   (OUTLINE=spare, the default, compact or base chooses the runs)
set -uo pipefail

cd "$(dirname "$0")/.."
outline=${OUTLINE:-spare}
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

# A bad input proves nothing when its good input fails already, so a check
# that fails on the good input counts as a miss.
clean() {
    local name=$1
    shift
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        printf '%-18s passes: %s\n' "$name" "$(tail -1 "$work/$name.log")"
    else
        missed=$((missed + 1))
        printf '%-18s FAILS ON THE GOOD INPUT (exit %d): %s\n' "$name" "$status" "$(tail -1 "$work/$name.log")"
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
spares=$build/salu_unit/spares.json

# The 1.2 base's layout holds spare cells, checked against its own list.
spare_rules=()
[ "$outline" = spare ] && spare_rules=(--spares "$spares")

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
        python3 scripts/check_floorplan.py --def "$work/${fault%%:*}.def" --settings "$floorplan" --chains "$unit_chains" \
        "${spare_rules[@]}"
done
# Bank 2 moved 24 nm south puts its pins between M4 tracks; ten units make
# a top die over the outline's target.
perl -pe 's/(g_bank\\\[2\\\]\.u_bank\.u_macro fakeregfile_128x64 \+ FIXED \( \d+ )(\d+)/$1.($2 - 24)/e' \
    "$place_def" > "$work/bank-off-track.def"
expect bank-off-track "FAIL  bank pins on M4 tracks" \
    python3 scripts/check_floorplan.py --def "$work/bank-off-track.def" --settings "$floorplan" --chains "$unit_chains" \
    "${spare_rules[@]}"
python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); plan["num_units"] = 10
json.dump(plan, open(sys.argv[2], "w"), indent=1)' "$floorplan" "$work/ten-units.json"
expect top-die-over "FAIL  top die after rounding" \
    python3 scripts/check_floorplan.py --def "$place_def" --settings "$work/ten-units.json" --chains "$unit_chains" \
    "${spare_rules[@]}"
expect chains-swapped "FAIL  chain 3 links" \
    python3 scripts/check_floorplan.py --def "$place_def" --settings "$floorplan" --chains "$work/chains-swapped.json" \
    "${spare_rules[@]}"

# ----------------------------------------------------------------------------
# Spare cells (1.2 base)
# ----------------------------------------------------------------------------

# spare_fault input|output DEF OUT: input B of spare_g03_xor2 moved off its
# tie net, or the output of spare_g06_nand2 joined, onto the first anonymous
# net that links logic pins only, so that no flop or port sees it
spare_fault() {
    python3 - "$@" <<'EOF'
import re, sys
mode, source, out = sys.argv[1:]
text = open(source).read()
start = text.index("\nNETS ")
nets = list(re.finditer(r"^    - (\S+) (.*?) ;", text[start:text.index("\nEND NETS", start)], re.S | re.M))
logic_pins = {"A", "B", "A1", "A2", "B1", "B2", "C", "Y"}

def logic(net):
    terms = re.findall(r"\( (\S+) (\S+) \)", net.group(2))
    return (net.group(1).startswith("_") and "Y" in {pin for _, pin in terms}
            and all(cell != "PIN" and not cell.startswith("spare_") and pin in logic_pins for cell, pin in terms))

target = next(net for net in nets if logic(net))
term = {"input": " ( spare_g03_xor2 B )", "output": " ( spare_g06_nand2 Y )"}[mode]
edits = [(start + target.start(2) + target.group(2).rindex(")") + 1, term, 0)]
if mode == "input":
    tie = next(net for net in nets if net.group(1) == "spare_g03_tie_lo")
    edits.append((start + tie.start(2) + tie.group(2).index(term), "", len(term)))
for at, insert, length in sorted(edits, reverse=True):
    text = text[:at] + insert + text[at + length:]
open(out, "w").write(text)
print(f"{term.strip()} onto {target.group(1)}")
EOF
}

if [ "$outline" = spare ]; then
    spare_check() {
        python3 scripts/check_floorplan.py --settings "$floorplan" "$@"
    }
    clean spare-good spare_check --def "$place_def" --chains "$unit_chains" --spares "$spares"

    sed '/^    - spare_g05_buf_large / s/+ FIXED/+ PLACED/' "$place_def" > "$work/spare-placed.def"
    spare_fault input "$place_def" "$work/spare-input.def" > "$work/spare-input.txt"
    spare_fault output "$place_def" "$work/spare-output.def" > "$work/spare-output.txt"
    for fault in spare-placed:"spares fixed" spare-input:"spare inputs tied" spare-output:"spare outputs open"; do
        expect "${fault%%:*}" "FAIL  ${fault#*:}" \
            spare_check --def "$work/${fault%%:*}.def" --chains "$unit_chains" --spares "$spares"
    done

    python3 -c 'import json, sys; chains = json.load(open(sys.argv[1])); chain = chains["1"]
chain["flops"].insert(5, "spare_g02_flop_a"); chain["length"] += 1
json.dump(chains, open(sys.argv[2], "w"), indent=1)' "$unit_chains" "$work/spare-chained.json"
    expect spare-chained "FAIL  spares outside the chains" \
        spare_check --def "$place_def" --chains "$work/spare-chained.json" --spares "$spares"

    python3 -c 'import json, sys; listed = json.load(open(sys.argv[1]))
cell = next(cell for cell in listed["cells"] if cell["function"] == "nand2")
listed["cells"].append(dict(cell, name="spare_g08_nand2"))
json.dump(listed, open(sys.argv[2], "w"), indent=1)' "$spares" "$work/spare-listed.json"
    expect spare-listed "FAIL  spare cells listed" \
        spare_check --def "$place_def" --chains "$unit_chains" --spares "$work/spare-listed.json"

    expect spare-unlisted "FAIL  no spare cells" spare_check --def "$place_def" --chains "$unit_chains"
fi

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
