#!/usr/bin/env bash
# ============================================================================
# prove_mutants.sh : formal verdicts on the mutants that the benches leave
# ============================================================================

set -uo pipefail

root=$(pwd)
if [[ ! -d $root/rtl || ! -f $root/formal/share_init.py ]]; then
  echo "prove_mutants.sh: run it from the repository's root" >&2
  exit 2
fi

rtl_dir=$root/rtl
tb_dir=$root/tb
build=${FORMAL_BUILD:-$(realpath -m build)/formal}
threads=${THREADS:-3}
timeout_s=${TIMEOUT:-240}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in yosys sby yosys-abc yosys-smtbmc yices-smt2 python3 perl iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "prove_mutants.sh: $tool is missing" >&2; exit 2; }
done

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

declare -A title_of expect_of
title_of[top4]="top 4: training_capture.sv:45 lead_short compares capture_lead with 6 instead of 4"
title_of[top14]="top 14: clock_reset.sv:158 bit 1 of 'cs_high_cycles + 2'd1' inverted"
title_of[top17]="top 17: sram_512x64.sv:30 u_training.u_estimate.request_q never reset"
title_of[top23]="top 23: sram_512x16.sv:30 u_feedback.u_delay_line.request_q never reset"
title_of[top29]="top 29: synchronizer.sv:16 u_sample_port.u_toggle_sync.data_out never reset"
title_of[part3]="partition 3: training_search.sv:34 u_search.realigned never reset"
title_of[part29]="partition 29: training_capture.sv:61 lead_in_segment_zero inverted in the lead gate's enable"
title_of[part93]="partition 93: training_peaks.sv:111 data_lag[2] inverted at the register's output"
title_of[part105]="partition 105: training_correlator.sv:57 start stuck at 1 in the logic of issuing"

# Mutants that the benches catch, and variants that differ at the ports.
# Each must come out FAILED or UNDECIDED, never PROVED.
title_of[top94]="top 94 (caught): clock_reset.sv:86 fec_clk_out not inverted"
title_of[top29primed]="top 29 with crossing_primed never reset as well (no sign-off mutant)"
title_of[top17write]="top 17 with write_q never reset as well (no sign-off mutant)"
title_of[part29lead]="partition 29 on the whole partition (no new mutant)"

# PROVED: equal at every output of the miter's level. DIFFERS: not
# equivalent, and the check must show the pins. FAILS: a check of the
# script, which must not come out PROVED.
expect_of[top4]=DIFFERS
expect_of[top14]=PROVED
expect_of[top17]=PROVED
expect_of[top23]=PROVED
expect_of[top29]=PROVED
expect_of[part3]=PROVED
expect_of[part29]=DIFFERS
expect_of[part93]=DIFFERS
expect_of[part105]=PROVED
expect_of[top94]=FAILS
expect_of[top29primed]=FAILS
expect_of[top17write]=FAILS
expect_of[part29lead]=FAILS

survivors=(top4 top14 top29 part3 part29 part93)
checks=(top94 top29primed top17write part29lead)

# edit FILE OLD NEW: replaces OLD, a fixed text found exactly once, by NEW
edit() {
  local file=$1 old=$2 new=$3
  local count
  count=$(OLD=$old perl -0ne 'print scalar(() = /\Q$ENV{OLD}\E/g)' "$file")
  if [[ $count != 1 ]]; then
    echo "the text to mutate is found $count times in $(basename "$file"): $old"
    return 1
  fi
  OLD=$old NEW=$new perl -0pi -e 's/\Q$ENV{OLD}\E/$ENV{NEW}/' "$file"
}

