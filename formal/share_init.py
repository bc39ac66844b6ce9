#!/usr/bin/env python3
# ============================================================================
# share_init.py : one power-up state for the original and the mutant
# ============================================================================
#
# Reads the JSON of a flattened miter after clk2fflogic, in which every
# register of the instances 'gold' (original RTL) and 'gate' (mutant) is a
# $ff with the attribute clk2fflogic whose D input is the register's own
# output net. A storage bit of 'gate' whose net name, less the instance
# prefix, names a storage bit of 'gold' is read through a multiplexer that
# shows the 'gold' bit in the first step only: both copies then power up in
# one state, any state, and part from there only by their own logic.
#
# With --equal, every register of 'gate' whose name matches none of the
# regular expressions given after it is also asserted equal to the one of
# 'gold' in every step. These assertions are proved with the rest, never
# assumed: they only make the property inductive, which the proof engine
# finds far sooner than the equalities one bit at a time.
#
# Usage: share_init.py IN.json OUT.json TOP [--equal EXCEPT_REGEX...]
# Prints the number of shared bits and every 'gate' storage bit left free.

import json
import re
import sys


def main():
    source, target, top = sys.argv[1:4]
    equal = "--equal" in sys.argv[4:]
    excepted = [re.compile(text) for text in sys.argv[5:]] if equal else []
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]
    netnames = module["netnames"]

    # every name of every bit, public names first
    names = {}
    for name, net in sorted(netnames.items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))

    # A register belongs to a copy when its output has names in that copy
    # only; one with names in both (an input of both, driven by a register
    # of the environment) belongs to neither.
    def side(bit):
        if not isinstance(bit, int):
            return None
        owners = {name.split(".", 1)[0] for name, _ in names.get(bit, [])
                  if name.startswith(("gold.", "gate."))}
        return owners.pop() if len(owners) == 1 else None

    def storage_cells():
        for name, cell in cells.items():
            if cell["type"] == "$ff" and "clk2fflogic" in cell.get("attributes", {}):
                yield name, cell

    # bit of a register output (D of its storage cell) -> storage output bit
    gold_storage = {}
    gold_output = {}
    for _, cell in storage_cells():
        for d_bit, q_bit in zip(cell["connections"]["D"], cell["connections"]["Q"]):
            if not isinstance(d_bit, int):
                continue
            if side(d_bit) != "gold":
                continue
            for name, index in names.get(d_bit, []):
                if name.startswith("gold."):
                    gold_storage[(name[len("gold."):], index)] = q_bit
                    gold_output[q_bit] = d_bit

    next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))
    for cell in cells.values():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    next_bit = max(next_bit, bit + 1)

    flag = next_bit
    next_bit += 1
    one = "00000000000000000000000000000001"
    cells["share_init_flag_ff"] = {
        "hide_name": 0, "type": "$ff", "parameters": {"WIDTH": one}, "attributes": {},
        "port_directions": {"D": "input", "Q": "output"},
        "connections": {"D": ["0"], "Q": [flag]},
    }
    netnames["share_init_flag"] = {"hide_name": 0, "bits": [flag], "attributes": {"init": "1"}}

    shared = 0
    free = []
    pairs = {}
    aliases = {}
    for cell_name, cell in list(storage_cells()):
        d_bits = cell["connections"]["D"]
        q_bits = cell["connections"]["Q"]
        if not any(side(bit) == "gate" for bit in d_bits):
            continue
        new_q = []
        from_gold = []
        for d_bit in d_bits:
            partner = None
            if side(d_bit) == "gate":
                for name, index in names.get(d_bit, []):
                    if name.startswith("gate."):
                        partner = gold_storage.get((name[len("gate."):], index))
                        if partner is not None:
                            gold_d = gold_output[partner]
                            pairs.setdefault(name[len("gate."):], []).append((gold_d, d_bit))
                            aliases.setdefault(name[len("gate."):], set()).update(
                                other[len("gate."):] for other, _ in names[d_bit]
                                if other.startswith("gate."))
                            break
            fresh = next_bit
            next_bit += 1
            new_q.append(fresh)
            if partner is None:
                label = [f"{n}[{i}]" for n, i in names.get(d_bit, [])] if isinstance(d_bit, int) else [str(d_bit)]
                free.append(label[0] if label else "?")
                from_gold.append(fresh)
            else:
                shared += 1
                from_gold.append(partner)
        width = len(q_bits)
        cell["connections"]["Q"] = new_q
        cells[cell_name + "$share_init"] = {
            "hide_name": 1, "type": "$mux",
            "parameters": {"WIDTH": format(width, "032b")}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": new_q, "B": from_gold, "S": [flag], "Y": q_bits},
        }
        netnames[cell_name + "$share_init$q"] = {"hide_name": 1, "bits": new_q, "attributes": {}}

    asserted = 0
    if equal:
        for name, bits in sorted(pairs.items()):
            if any(pattern.search(alias) for pattern in excepted for alias in aliases[name]):
                print(f"share_init: not asserted equal: {name}")
                continue
            width = len(bits)
            result = next_bit
            next_bit += 1
            cells[f"helper_equal$eq${name}"] = {
                "hide_name": 1, "type": "$eq",
                "parameters": {"A_SIGNED": format(0, "032b"), "A_WIDTH": format(width, "032b"),
                               "B_SIGNED": format(0, "032b"), "B_WIDTH": format(width, "032b"),
                               "Y_WIDTH": format(1, "032b")},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [gold for gold, _ in bits], "B": [gate for _, gate in bits],
                                "Y": [result]},
            }
            cells[f"helper_equal${name}"] = {
                "hide_name": 1, "type": "$assert", "parameters": {},
                "attributes": {"keep": format(1, "032b"), "src": f"helper_equal {name}"},
                "port_directions": {"A": "input", "EN": "input"},
                "connections": {"A": [result], "EN": ["1"]},
            }
            asserted += 1

    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"share_init: {shared} storage bits of gate start as gold's, {len(free)} start free, "
          f"{asserted} registers asserted equal")
    for label in free:
        print(f"share_init: free: {label}")


if __name__ == "__main__":
    main()
