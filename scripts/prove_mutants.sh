#!/usr/bin/env bash
# ============================================================================
# prove_mutants.sh : formal proofs for the mutants that the benches leave
# ============================================================================
#
# Usage, from the repository's root:
#   scripts/prove_mutants.sh                 the five equivalent survivors
#   scripts/prove_mutants.sh top16 part4     some of them
#   scripts/prove_mutants.sh top95 part20    mutants that the benches catch:
#                                            neither may come out PROVED
#   scripts/prove_mutants.sh top7            the mutant that is not
#                                            equivalent, caught by
#                                            reset_alone: FAILED, with the pins
#   scripts/prove_mutants.sh --eco1 [NAME..] the survivors of ECO 1 (top7,
#                                            top16, top28) on its patched
#                                            copy, build/iloilo-eco1/src;
#                                            top7held must not pass
# Environment: THREADS (4) proofs at once, each on one thread; TIMEOUT (240)
# seconds a proof; FORMAL_BUILD (build/formal, build/formal-eco1 with
# --eco1) the work folder.

set -uo pipefail

root=$(pwd)
if [[ ! -d $root/rtl || ! -f $root/formal/share_init.py ]]; then
  echo "prove_mutants.sh: run it from the repository's root" >&2
  exit 2
fi

# sources: the release's, or with --eco1 the patched copy of make eco1-sources
eco=0
rtl_dir=$root/rtl
tb_dir=$root/tb
build=${FORMAL_BUILD:-$(realpath -m build)/formal}
if [[ ${1:-} == --eco1 ]]; then
  shift
  eco=1
  rtl_dir=$(realpath -m build)/iloilo-eco1/src/rtl
  tb_dir=$(realpath -m build)/iloilo-eco1/src/tb
  build=${FORMAL_BUILD:-$(realpath -m build)/formal-eco1}
  if [[ ! -f $rtl_dir/../applied ]]; then
    echo "prove_mutants.sh: no patched copy in $rtl_dir, run make eco1-sources first" >&2
    exit 2
  fi
fi
threads=${THREADS:-4}
timeout_s=${TIMEOUT:-240}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in yosys sby yosys-abc yosys-smtbmc yices-smt2 python3 perl iverilog; do
  command -v "$tool" >/dev/null || { echo "prove_mutants.sh: $tool is missing" >&2; exit 2; }
done

# ----------------------------------------------------------------------------
# Mutants: the change text of signoff's mutants.csv, made again as an edit
# ----------------------------------------------------------------------------

# The line that names each mutant.
declare -A title_of
title_of[top7]="top 7: feedforward.sv:112 slot[0] inverted in 'slot == 4'd2' (update_tail), not equivalent"
title_of[top16]="top 16: clock_reset.sv:158 bit 1 of 'cs_high_cycles + 2'd1' inverted"
title_of[top28]="top 28: synchronizer.sv:16 u_sample_port.u_toggle_sync.data_out never reset"
title_of[part4]="partition 4: training_pn.sv:21 u_correlator.u_pn.state never reset"
title_of[part96]="partition 96: training_correlator.sv:61 offset[4] stuck at 0 while idle"
title_of[part107]="partition 107: training_correlator.sv:61 pass[3] stuck at 1 while idle"
# caught by the benches: their proofs must fail on them
title_of[part20]="partition 20 (caught, check of the script): training_correlator.sv:120 bank_tag[3] inverted as the condition of the read_pair mux"
title_of[part4seed]="partition 4 with seed bit 0 set as well (check of the script, no signoff mutant): training_pn.sv:21"
title_of[top95]="top 95 (caught, check of the script): clock_reset.sv:86 fec_clk_out not inverted"

# The mutants proved equivalent. Top mutant 7 is not: its check shows the
# difference at the pins (scripts/prove_mutants.sh top7 says FAILED), and
# the last check of the bench run reset_alone catches it.
survivors=(top16 top28 part4 part96 part107)

# ECO 1 moves the line of top mutant 7 and removes the repeated word-0
# accumulations that made it visible, so on the patched copy it is proved
# equivalent to the patched feedforward. Top 16 and 28 lie in files that
# the ECO leaves as they are, and their proofs run again on its copy.
if (( eco )); then
  title_of[top7]="top 7 (ECO 1): feedforward.sv:128 slot[0] inverted in 'slot == 4'd2' (update_tail)"
  title_of[top7held]="top7held (ECO 1, check of the script, no signoff mutant): feedforward.sv:128 update_tail also taken in a held slot 2"
  survivors=(top7 top16 top28)
fi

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