# unreset FILE REGISTER: REGISTER leaves the reset branch of its block and
# takes its next value in a register of its own, clocked in reset as well
unreset() {
  local file=$1 register=$2
  local loads
  mapfile -t loads < <(grep -E "^ +$register +<= " "$file")
  [[ ${#loads[@]} == 2 ]] || { echo "$register has ${#loads[@]} loads in $(basename "$file")"; return 1; }
  edit "$file" "${loads[0]}"$'\n' "" &&
  edit "$file" "${loads[1]}"$'\n' "" &&
  edit "$file" "endmodule" \
    "  always_ff @(posedge clk) begin"$'\n'"${loads[1]#  }"$'\n'"  end"$'\n\n'"endmodule"
}

# make_mutant NAME DIR: DIR is a copy of rtl/, changed in place
make_mutant() {
  local name=$1 dir=$2
  case $name in
    top4)
      edit "$dir/training_capture.sv" "assign lead_short = capture_lead <= 10'(PN_FIRST);" \
        "assign lead_short = capture_lead <= 10'd6;" ;;
    top14)
      edit "$dir/clock_reset.sv" "cs_high_cycles <= cs_high_cycles + 2'd1;" \
        "cs_high_cycles <= (cs_high_cycles + 2'd1) ^ 2'b10;" ;;
    top17|top17write)
      unreset "$dir/sram_512x64.sv" request_q || return 1
      [[ $name == top17 ]] || unreset "$dir/sram_512x64.sv" write_q ;;
    top23)
      unreset "$dir/sram_512x16.sv" request_q ;;
    top29|top29primed)
      # only the instance in the sample port: a copy of the module for it
      sed -e 's/^module synchronizer /module synchronizer_unreset_out /' \
        "$dir/synchronizer.sv" > "$dir/synchronizer_unreset_out.sv" &&
      unreset "$dir/synchronizer_unreset_out.sv" data_out &&
      edit "$dir/sample_port.sv" "synchronizer u_toggle_sync (" "synchronizer_unreset_out u_toggle_sync (" ||
        return 1
      [[ $name == top29 ]] || unreset "$dir/sample_port.sv" crossing_primed ;;
    part3)
      unreset "$dir/training_search.sv" realigned ;;
    part29|part29lead)
      edit "$dir/training_capture.sv" "(lead_short != lead_in_segment_zero || lead_index != start_index)" \
        "(lead_short == lead_in_segment_zero || lead_index != start_index)" ;;
    part93)
      # every reader, the increment included, sees bit 2 inverted
      edit "$dir/training_peaks.sv" "  logic [9:0]          data_lag;"$'\n' \
        "  logic [9:0]          data_lag;"$'\n'"  logic [9:0]          data_lag_stored;"$'\n' &&
      edit "$dir/training_peaks.sv" "      data_lag <= '0;"$'\n'"    end else begin"$'\n'"      data_lag <= data_lag + 10'd1;" \
        "      data_lag_stored <= '0;"$'\n'"    end else begin"$'\n'"      data_lag_stored <= data_lag + 10'd1;" &&
      edit "$dir/training_peaks.sv" "  assign value   = data_lag[0]" \
        "  assign data_lag = data_lag_stored ^ 10'd4;"$'\n'"  assign value   = data_lag[0]" ;;
    part105)
      # issuing takes 1 wherever start is not needed: in every cycle without abort
      edit "$dir/training_correlator.sv" \
        "      issuing <= pass != 6'(LAST_PASS);"$'\n'"      pass    <= pass + 6'd1;"$'\n'"    end" \
        "      issuing <= 1'b1;"$'\n'"      pass    <= pass + 6'd1;"$'\n'"    end else begin"$'\n'"      issuing <= 1'b1;"$'\n'"    end" ;;
    top94)
      edit "$dir/clock_reset.sv" "assign fec_div_inverted = ~fec_clk_out;" \
        "assign fec_div_inverted = fec_clk_out;" ;;
    *)
      echo "no such mutant: $name"
      return 1 ;;
  esac
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Each proof: the modules of its miter as NAME:RTL_TOP:SOURCE, where SOURCE
# is gold (rtl/ as it is) or gate (the mutated copy), the miter, and its
# defines.
declare -A units_of miter_of defines_of
units_of[clock_reset]="gold:clock_reset:gold gate:clock_reset:gate"
miter_of[clock_reset]=formal/clock_reset_miter.v
units_of[sample_port]="env:clock_reset:gold gold:sample_port:gold gate:sample_port:gate"
miter_of[sample_port]=formal/sample_port_miter.v
units_of[sample_port_func]=${units_of[sample_port]}
miter_of[sample_port_func]=formal/sample_port_miter.v
defines_of[sample_port_func]=-DFUNC
units_of[sample_port_outputs]=${units_of[sample_port]}
miter_of[sample_port_outputs]=formal/sample_port_miter.v
defines_of[sample_port_outputs]=-DFUNC
units_of[capture]="gold:training_capture:gold gate:training_capture:gate"
miter_of[capture]=formal/capture_miter.v
units_of[training]="gold:training:gold gate:training:gate"
miter_of[training]=formal/training_miter.v
units_of[training_bmc]=${units_of[training]}
miter_of[training_bmc]=formal/training_miter.v
units_of[feedback]="clocks:clock_reset:gold port:sample_port:gold gold:feedback:gold gate:feedback:gate"
miter_of[feedback]=formal/feedback_miter.v
units_of[feedback_induction]=${units_of[feedback]}
miter_of[feedback_induction]=formal/feedback_miter.v

