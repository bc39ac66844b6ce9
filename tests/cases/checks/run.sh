#!/usr/bin/env bash
# ============================================================================
# run.sh : bad inputs that each sign-off script must fail on
# ============================================================================
set -u

cd "$(dirname "$0")/../../.."
build=${BUILD:-build}
cases=tests/cases/checks

# Inputs of an earlier run are removed, so that a case whose input could
# not be made fails rather than reading an old one.
work=$build/checks/cases
rm -rf "$work"
mkdir -p "$work"

# Each case passes when its check exits non-zero with a FAIL line that
# matches the given pattern, so that the check fails for the reason of
# the case.
passed=0
failed=0
expect_failure_on() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -m1 -E "^FAIL .*$pattern" "$log")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "PASS $name: $line"
    passed=$((passed + 1))
  else
    echo "FAIL $name: no failure that matches '$pattern' (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Flat timing: the partition's SPEF cut after its first 1000 nets
# ----------------------------------------------------------------------------

mkdir -p "$work/partition_cut"
cp "$build/training/8_final.v" "$work/partition_cut/8_final.v"
awk '/^\*D_NET/ { nets++ } nets > 1000 { exit } { print }' "$build/training/8_final.spef" \
  > "$work/partition_cut/8_final.spef"
for corner in slow fast; do
  expect_failure_on "flat_timing_${corner}_partition_cut" "parasitics $corner: .*lack parasitics" \
    env CORNER=$corner PARTITION_DIR="$work/partition_cut" REPORT_DIR="$work" \
    $PNR -exit scripts/flat_timing.tcl
done

# ----------------------------------------------------------------------------
# Flat timing at corner RC: no maximum-RC SPEF of the top, and the
# partition's minimum-RC SPEF cut after its first 1000 nets
# ----------------------------------------------------------------------------

expect_failure_on flat_timing_slow_top_max_missing 'no_rc/max\.spef is missing' \
  env CORNER=slow RC=max TOP_SPEF="$work/no_rc/max.spef" PARTITION_SPEF="$build/training/rc/max.spef" \
  REPORT_DIR="$work" $PNR -exit scripts/flat_timing.tcl

mkdir -p "$work/partition_min_cut"
awk '/^\*D_NET/ { nets++ } nets > 1000 { exit } { print }' "$build/training/rc/min.spef" \
  > "$work/partition_min_cut/min.spef"
expect_failure_on flat_timing_fast_partition_min_cut 'parasitics fast: .*lack parasitics' \
  env CORNER=fast RC=min TOP_SPEF="$build/iloilo/rc/min.spef" PARTITION_SPEF="$work/partition_min_cut/min.spef" \
  REPORT_DIR="$work" $PNR -exit scripts/flat_timing.tcl

# ----------------------------------------------------------------------------
# Boundary slack: no partition view, and a library without the partition
# ----------------------------------------------------------------------------

expect_failure_on boundary_slack_view_missing 'training_slow\.lib is missing' \
  env CORNER=slow MODE=func RC=max LAYOUT="$build/iloilo/8_final.odb" TOP_SPEF="$build/iloilo/rc/max.spef" \
  PARTITION_LIB="$work/no_rc/training_slow.lib" REPORT_DIR="$work" $PNR -exit scripts/boundary_slack.tcl

expect_failure_on boundary_slack_wrong_library 'no Liberty cell training was read' \
  env CORNER=fast MODE=func RC=min LAYOUT="$build/iloilo/8_final.odb" TOP_SPEF="$build/iloilo/rc/min.spef" \
  PARTITION_LIB="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" \
  REPORT_DIR="$work" $PNR -exit scripts/boundary_slack.tcl

# ----------------------------------------------------------------------------
# Shift timing at the scan pins: the nominal views, which time scan_en and
# scan_in in functional mode alone, and a shift SDC that holds scan_en at
# the top
# ----------------------------------------------------------------------------

expect_failure_on boundary_slack_shift_functional_view 'u_training/scan_en .*no constrained path' \
  env CORNER=slow MODE=shift RC=nominal LAYOUT="$build/iloilo/8_final.odb" TOP_SPEF="$build/iloilo/8_final.spef" \
  PARTITION_LIB="$build/training/training_slow.lib" VIEWS=views REPORT_DIR="$work" \
  $PNR -exit scripts/boundary_slack.tcl

mkdir -p "$work/scan_en_held"
{ cat constraints/iloilo_shift.sdc; echo 'set_case_analysis 0 [get_ports scan_en]'; } \
  > "$work/scan_en_held/iloilo_shift.sdc"
