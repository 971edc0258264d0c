#!/usr/bin/env bash
# ==========================================================================
# check_depth.sh -- crossing depths that rru_link accepts at elaboration
# ==========================================================================
set -uo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
verilator="${VERILATOR:-verilator}"
work="${DEPTH_WORK:-$root/build/depth_check}"
refused=(3 4 5)
accepted=(6)

# Tools and sources
if ! command -v "$verilator" >/dev/null; then
  echo "check_depth: FAIL $verilator is not installed" >&2
  exit 1
fi
if ! command -v python3 >/dev/null; then
  echo "check_depth: FAIL python3 is not installed" >&2
  exit 1
fi
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/rru_link.json")
macro="$flow_home/platforms/asap7/verilog/fakeram_256x128.v"
if [ ${#sources[@]} -eq 0 ] || [ ! -f "$macro" ]; then
  echo "check_depth: FAIL no sources in designs/rru_link.json or no macro model at $macro" >&2
  exit 1
fi
mkdir -p "$work"

# Lint warnings are left out, so only an elaboration error fails a depth.
# Warnings raised by the design's own checks stay fatal.
elaborate() {
  (cd "$root" && "$verilator" --lint-only -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module rru_link -GCROSSING_DEPTH="$1" "$macro" "${sources[@]}") > "$work/depth_$1.log" 2>&1
}

failed=0
for depth in "${refused[@]}"; do
  if elaborate "$depth"; then
    echo "check_depth: FAIL CROSSING_DEPTH $depth elaborates, it must be refused"
    failed=1
  else
    echo "check_depth: CROSSING_DEPTH $depth refused: $(grep -m1 '%Error' "$work/depth_$depth.log")"
  fi
done
for depth in "${accepted[@]}"; do
  if elaborate "$depth"; then
    echo "check_depth: CROSSING_DEPTH $depth accepted"
  else
    echo "check_depth: FAIL CROSSING_DEPTH $depth refused, see $work/depth_$depth.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "check_depth: FAIL"
  exit 1
fi
echo "check_depth: PASS"