# The proofs of each mutant, and the registers that may differ between the
# copies: every other register is asserted equal as well (share_init.py).
declare -A proofs_of except_of
proofs_of[top4]=capture;                  except_of[top4]=""
proofs_of[top14]="clock_reset equiv_clock_reset"; except_of[top14]="cs_high_cycles"
proofs_of[top17]=training;                except_of[top17]="u_estimate\.(request_q|read_q|read_data|u_output_gate)"
proofs_of[top23]="feedback feedback_induction"
except_of[top23]="u_delay_line\.(request_q|read_q|read_data|u_output_gate) read_station held_pair odd_code"
proofs_of[top29]="sample_port sample_port_func"; except_of[top29]="u_toggle_sync\.data_out u_first_gate"
proofs_of[part3]=training;                except_of[part3]="u_search\.realigned"
proofs_of[part29]=capture;                except_of[part29]=""
proofs_of[part93]=peaks_witness;          except_of[part93]=""
proofs_of[part105]=training;              except_of[part105]="u_correlator\.(issuing|offset|pass|u_pn|u_offset_gate|u_sum_gate|step_tag|first_tag|chip_tag|window|sum) u_capture_[ab]\."
proofs_of[top94]="clock_reset equiv_clock_reset"; except_of[top94]=""
proofs_of[top29primed]=sample_port_outputs; except_of[top29primed]=""
proofs_of[top17write]=training;           except_of[top17write]="u_estimate\.(request_q|write_q|read_q|read_data)"
proofs_of[part29lead]=training_bmc;       except_of[part29lead]=""

# Macros that a mutant reads exactly as the original does: memory_check
# (training_miter.v) asserts that their read registers agree in every step.
declare -A same_reads_of
same_reads_of[part3]="-DSAME_CAPTURE_A=1 -DSAME_CAPTURE_B=1 -DSAME_ESTIMATE=1"
same_reads_of[top17]="-DSAME_CAPTURE_A=1 -DSAME_CAPTURE_B=1"
same_reads_of[part105]="-DSAME_ESTIMATE=1"

# The engine of each proof: abc pdr (IC3) by default, k-induction with
# yices at the depth given, or a bounded search, which can only fail.
declare -A engine_of depth_of mode_of
engine_of[training]="smtbmc yices"; depth_of[training]=${TRAINING_DEPTH:-4}
engine_of[feedback_induction]="smtbmc yices"; depth_of[feedback_induction]=4
engine_of[training_bmc]="abc bmc3"; depth_of[training_bmc]=16; mode_of[training_bmc]=bmc

