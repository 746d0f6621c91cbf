#!/usr/bin/env bash
set -u
folder=$1
job=$2
expected=$3
suspect=${4:-}

cd "$folder" || exit 1
mkdir -p logs
start=$(date +%s)
${EQUIV_EXE:-eqcheck} --config "$job.yaml" > "logs/$job.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -o 'Verdict: .*' "logs/$job.out" | tail -n 1)
echo "$job: exit $status in $seconds s, ${verdict:-no verdict}" | tee -a logs/runs.txt
grep -o '"why": *"[^"]\+"' "logs/$job.json" 2>/dev/null | head -n 1

# A netlist broken on purpose deep in the logic can part the registers with no run that shows it at a
# port, and then the checker ends as 2. Such an end counts as found only where the diagnosis names the
# broken cell as a suspect.
if [ "$expected" = fault ]; then
  if [ "$status" -eq 1 ]; then
    exit 0
  fi
  if [ "$status" -eq 2 ] && [ -n "$suspect" ] && grep -q "diagnosis: suspect: $suspect (" "logs/$job.out"; then
    echo "$job: no answer, with $suspect named as a suspect"
    exit 0
  fi
  echo "$job: expected exit 1, or exit 2 with ${suspect:-the broken cell} named as a suspect, see $folder/logs/$job.out"
  exit 1
fi

# Only the expected exit counts, since an undecided proof ends as 2 and a refused input as 3 or 4
if [ "$status" -ne "$expected" ]; then
  echo "$job: expected exit $expected, see $folder/logs/$job.out"
  exit 1
fi
