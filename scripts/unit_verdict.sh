#!/usr/bin/env bash
# ============================================================================
# unit_verdict.sh : verdict of one unit bench from its log
# ============================================================================
#
# Usage: scripts/unit_verdict.sh BENCH LOG STATUS
# STATUS is the simulator's exit status. Prints one PASS or FAIL line and
# exits with 1 on FAIL.

set -u

bench=$1
log=$2
status=$3

fail() {
  echo "FAIL unit $bench: $1 ($log)"
  exit 1
}

if [[ ! -s $log ]]; then
  fail "empty log"
fi

# time-out, failed checks, errors at compilation or from $error
if [[ $status -eq 124 ]]; then
  fail "time-out"
fi
# Failures listed in tests/unit/misses.tsv are known misses of the design,
# which stay in the bench. Each listed pattern must still match a failure.
misses=${MISSES:-$(dirname "$0")/../tests/unit/misses.tsv}
patterns=$(awk -F '\t' -v bench="$bench" 'NR > 1 && $1 == bench { print $2 }' "$misses")
failures=$(grep '^FAIL' "$log")
unlisted=$failures
listed=0
while IFS= read -r pattern; do
  [[ -z $pattern ]] && continue
  matched=$(grep -c -E -e "$pattern" <<< "$failures")
  if [[ $matched -eq 0 ]]; then
    fail "the listed miss '$pattern' no longer fails"
  fi
  listed=$((listed + matched))
  unlisted=$(grep -v -E -e "$pattern" <<< "$unlisted")
done <<< "$patterns"
if [[ -n $unlisted ]]; then
  fail "$(grep -c . <<< "$unlisted") FAIL lines, first: $(head -1 <<< "$unlisted")"
fi
if [[ $listed -ne 0 ]]; then
  echo "MISS unit $bench: $listed failures listed in tests/unit/misses.tsv ($log)"
  exit 0
fi
if [[ $status -ne 0 ]]; then
  first_error=$(grep -m 1 -E '(^| )(error|ERROR|FATAL)' "$log")
  fail "exit status $status${first_error:+, $first_error}"
fi

# The benches close on "N passed, M failed" or on "PASS NAME_tb".
count_line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
if [[ -n $count_line ]]; then
  read -r passed _ failed _ <<< "${count_line//,/}"
  if [[ $failed -ne 0 || $passed -eq 0 ]]; then
    fail "$count_line"
  fi
  echo "PASS unit $bench: $count_line"
  exit 0
fi

if grep -q -x "PASS ${bench}_tb" "$log"; then
  echo "PASS unit $bench: $(grep -m 1 -E "^${bench}_tb[^:]*: [0-9]+ checks" "$log" || echo "PASS ${bench}_tb")"
  exit 0
fi

fail "no verdict"
