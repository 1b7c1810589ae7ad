#!/bin/bash
# usage: tb/run_bench.sh BINARY LOG_DIR RUN_LIST CASE_FOLDER [PERIOD_NS]
# A run whose case files stand in CASE_FOLDER reads them from there, and the others read tests/cases.
set -u

binary=$1
log_dir=$2
run_list=$3
case_folder=$4
period_ns=${5:-0.941}

mkdir -p "$log_dir"
failed=0
total=0
start=$(date +%s.%N)

while read -r line; do
  line=${line%%#*}
  [ -z "${line// }" ] && continue
  name=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$line")
  arguments=$line
  if [ "$case_folder" != tests/cases ] && [ -f "$case_folder/$name.stim" ]; then
    arguments=${line/+test=$name/+test=${case_folder#tests/cases/}/$name}
  fi
  log=$log_dir/$(sed 's/+//g; s/ \+/,/g' <<< "$line").log

  run_start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  "$binary" +verilator+seed+1 $arguments +period_ns=$period_ns > "$log" 2>&1 || status=$?
  seconds=$(awk "BEGIN { print $(date +%s.%N) - $run_start }")
  total=$((total + 1))

  if [ $status -eq 0 ] && grep -v -e '^- ' -e '^CHECK ' "$log" | tail -n 1 | grep -qx 'BENCH PASS'; then
    printf 'PASS  %-40s %6.1f s\n' "$arguments" "$seconds"
  else
    printf 'FAIL  %-40s %6.1f s  see %s\n' "$arguments" "$seconds" "$log"
    grep -m 5 -E 'ERROR|Assertion|%Error|BENCH FAIL' "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
  grep -h '^CHECK ' "$log" | sed 's/^/      /'
done < "$run_list"

printf '%d of %d runs passed in %.1f s\n' $((total - failed)) "$total" "$(awk "BEGIN { print $(date +%s.%N) - $start }")"
[ "$total" -gt 0 ] && [ "$failed" -eq 0 ]
