#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL = re.compile(r"^[ \t]*(\w+_ASAP7_75t_\w+|fake\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)")
BUFFER = re.compile(r"^(BUF|HB)")


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.cells = {}
        self.driver = {}
        self.readers = defaultdict(list)
        for match in CELL.finditer(self.text):
            master, name = match.group(1), match.group(2).strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = (master, pins, match)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))

    def find(self, pattern):
        names = [name for name in self.cells if re.search(pattern, name)]
        if len(names) != 1:
            sys.exit(f"FAIL bad_netlists: {len(names)} cells match {pattern}")
        return names[0]

    def combinational(self, name):
        return not SEQUENTIAL.match(self.cells[name][0])

    def scan_successor(self, net):
        """The next scan flop's input pin on a chain, through buffers."""
        nets = [net]
        for _ in range(8):
            following = []
            for current in nets:
                for reader, pin in self.readers[current]:
                    if pin == "SI":
                        return reader
                    if BUFFER.match(self.cells[reader][0]):
                        following.append(self.cells[reader][1]["Y"])
            nets = following
        return None

    def chain(self, index):
        flops = []
        flop = self.scan_successor(f"scan_in[{index}]")
        while flop is not None and len(flops) < 100000:
            flops.append(flop)
            flop = self.scan_successor(self.cells[flop][1]["QN"])
        return flops


def set_pin(text, netlist, name, pin, net):
    """The netlist text with one pin of one cell moved to another net."""
    match = netlist.cells[name][2]
    body = match.group(0)
    changed, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".{pin}({ref(net)})", body)
    if count != 1:
        sys.exit(f"FAIL bad_netlists: pin {pin} of {name} not found")
    return text.replace(body, changed, 1)


def ref(net):
    """A net as written in a connection; an escaped name ends at a space."""
    return net + " " if net.startswith("\\") else net


def broken_chains(netlist, output):
    """Chain 3 cut in the middle, and chains 1 and 2 crossed at different depths."""
    text = netlist.text
    chain3 = netlist.chain(3)
    cut = chain3[len(chain3) // 2]
    text = set_pin(text, netlist, cut, "SI", "1'b0")
    print(f"chain 3 ({len(chain3)} flops) cut at flop {len(chain3) // 2}, {cut}")

    chain1 = netlist.chain(1)
    chain2 = netlist.chain(2)
    first, second = len(chain1) // 4, 3 * len(chain2) // 4
    net1 = netlist.cells[chain1[first]][1]["SI"]
    net2 = netlist.cells[chain2[second]][1]["SI"]
    text = set_pin(text, netlist, chain1[first], "SI", net2)
    text = set_pin(text, netlist, chain2[second], "SI", net1)
    print(f"chains 1 and 2 crossed: flop {first} of chain 1 takes the chain from flop {second} of chain 2")
    print(f"scan_in[1] reaches scan_out[2] through {first + len(chain2) - second} flops, "
          f"scan_in[2] reaches scan_out[1] through {second + len(chain1) - first}")
    Path(output).write_text(text)


def reset_removed(netlist, output, target, released):
    """The target flop's next state computed as if the core reset synchronizer were released."""
    flop = netlist.find(target)
    release_flop = netlist.find(released)
    released_qn = netlist.cells[release_flop][1]["QN"]

    # gates between the synchronizer and the flop's D pin
    cone = set()
    pending = [netlist.cells[flop][1]["D"]]
    while pending:
        net = pending.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in cone or not netlist.combinational(driver[0]):
            continue
        cone.add(driver[0])
        master, pins, _ = netlist.cells[driver[0]]
        pending.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    reached = {released_qn}
    pending = [released_qn]
    while pending:
        net = pending.pop()
        for reader, _ in netlist.readers[net]:
            if reader in cone:
                for pin, out in netlist.cells[reader][1].items():
                    if pin in OUTPUTS and out not in reached:
                        reached.add(out)
                        pending.append(out)

    copies = {}
    for name in cone:
        pins = netlist.cells[name][1]
        out = next(net for pin, net in pins.items() if pin in OUTPUTS)
        if out in reached:
            copies[out] = f"no_reset_{len(copies)}"
    if netlist.cells[flop][1]["D"] not in copies:
        sys.exit(f"FAIL bad_netlists: the core reset does not reach {flop}")

    added = []
    for name in cone:
        master, pins, _ = netlist.cells[name]
        out = next(net for pin, net in pins.items() if pin in OUTPUTS)
        if out not in copies:
            continue
        connections = []
        for pin, net in pins.items():
            if pin in OUTPUTS:
                net = copies[net]
            elif net == released_qn:
                net = "1'b0"
            else:
                net = copies.get(net, net)
            connections.append(f".{pin}({ref(net)})")
        added.append(f"  {master} {copies[out]}_cell ({', '.join(connections)});\n")

    text = set_pin(netlist.text, netlist, flop, "D", copies[netlist.cells[flop][1]["D"]])
    end = text.rindex("endmodule")
    text = text[:end] + "".join(added) + text[end:]
    declarations = re.search(r"^[ \t]*wire ", text, re.M).start()
    wires = "".join(f"  wire {net};\n" for net in copies.values())
    text = text[:declarations] + wires + text[declarations:]
    Path(output).write_text(text)
    print(f"{flop}: reset removed, {len(added)} gates of its D cone copied with the core reset released")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["broken_chains", "reset_removed"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    netlist = Netlist(args.netlist)
    if args.kind == "broken_chains":
        broken_chains(netlist, args.output)
    else:
        reset_removed(netlist, args.output, r"^\\afe_run\$", r"^\\u_core_reset\.released\$")


if __name__ == "__main__":
    main()