# make_mutant NAME DIR: DIR is a copy of rtl/, changed in place
make_mutant() {
  local name=$1 dir=$2
  case $name in
    top7)
      if (( eco )); then
        # the patched pairs_seen clear has the same condition
        edit "$dir/feedforward.sv" "    if (slot == 4'd2 && !slot_repeated) begin"$'\n'"      for (int lane" \
          "    if ({slot[3:1], ~slot[0]} == 4'd2 && !slot_repeated) begin"$'\n'"      for (int lane"
      else
        edit "$dir/feedforward.sv" "if (slot == 4'd2 && !slot_repeated) begin" \
          "if ({slot[3:1], ~slot[0]} == 4'd2 && !slot_repeated) begin"
      fi ;;
    top7held)
      edit "$dir/feedforward.sv" "    if (slot == 4'd2 && !slot_repeated) begin"$'\n'"      for (int lane" \
        "    if (slot == 4'd2) begin"$'\n'"      for (int lane" ;;
    top16)
      edit "$dir/clock_reset.sv" "cs_high_cycles <= cs_high_cycles + 2'd1;" \
        "cs_high_cycles <= (cs_high_cycles + 2'd1) ^ 2'b10;" ;;
    top28)
      # only the instance in the sample port: a copy of the module for it
      sed -e 's/^module synchronizer /module synchronizer_unreset_out /' \
        "$dir/synchronizer.sv" > "$dir/synchronizer_unreset_out.sv" &&
      edit "$dir/synchronizer_unreset_out.sv" "      data_out    <= RESET_VALUE;"$'\n' "" &&
      edit "$dir/synchronizer_unreset_out.sv" "      data_out    <= first_stage;"$'\n' "" &&
      edit "$dir/synchronizer_unreset_out.sv" "endmodule" \
        "  always_ff @(posedge clk) begin"$'\n'"    data_out <= first_stage;"$'\n'"  end"$'\n\n'"endmodule" &&
      edit "$dir/sample_port.sv" "synchronizer u_toggle_sync (" "synchronizer_unreset_out u_toggle_sync (" ;;
    part4)
      # only the correlator's generator: a copy of the module for it
      sed -e 's/^module training_pn /module training_pn_unreset /' \
        "$dir/training_pn.sv" > "$dir/training_pn_unreset.sv" &&
      edit "$dir/training_pn_unreset.sv" "always_ff @(posedge clk or negedge rst_n) begin" \
        "always_ff @(posedge clk) begin" &&
      edit "$dir/training_pn_unreset.sv" "    if (!rst_n) begin"$'\n'"      state <= SEED;"$'\n'"    end else if (restart) begin" \
        "    if (restart) begin" &&
      edit "$dir/training_correlator.sv" "training_pn u_pn (" "training_pn_unreset u_pn (" ;;
    part4seed)
      make_mutant part4 "$dir" &&
      edit "$dir/training_pn_unreset.sv" "localparam logic [8:0] SEED = 9'b010000000;" \
        "localparam logic [8:0] SEED = 9'b010000001;" ;;
    part96|part107)
      local held="offset[4] <= 1'b0;"
      [[ $name == part107 ]] && held="pass[3] <= 1'b1;"
      # the hold branch of the pass and offset registers, taken while no
      # pass is issued and neither abort nor start is set
      edit "$dir/training_correlator.sv" \
        "        offset <= offset + 10'd1;"$'\n'"      end"$'\n'"    end"$'\n'"  end" \
        "        offset <= offset + 10'd1;"$'\n'"      end"$'\n'"    end else begin"$'\n'"      $held"$'\n'"    end"$'\n'"  end" ;;
    part20)
      edit "$dir/training_correlator.sv" "assign read_pair = bank_tag[READ_DELAY] ? read_pair_b : read_pair_a;" \
        "assign read_pair = !bank_tag[READ_DELAY] ? read_pair_b : read_pair_a;" ;;
    top95)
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
units_of[training]="gold:training:gold gate:training:gate"
miter_of[training]=formal/training_miter.v
units_of[sram_model]="gold:SRAM_1P_behavioral_bm_bist:kit gate:SRAM_1P_behavioral_bm_bist:kit"
miter_of[sram_model]=formal/sram_model_miter.v
units_of[correlator]="gold:training_correlator:gold gate:training_correlator:gate"
miter_of[correlator]=formal/correlator_miter.v
units_of[feedforward]="env:clock_reset:gold port:sample_port:gold gold:feedforward:gold gate:feedforward:gate"
miter_of[feedforward]=formal/feedforward_miter.v