expect_failure_on flat_timing_shift_scan_en_held 'u_training/scan_en .*no constrained path' \
  env CORNER=slow SDC="$work/scan_en_held/iloilo_shift.sdc" REPORT_DIR="$work" \
  $PNR -exit scripts/flat_timing.tcl

# ----------------------------------------------------------------------------
# Scan chains of the top as built
# ----------------------------------------------------------------------------

top_v=$build/iloilo/8_final.v
scan_dir=$work/scan
mkdir -p "$scan_dir"
scan_count() {
  python3 scripts/scan_chains.py --partition "$build/training/8_final.v" "$@"
}

# Text as an extended regular expression that matches only itself
literal() {
  printf '%s' "$1" | sed 's/[][\.*^$()+?{}|]/\\&/g'
}

# The top as built must pass, and its trace gives the registers that the
# cases below rewire.
scan_count --top "$top_v" --exceptions flow/iloilo/off_chain.tsv --description "$scan_dir/chains.tsv" \
  > "$work/scan_count_top.log" 2>&1
if [ $? -eq 0 ] && [ -s "$scan_dir/chains.tsv" ]; then
  echo "PASS scan_count_top: the top as built passes, and its trace is in $scan_dir/chains.tsv"
  passed=$((passed + 1))
else
  echo "FAIL scan_count_top: the top as built does not pass, see $work/scan_count_top.log"
  failed=$((failed + 1))
fi

# The tenth register of the first chain whose first ten registers all sit
# in the top, with the chain's first register and the one before it
read -r chain first before register < <(awk -F'\t' '
  $1 == "chain" && $2 == "position" { body = 1; next }
  !body || $2 !~ /^[0-9]+$/ { next }
  $2 == 1 { first[$1] = $3; inside[$1] = 0 }
  index($3, "/") { inside[$1] = 1 }
  $2 == 9 { before[$1] = $3 }
  $2 == 10 && !inside[$1] { print $1, first[$1], before[$1], $3; exit }' "$scan_dir/chains.tsv")
last=$(awk -F'\t' -v chain="${chain:-none}" '
  $1 == "chain" && $2 == "position" { body = 1; next }
  body && $1 == chain && $2 ~ /^[0-9]+$/ { last = $3 }
  END { print last }' "$scan_dir/chains.tsv")

# ----------------------------------------------------------------------------
# Scan shift: a chain one flop longer than the netlist's
# ----------------------------------------------------------------------------

awk '$1 == "chain" && $2 == 2 { $3 = $3 + 1 } { print }' "$build/iloilo/reports/scan_chains.rpt" \
  > "$work/scan_chain2_long.rpt"
long=$(awk '$1 == "chain" && $2 == 2 { print $3 }' "$work/scan_chain2_long.rpt")
lengths=$(scripts/scan_lengths.sh "$work/scan_chain2_long.rpt")
expect_failure_on scan_shift_chain2_long "chain 2: .*expected after exactly ${long:-none}\$" $SIM_RUN $lengths

# ----------------------------------------------------------------------------
# Scan chain count: a cut chain, a fork, a chain that ends on a
# synchronizer's first stage, no exception for the spare flops, and
# exceptions that match a chained register or nothing
# ----------------------------------------------------------------------------

# Points the SCD pin of one register at another net.
rewire_scd() {
  awk -v instance="$1" -v net="$2" '
    instance != "" && ($2 == "\\" instance || $2 == instance) { inside = 1 }
    inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(" net ")") }
    inside && /;$/ { inside = 0 }
    { print }' "$3" > "$4"
}

# The net on one pin of an instance
pin_net() {
  awk -v instance="$1" -v pin="$2" '
    instance != "" && ($2 == "\\" instance || $2 == instance) { inside = 1 }
    inside && match($0, "\\." pin "\\([^)]*\\)") { print substr($0, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3); exit }
    inside && /;$/ { inside = 0 }' "$3"
}

rewire_scd "$register" "1'b0" "$top_v" "$work/scan_cut.v"
expect_failure_on scan_count_cut "chain $chain: stops after $(literal "$before")" \
  scan_count --top "$work/scan_cut.v"

rewire_scd "$register" "$(pin_net "$first" Q "$top_v")" "$top_v" "$work/scan_fork.v"
expect_failure_on scan_count_fork "chain $chain: forks after $(literal "$first")" \
  scan_count --top "$work/scan_fork.v"

# The last register's own name with first_stage_ put before its last part
renamed="${last%.*}.first_stage_${last##*.}"
awk -v name="$last" -v renamed="$renamed" '$2 == "\\" name { $2 = "\\" renamed } { print }' \
  "$top_v" > "$work/scan_first_stage.v"
expect_failure_on scan_count_first_stage_end "chain $chain ends on the synchronizer stage $(literal "$renamed")" \
  scan_count --top "$work/scan_first_stage.v"

spare_flops=$(grep -c -E '^ *sg13g2_[a-z0-9_]+ spare_[0-9]+_flop ' "$top_v")
expect_failure_on scan_count_no_exceptions "registers iloilo: .*, $spare_flops on no chain" \
  scan_count --top "$top_v"

printf 'pattern\treason\n%s\ta register on chain %s, listed as off the chains\n' "$register" "$chain" \
  > "$work/scan_chained.tsv"
expect_failure_on scan_count_exception_chained "exception $(literal "$register"): matches 1 register on chains" \
  scan_count --top "$top_v" --exceptions "$work/scan_chained.tsv"

# The top's own exceptions on its netlist with every spare cell taken out
awk '$2 ~ /^spare_[0-9]+_/ { skip = 1 } !skip { print } skip && /;$/ { skip = 0 }' "$top_v" > "$work/scan_no_spares.v"
pattern=$(awk -F'\t' 'NR > 1 && NF >= 2 { print $1; exit }' flow/iloilo/off_chain.tsv)
expect_failure_on scan_count_exception_unmatched "exception $(literal "$pattern"): matches no register" \
  scan_count --top "$work/scan_no_spares.v" --exceptions flow/iloilo/off_chain.tsv

# ----------------------------------------------------------------------------
# Scan chain count through the gates at the scan outputs: the NAND that ends
# chain 0 reads chain 1's last net in place of scan_en
# ----------------------------------------------------------------------------

awk '
  NR == FNR { if ($0 ~ /^ *sg13g2_[a-z0-9_]+ +scan_out_gate_1 /) grab = 1
              if (grab && match($0, /\.A\([^)]*\)/)) { net = substr($0, RSTART + 3, RLENGTH - 4); grab = 0 }
              next }
  /^ *sg13g2_[a-z0-9_]+ +scan_out_gate_0 / { inside = 1 }
  inside && net != "" { sub(/\.B\([^)]*\)/, ".B(" net ")") }
  inside && /;$/ { inside = 0 }
  { print }' "$top_v" "$top_v" > "$work/scan_gate_free.v"
