#!/bin/bash
# Proves the top's surviving mutant 91 equivalent at the slice core's ports:
# rtx_slice_scan with 'enable' stuck at 1 in 'assign expired = enable &
# entry_valid & ...'. While enable is low the mutant can still load hold_psn
# and hold_retry, but hold_valid is cleared in the same cycle, so the push data
# differs only while push_valid is low. The window still copies push_retry
# into f1_retry on an ACK retirement (take_inject). From there the difference
# reaches the retry outputs towards the replay queue and engine, which use them
# only with a push or an accept.
#
# We prove this as a chain of four miters, each for all time by abc pdr:
#   scan    real against mutant, push_psn and push_retry compared only under
#           push_valid, every other output equal
#   window  real against real, scan_push_psn and scan_push_retry free in the
#           second copy while scan_push_valid is low, replay_push_retry compared
#           only under replay_push and direct_retry only under direct_accept
#   queue   push_retry free in the second copy while push is low, outputs equal
#   replay  direct_retry free while direct_accept is low, outputs equal
# Every other input is shared by both copies, and no input is constrained.
# Each miter's relaxed inputs are exactly what the one before it leaves
# unchecked, and the wiring check below makes sure that the core connects them
# that way and nothing else reads them. The core has no combinational loop, so
# by induction on the cycle the real core's values also satisfy the mutant
# core's equations, which have only one solution, and the ports are equal.
#
# Inside a miter every register is cut into a shared input and a compared
# output, except the few that may really differ (kept below). The proof then
# also shows that every cut register stays equal in both copies, which is what
# makes reading it as one shared value exact. A cut register may start at any
# value that both copies share. The kept registers start at zero in both, so a
# shared power-up value other than zero is not covered for them. The replay
# queue's SRAM is cut out with shared read data, and its pins are compared only
# where they can change the memory.
#
# With 'bad' every miter must fail with a counterexample: the scan copy also
# stops clearing hold_valid while enable is low, and the other three take the
# relaxed inputs from the free copy in every cycle.
# Usage: tests/equiv/scan_enable/run.sh [work folder [mut|bad]]   (exit 0 only on the expected verdicts)
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${1:-$repo/build/equiv_scan_enable}
variant=${2:-mut}
rm -rf "$work" && mkdir -p "$work"
units="core fifo window decode retire count replay_queue replay ops select psn_table status scan"
for unit in $units; do
  cp "$repo/rtl/rtx_slice_$unit.v" "$work/"
done
cp "$repo/rtl/rtx_sram_256x64.v" "$repo/rtl/rtx_sram_64x28.v" "$work/"
cp "$here/sides.sv" "$here/stub_sram.v" "$work/"

# Mutation of the scan, one line, or two for 'bad'
expired_line="assign expired = enable \& entry_valid \& (age >= {1'b0, timeout});"
expired_edit="s/$expired_line/assign expired = 1'b1 \& entry_valid \& (age >= {1'b0, timeout});/"
hold_edit="s/^      if (~enable) begin$/      if (1'b0) begin/"
case $variant in
  mut) edits=(-e "$expired_edit"); changed=1; expected=PASS; loose= ;;
  bad) edits=(-e "$expired_edit" -e "$hold_edit"); changed=2; expected=FAIL; loose=-DLOOSE ;;
  *) echo "scan_enable equivalence: FAIL, unknown variant $variant"; exit 1 ;;
esac
sed "${edits[@]}" "$work/rtx_slice_scan.v" > "$work/scan_mut.v"
if [ "$(diff "$work/rtx_slice_scan.v" "$work/scan_mut.v" | grep -c '^>')" != "$changed" ]; then
  echo "scan_enable equivalence: FAIL, the mutation did not apply to exactly $changed line(s)"
  exit 1
fi
cd "$work"

# Core wiring that the chain relies on, and no logic loop in the core
core_files=$(for unit in $units; do printf 'rtx_slice_%s.v ' "$unit"; done)
yosys -q -p "read_verilog -sv $core_files; read_verilog -lib rtx_sram_256x64.v rtx_sram_64x28.v; hierarchy -check -top rtx_slice_core; proc; flatten; opt_clean; check -assert" \
  > loops.log 2>&1 || { grep -A3 -i 'loop\|error' loops.log | head -20; echo "scan_enable equivalence: FAIL, core check (logic loop or netlist error)"; exit 1; }
