#!/usr/bin/env bash
# Proof that an unused pick of a regrid lane meets only a zero weight
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
rtl="$(cd "${1:?usage: check.sh RTL_DIR}" && pwd)"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

prove() {
  local name="$1" delay="$2"
  sed -e "s|@RTL@|$rtl|g" -e "s|@HERE@|$here|g" -e "s|@DELAY@|$delay|g" "$here/unused_pick.sby" > "$work/$name.sby"
  local status=0
  (cd "$work" && sby -f "$name.sby" > "$name.log" 2>&1) || status=$?
  cp "$work/$name.log" "${LOG_DIR:-$work}/unused_pick_$name.log" 2>/dev/null || true
  return $status
}

for file in hmp_pkg.sv regrid_lane.sv regrid_sched.sv; do
  test -f "$rtl/$file" || { echo "unused_pick check: $rtl/$file is missing" >&2; exit 1; }
done

# the field store's window read takes five cycles
if ! prove good 5; then
  tail -20 "$work/good.log" >&2
  echo "unused_pick check: the proof did not pass" >&2
  exit 1
fi
grep -q 'DONE (PASS' "$work/good.log" || { echo "unused_pick check: no PASS in the proof log" >&2; exit 1; }

# With a sixth cycle of latency the weights no longer line up with the
# windows, and the same assertion must fail.
if prove late 6; then
  echo "unused_pick check: the proof passed with the window a cycle late" >&2
  exit 1
fi
grep -q 'failed assertion' "$work/late.log" || { tail -20 "$work/late.log" >&2; echo "unused_pick check: the late copy did not fail the assertion" >&2; exit 1; }
echo "unused_pick check: pass (proved with the five-cycle window read, fails with six)"
