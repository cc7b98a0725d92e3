#!/usr/bin/env bash
# Proof of the B stepping's two-cycle path into thr_lo (constraints of the B
# stepping): the assertion in core_ctrl, that thr_lo never takes the lowered
# threshold in the cycle after new_lo and new_margin load, is proved by
# k-induction for every input sequence on the patched RTL given as the first
# argument. The same proof must fail on a copy whose commit goes from IDLE
# straight to DECIDE (early_accept.sed), so that a proof that passes is seen
# to be able to fail.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
rtl="$(cd "${1:?usage: check.sh B_RTL_DIR}" && pwd)"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

prove() {
  local name="$1" dir="$2"
  sed -e "s|@RTL@|$dir|g" -e "s|@HERE@|$here|g" "$here/core_ctrl.sby" > "$work/$name.sby"
  (cd "$work" && sby -f "$name.sby" > "$name.log" 2>&1)
  local status=$?
  cp "$work/$name.log" "${LOG_DIR:-$work}/b_two_cycle_$name.log" 2>/dev/null || true
  return $status
}

for file in hmp_pkg.sv core_ctrl.sv; do
  test -f "$rtl/$file" || { echo "b_two_cycle check: $rtl/$file is missing" >&2; exit 1; }
done
grep -q 'copy_loaded' "$rtl/core_ctrl.sv" || { echo "b_two_cycle check: no assertion in $rtl/core_ctrl.sv" >&2; exit 1; }

if ! prove good "$rtl"; then
  tail -20 "$work/good.log" >&2
  echo "b_two_cycle check: the proof on the B RTL did not pass" >&2
  exit 1
fi
grep -q 'DONE (PASS' "$work/good.log" || { echo "b_two_cycle check: no PASS in the proof log" >&2; exit 1; }

mkdir -p "$work/early"
cp "$rtl/hmp_pkg.sv" "$work/early/"
sed -f "$here/early_accept.sed" "$rtl/core_ctrl.sv" > "$work/early/core_ctrl.sv"
if cmp -s "$rtl/core_ctrl.sv" "$work/early/core_ctrl.sv"; then
  echo "b_two_cycle check: early_accept.sed changed nothing" >&2
  exit 1
fi
if prove bad "$work/early"; then
  echo "b_two_cycle check: the proof passed on a commit that accepts a cycle after the copy" >&2
  exit 1
fi
grep -q 'failed assertion core_ctrl' "$work/bad.log" || { tail -20 "$work/bad.log" >&2; echo "b_two_cycle check: the bad copy did not fail the assertion" >&2; exit 1; }
echo "b_two_cycle check: pass (proved on the B RTL, fails on the early-accept copy)"
