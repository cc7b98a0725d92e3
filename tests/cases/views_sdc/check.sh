#!/usr/bin/env bash
# Self-test of the SDC check of scripts/check_views.py: the B stepping's SDC
# view passes with its two-cycle path written out on the netlist's registers,
# and fails without it (as written from func.sdc alone), with it on a
# register that the constraint does not name, and as a model SDC that keeps
# set_driving_cell.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$here/../../.."
check="$root/scripts/check_views.py"
sources="$root/constraints/func.sdc $root/constraints/func_b.sdc"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
fail() { echo "views_sdc check: $1" >&2; exit 1; }

python3 "$check" sdc "$here/two_cycle.sdc" $sources > "$work/good.log" || { cat "$work/good.log"; fail "the view with its two-cycle path failed"; }
grep -q "^PASS .* holds set_multicycle_path -setup 2 .*(-from 3, -to 2)" "$work/good.log" || fail "the setup path was not found"

if python3 "$check" sdc "$here/no_two_cycle.sdc" $sources > "$work/missing.log"; then
  fail "a view without the two-cycle path passed"
fi
[ "$(grep -c "^FAIL .* holds set_multicycle_path" "$work/missing.log")" -eq 2 ] || fail "the missing paths were not named"

sed 's/thr_lo\[15\]/thr_hi[15]/' "$here/two_cycle.sdc" > "$work/wrong.sdc"
if python3 "$check" sdc "$work/wrong.sdc" $sources > "$work/wrong.log"; then
  fail "a two-cycle path to a register that the constraint does not name passed"
fi

cat $sources | grep -v "^set_driving_cell" > "$work/model.sdc"
python3 "$check" sdc --model "$work/model.sdc" $sources > "$work/model.log" || { cat "$work/model.log"; fail "the model SDC failed"; }
cat $sources > "$work/driven.sdc"
if python3 "$check" sdc --model "$work/driven.sdc" $sources > "$work/driven.log"; then
  fail "a model SDC with set_driving_cell passed"
fi
echo "views_sdc check: pass"