# The feedback filter's variable part-selects and case defaults leave x
# bits, which the AIGER writer refuses, so they are lowered and tied to 0
# in both copies alike before the power-up state is shared.
declare -A lower_of
lower_of[feedback]="techmap t:\$shiftx t:\$bmux t:\$demux t:\$pmux; setundef -zero"
lower_of[feedback_induction]=${lower_of[feedback]}

# Proofs that only look for a difference take no register equalities.
declare -A helpers_of
helpers_of[capture]=no
helpers_of[sample_port_outputs]=no
helpers_of[training_bmc]=no

# elaborate SRC_DIR TOP NAME OUT.il LOG: one flat module NAME from SRC_DIR,
# with the RAM macros turned into ports of it
elaborate() {
  local src=$1 top=$2 name=$3 out=$4 log=$5
  local files=("$src/iloilo_pkg.sv")
  local file
  for file in "$src"/*.sv; do
    [[ $file == */iloilo_pkg.sv ]] || files+=("$file")
  done
  files+=("$tb_dir/cell_models.sv")
  local libs=()
  for file in "$kit_sram"/RM_IHPSG13_1P_{64x64,512x16,512x32,512x64}_c2_bm_bist.v; do
    libs+=(read_verilog -lib -DFUNCTIONAL "$file"';')
  done
  yosys -q -l "$log" -p "${libs[*]}
    read_slang --top $top --ignore-timing --no-implicit-memories --compat vcs -I $src ${files[*]}
    hierarchy -top $top
    proc
    flatten
    memory
    opt_clean
    expose -evert t:RM_IHPSG13_*
    opt_clean
    rename $top $name
    write_rtlil $out" >/dev/null 2>"$log.stderr"
}

# peaks_witness WORK DIR: partition mutant 93 is not equivalent, and
# formal/peaks_witness.sv shows it at the report of training_peaks, which
# is the partition's report port: it is simulated on both copies and the
# pins compared
peaks_witness() {
  local work=$1 dir=$2
  local start=$SECONDS
  mkdir -p "$dir"
  local side
  for side in gold gate; do
    mkdir -p "$dir/$side"
    if ! iverilog -g2012 -o "$dir/$side/sim.vvp" "$tb_dir/cell_models.sv" \
        "$work/$side/clock_gate.sv" "$work/$side/training_peaks.sv" "$root/formal/peaks_witness.sv" \
        > "$dir/$side/build.log" 2>&1 ||
       ! (cd "$dir/$side" && timeout "$timeout_s" vvp -n sim.vvp > run.log 2>&1); then
      echo "ERROR $((SECONDS - start)) the witness does not run, see $dir/$side" > "$dir.verdict"
      return
    fi
  done
  local first
  first=$(diff "$dir/gold/pins.txt" "$dir/gate/pins.txt" | grep -m1 '^<' | cut -c3-)
  if [[ -n $first ]]; then
    local cycle=${first%% *}
    local other
    other=$(grep -m1 "^$cycle " "$dir/gate/pins.txt")
    echo "FAIL $((SECONDS - start)) iverilog witness: the pins differ from clk edge $cycle on (searching read_request report_strobe report): original '${first#* }', mutant '${other#* }'" > "$dir.verdict"
  else
    echo "UNKNOWN $((SECONDS - start)) iverilog witness: the pins do not differ" > "$dir.verdict"
  fi
}

# equiv_clock_reset WORK DIR: the team's equivalence checker on clock_reset,
# kept with the tools' commands in tools/mutant_equiv.sh
source tools/mutant_equiv.sh

