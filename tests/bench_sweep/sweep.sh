#!/usr/bin/env bash
# Runs every bench run at every clk period of a list, side by side
set -euo pipefail

usage="usage: sweep.sh SIMV PERIOD_LIST SELECT RUNS_JSON LOG_DIR JOBS TIMEOUT_S"
(($# == 7)) || { echo "$usage" >&2; exit 2; }
simv=$1 period_list=$2 select=$3 design=$4 log_dir=$5 jobs=$6 timeout_s=$7

[[ -x $simv ]] || { echo "sweep: no simulation model at $simv" >&2; exit 1; }
[[ -f $period_list ]] || { echo "sweep: no period list $period_list" >&2; exit 1; }

# periods: all, or those marked ci
if [[ $select == ci ]]; then
  periods=$(awk '!/^#/ && $2 == "ci" { print $1 }' "$period_list")
else
  periods=$(awk '!/^#/ && NF { print $1 }' "$period_list")
fi
[[ -n $periods ]] || { echo "sweep: $period_list holds no period" >&2; exit 1; }

# runs: the bench's plusargs, as the sign-off command gives them
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
((${#runs[@]})) || { echo "sweep: $design names no run" >&2; exit 1; }

rm -rf "$log_dir"
mkdir -p "$log_dir"

# One run: its log, then a result line: period, run, verdict, seconds, last line
# (for a failing run, the bench's first error before it).
# The last line is the bench's; the simulator's own report lines ("- ...")
# come after it and are not the bench's. SWEEP_HANG=RUN@PERIOD replaces that
# one run by a command that never ends, to show the timeout at work.
one_run() {
  local period=$1 plusargs=$2 name log start status last verdict error
  name=$(printf '%s' "$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g')
  log=$log_dir/${name}@${period}.log
  start=$(date +%s.%N)
  status=0
  if [[ ${SWEEP_HANG:-} == "$name@$period" ]]; then
    timeout "$timeout_s" sleep 100000 > "$log" 2>&1 || status=$?
  else
    # shellcheck disable=SC2086
    timeout "$timeout_s" "$simv" $plusargs +period_ns="$period" +verilator+quiet > "$log" 2>&1 || status=$?
  fi
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if ((status == 124)); then
    verdict=FAIL last="timeout after ${timeout_s} s"
  elif ((status == 0)) && [[ $last == "BENCH PASS" ]]; then
    verdict=PASS
  else
    verdict=FAIL
    [[ -n $last ]] || last="no output (exit $status)"
    # the bench's first error says more than the simulator's closing words
    error=$(grep -m 1 ' ERROR ' "$log" || true)
    [[ -z $error ]] || last="$error (last line: $last)"
  fi
  printf '%s\t%s\t%s\t%.1f\t%s\n' "$period" "$name" "$verdict" "$(echo "$(date +%s.%N) - $start" | bc)" "$last"
}
export -f one_run
export simv log_dir timeout_s

wall_start=$(date +%s)
for period in $periods; do
  for plusargs in "${runs[@]}"; do
    printf '%s\0%s\0' "$period" "$plusargs"
  done
done | xargs -0 -n 2 -P "$jobs" bash -c 'one_run "$1" "$2"' _ > "$log_dir/results.tsv"
wall=$(( $(date +%s) - wall_start ))

# one line a period, then every failing run with its line
failed=0
for period in $periods; do
  awk -F '\t' -v p="$period" '$1 == p { n++; if ($3 == "PASS") pass++; t += $4; if ($4 > m) { m = $4; r = $2 } }
    END { printf "period %s ns: %d runs, %d pass, %d fail, %.1f s in all, longest %s %.1f s\n", p, n, pass, n - pass, t, r, m }' \
    "$log_dir/results.tsv"
done
expected=$(( $(wc -w <<< "$periods") * ${#runs[@]} ))
got=$(wc -l < "$log_dir/results.tsv")
if ((got != expected)); then
  echo "sweep: $got results for $expected runs"
  failed=1
fi
if awk -F '\t' '$3 != "PASS" { bad = 1; printf "FAIL %s at %s ns: %s\n", $2, $1, $5 } END { exit !bad }' \
     "$log_dir/results.tsv"; then
  failed=1
fi
echo "sweep: $(wc -w <<< "$periods") periods, ${#runs[@]} runs each, $got runs in ${wall} s, logs in $log_dir"
if ((failed)); then
  echo "BENCH SWEEP FAIL"
  exit 1
fi
echo "BENCH SWEEP PASS"
