#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_corrupt.py    Broken netlist for the scan shift self-test
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim as sim

# Chain and position of each fault
TIED_CHAIN, TIED_POSITION = 3, 100
OPEN_CHAIN, OPEN_POSITION = 11, 300
SWAPPED_CHAIN, SWAPPED_POSITION = 7, 200


def statement(text, instance):
    name = re.escape(instance) + (r"\s" if instance.startswith("\\") else r"\b")
    match = re.search(r"\s" + name + r"\s*\(", text)
    if not match:
        raise sim.CheckError(f"no instance {instance} in the netlist")
    return match.start(), text.index(";", match.end())


def connect(text, instance, pin, net):
    start, end = statement(text, instance)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise sim.CheckError(f"{instance} has no pin {pin}")
    return text[:start] + body + text[end:]


def pin_text(text, instance, pin):
    start, end = statement(text, instance)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise sim.CheckError(f"{instance} has no pin {pin}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with three scan faults")
    parser.add_argument("--db", required=True, help="placed or routed OpenROAD database")
    parser.add_argument("--out", required=True, help="folder for the netlists")
    parser.add_argument("--libs", default=os.environ.get("TNR_LIBS", ""))
    arguments = parser.parse_args()

    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    try:
        netlist_path = sim.write_netlist(arguments.db, folder)
        sources = sim.build_cell_models(arguments.libs.split(), folder)
        netlist = sim.parse_netlist(netlist_path)
        directions = sim.read_model_ports(sources)
        for cell, _ in netlist.instances.values():
            directions.setdefault(cell, {})
        chains, _, _ = sim.trace_chains(sim.Connectivity(netlist, directions), sim.CHAINS, sim.MAX_LENGTH)
        with open(netlist_path) as handle:
            text = handle.read()

        # Scan enable tied low, so that the flop takes D during shift
        tied = chains[TIED_CHAIN].flops[TIED_POSITION]
        text = connect(text, tied, "SE", "1'b0")
        print(f"chain {TIED_CHAIN}: SE of {tied} tied low")

        # Scan enable left open, so that four-state simulation sees X
        opened = chains[OPEN_CHAIN].flops[OPEN_POSITION]
        text = connect(text, opened, "SE", "")
        print(f"chain {OPEN_CHAIN}: SE of {opened} left open")

        # Scan inputs of neighbours swapped, so that the first loops on itself
        first, second = chains[SWAPPED_CHAIN].flops[SWAPPED_POSITION:SWAPPED_POSITION + 2]
        first_net, second_net = pin_text(text, first, "SI"), pin_text(text, second, "SI")
        text = connect(text, first, "SI", second_net)
        text = connect(text, second, "SI", first_net)
        print(f"chain {SWAPPED_CHAIN}: SI of {first} and {second} swapped")
    except (sim.CheckError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1

    corrupt = os.path.join(folder, "tnr_corrupt.v")
    with open(corrupt, "w") as handle:
        handle.write(text)
    print(f"wrote {corrupt}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