# The proofs of each mutant, and the registers that may differ between the
# copies: every other register is asserted equal as well (share_init.py).
declare -A proofs_of except_of
proofs_of[top7]=witness; except_of[top7]=""
proofs_of[top16]="clock_reset equiv_clock_reset"; except_of[top16]="cs_high_cycles"
proofs_of[top28]="sample_port sample_port_func"; except_of[top28]="u_toggle_sync\.data_out"
proofs_of[part4]=correlator; except_of[part4]="u_pn\.state chip_tag"
proofs_of[part96]="training sram_model"; except_of[part96]="u_correlator\.(offset|pass|bank_tag|window) u_capture_[ab]\.address_q"
proofs_of[part107]="training sram_model"; except_of[part107]="u_correlator\.(offset|pass|bank_tag|window) u_capture_[ab]\.address_q"
proofs_of[top95]="clock_reset equiv_clock_reset"; except_of[top95]=""
proofs_of[part4seed]=correlator; except_of[part4seed]=${except_of[part4]}
proofs_of[part20]=training; except_of[part20]=${except_of[part96]}
if (( eco )); then
  proofs_of[top7]=feedforward; except_of[top7]=update_tail
  proofs_of[top7held]=feedforward; except_of[top7held]=update_tail
fi

# The engine of each proof: abc pdr (IC3) by default, or k-induction with
# yices at the depth given, where helper invariants make the property
# inductive and the wide adders slow IC3 down.
declare -A engine_of depth_of
engine_of[correlator]="smtbmc yices"; depth_of[correlator]=3
engine_of[training]="smtbmc yices";   depth_of[training]=4
engine_of[feedforward]="smtbmc yices"; depth_of[feedforward]=4

# Inner nets of the two copies that a miter names in helper invariants:
# they become outputs of gold and gate (nothing else changes). A key
# PROOF:MODULE names those of another module of the miter.
declare -A expose_of
expose_of[correlator]="issuing offset u_pn.state step_tag chip_tag"
expose_of[training]="u_correlator.issuing u_correlator.step_tag u_correlator.pass u_correlator.offset u_correlator.bank_tag u_correlator.window"
expose_of[feedforward]="next_word select_cycle slot_repeated update_tail history previous_slot pairs_seen update_active"
expose_of[feedforward:env]="u_core_reset.first_stage u_core_reset.second_stage u_datapath_reset.first_stage u_datapath_reset.second_stage"

# elaborate SRC_DIR TOP NAME OUT.il LOG [NETS]: one flat module NAME from
# SRC_DIR, with the RAM macros turned into ports of it and NETS made outputs;
# SRC_DIR 'kit' is the kit's RAM model at 8 words of 4 bits
elaborate() {
  local src=$1 top=$2 name=$3 out=$4 log=$5 nets=${6:-}
  if [[ $src == */kit ]]; then
    yosys -q -l "$log" -p "read_verilog $kit_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
      chparam -set P_DATA_WIDTH 4 -set P_ADDR_WIDTH 3 $top
      hierarchy -top $top
      proc
      flatten
      memory
      opt_clean
      rename $top $name
      write_rtlil $out" >/dev/null 2>"$log.stderr"
    return
  fi
  local expose_nets=""
  local net
  for net in $nets; do
    expose_nets+="expose w:$net; "
  done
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
    $expose_nets
    opt_clean
    rename $top $name
    write_rtlil $out" >/dev/null 2>"$log.stderr"
}

# witness WORK DIR: top mutant 7 is not equivalent, and formal/top7_witness.sv
# shows it at the pins: it is simulated on both copies and the pins compared
witness() {
  local work=$1 dir=$2
  local start=$SECONDS
  local kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  mkdir -p "$dir"
  local side
  for side in gold gate; do
    mkdir -p "$dir/$side"
    if ! iverilog -g2012 -DFUNCTIONAL -o "$dir/$side/sim.vvp" -I "$work/$side" \
        "$kit/sg13g2_io/verilog/sg13g2_io.v" \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_{64x64,512x16,512x32,512x64}_c2_bm_bist.v \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$tb_dir/cell_models.sv" "$work/$side/iloilo_pkg.sv" \
        $(ls "$work/$side"/*.sv | grep -v iloilo_pkg) "$root/formal/top7_witness.sv" \
        > "$dir/$side/build.log" 2>&1 ||
       ! (cd "$dir/$side" && vvp -n sim.vvp > run.log 2>&1); then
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
    echo "FAIL $((SECONDS - start)) iverilog witness: the pins differ from clk edge $cycle on: original '${first#* }', mutant '${other#* }'" > "$dir.verdict"
  else
    echo "UNKNOWN $((SECONDS - start)) iverilog witness: the pins do not differ" > "$dir.verdict"
  fi
}

