#!/usr/bin/env python3
# ============================================================================
# without_scan_out_hold.py : bypasses the scan output gates in a DEF
# ============================================================================

# deliberate test bug: every load of the gate at a chain's end (the NAND
# scan_out_gate_<chain> and its inverter scan_out_driver_<chain>) is moved
# onto the chain end at the NAND's A input, so the scan outputs follow the
# chains in functional mode, as in release 2.0 (release 3.0).

import re
import sys
from pathlib import Path

CHAINS = 4
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def fail(message):
    print(f'without_scan_out_hold: {message}', file=sys.stderr)
    sys.exit(1)


def section(lines, name):
    begin = next((i for i, line in enumerate(lines) if line.startswith(f'{name} ')), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f'END {name}')), None)
    if begin is None or end is None:
        fail(f'no {name} section')
    return begin + 1, end


def net_statements(lines, first, last):
    statements = []
    start = None
    for index in range(first, last):
        text = lines[index].strip()
        if start is None and text.startswith('- '):
            start = index
        if start is not None and text.endswith(';'):
            statements.append((start, index))
            start = None
    return statements


def main():
    path = Path(sys.argv[1] if len(sys.argv) > 1 else 'build/iloilo/8_final.def')
    if not path.is_file():
        fail(f'{path} does not exist')
    lines = path.read_text().split('\n')

    # gates and drivers by chain
    masters = {}
    first, last = section(lines, 'COMPONENTS')
    for index in range(first, last):
        fields = lines[index].split()
        if len(fields) >= 3 and fields[0] == '-':
            masters[fields[1]] = fields[2]
    for chain in range(CHAINS):
        gate = f'scan_out_gate_{chain}'
        driver = f'scan_out_driver_{chain}'
        if not masters.get(gate, '').startswith('sg13g2_nand2_'):
            fail(f'{path} has no NAND {gate} (found {masters.get(gate, "none")})')
        if not masters.get(driver, '').startswith('sg13g2_inv_'):
            fail(f'{path} has no inverter {driver} (found {masters.get(driver, "none")})')

    # connections of each net, up to its first option
    first, last = section(lines, 'NETS')
    nets = {}
    for start, end in net_statements(lines, first, last):
        head = ' '.join(lines[start:end + 1]).split(' + ')[0]
        fields = head.split(None, 2)
        nets[fields[1]] = (start, end, CONNECTION.findall(fields[2] if len(fields) > 2 else ''))

    def net_of(instance, pin):
        found = [name for name, (_, _, pins) in nets.items() if (instance, pin) in pins]
        if len(found) != 1:
            fail(f'{instance} {pin} is on {len(found)} nets, expected 1')
        return found[0]

    moved = []
    for chain in range(CHAINS):
        gate = f'scan_out_gate_{chain}'
        driver = f'scan_out_driver_{chain}'
        chain_end = net_of(gate, 'A')
        output = net_of(driver, 'Y')
        loads = [pin for pin in nets[output][2] if pin != (driver, 'Y')]
        if not loads:
            fail(f'{driver} drives nothing')

        # drop the loads from the driver's net, add them to the chain end
        out_first, out_last = nets[output][:2]
        for instance, pin in loads:
            pattern = re.compile(r'\(\s*' + re.escape(instance) + r'\s+' + re.escape(pin) + r'\s*\)\s*')
            for index in range(out_first, out_last + 1):
                if pattern.search(lines[index]):
                    lines[index] = pattern.sub('', lines[index], count=1)
                    break
            else:
                fail(f'{driver}: load {instance} {pin} not found')
        added = ' '.join(f'( {instance} {pin} )' for instance, pin in loads)
        end_line = nets[chain_end][0]
        lines[end_line] = re.sub(r'^(\s*-\s+\S+)', lambda match: f'{match.group(1)} {added}', lines[end_line], count=1)
        moved.append(f'chain {chain}: {len(loads)} load(s) of {driver} moved to {chain_end}')

    path.write_text('\n'.join(lines))
    for line in moved:
        print(line)


if __name__ == '__main__':
    main()