if cmp -s "$top_v" "$work/scan_gate_free.v"; then
  echo "FAIL scan_count_gate_free: no gate scan_out_gate_0 in $top_v"
  failed=$((failed + 1))
else
  expect_failure_on scan_count_gate_free "chain 0: stops after" \
    scan_count --top "$work/scan_gate_free.v" --exceptions flow/iloilo/off_chain.tsv
fi

# ----------------------------------------------------------------------------
# Bus plan: the top's placed database, which has no wires
# ----------------------------------------------------------------------------

mkdir -p "$work/bus_plan_unrouted"
cp "$build/iloilo/5_place.odb" "$work/bus_plan_unrouted/5_place.odb"
expect_failure_on bus_plan_unrouted 'no signal net .* is routed' \
  env DATABASE="$work/bus_plan_unrouted/5_place.odb" OUT_DIR="$work/bus_plan_unrouted" \
  $PNR -exit scripts/bus_plan.tcl

# ----------------------------------------------------------------------------
# Clock tree: 2 ns of delay cells after the clock pad
# ----------------------------------------------------------------------------

BAD_LAYOUT=late_clock WORK_DIR="$work" $PNR -exit $cases/bad_layouts.tcl > "$work/late_clock.log" 2>&1
expect_failure_on clock_tree_late 'clock latency: .*limit' \
  env DESIGN=iloilo CLOCK_STAGE=late CLOCK_CORNER=slow CLOCK_CHECKPOINT="$work/late_clock.odb" \
  $PNR -exit scripts/clock_tree.tcl

# ----------------------------------------------------------------------------
# Floorplan: a read register of image B 500 um off its macro
# ----------------------------------------------------------------------------

BAD_LAYOUT=stray_register WORK_DIR="$work" $PNR -exit $cases/bad_layouts.tcl > "$work/stray_register.log" 2>&1
expect_failure_on floorplan_stray_register 'sram registers' \
  scripts/check_floorplan.sh --top "$work/stray_register.def"

# The top with the NAND at the end of chain 0 reading chain 1's last net in
# place of scan_en, as in scan_count_gate_free
python3 - "$build/iloilo/8_final.def" "$work/scan_gate_free.def" <<'EOF_DEF' > "$work/scan_gate_free_def.log" 2>&1
import sys

text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end].split(";")
pin = "( scan_out_gate_0 B )"
chain_one = "( scan_out_gate_1 A )"
if not any(pin in net for net in nets) or not any(chain_one in net for net in nets):
    sys.exit("no scan_out_gate_0 B or scan_out_gate_1 A in " + sys.argv[1])
