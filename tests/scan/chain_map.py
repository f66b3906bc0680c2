#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCKS = ("clk_core", "clk_afe", "clk_axi")
CHAINS = 16
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SCAN_FLOP = re.compile(r"^SDFH")


def read_cells(path):
    cells = {}
    for body in re.findall(r"^module\s+(.*?)^endmodule", path.read_text(), re.M | re.S):
        name = re.match(r"(\w+)", body).group(1)
        inputs = re.findall(r"input\s+wire\s+(\w+)", body)
        outputs = re.findall(r"output\s+wire\s+(\w+)", body)
        kind = "other"
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.search(r"assign\s+%s\s*=\s*(.*?);" % outputs[0], body)
            if function and function.group(1).strip() == inputs[0]:
                kind = "buffer"
            elif function and function.group(1).strip() == "~" + inputs[0]:
                kind = "inverter"
        if "always_latch" in body and "GCLK" in outputs:
            kind = "clock_gate"
        cells[name] = {"inputs": set(inputs), "outputs": set(outputs), "kind": kind}
    return cells


def read_netlist(path, cells):
    text = path.read_text()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in [n.strip() for n in names.split(",")]:
            if width:
                high, low = [int(v) for v in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    driver = {}
    loads = defaultdict(list)
    aliases = defaultdict(list)
    for statement in body.split(";"):
        assignment = re.match(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
        if assignment:
            aliases[assignment.group(2)].append(assignment.group(1))
            driver.setdefault(assignment.group(1), ("assign", assignment.group(2)))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign"):
            continue
        master, name, pins = match.groups()
        if master not in cells:
            continue
        connections = dict(CONNECTION.findall(pins))
        instances[name] = {"master": master, "pins": connections}
        for pin, net in connections.items():
            if not net:
                continue
            if pin in cells[master]["outputs"]:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return ports, instances, driver, loads, aliases


class Netlist:
    def __init__(self, netlist, cell_file):
        self.cells = read_cells(cell_file)
        self.ports, self.instances, self.driver, self.loads, self.aliases = read_netlist(netlist, self.cells)

    def kind(self, name):
        return self.cells[self.instances[name]["master"]]["kind"]

    def single_input(self, name):
        master = self.instances[name]["master"]
        pin = next(iter(self.cells[master]["inputs"]))
        return self.instances[name]["pins"].get(pin)

    def single_output(self, name):
        master = self.instances[name]["master"]
        pin = next(iter(self.cells[master]["outputs"]))
        return self.instances[name]["pins"].get(pin)

    def clock_of(self, net):
        for _ in range(200):
            if self.ports.get(net) == "input":
                return net
            if net not in self.driver:
                return None
            name, source = self.driver[net]
            if name == "assign":
                net = source
                continue
            kind = self.kind(name)
            if kind in ("buffer", "inverter"):
                net = self.single_input(name)
            elif kind == "clock_gate":
                net = self.instances[name]["pins"].get("CLK")
            else:
                return None
        return None

    # scan inputs and outputs reached from a net through buffers and inverters
    def next_stage(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and self.ports.get(current) == "output":
                found.append(("port", current, inversions))
            for alias in self.aliases.get(current, []):
                stack.append((alias, inversions))
            for name, pin in self.loads.get(current, []):
                kind = self.kind(name)
                if pin == "SI" and SCAN_FLOP.match(self.instances[name]["master"]):
                    found.append(("flop", name, inversions))
                elif kind in ("buffer", "inverter"):
                    stack.append((self.single_output(name), inversions + (kind == "inverter")))
        return found


def trace(netlist):
    faults = []
    chains = []
    on_chain = set()
    # spare flops stay off the chains until a change needs them
    scan_cells = [n for n, i in netlist.instances.items() if SCAN_FLOP.match(i["master"])]
    scan_flops = [n for n in scan_cells if not n.startswith("spare_")]
    spare_flops = len(scan_cells) - len(scan_flops)
    for chain in range(CHAINS):
        net = "scan_in[%d]" % chain
        flops = []
        inversions = 0
        clocks = defaultdict(int)
        end = None
        while True:
            stages = netlist.next_stage(net)
            if len(stages) != 1:
                faults.append("chain %d: after %d flops the scan path reaches %s" % (
                    chain, len(flops), ", ".join(s[1] for s in stages) if stages else "nothing"))
                break
            kind, name, stage_inversions = stages[0]
            inversions += stage_inversions
            if kind == "port":
                end = name
                break
            if name in on_chain or len(flops) > len(scan_flops):
                faults.append("chain %d: loops back to %s" % (chain, name))
                break
            on_chain.add(name)
            flops.append(name)
            inversions += 1
            clocks[netlist.clock_of(netlist.instances[name]["pins"].get("CLK"))] += 1
            net = netlist.instances[name]["pins"].get("QN")
        if end is not None and end != "scan_out[%d]" % chain:
            faults.append("chain %d: ends at %s" % (chain, end))
        if len(clocks) != 1 or None in clocks:
            faults.append("chain %d: clocks %s" % (chain, ", ".join(
                "%s (%d flops)" % (c, clocks[c]) for c in sorted(clocks, key=str))))
        clock = str(max(clocks, key=clocks.get)) if clocks else "none"
        chains.append({"chain": chain, "length": len(flops), "parity": inversions % 2, "clock": clock,
                       "end": end, "first": flops[0] if flops else "", "last": flops[-1] if flops else ""})
    off_chain = sorted(set(scan_flops) - on_chain)
    if off_chain:
        faults.append("%d scan flops on no chain, such as %s" % (len(off_chain), off_chain[0]))
    return chains, faults, len(scan_flops), spare_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("cells", type=Path)
    parser.add_argument("--map", type=Path, required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.cells)
    chains, faults, scan_flops, spare_flops = trace(netlist)

    # map for the shift bench: length, inversion and the clock of most of the chain's flops
    words = []
    for chain in chains:
        clock = CLOCKS.index(chain["clock"]) if chain["clock"] in CLOCKS else 3
        words.append("%08x" % (chain["length"] | chain["parity"] << 20 | clock << 24))
    arguments.map.write_text("\n".join(words) + "\n")

    for chain in chains:
        print("chain %2d  %-8s %5d flops  %s  to %s" % (chain["chain"], chain["clock"], chain["length"],
              "inverting" if chain["parity"] else "true     ", chain["end"]))
    for fault in faults:
        print("fault: " + fault)
    total = sum(chain["length"] for chain in chains)
    print("chain trace: %s, %d chains hold %d of %d scan flops, %d spare flops off the chains" % (
        "FAIL" if faults else "PASS", len(chains), total, scan_flops, spare_flops))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
