#!/usr/bin/env python3
"""Scan chains of a gate-level ibq netlist, traced from scan_in to scan_out."""

import argparse
import re
import sys

FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(?:L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_R$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_R$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_R$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_R$")
CHAIN_LIMIT = 400

# The shift-mode constraints time scan_in[23] and scan_out[23] on ring_clk and the other scan
# ports on clk, so the chain of each port must be on that clock.
RING_CHAIN = 23

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+)|(.)",
                   re.S)


def normal_master(name):
    match = FLAVOUR.match(name)
    return f"{match.group(1)}_ASAP7_75t_R" if match else name


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield escaped[1:], "id", match.start(), match.end()
        elif word is not None:
            yield word, "id", match.start(), match.end()
        elif number is not None:
            yield number, "num", match.start(), match.end()
        elif mark is not None:
            yield mark, "mark", match.start(), match.end()


def model_outputs(paths):
    """Output pins by module, read from the cell and macro models."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\b(.*?)(?=;|\)|\binput\b|\binout\b|\boutput\b)",
                                       module.group(2), re.S):
                for item in declaration.group(1).split(","):
                    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
                    words = [w for w in words if w not in ("logic", "reg", "wire", "input", "inout")]
                    if words:
                        pins.add(words[-1])
            outputs[module.group(1)] = pins
    return outputs


class Netlist:
    """The top module of a flat netlist: ports, instances and assign aliases."""

    def __init__(self, text):
        self.text = text
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.parent = {}
        self.parse(list(tokens(text)))

    def parse(self, items):
        position = 0

        def net_reference():
            nonlocal position
            word, kind, start, end = items[position]
            if word == "{":
                nets = []
                position += 1
                while items[position][0] != "}":
                    if items[position][0] == ",":
                        position += 1
                        continue
                    nets.extend(net_reference()[0])
                position += 1
                return nets, start, items[position - 1][3]
            position += 1
            if kind == "num":
                return [None], start, end
            if items[position][0] == "[":
                index = items[position + 1][0]
                end = items[position + 2][3]
                position += 3
                return [f"{word}[{index}]"], start, end
            return [word], start, end

        def expect(mark):
            nonlocal position
            if items[position][0] != mark:
                raise SystemExit(f"netlist: '{mark}' expected at offset {items[position][2]}, "
                                 f"found '{items[position][0]}'")
            position += 1

        modules = 0
        while position < len(items):
            word = items[position][0]
            if word in ("input", "output", "inout"):
                position += 1
                bits = None
                if items[position][0] == "[":
                    high = int(items[position + 1][0])
                    low = int(items[position + 3][0])
                    bits = range(min(high, low), max(high, low) + 1)
                    position += 5
                while items[position][0] != ";":
                    if items[position][0] != ",":
                        self.ports[items[position][0]] = (word, bits)
                    position += 1
                expect(";")
            elif word == "assign":
                position += 1
                left = net_reference()[0][0]
                expect("=")
                right = net_reference()[0][0]
                expect(";")
                self.aliases.append((left, right))
            elif word in ("module", "wire"):
                modules += word == "module"
                while items[position][0] != ";":
                    position += 1
                expect(";")
            elif word == "endmodule":
                position += 1
            elif items[position][1] == "id" and position + 2 < len(items) and items[position + 1][1] == "id" \
                    and items[position + 2][0] == "(":
                master = word
                name = items[position + 1][0]
                position += 3
                pins = {}
                while items[position][0] != ")":
                    if items[position][0] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = items[position][0]
                    position += 1
                    expect("(")
                    if items[position][0] == ")":
                        pins[pin] = ([], items[position][2], items[position][2])
                    else:
                        pins[pin] = net_reference()
                    expect(")")
                expect(")")
                expect(";")
                self.instances[name] = {"master": master, "cell": normal_master(master), "pins": pins}
            else:
                raise SystemExit(f"netlist: cannot read '{word}' at offset {items[position][2]}")
        if modules != 1:
            raise SystemExit(f"netlist: {modules} modules, a flat netlist has one")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def connect(self, outputs):
        for left, right in self.aliases:
            if left is not None and right is not None:
                self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.driver = {}
        self.port_of = {}
        for name, instance in self.instances.items():
            cell_outputs = outputs.get(instance["cell"])
            if cell_outputs is None:
                raise SystemExit(f"no model for cell {instance['master']} of {name}")
            for pin, (nets, _, _) in instance["pins"].items():
                if len(nets) != 1 or nets[0] is None:
                    continue
                net = self.find(nets[0])
                if pin in cell_outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, bits) in self.ports.items():
            for bit in [port] if bits is None else [f"{port}[{i}]" for i in bits]:
                self.port_of.setdefault(self.find(bit), []).append((bit, direction))

    def pin_net(self, name, pin):
        nets = self.instances[name]["pins"].get(pin, ([], 0, 0))[0]
        return self.find(nets[0]) if len(nets) == 1 and nets[0] is not None else None


def forward_targets(netlist, net):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    targets = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        net, inversions, depth = stack.pop()
        if net in seen or depth > 64:
            continue
        seen.add(net)
        for bit, direction in netlist.port_of.get(net, []):
            if direction == "output":
                targets.append(("port", bit, inversions))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.instances[name]["cell"]
            if SCAN_FLOP.match(cell) and pin == "SI":
                targets.append(("flop", name, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = netlist.pin_net(name, "Y")
                if output is not None:
                    stack.append((output, inversions + (1 if INVERTER.match(cell) else 0), depth + 1))
    return targets


def clock_root(netlist, net, cache):
    """The input port at the root of a clock net, back through buffers, inverters and clock gates."""
    start = net
    if start in cache:
        return cache[start]
    root = None
    for _ in range(64):
        if net is None:
            break
        ports = [bit for bit, direction in netlist.port_of.get(net, []) if direction == "input"]
        if ports:
            root = ports[0]
            break
        driver = netlist.driver.get(net)
        if driver is None:
            break
        cell = netlist.instances[driver[0]]["cell"]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pin_net(driver[0], "A")
        elif CLOCK_GATE.match(cell):
            net = netlist.pin_net(driver[0], "CLK")
        else:
            break
    cache[start] = root
    return root


def trace(netlist, chain_count):
    """Each chain's flops in shift order, its inversion count and its clock, with any errors."""
    chains = []
    on_chain = {}
    clock_cache = {}
    for index in range(chain_count):
        scan_out = f"scan_out[{index}]"
        net = netlist.find(f"scan_in[{index}]")
        flops = []
        inversions = 0
        errors = []
        clocks = set()
        while True:
            targets = forward_targets(netlist, net)
            flop_targets = [t for t in targets if t[0] == "flop"]
            end_targets = [t for t in targets if t[0] == "port" and t[1] == scan_out]
            other_ports = [t[1] for t in targets if t[0] == "port" and t[1] != scan_out]
            if other_ports and not flop_targets and not end_targets:
                errors.append(f"reaches {', '.join(other_ports)} instead of {scan_out}")
                break
            if len(flop_targets) + len(end_targets) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                if not flop_targets and not end_targets:
                    errors.append(f"ends after {where} without reaching {scan_out}")
                else:
                    names = [t[1] for t in flop_targets + end_targets]
                    errors.append(f"{where} feeds {len(names)} scan inputs or ports: {' '.join(names[:4])}")
                break
            if end_targets:
                inversions += end_targets[0][2]
                break
            _, name, path_inversions = flop_targets[0]
            if name in on_chain:
                errors.append(f"{name} is already on chain {on_chain[name]}")
                break
            on_chain[name] = index
            flops.append(name)
            clocks.add(clock_root(netlist, netlist.pin_net(name, "CLK"), clock_cache))
            # The scan flops of the kit have only QN, so each flop inverts
            inversions += path_inversions + 1
            net = netlist.pin_net(name, "QN")
            if net is None:
                errors.append(f"{name} has no QN net")
                break
        expected_clock = "ring_clk" if index == RING_CHAIN else "clk"
        if len(clocks) != 1 or None in clocks:
            errors.append(f"clocks {' '.join(sorted(str(c) for c in clocks)) or 'none'}")
        elif expected_clock not in clocks:
            errors.append(f"on {next(iter(clocks))}, but the shift-mode constraints take it on {expected_clock}")
        if len(flops) > CHAIN_LIMIT:
            errors.append(f"{len(flops)} flops, over the limit of {CHAIN_LIMIT}")
        chains.append({"index": index, "flops": flops, "inversions": inversions,
                       "clock": next(iter(clocks)) if len(clocks) == 1 and None not in clocks else "-",
                       "errors": errors})
    scan_flops = [name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance["cell"])]
    off_chain = sorted(name for name in scan_flops if name not in on_chain)
    return chains, scan_flops, off_chain


