#!/usr/bin/env bash
# ============================================================================
# equiv.sh : equivalence of a level's placed netlist with the RTL
# ============================================================================

set -euo pipefail

design=$1
root=$(pwd)
build=$(realpath build)
work=${EQUIV_WORK:+$(realpath -m "$EQUIV_WORK")}
work=${work:-$build/equiv-$design}

# Another netlist, RTL folder or synthesis hints can be named, for example
# the final netlist of a level.
netlist=$(realpath "${EQUIV_NETLIST:-$build/$design/4_scan.v}")
rtl_dir=$(realpath "${EQUIV_RTL:-$root/rtl}")
hints=$(realpath "${EQUIV_HINTS:-$build/$design/stages}")
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-4}

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib")
for size in 512x16 512x32 512x64 64x64; do
  libs+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------

# The partition stays a box at the top, and the scan outputs, which the
# layout rewires, are compared in neither design.
rtl=("$rtl_dir/iloilo_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [[ $file == */iloilo_pkg.sv ]] || rtl+=("$file")
done
box_flags=()
clocks="[clk]"
if [[ $design == iloilo ]]; then
  box_flags=(--blackbox training)
  clocks="[clk, smp_clk, spi_sclk]"
fi
remove_flags=(--remove-port scan_out)

gatesyn ref --top "$design" --all-boxes "${lib_flags[@]}" "${box_flags[@]}" "${remove_flags[@]}" \
  --threads "$threads" -o in/ref.v "${rtl[@]}" > ref.log 2>&1

# In the copy of the placed netlist the scan outputs become inner wires.
# The scan flops' enables are tied to 0 as well, because at the top they
# hang on the scan_en pad, which the checker takes for a box whose output
# the hold on scan_en does not reach.
sed -E -e '/^\s*scan_out,\s*$/d' -e 's/^(\s*)output((\s*\[[0-9:]+\])?\s+scan_out;)/\1wire\2/' \
  "$netlist" | perl -0pe 's/(sg13g2_sdfrbpq?_\d\s[^;]*?)\.SCE\([^)]*\)/${1}.SCE(1\x27b0)/g' > in/net.v

# At the top the scan output pads are boxes, compared at their pins, so the
# copy gives them back what the RTL drives: 0, and the partition's own scan
# output on chain 3.
if [[ $design == iloilo ]]; then
  partition_out=$(sed -n '/^ *training u_training /,/);/p' in/net.v | sed -n 's/.*\.scan_out(\(.*\)).*/\1/p' | head -1)
  sed -E -i -e "s/(g_pad_scan_out\[[0-2]\]\.u_pad +\(\.c2p\()[^)]*\)/\11'b0)/" \
    -e "s/(g_pad_scan_out\[3\]\.u_pad +\(\.c2p\()[^)]*\)/\1${partition_out//\\/\\\\})/" in/net.v
fi
cp -r "$hints" in/stages

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$design'"
  echo "verilog_design2_top: '$design'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 1200"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

eqcheck --config job.yaml
