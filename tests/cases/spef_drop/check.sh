#!/usr/bin/env bash
# Self-test of flow/spef_drop_nets.py (the B stepping's ECO reads the base's
# SPEF without the nets that the patch changed): the listed net's section
# goes, the other stays, and a list that names no net of the SPEF fails.
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
tool="$here/../../../flow/spef_drop_nets.py"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
printf 'drop\\[0\\]\n' > "$work/list.txt"
python3 "$tool" "$here/two_nets.spef" "$work/out.spef" "$work/list.txt"
grep -q '^\*D_NET \*1 ' "$work/out.spef" || { echo "spef_drop check: kept net lost" >&2; exit 1; }
if grep -q -e '^\*D_NET \*2 ' -e '\*2:1' -e '\*4:Y \*3:A' "$work/out.spef"; then
  echo "spef_drop check: listed net still there" >&2
  exit 1
fi
printf 'not_a_net\n' > "$work/bad.txt"
if python3 "$tool" "$here/two_nets.spef" "$work/bad.spef" "$work/bad.txt" 2>/dev/null; then
  echo "spef_drop check: a list with no net of the SPEF passed" >&2
  exit 1
fi
echo "spef_drop check: pass"