def flavour_copy(netlist, cut_pin=None, cut_flop=None):
    """The netlist text with every flavour mapped to the RVT models, and one pin tied low if asked."""
    text = netlist.text
    if cut_flop is not None:
        nets, start, end = netlist.instances[cut_flop]["pins"][cut_pin]
        text = text[:start] + "1'b0" + text[end:]
    return re.sub(r"(?m)^(\s*)(\w+)_ASAP7_75t_(?:L|SL)(?=\s)", r"\1\2_ASAP7_75t_R", text)


def delayed_flop_copy(text):
    """The text with each scan flop replaced by its wrapper with a clock-to-output delay."""
    return re.sub(r"(?m)^(\s*)SDFH(x[1-4])_ASAP7_75t_R(?=\s)", r"\1scan_flop_delay_SDFH\2", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--chains", type=int, default=24)
    parser.add_argument("--table", required=True, help="chain table for the bench")
    parser.add_argument("--copy", required=True, help="netlist for simulation")
    parser.add_argument("--cut", metavar="PIN:CHAIN", help="tie low SI or SE of the middle flop of a chain")
    options = parser.parse_args()

    outputs = model_outputs(options.models)
    with open(options.netlist) as handle:
        netlist = Netlist(handle.read())
    netlist.connect(outputs)

    # Bad input on request: one scan connection of a chain cut in the copy
    if options.cut:
        pin, chain_text = options.cut.split(":")
        if pin not in ("SI", "SE"):
            raise SystemExit(f"--cut takes SI or SE, not {pin}")
        chains, _, _ = trace(netlist, options.chains)
        flops = chains[int(chain_text)]["flops"]
        if not flops:
            raise SystemExit(f"chain {chain_text} has no flop to cut")
        victim = flops[len(flops) // 2]
        print(f"cut: {pin} of {victim}, flop {len(flops) // 2} of chain {chain_text}, tied low in the copy")
        copy_text = flavour_copy(netlist, pin, victim)
    else:
        copy_text = flavour_copy(netlist)

    # The chains of the netlist that is simulated
    netlist = Netlist(copy_text)
    netlist.connect(outputs)
    chains, scan_flops, off_chain = trace(netlist, options.chains)

    simulated_text = delayed_flop_copy(copy_text)
    with open(options.copy, "w") as handle:
        handle.write(simulated_text)
    unwrapped = sorted({netlist.instances[name]["cell"] for name in scan_flops} -
                       {f"SDFHx{size}_ASAP7_75t_R" for size in range(1, 5)})

    failed = False
    with open(options.table, "w") as handle:
        for chain in chains:
            broken = 1 if chain["errors"] else 0
            failed |= bool(broken)
            handle.write(f"{chain['index']} {len(chain['flops'])} {chain['inversions'] % 2} {broken} "
                         f"{chain['clock']}\n")
            if broken:
                print(f"trace: chain {chain['index']} after {len(chain['flops'])} flops: "
                      f"{'; '.join(chain['errors'])}")
    on_chains = sum(len(chain["flops"]) for chain in chains)
    clocks = {}
    for chain in chains:
        clocks[chain["clock"]] = clocks.get(chain["clock"], 0) + 1
    print(f"trace: {on_chains} of {len(scan_flops)} scan flops on {options.chains} chains "
          f"({', '.join(f'{count} on {clock}' for clock, count in sorted(clocks.items()))}), "
          f"at most {max(len(chain['flops']) for chain in chains)} flops")
    if off_chain:
        failed = True
        print(f"trace: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if not scan_flops:
        failed = True
        print("trace: the netlist has no scan flop")
    if unwrapped:
        failed = True
        print(f"trace: no delayed wrapper for the scan flops {' '.join(unwrapped)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
