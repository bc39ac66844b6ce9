#!/usr/bin/env bash
# ============================================================================
# eco_registers.sh : registers that differ between two synthesized netlists
# ============================================================================

set -euo pipefail

release=$(realpath "$1")
patched=$(realpath "$2")
report=$(realpath -m "$3")
build=$(realpath build)
work=$(dirname "$report")/../registers
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-4}

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cd "$work"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib")
for size in 512x16 512x32 512x64 64x64; do
  libs+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib")
done

# The partition is a box with the ports of its own netlist.
{
  echo '(* blackbox *)'
  awk '/^module training\(/ {keep = 1} keep && /^ *(wire|assign|sg13g2|endmodule)/ {exit} keep' \
    "$build/training/1_synth.v"
  echo 'endmodule'
} > in/training_box.v

# A register that only one netlist has becomes a box of the same name in
# both. Its output is then a free input common to both sides, so the logic
# that it feeds is still compared register by register, where the checker
# would otherwise stop on a register without a partner.
python3 - "$release" "$patched" <<'EOF'
import re, sys

register = re.compile(r'^sg13g2_(s?df|dl[hl])')
clock_gate = re.compile(r'^sg13g2_s?lgcp')
instance = re.compile(r'^(\s*)(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)

def registers(text, kind=register):
    found = {}
    for match in instance.finditer(text):
        if kind.match(match.group(2)):
            pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(4)))
            found[match.group(3)] = (match, pins)
    return found

# A clock gate becomes a box of the same name in both netlists. The
# registers behind it are then compared on their D pins alone, and a change
# of its enable shows on the box's own inputs.
def box_clock_gates(text):
    edits = []
    for name, (match, pins) in registers(text, clock_gate).items():
        ports = ', '.join(f'.{pin}({net})' for pin, net in sorted(pins.items()))
        edits.append((match.start(), match.end(), f"{match.group(1)}eco_gate_box {name} ({ports});"))
    for start, end, box in sorted(edits, reverse=True):
        text = text[:start] + box + text[end:]
    return text

def cut(text, own, other, tag):
    edits = []
    for name in sorted(set(own) - set(other)):
        match, pins = own[name]
        box = f"{match.group(1)}eco_register_box {name} (.D({pins['D']}), .Q({pins['Q']}));"
        edits.append((match.start(), match.end(), box))
    out = text
    for start, end, box in sorted(edits, reverse=True):
        out = out[:start] + box + out[end:]
    added = []
    for count, name in enumerate(sorted(set(other) - set(own))):
        added.append(f"  wire eco_{tag}_unread_{count};")
        added.append(f"  eco_register_box {name} (.D(1'b0), .Q(eco_{tag}_unread_{count}));")
    tail = out.rindex('endmodule')
    return out[:tail] + '\n'.join(added) + '\n' + out[tail:]

texts = [open(path).read() for path in sys.argv[1:3]]
gates = [set(registers(text, clock_gate)) for text in texts]
if gates[0] != gates[1]:
    sys.exit('eco_registers: the netlists have different clock gates: ' +
             ' '.join(sorted(gates[0] ^ gates[1])))

# Synthesis names a register after its cell type too, so one that gains or
# loses an enable or a reset is renamed. Such a register keeps the release
# name in the patched netlist, and the stage rewires its data pin.
def base_name(name):
    return re.sub(r'\$_[A-Z0-9_]+$', '', name)

def pair_renamed(release, patched):
    own = registers(release)
    other = registers(patched)
    gone_by_base, new_by_base = {}, {}
    for name in set(own) - set(other):
        gone_by_base.setdefault(base_name(name), []).append(name)
    for name in set(other) - set(own):
        new_by_base.setdefault(base_name(name), []).append(name)
    edits, pairs = [], []
    for base in sorted(set(gone_by_base) & set(new_by_base)):
        if len(gone_by_base[base]) == 1 and len(new_by_base[base]) == 1:
            old, new = gone_by_base[base][0], new_by_base[base][0]
            match = other[new][0]
            edits.append((match.start(3), match.end(3), old))
            pairs.append((old, new))
    for start, end, name in sorted(edits, reverse=True):
        patched = patched[:start] + name + patched[end:]
    return patched, pairs

