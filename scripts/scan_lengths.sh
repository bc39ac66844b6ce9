#!/usr/bin/env bash
# ============================================================================
# scan_lengths.sh : scan chain lengths as simulator plusargs
# ============================================================================
set -u

report=${1:-build/iloilo/reports/scan_chains.rpt}
chains=4

if [ ! -r "$report" ]; then
  echo "FAIL scan shift: $report is missing"
  exit 1
fi

# Every line but the header must read: chain INDEX LENGTH FIRST LAST.
awk -v chains=$chains '
  /^#/ { next }
  $1 == "chain" && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ && NF == 5 && !($2 in length_of) {
    length_of[$2] = $3
    next
  }
  { bad = bad " [" $0 "]" }
  END {
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in length_of)) {
        bad = bad " [no chain " chain "]"
      }
    }
    if (bad != "") {
      print "FAIL scan shift: cannot read " FILENAME ":" bad
      exit 1
    }
    for (chain = 0; chain < chains; chain++) {
      printf "+chain%d=%d%s", chain, length_of[chain], chain < chains - 1 ? " " : "\n"
    }
  }' "$report"