# equiv_clock_reset WORK DIR: the team's equivalence checker on top
# mutant 16, kept with the tools' commands in tools/mutant_equiv.sh.
source tools/mutant_equiv.sh

# prove MUTANT PROOF WORK: runs one proof in WORK (which holds gold/ and
# gate/) and writes its verdict and seconds to WORK/PROOF.verdict
prove() {
  local name=$1 proof=$2 work=$3
  local dir=$work/$proof
  local start=$SECONDS
  if [[ $proof == witness || $proof == equiv_clock_reset ]]; then
    $proof "$work" "$dir"
    return
  fi
  mkdir -p "$dir"
  local reads=() unit module top side
  for unit in ${units_of[$proof]}; do
    IFS=: read -r module top side <<< "$unit"
    local nets=""
    [[ $module == gold || $module == gate ]] && nets=${expose_of[$proof]:-}
    nets+=" ${expose_of[$proof:$module]:-}"
    if ! elaborate "$work/$side" "$top" "$module" "$dir/$module.il" "$dir/$module.log" "$nets"; then
      echo "ERROR $((SECONDS - start)) $module does not elaborate, see $dir/$module.log" > "$dir.verdict"
      return
    fi
    reads+=("read_rtlil $dir/$module.il;")
  done
  local except=()
  read -r -a except <<< "${except_of[$name]}"
  if ! yosys -q -l "$dir/miter.log" -p "${reads[*]}
      read_verilog -formal ${defines_of[$proof]:-} $root/${miter_of[$proof]}
      hierarchy -top miter
      proc
      flatten
      opt_clean
      clk2fflogic
      opt_clean
      write_json $dir/miter_pre.json" >/dev/null 2>"$dir/miter.stderr" ||
     ! python3 "$root/formal/share_init.py" "$dir/miter_pre.json" "$dir/miter.json" miter \
       --equal "${except[@]}" > "$dir/share_init.log"; then
    echo "ERROR $((SECONDS - start)) the miter is not built, see $dir" > "$dir.verdict"
    return
  fi

  local engine=${engine_of[$proof]:-abc pdr}
  local depth=""
  [[ -n ${depth_of[$proof]:-} ]] && depth="depth ${depth_of[$proof]}"
  cat > "$dir/proof.sby" <<SBY
[options]
mode prove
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
  local status where
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$dir/sby.log" | tail -1)
  where=$(sed -n 's/.*failed assertion .* at \(.*\)/\1/p' "$dir/sby.log" | head -1)
  case $status in
    PASS) echo "PASS $((SECONDS - start)) $engine" ;;
    FAIL)
      if [[ $where == helper_equal* ]]; then
        echo "HELPER $((SECONDS - start)) $engine: register ${where#helper_equal } differs between the copies in a reachable state, the ports not yet (no proof), trace $dir/proof/engine_0/trace.vcd"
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

# report MUTANT: one line from the verdicts of its proofs
report() {
  local name=$1 work=$build/$1
  local proof verdict kind seconds rest line=() worst=PROVED
  if [[ -f $work/not_made ]]; then
    printf '%-9s %-9s %s: mutant not made: %s\n' "$name" FAILED "${title_of[$name]}" "$(cat "$work/not_made")"
    return 1
  fi
  for proof in ${proofs_of[$name]}; do
    verdict=$(cat "$work/$proof.verdict" 2>/dev/null || echo "UNKNOWN 0 no verdict")
    read -r kind seconds rest <<< "$verdict"
    case $kind in
      PASS) line+=("$proof proved by $rest in $seconds s") ;;
      FAIL) worst=FAILED; line+=("$proof: $rest, $seconds s") ;;
      *)    [[ $worst == FAILED ]] || worst=UNDECIDED; line+=("$proof: $rest, $seconds s") ;;
    esac
  done
  local joined
  joined=$(printf '%s; ' "${line[@]}")
  printf '%-9s %-9s %s [%s]\n' "$name" "$worst" "${title_of[$name]}" "${joined%; }"
  [[ $worst == PROVED ]]
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

names=("$@")
[[ ${#names[@]} -gt 0 ]] || names=("${survivors[@]}")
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

failed=0
for name in "${names[@]}"; do
  report "$name" || failed=$((failed + 1))
done
echo "prove_mutants: ${#names[@]} mutants, $(( ${#names[@]} - failed )) proved, $failed not, $((SECONDS - start)) s"
(( failed == 0 ))
