#!/usr/bin/env bash
# ============================================================================
# gate_seeds.sh : reset runs on gate netlists from random starts
# ============================================================================
set -u

cd "$(dirname "$0")/.."
build=${BUILD:-build}
work=${WORK:-$build/gate_seeds}
seeds=${SEEDS:-$(seq 1 32)}
runs=${RUNS:-reset_alone reset_together}
netlists=${NETLISTS:-iloilo/1_synth iloilo/8_final training/1_synth training/8_final}
jobs=${JOBS:-4}
bench=${BENCH_DIR:-tb}
period_ns=9.292
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The three cells that the RTL instantiates come from tb/cell_models.sv, as
# in the RTL bench. The kit's Liberty gives no function for the clock gates.
cells=$work/cells.v
if [ ! -s "$cells" ]; then
  yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
               delete sg13g2_buf_4 sg13g2_mux2_2; write_verilog -noattr $cells" \
    > "$work/cells.log" 2>&1 || { echo "FAIL cell models, see $work/cells.log"; exit 1; }
fi

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# RTL of the level that the netlist leaves out
other_rtl() {
  python3 - "$1" <<'EOF'
import json, sys
if sys.argv[1].startswith('iloilo'):
    files = json.load(open('designs/training.json'))['files']
else:
    files = [f for f in json.load(open('designs/training.json'))['bench']['files'] if f.startswith('rtl/')]
print('\n'.join(files))
EOF
}

build_bench() {
  local netlist=$1 folder=$2
  local list=$folder/files.f
  {
    echo -DFUNCTIONAL
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    for size in 64x64 512x16 512x32 512x64; do
      echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
    done
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$bench/cell_models.sv"
    echo "$cells"
    echo "$build/$netlist.v"
    other_rtl "${netlist%%/*}"
    sed "s#^tb/#$bench/#" tb/files.f
  } > "$list"

  if [ -x "$folder/obj/bench" ] && [ -z "$(find "$build/$netlist.v" "$bench" rtl -newer "$folder/obj/bench" -print -quit)" ]; then
    return 0
  fi
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    --x-initial unique --x-assign unique -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
    --top-module iloilo_tb -f "$list" --Mdir "$folder/obj" -o bench > "$folder/build.log" 2>&1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One line a run and seed. A run passes only with BENCH PASS, no BENCH FAIL
# and exit status 0.
run_one() {
  local folder=$1 run=$2 seed=$3
  local log=$folder/$run.seed$seed.log
  "$folder/obj/bench" +test="$run" +period_ns=$period_ns +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS" > "$log.verdict"
  else
    echo "FAIL exit $status, $(grep -m1 'BENCH FAIL' "$log" || tail -n 1 "$log")" > "$log.verdict"
  fi
}
export -f run_one
export period_ns

passed=0
failed=0
for netlist in $netlists; do
  folder=$work/${netlist//\//-}
  mkdir -p "$folder"
  if [ ! -s "$build/$netlist.v" ]; then
    echo "FAIL $netlist: no netlist at $build/$netlist.v"
    failed=$((failed + 1))
    continue
  fi
  if ! build_bench "$netlist" "$folder"; then
    echo "FAIL $netlist: bench build failed, see $folder/build.log"
    failed=$((failed + 1))
    continue
  fi

  rm -f "$folder"/*.verdict
  for run in $runs; do
    for seed in $seeds; do
      echo "$folder $run $seed"
    done
  done | xargs -P "$jobs" -n 3 bash -c 'run_one "$0" "$1" "$2"'

  for run in $runs; do
    for seed in $seeds; do
      verdict=$(cat "$folder/$run.seed$seed.log.verdict" 2>/dev/null || echo "FAIL no result")
      if [ "$verdict" = PASS ]; then
        echo "PASS $netlist $run seed $seed"
        passed=$((passed + 1))
      else
        echo "FAIL $netlist $run seed $seed: ${verdict#FAIL }"
        failed=$((failed + 1))
      fi
    done
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
