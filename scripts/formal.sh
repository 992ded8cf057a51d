#!/usr/bin/env bash
# Proofs behind the timing exceptions, run by sby.
# With --fault PATCH, the patch is applied to a copy of the RTL and the proof must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

root=$PWD
work=build/formal
fault=""
if [[ ${1:-} == --fault ]]; then
  fault=$2
fi

mkdir -p "$work"
if [[ -n $fault ]]; then
  copy=$work/fault
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl formal "$copy/"
  patch -s -d "$copy" -p1 < "$fault"
  if (cd "$copy/formal" && sby -f -d "$root/$work/fault_prove" credit_load.sby prove) > "$work/fault_prove.log" 2>&1; then
    echo "FORMAL FAIL: the credit load proof passed with $fault"
    exit 1
  fi
  grep -q "Assert failed" "$work/fault_prove.log" \
    || { tail -20 "$work/fault_prove.log"; echo "FORMAL FAIL: the proof did not run to a failed assertion"; exit 1; }
  echo "FORMAL PASS: the credit load proof fails with $fault, as it must"
  exit 0
fi

# Each task must end in PASS: a proof by induction, and a cover trace that
# shows a written count reaching a row with its load
for task in prove cover; do
  if ! (cd formal && sby -f -d "$root/$work/credit_load_$task" credit_load.sby "$task") > "$work/credit_load_$task.log" 2>&1; then
    tail -20 "$work/credit_load_$task.log"
    echo "FORMAL FAIL: credit load $task"
    exit 1
  fi
done
grep -q "successful proof by k-induction" "$work/credit_load_prove.log" \
  || { echo "FORMAL FAIL: credit load proof did not close by induction"; exit 1; }
grep -q "Reached cover statement" "$work/credit_load_cover.log" \
  || { echo "FORMAL FAIL: credit load cover not reached"; exit 1; }
echo "FORMAL PASS: credit counts settle a cycle before their load at every row"
