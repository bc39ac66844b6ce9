#!/usr/bin/env bash
# ============================================================================
# mutant_equiv.sh : eqcheck on clock_reset mutants, for prove_mutants.sh
# ============================================================================

for tool in gatesyn eqcheck; do
  command -v "$tool" >/dev/null || { echo "mutant_equiv.sh: $tool is missing" >&2; exit 2; }
done

# equiv_clock_reset WORK DIR: the team's checker on a clock_reset mutant
# (top 14, and top 94 as a check): the original clock_reset as reference
# (gatesyn ref) against a gatesyn netlist of the mutated copy, free
# registers, from a reset on rst_n_in. It refuses paths through links and
# inputs in its own folder, so it runs in the real folder, inputs below.
equiv_clock_reset() {
  local work=$1 dir=$2
  local start=$SECONDS
  local lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  local files=(iloilo_pkg.sv clock_reset.sv clock_mux.sv clock_buffer.sv reset_synchronizer.sv synchronizer.sv)
  mkdir -p "$dir/in"
  if ! (cd "$work/gold" && gatesyn ref --top clock_reset --lib "$lib" -o "$dir/in/ref.v" "${files[@]}") \
         > "$dir/ref.log" 2>&1 ||
     ! (cd "$work/gate" && gatesyn --top clock_reset --lib "$lib" --threads 1 --same-polarity \
         -o "$dir/in/net.v" "${files[@]}") > "$dir/synth.log" 2>&1; then
    echo "ERROR $((SECONDS - start)) gatesyn failed, see $dir" > "$dir.verdict"
    return
  fi
  cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'clock_reset'
verilog_design2_top: 'clock_reset'
liberty_files: ['$lib']
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, smp_clk_in, spi_sclk_in]
control_rule: off
reset: {rst_n_in: 0}
reset_cycles: 3
threads: 1
budget_wall_s: $timeout_s
report_json: report.json
log_file: eqcheck.log
JOB
  (cd "$dir" && eqcheck --config job.yaml > eqcheck.out 2>&1)
  local rc=$? verdict
  verdict=$(grep -o 'Verdict: [A-Z-]*' "$dir/eqcheck.out" | tail -1)
  case $rc in
    0) echo "PASS $((SECONDS - start)) eqcheck (gatesyn netlist of the mutant, ${verdict#Verdict: })" ;;
    1) echo "FAIL $((SECONDS - start)) eqcheck: ${verdict#Verdict: }, see $dir/eqcheck.out" ;;
    *) echo "UNKNOWN $((SECONDS - start)) eqcheck: exit $rc, ${verdict#Verdict: }, see $dir/eqcheck.out" ;;
  esac > "$dir.verdict"
}

