#!/usr/bin/env bash
set -u
folder=$1
job=$2
expected=$3

cd "$folder" || exit 1
mkdir -p logs
start=$(date +%s)
${EQUIV_EXE:-eqcheck} --config "$job.yaml" > "logs/$job.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -o 'Verdict: .*' "logs/$job.out" | tail -n 1)
echo "$job: exit $status in $seconds s, ${verdict:-no verdict}" | tee -a logs/runs.txt
grep -o '"why": *"[^"]\+"' "logs/$job.json" 2>/dev/null | head -n 1

# Only the expected exit counts, since an undecided proof ends as 2 and a refused input as 3 or 4
if [ "$status" -ne "$expected" ]; then
  echo "$job: expected exit $expected, see $folder/logs/$job.out"
  exit 1
fi
