#!/bin/bash
# Bad inputs of the bench runs for the second plan review's cases: a copy of
# the RTL with one file edited the way the case's fault would behave, built
# in Verilator with the bench, and one run that must end in BENCH FAIL with
# the given message. Exit 0 only if it does.
#
#   scripts/bench_bad_input.sh NAME RUN PATTERN FILE SED_EXPRESSION [FILE SED_EXPRESSION ...]
#
# The edit must change its file, or the script fails.
set -euo pipefail
[ $# -ge 5 ] && [ $(( ($# - 3) % 2 )) -eq 0 ] || { echo "usage: $0 NAME RUN PATTERN FILE SED [FILE SED ...]" >&2; exit 2; }
name=$1 run=$2 pattern=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_BAD_DIR:-$root/build/bench_bad}/$name
threads=${THREADS:-4}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out/rtl"
cp "$root"/rtl/*.v "$out/rtl/"
while [ $# -gt 0 ]; do
  file=$1 expression=$2
  shift 2
  [ -f "$out/$file" ] || { echo "$file not in the RTL copy" >&2; exit 1; }
  sed -i -e "$expression" "$out/$file"
  if cmp -s "$root/$file" "$out/$file"; then echo "edit '$expression' left $file unchanged" >&2; exit 1; fi
  diff "$root/$file" "$out/$file" | sed "s|^|$name: |" || true
done
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
(cd "$out" && verilator --binary --timing -j "$threads" --build-jobs "$threads" --timescale 1ns/1ps \
   -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
   --top-module usbl_chip_tb -o bench -I"$root/tb" --Mdir obj \
   "$root/tests/bench_bad/cells.v" "$root/tests/shift_sim/sg13g2_slgcp_1.v" \
   "$kit"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$kit"/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
   "$kit"/RM_IHPSG13_1P_512x64_c2_bm_bist.v "$kit"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
   $files "$root/tb/usbl_chip_tb.sv" > build.log 2>&1) || { tail -20 "$out/build.log"; exit 1; }
(cd "$root" && "$out/obj/bench" +test="$run" +period_ns=8.51 > "$out/run.log" 2>&1) || true
if grep -q "^BENCH PASS" "$out/run.log"; then echo "$name: run $run passed on the faulty RTL" >&2; exit 1; fi
grep -q -E "$pattern" "$out/run.log" || { echo "$name: run $run failed, but not with '$pattern'" >&2; tail -5 "$out/run.log"; exit 1; }
echo "$name: run $run fails as it must:"
grep -m 3 -E "$pattern" "$out/run.log"
