#!/bin/bash
# Proves the slice's surviving mutants 23 and 102 (as signoff draws them on
# the current RTL) equivalent: a miter of the count unit against a copy whose
# bank-1 op_on_pend drops its
# 'pend_valid | capture' term, proved for all time by abc pdr from a start of
# zeros. SRAMs are cut out with shared read data, and their pins are compared
# only where they can change the memory. With 'bad' the copy also drops bank
# 1's row compare, and the proof must fail.
# Usage: tests/equiv/count_pend/run.sh [work folder [mut|bad]]   (exit 0 only on the expected verdict)
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${1:-$repo/build/equiv_count_pend}
variant=${2:-mut}
rm -rf "$work" && mkdir -p "$work"
cp "$repo/rtl/rtx_slice_count.v" "$work/count_real.v"
cp "$here/stub_sram.v" "$work/"

# Mutation of the op_on_pend line alone, renamed module
line='assign op_on_pend = op_write & (write_row == pend_tag\[b\]) & (pend_valid\[b\] | capture);'
case $variant in
  mut) edit="s/$line/assign op_on_pend = op_write \& (write_row == pend_tag[b]) \& ((b == 1) ? 1'b1 : (pend_valid[b] | capture));/" ;;
  bad) edit="s/$line/assign op_on_pend = op_write \& ((b == 1) ? 1'b1 : (write_row == pend_tag[b])) \& (pend_valid[b] | capture);/" ;;
  *) echo "count_pend equivalence: FAIL, unknown variant $variant"; exit 1 ;;
esac
sed -e "$edit" -e 's/^module rtx_slice_count\b/module rtx_slice_count_mut/' "$work/count_real.v" > "$work/count_mut.v"
if [ "$(diff "$work/count_real.v" "$work/count_mut.v" | grep -c '^>')" != 2 ]; then
  echo "count_pend equivalence: FAIL, the mutation did not apply to exactly one line"
  exit 1
fi

cat > "$work/count_pend.sby" <<'SBY'
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -sv count_real.v
read_verilog -sv count_mut.v
read_verilog -sv stub_sram.v
hierarchy -check
proc
flatten rtx_slice_count rtx_slice_count_mut
memory_map
opt_clean
expose -evert t:proof_ram
miter -equiv -flatten -make_assert rtx_slice_count rtx_slice_count_mut miter
hierarchy -top miter
opt_clean
setundef -undriven -init -zero

[files]
count_real.v
count_mut.v
stub_sram.v
SBY
cd "$work"
timeout 900 sby -f count_pend.sby > sby.log 2>&1 || true
expected=$([ "$variant" = mut ] && echo PASS || echo FAIL)
if grep -q "DONE ($expected" sby.log; then
  echo "count_pend equivalence ($variant): $expected as expected"
else
  tail -5 sby.log
  echo "count_pend equivalence ($variant): FAIL, expected $expected"
  exit 1
fi