texts[1], renamed = pair_renamed(texts[0], texts[1])
open('patched_paired.v', 'w').write(texts[1])
with open('renamed.txt', 'w') as out:
    out.writelines(f"{old.lstrip(chr(92))} {new.lstrip(chr(92))}\n" for old, new in renamed)
texts = [box_clock_gates(text) for text in texts]
sets = [registers(text) for text in texts]
for tag, text, own, other in (('release', texts[0], sets[0], sets[1]), ('patched', texts[1], sets[1], sets[0])):
    open(f'in/{tag}.v', 'w').write(cut(text, own, other, tag))
with open('new.txt', 'w') as out:
    out.writelines(name.lstrip('\\') + '\n' for name in sorted(set(sets[1]) - set(sets[0])))
with open('gone.txt', 'w') as out:
    out.writelines(name.lstrip('\\') + '\n' for name in sorted(set(sets[0]) - set(sets[1])))
with open('paired.txt', 'w') as out:
    out.write(f'{len(set(sets[0]) & set(sets[1]))}\n')
with open('gates.txt', 'w') as out:
    out.writelines(name.lstrip('\\') + '\n' for name in sorted(gates[0]))
EOF

cat > in/register_box.v <<'EOF'
(* blackbox *)
module eco_register_box (D, Q);
  input D;
  output Q;
endmodule

(* blackbox *)
module eco_gate_box (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
endmodule
EOF

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Registers are paired by name and compared from the first frame, with no
# settling, so that every next-state function that differs is listed.
{
  echo "input_paths:"
  echo "  - ['in/release.v', 'in/training_box.v', 'in/register_box.v']"
  echo "  - ['in/patched.v', 'in/training_box.v', 'in/register_box.v']"
  echo "verilog_design1_top: 'iloilo'"
  echo "verilog_design2_top: 'iloilo'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "registers: paired"
  echo "mode: strict"
  echo "clock: [clk, smp_clk, spi_sclk]"
  echo "control_rule: off"
  echo "max_reported_differences: 100000"
  echo "threads: $threads"
  echo "budget_wall_s: 1200"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
verdict=$?
set -e

# 0 is no change and 1 a list of differences. Anything else is no answer,
# and the stage must not go on from a partial list.
if (( verdict > 1 )); then
  tail -20 eqcheck.out
  echo "eco_registers: eqcheck gave no answer (exit $verdict)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

python3 - "$report" "$verdict" <<'EOF'
import json, re, sys

report_path, verdict = sys.argv[1], int(sys.argv[2])
result = json.load(open('report.json'))
new = open('new.txt').read().split()
gone = open('gone.txt').read().split()
gates = set(open('gates.txt').read().split())
points = [entry.get('candidate') or entry.get('golden') for entry in result['comparison'].get('differences', [])]
points += [entry.get('candidate') or entry.get('golden') for entry in result.get('diagnosis', {}).get('failing', [])]
if result['comparison'].get('differences_truncated'):
    sys.exit('eco_registers: the list of differences is truncated')

# A register's point is NAME:pin, and a box's pin NAME.D.
changed = {}
for point in points:
    point = point.lstrip('\\')
    if ':' in point:
        name, _, pin = point.rpartition(':')
    elif point.endswith('.D') and point[:-2] in new + gone:
        continue
    elif point.rpartition('.')[0] in gates:
        name, _, pin = point.rpartition('.')
    else:
        name, pin = point, 'port'
    if name in new or name in gone:
        continue
    changed.setdefault(name, set()).add(pin)

with open(report_path, 'w') as out:
    out.write(f"verdict             {result['verdict']} (exit {verdict})\n")
    out.write(f"registers_paired    {open('paired.txt').read().strip()}\n")
    out.write(f"registers_changed   {len(changed)}\n")
    out.write(f"registers_new       {len(new)}\n")
    out.write(f"registers_gone      {len(gone)}\n\n")
    for name in sorted(changed):
        out.write(f"changed {name} {','.join(sorted(changed[name]))}\n")
    for line in open('renamed.txt'):
        out.write(f"renamed {line}")
    for name in new:
        out.write(f"new {name}\n")
    for name in gone:
        out.write(f"gone {name}\n")
EOF
head -5 "$report"
