#!/usr/bin/env bash
# Four-state reset check in Icarus: no control output of the engine is unknown after reset.
# With --fault PATCH, the patch is applied to a copy of the RTL and the check must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/xcheck
fault=""
if [[ ${1:-} == --fault ]]; then
  fault=$2
fi

mkdir -p "$work"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/dfe_top.json'))['files']))")
root=.
if [[ -n $fault ]]; then
  root=$work/fault
  rm -rf "$root"
  mkdir -p "$root"
  cp -r rtl "$root/"
  patch -s -d "$root" -p1 < "$fault"
fi

make -s platform
sources=()
for file in $files; do
  sources+=("$root/$file")
done

iverilog -g2012 -o "$work/sim" -s dfe_reset_xcheck_tb "${sources[@]}" tb/models/*.sv \
  build/platform/ICGx1_ASAP7_75t_L.v tests/xcheck/dfe_reset_xcheck_tb.sv 2> "$work/iverilog.log" \
  || { cat "$work/iverilog.log"; echo "XCHECK FAIL: does not compile"; exit 1; }
vvp -n "$work/sim" | tee "$work/sim.log"

if [[ -n $fault ]]; then
  if grep -q "^XCHECK PASS" "$work/sim.log"; then
    echo "XCHECK FAIL: the check passed on $fault"
    exit 1
  fi
  echo "XCHECK PASS: the check fails on $fault, as it must"
  exit 0
fi
grep -q "^XCHECK PASS" "$work/sim.log" && ! grep -q "XCHECK FAIL" "$work/sim.log"