yosys -q -p "read_verilog -sv rtx_slice_core.v; read_verilog -lib rtx_slice_window.v rtx_slice_scan.v rtx_slice_replay_queue.v rtx_slice_replay.v; hierarchy -top rtx_slice_core; proc; opt_clean; write_json core.json" \
  > wiring.log 2>&1 || { tail -5 wiring.log; echo "scan_enable equivalence: FAIL, core netlist not read"; exit 1; }
python3 - core.json <<'PY' || { echo "scan_enable equivalence: FAIL, core wiring differs from the chain"; exit 1; }
import json, re, sys
module = json.load(open(sys.argv[1]))["modules"]["rtx_slice_core"]
expected = {
    "scan_push_valid": {"rtx_slice_scan.push_valid", "rtx_slice_window.scan_push_valid"},
    "scan_push_psn": {"rtx_slice_scan.push_psn", "rtx_slice_window.scan_push_psn"},
    "scan_push_retry": {"rtx_slice_scan.push_retry", "rtx_slice_window.scan_push_retry"},
    "replay_push": {"rtx_slice_window.replay_push", "rtx_slice_replay_queue.push"},
    "replay_push_retry": {"rtx_slice_window.replay_push_retry", "rtx_slice_replay_queue.push_retry"},
    "direct_accept": {"rtx_slice_window.direct_accept", "rtx_slice_replay.direct_accept"},
    "direct_retry": {"rtx_slice_window.direct_retry", "rtx_slice_replay.direct_retry"},
}
failed = False
for net, pins in expected.items():
    for position, bit in enumerate(module["netnames"][net]["bits"]):
        found = set()
        for cell in module["cells"].values():
            kind = re.search(r"rtx_slice_\w+", cell["type"])
            for port, bits in cell["connections"].items():
                if bit in bits:
                    found.add((kind.group(0) if kind else cell["type"]) + "." + port)
        if found != pins:
            print(f"{net}[{position}] reaches {sorted(found)}")
            failed = True
sys.exit(1 if failed else 0)
PY

# One miter: gold and gate read separately, flattened, then compared. Every
# register outside the kept selection is cut into a shared input and a
# compared output, so the miter checks that the register stays equal in both
# copies and reads it as one value, whatever it is.
prove() {
  local name=$1 top=$2 gold=$3 gate=$4 kept=$5
  local cut="expose -cut -dff w:* x:* %d $kept"
  cat > "$name.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -sv $gold
hierarchy -check -top $top
proc
flatten
memory_map
opt_clean
$cut
rename $top gold
design -stash gold
read_verilog -sv $gate
hierarchy -check -top $top
proc
flatten
memory_map
opt_clean
$cut
rename $top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_verilog -sv stub_sram.v
expose -evert t:proof_ram_64x28
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -undriven -init -zero

[files]
$(printf '%s\n' $gold $gate stub_sram.v | grep -v '^-' | sort -u)
SBY
  timeout 600 sby -f "$name.sby" > "$name.log" 2>&1 || true
  if [ "$expected" = PASS ] && grep -q 'DONE (PASS' "$name.log"; then
    echo "scan_enable $name ($variant): PASS as expected"
  elif [ "$expected" = FAIL ] && grep -q 'DONE (FAIL' "$name.log" && [ -s "$name/engine_0/trace.vcd" ]; then
    echo "scan_enable $name ($variant): FAIL with a counterexample, as expected ($name/engine_0/trace.vcd)"
  else
    tail -5 "$name.log"
    echo "scan_enable $name ($variant): FAIL, expected $expected"
    return 1
  fi
}

# The hold register may differ while hold_valid is low, and the window's retry
# registers while their stage holds an ACK, so these stay real registers
status=0
prove scan scan_side "rtx_slice_scan.v sides.sv" "scan_mut.v sides.sv" \
  "w:*hold_valid %d w:*hold_psn %d w:*hold_retry %d w:*push_psn %d w:*push_retry %d" || status=1
prove window window_side "rtx_slice_window.v rtx_slice_decode.v rtx_slice_fifo.v sides.sv" \
  "-DGATE $loose rtx_slice_window.v rtx_slice_decode.v rtx_slice_fifo.v sides.sv" "w:*_retry %d w:*_kind %d" || status=1
prove queue queue_side "rtx_slice_replay_queue.v stub_sram.v sides.sv" \
  "-DGATE $loose rtx_slice_replay_queue.v stub_sram.v sides.sv" "" || status=1
prove replay replay_side "rtx_slice_replay.v sides.sv" "-DGATE $loose rtx_slice_replay.v sides.sv" "" || status=1
exit $status
