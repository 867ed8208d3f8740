#!/usr/bin/env python3
# ============================================================================
# scan_bad_netlist.py    Broken copies of a netlist for the gate-level checks
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
from scan_flush import Netlist, display, load_cells, trace_chains


def written(name):
    return name + " " if name.startswith("\\") else name


def rewire(text, instance, pin, net):
    """Replace one pin connection of one instance in the netlist text."""
    start = re.search(re.escape(written(instance)) + r"\s*\(", text)
    if not start:
        sys.exit(f"instance {display(instance)} not found in the text")
    end = text.index(";", start.end())
    body = text[start.end():end]
    connection = re.search(r"\." + pin + r"\s*\((\\\S+ |[^()]*)\)", body)
    if not connection:
        sys.exit(f"pin {pin} of {display(instance)} not found")
    body = body[:connection.start()] + f".{pin}({written(net)})" + body[connection.end():]
    return text[:start.end()] + body + text[end:]


def declare(text, net):
    header = re.search(r"\bmodule\b.*?;", text, re.S)
    return text[:header.end()] + f"\n wire {net};" + text[header.end():]


def clock_gate_of(netlist, cells, flop):
    net = netlist.pin_net(flop, "CLK")
    while True:
        kind, name, pin = netlist.driver[net]
        if kind == "port":
            return None
        cell = cells[netlist.instances[name][0]]
        if cell.role == "clock_gate":
            return name
        net = netlist.pin_net(name, cell.inputs()[0])


def first_flop_behind(netlist, cells, port):
    """Nearest flop in the fan-in of an output port, breadth first."""
    frontier = [netlist.resolve(port)]
    seen = set()
    while frontier:
        following = []
        for net in frontier:
            kind, name, pin = netlist.driver[net]
            if kind == "port" or name in seen:
                continue
            seen.add(name)
            cell = cells[netlist.instances[name][0]]
            if cell.role in ("scan_flop", "flop"):
                return name
            following += [netlist.pin_net(name, input_pin) for input_pin in cell.inputs()
                          if netlist.pin_net(name, input_pin)]
        frontier = following
    sys.exit(f"no flop behind {port}")


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy of a gate-level netlist")
    parser.add_argument("case", choices=["cut-chain", "scan-enable-low", "gate-test-low", "floating-reset"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=7)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    cells = load_cells(netlist.types)
    netlist.connect(cells)
    text = Path(arguments.netlist).read_text()

    # Scan input of the chain's middle flop tied low
    if arguments.case == "cut-chain":
        chains, _ = trace_chains(netlist, cells)
        flops = chains[arguments.chain].flops
        if not flops:
            sys.exit(f"chain {arguments.chain} holds no flop")
        victim = flops[len(flops) // 2]
        text = rewire(text, victim, "SI", "1'b0")
        print(f"{display(victim)}: SI tied low, position {len(flops) // 2} of chain {arguments.chain}")

    # Scan enable of the chain's middle flop tied low, which the trace cannot see
    elif arguments.case == "scan-enable-low":
        chains, _ = trace_chains(netlist, cells)
        flops = chains[arguments.chain].flops
        if not flops:
            sys.exit(f"chain {arguments.chain} holds no flop")
        victim = flops[len(flops) // 2]
        text = rewire(text, victim, "SE", "1'b0")
        print(f"{display(victim)}: SE tied low, position {len(flops) // 2} of chain {arguments.chain}")

    # Test enable of the clock gate above the chain's middle flop tied low
    elif arguments.case == "gate-test-low":
        chains, _ = trace_chains(netlist, cells)
        flops = chains[arguments.chain].flops
        gate = None
        for flop in flops[len(flops) // 2:] + flops[:len(flops) // 2]:
            gate = clock_gate_of(netlist, cells, flop)
            if gate:
                break
        if gate is None:
            sys.exit(f"no clock gate above chain {arguments.chain}")
        test_pin = cells[netlist.instances[gate][0]].gate_test
        text = rewire(text, gate, test_pin, "1'b0")
        print(f"{display(gate)}: {test_pin} tied low, above {display(flop)} of chain {arguments.chain}")

    # Data input of the flop nearest ina_tready left floating, so its synchronous reset never lands
    else:
        victim = first_flop_behind(netlist, cells, "ina_tready")
        text = declare(text, "floating_reset")
        text = rewire(text, victim, "D", "floating_reset")
        print(f"{display(victim)}: D left floating, nearest flop behind ina_tready")

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
