#!/usr/bin/env bash
# Self-test of flow/eco_b_wires.tcl on databases made from tiny.def with the
# kit's LEFs (variant.tcl): a data net routed again and a clock leaf extended
# to a new register pass; the clock port's net routed again, the leaf routed
# again (a clock net only by the traced clock network) and the leaf with the
# new register but no branch to it fail.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
cd "$here/../../.."
export PLATFORM_DIR="${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
export FLOW_DIR="$work" THREADS=1 CTS_CORNERS=ss FUNC_SDC="$here/tiny.sdc"
fail() { echo "eco_b_wires check: $1" >&2; exit 1; }

for variant in base good typed traced open; do
  VARIANT=$variant OUT="$work/$variant.odb" openroad -no_init -no_splash -exit "$here/variant.tcl" > "$work/$variant.make.log" 2>&1 \
    || { tail -5 "$work/$variant.make.log"; fail "variant $variant not made"; }
done

compare() {
  ECO_WIRES_BASE="$work/base.odb" ECO_WIRES_DB="$work/$1.odb" ECO_WIRES_REPORT="$work/$1.rpt" \
    openroad -no_init -no_splash -exit flow/eco_b_wires.tcl > "$work/$1.log" 2>&1
}

compare good || { tail -5 "$work/good.log"; fail "an extended leaf and a data net routed again failed"; }
grep -q "^  kept  *3  (clock nets 1)" "$work/good.rpt" || fail "kept nets not counted"
grep -q "^  extended  *clock clk_leaf" "$work/good.rpt" || fail "the leaf is not reported extended"
grep -q "^  routed again, pins unchanged  *q_launch" "$work/good.rpt" || fail "the data net is not reported"

for variant in typed traced open; do
  if compare $variant; then
    fail "variant $variant passed"
  fi
done
grep -q "^  routed again, pins unchanged  *clock clk$" "$work/typed.rpt" || fail "the clock port's net is not named"
grep -q "^  routed again, pins changed  *clock clk_leaf" "$work/traced.rpt" || fail "the traced leaf is not named"
grep -q "^  kept, pins changed  *clock clk_leaf" "$work/open.rpt" || fail "the unreached new pin is not named"
echo "eco_b_wires check: pass"