# failed_pin MITER WHERE: the pin of a miter line 'assert (PIN_gold == PIN_gate);'
failed_pin() {
  local miter=$1 where=$2
  local line=${where##*:}
  line=${line%%.*}
  sed -n "${line}p" "$root/$miter" | sed -n 's/.*assert (\([a-z_0-9]*\)_gold == .*/\1/p'
}

# prove MUTANT PROOF WORK: runs one proof in WORK (which holds gold/ and
# gate/) and writes its verdict and seconds to WORK/PROOF.verdict
prove() {
  local name=$1 proof=$2 work=$3
  local dir=$work/$proof
  local start=$SECONDS
  if [[ $proof == peaks_witness || $proof == equiv_clock_reset ]]; then
    $proof "$work" "$dir"
    return
  fi
  mkdir -p "$dir"
  local reads=() unit module top side
  for unit in ${units_of[$proof]}; do
    IFS=: read -r module top side <<< "$unit"
    if ! elaborate "$work/$side" "$top" "$module" "$dir/$module.il" "$dir/$module.log"; then
      echo "ERROR $((SECONDS - start)) $module does not elaborate, see $dir/$module.log" > "$dir.verdict"
      return
    fi
    reads+=("read_rtlil $dir/$module.il;")
  done
  local except=()
  read -r -a except <<< "${except_of[$name]}"
  local equal=(--equal "${except[@]}")
  [[ ${helpers_of[$proof]:-yes} == no ]] && equal=()
  if ! yosys -q -l "$dir/miter.log" -p "${reads[*]}
      read_verilog -formal ${defines_of[$proof]:-} ${same_reads_of[$name]:-} $root/${miter_of[$proof]}
      hierarchy -top miter
      proc
      flatten
      opt_clean
      clk2fflogic
      ${lower_of[$proof]:-}
      opt_clean
      write_json $dir/miter_pre.json" >/dev/null 2>"$dir/miter.stderr" ||
     ! python3 "$root/formal/share_init.py" "$dir/miter_pre.json" "$dir/miter.json" miter \
       "${equal[@]}" > "$dir/share_init.log"; then
    echo "ERROR $((SECONDS - start)) the miter is not built, see $dir" > "$dir.verdict"
    return
  fi

  local engine=${engine_of[$proof]:-abc pdr}
  local depth=""
  [[ -n ${depth_of[$proof]:-} ]] && depth="depth ${depth_of[$proof]}"
  cat > "$dir/proof.sby" <<SBY
[options]
mode ${mode_of[$proof]:-prove}
timeout $timeout_s
$depth

[engines]
$engine

[script]
read_json miter.json
prep -top miter

[files]
$dir/miter.json
SBY
  (cd "$dir" && sby -f proof.sby > sby.log 2>&1)
  local status where pin=""
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$dir/sby.log" | tail -1)
  where=$(sed -n 's/.*failed assertion .* at \(.*\)/\1/p' "$dir/sby.log" | head -1)
  case $status in
    PASS)
      if [[ ${mode_of[$proof]:-prove} == bmc ]]; then
        echo "UNKNOWN $((SECONDS - start)) $engine: no difference within ${depth_of[$proof]} steps"
      else
        echo "PASS $((SECONDS - start)) $engine"
      fi ;;
    FAIL)
      [[ $where == *.v:* ]] && pin=$(failed_pin "${miter_of[$proof]}" "$where")
      if [[ $where == helper_equal* ]]; then
        echo "HELPER $((SECONDS - start)) $engine: register ${where#helper_equal } differs between the copies in a reachable state, the ports not yet (no proof), trace $dir/proof/engine_0/trace.vcd"
      elif [[ -n $pin && $pin != out ]]; then
        echo "FAIL $((SECONDS - start)) $engine: $pin differs, trace $dir/proof/engine_0/trace.vcd"
      elif [[ $where == *":$(grep -n -m1 "^    assert (out_gold == out_gate);" "$root/${miter_of[$proof]}" | cut -d: -f1)."* ]]; then
        echo "FAIL $((SECONDS - start)) $engine: outputs differ ($where), trace $dir/proof/engine_0/trace.vcd"
      else
        echo "FAIL $((SECONDS - start)) $engine: an assertion fails ($where), trace $dir/proof/engine_0/trace.vcd"
      fi ;;
    UNKNOWN) echo "UNKNOWN $((SECONDS - start)) $engine: no proof (the base case holds, the induction step fails), see $dir/sby.log" ;;
    TIMEOUT) echo "UNKNOWN $((SECONDS - start)) $engine: no answer within $timeout_s s, see $dir/sby.log" ;;
    *) echo "UNKNOWN $((SECONDS - start)) $engine: sby ended with ${status:-no status}, see $dir/sby.log" ;;
  esac > "$dir.verdict"
}