for index, net in enumerate(nets):
    if pin in net:
        nets[index] = net.replace(pin, "")
for index, net in enumerate(nets):
    if chain_one in net:
        nets[index] = net.replace(chain_one, chain_one + " " + pin, 1)
open(sys.argv[2], "w").write(text[:start] + ";".join(nets) + text[end:])
EOF_DEF
expect_failure_on floorplan_scan_gate_free 'scan chains .*0: [0-9]+ \(open\)' \
  scripts/check_floorplan.sh --top "$work/scan_gate_free.def"

# ----------------------------------------------------------------------------
# IR drop: levels that add to more than 3% on VDD
# ----------------------------------------------------------------------------

expect_failure_on ir_total_over 'VDD +3\.150 % of 3\.0 %' python3 scripts/ir_total.py \
  --top $cases/ir_over/iloilo --partition $cases/ir_over/training

expect_failure_on ir_total_no_report 'no sign-off report' python3 scripts/ir_total.py \
  --top "$work/no_report" --partition $cases/ir_over/training

# ----------------------------------------------------------------------------
# DC current: 180 mA in a 10 um TopMetal1 strap
# ----------------------------------------------------------------------------

expect_failure_on dc_current_over 'strap 180\.00 mA of +150\.0 mA' python3 scripts/dc_current.py \
  --straps $cases/dc_over/straps.tsv --currents $cases/dc_over

# ----------------------------------------------------------------------------
# Spare cells: the top with its spare groups removed, and test layouts of
# that top with groups added and one fault in them
# ----------------------------------------------------------------------------

bare_top=$work/spare_bare_top.def
python3 $cases/spare_groups.py "$build/iloilo/8_final.def" "$bare_top" --without-groups \
  > "$work/spare_bare_top.log" 2>&1
expect_failure_on spare_cells_no_groups 'spare groups: +0 groups' python3 scripts/spare_cells.py "$bare_top"

# Each layout must fail, and on the check that its fault breaks. The
# layouts are as large as the top, so each is removed after its run.
spare_case() {
  local name=$1 check=$2 log=$work/$1.log
  shift 2
  python3 $cases/spare_groups.py "$bare_top" "$work/$name.def" "$@" > "$log" 2>&1 \
    && python3 scripts/spare_cells.py "$work/$name.def" >> "$log" 2>&1
  local status=$?
  local line
  line=$(grep -m1 '^FAIL' "$log")
  if [ $status -ne 0 ] && [[ $line == "FAIL spare $check:"* ]]; then
    echo "PASS $name: $line"
    passed=$((passed + 1))
  else
    echo "FAIL $name: no failure of the $check check (exit $status), see $log"
    failed=$((failed + 1))
  fi
  rm -f "$work/$name.def"
}

spare_case spare_input_open       inputs    --fault open_input
spare_case spare_input_signal     inputs    --fault signal_input
spare_case spare_tie_overload     inputs    --fault tie_overload
spare_case spare_output_connected outputs   --fault output_connected
spare_case spare_not_fixed        placement --fault placed
spare_case spare_mix_uneven       mix       --fault mix
spare_case spare_out_of_reach     reach     --fault missing_group
spare_case spare_area_over        area      --pitch 90

# Spares wired as an ECO wires them, with one fault in the use of group 0.
# A fault that also breaks the ties or the open outputs fails those checks
# first, so each case must give its own line of the use check.
spare_use_case() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  python3 $cases/spare_groups.py "$bare_top" "$work/$name.def" "$@" > "$log" 2>&1 \
    && python3 scripts/spare_cells.py "$work/$name.def" >> "$log" 2>&1
  local status=$?
  local line
  line=$(grep -m1 -E "^FAIL spare use: .*$pattern" "$log")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "PASS $name: $line"
    passed=$((passed + 1))
  else
    echo "FAIL $name: no failure of the use check that matches '$pattern' (exit $status), see $log"
    failed=$((failed + 1))
  fi
  rm -f "$work/$name.def"
}

spare_use_case spare_flop_used       'spare_0_flop is a used flop'                --fault flop_used
spare_use_case spare_tie_used        'spare_0_tielo_0 drives logic'               --fault tie_used
spare_use_case spare_output_unloaded 'spare_0_nand2_0/Y drives .*no load'         --fault output_unloaded
spare_use_case spare_half_used       'spare_0_nand2_0 is half used'               --fault half_used
spare_use_case spare_used_input_open 'spare_0_nand2_0/A of a used spare is open'  --fault used_input_open
spare_use_case spare_output_shared   'spare_0_nand2_0/Y shares net'               --fault output_shared

rm -f "$bare_top"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