# make_work MUTANT: the two copies of rtl/ and the mutant, or a reason
make_work() {
  local name=$1 work=$build/$1
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$rtl_dir" "$work/gold"
  cp -r "$rtl_dir" "$work/gate"
  make_mutant "$name" "$work/gate" || return 1
  diff -ru "$work/gold" "$work/gate" > "$work/mutant.diff"
  [[ -s $work/mutant.diff ]] || { echo "the copy is unchanged"; return 1; }
}

# report MUTANT: one line from the verdicts of its proofs, and whether the
# verdict is the one expected
report() {
  local name=$1 work=$build/$1
  local proof verdict kind seconds rest line=() worst=PROVED
  if [[ -f $work/not_made ]]; then
    printf '%-10s %-9s %-4s %s: mutant not made: %s\n' "$name" FAILED MISS "${title_of[$name]}" "$(cat "$work/not_made")"
    return 1
  fi
  for proof in ${proofs_of[$name]}; do
    verdict=$(cat "$work/$proof.verdict" 2>/dev/null || echo "ERROR 0 no verdict")
    read -r kind seconds rest <<< "$verdict"
    case $kind in
      PASS) line+=("$proof proved by $rest in $seconds s") ;;
      FAIL) worst=FAILED; line+=("$proof: $rest, $seconds s") ;;
      ERROR) worst=ERROR; line+=("$proof: $rest, $seconds s") ;;
      *)    [[ $worst == FAILED || $worst == ERROR ]] || worst=UNDECIDED; line+=("$proof: $rest, $seconds s") ;;
    esac
  done
  local met=MISS
  case ${expect_of[$name]} in
    PROVED)  [[ $worst == PROVED ]] && met=ok ;;
    DIFFERS) [[ $worst == FAILED ]] && met=ok ;;
    FAILS)   [[ $worst == FAILED || $worst == UNDECIDED ]] && met=ok ;;
  esac
  local joined
  joined=$(printf '%s; ' "${line[@]}")
  printf '%-10s %-9s %-4s %s [%s]\n' "$name" "$worst" "$met" "${title_of[$name]}" "${joined%; }"
  [[ $met == ok ]]
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

names=("$@")
[[ ${#names[@]} -gt 0 ]] || names=("${survivors[@]}" "${checks[@]}")
for name in "${names[@]}"; do
  [[ -n ${proofs_of[$name]:-} ]] || { echo "prove_mutants.sh: no such mutant: $name" >&2; exit 2; }
done
mkdir -p "$build"
start=$SECONDS

jobs_list=()
for name in "${names[@]}"; do
  if why=$(make_work "$name" 2>&1); then
    for proof in ${proofs_of[$name]}; do
      jobs_list+=("$name:$proof")
    done
  else
    echo "$why" > "$build/$name/not_made"
  fi
done

for job in "${jobs_list[@]}"; do
  while (( $(jobs -rp | wc -l) >= threads )); do
    wait -n
  done
  prove "${job%%:*}" "${job#*:}" "$build/${job%%:*}" &
done
wait

missed=0
for name in "${names[@]}"; do
  report "$name" || missed=$((missed + 1))
done
echo "prove_mutants: ${#names[@]} mutants, $(( ${#names[@]} - missed )) as expected, $missed not, $((SECONDS - start)) s"
(( missed == 0 ))
