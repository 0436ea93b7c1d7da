#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=]")
REPEATER = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFFHQNx[1-3]_ASAP7_75t_")
LOCKUP = re.compile(r"^DLLx[1-3]_ASAP7_75t_")
# two-input gates that pass the chain while scan_en is high: the enable's parity at the other input, and whether the
# data comes out inverted
ENABLE_GATES = {"AND2": (0, 0), "OR2": (1, 0), "NAND2": (0, 1), "NOR2": (1, 1)}
ENABLE_GATE = re.compile(r"^(AND2|OR2|NAND2|NOR2)x[0-9p]+_ASAP7_75t_")
SEARCH_DEPTH = 64


class Netlist:
    def __init__(self, path, module):
        self.module = module
        self.widths = {}
        self.loads = {}
        self.outputs = {}
        self.port_nets = {}
        self.instances = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^module\s+%s\b" % re.escape(self.module), text, re.M)
        if not start:
            raise SystemExit(f"no module {self.module} in {path}")
        end = text.find("\nendmodule", start.start())
        tokens = TOKEN.findall(text[start.start():end])
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    # bit selects become part of the name, as the netlist writes bits one by one
    @staticmethod
    def names(tokens):
        merged = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if (index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 2].isdigit()
                    and tokens[index + 3] == "]"):
                merged.append(f"{token.lstrip(chr(92))}[{tokens[index + 2]}]")
                index += 4
                continue
            merged.append(token.lstrip("\\") if token.startswith("\\") else token)
            index += 1
        return merged

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("module", "wire", "assign"):
            if head == "assign":
                raise SystemExit("assign statements are not followed by the tracer")
            return
        if head in ("input", "output", "inout"):
            width = 1
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            for name in rest:
                if name != ",":
                    self.widths[name] = (head, width)
            return
        master = head
        tokens = self.names(tokens[1:])
        name = tokens[0]
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1]
                depth = 0
                nets = []
                index += 2
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in ("{", "}", ","):
                        nets.append(token)
                    index += 1
                pins[pin] = nets
            index += 1
        self.instances[name] = (master, pins)
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                key = pin if len(nets) == 1 else f"{pin}[{bit}]"
                self.loads.setdefault(net, []).append((name, key))

    def load_pins(self, net):
        return self.loads.get(net, [])

    def driver(self, net):
        if not hasattr(self, "drivers"):
            self.drivers = {}
            for instance, (master, pins) in self.instances.items():
                nets = pins.get(output_pin(master), [])
                if len(nets) == 1:
                    self.drivers[nets[0]] = (instance, master)
        return self.drivers.get(net)


# the parity of inverters from the enable port to a net, or None where other logic drives it
def from_port(netlist, net, port):
    inversions = 0
    for _ in range(SEARCH_DEPTH):
        if net == port:
            return inversions & 1
        driver = netlist.driver(net)
        if driver is None or not REPEATER.match(driver[1]):
            return None
        inversions += 1 if driver[1].startswith("INV") else 0
        net = net_of(netlist, driver[0], "A")
    return None


def output_pin(master):
    if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
        return "QN"
    if LOCKUP.match(master):
        return "Q"
    return "Y"


def net_of(netlist, instance, pin):
    master, pins = netlist.instances[instance]
    if pin in pins:
        nets = pins[pin]
        return nets[0] if len(nets) == 1 and nets[0] else None
    bus = re.match(r"(.*)\[(\d+)\]$", pin)
    if bus and bus.group(1) in pins:
        nets = pins[bus.group(1)]
        bit = int(bus.group(2))
        return nets[len(nets) - 1 - bit] if bit < len(nets) else None
    return None


def next_element(netlist, net, end_port, hard_macro):
    # breadth first through buffers and inverters, taking a plain register only where nothing else is found
    frontier = [(net, 0)]
    seen = {net}
    plain = None
    for _ in range(SEARCH_DEPTH + 1):
        following = []
        found = []
        for current, inversions in frontier:
            if current == end_port:
                found.append(("port", end_port, None, inversions))
            for instance, pin in netlist.load_pins(current):
                master = netlist.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, pin, inversions))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("lockup", instance, pin, inversions))
                elif master == hard_macro and pin.startswith("scan_in["):
                    found.append(("macro", instance, pin, inversions))
                elif PLAIN_FLOP.match(master) and pin == "D" and plain is None:
                    plain = ("register", instance, pin, inversions)
                elif REPEATER.match(master) and pin == "A":
                    out = net_of(netlist, instance, "Y")
                    if out and out not in seen:
                        seen.add(out)
                        following.append((out, inversions + (1 if master.startswith("INV") else 0)))
                elif ENABLE_GATE.match(master) and pin in ("A", "B"):
                    # the scan_en gate ahead of a scan_out register passes the chain while scan_en is high
                    parity, inverting = ENABLE_GATES[ENABLE_GATE.match(master).group(1)]
                    other = net_of(netlist, instance, "B" if pin == "A" else "A")
                    out = net_of(netlist, instance, "Y")
                    if other and out and out not in seen and from_port(netlist, other, "scan_en") == parity:
                        seen.add(out)
                        following.append((out, inversions + inverting))
        if len(found) > 1:
            names = ", ".join(f"{item[1]}.{item[2]}" for item in found)
            return ("branch", names, None, 0)
        if found:
            return found[0]
        frontier = following
        if not frontier:
            break
    return plain if plain else ("open", None, None, 0)


def trace(netlist, input_port, output_port, macro_chains=None, hard_macro=None):
    result = {"flops": 0, "lockups": 0, "registers": 0, "inverted": 0, "macros": [], "error": ""}
    net = input_port
    visited = set()
    while True:
        kind, element, pin, inversions = next_element(netlist, net, output_port, hard_macro)
        result["inverted"] ^= inversions & 1
        if kind == "port":
            return result
        if kind in ("open", "branch"):
            where = f"behind net {net}"
            result["error"] = f"{'no chain element' if kind == 'open' else 'the chain forks to ' + element} {where}"
            return result
        if element in visited:
            result["error"] = f"loop at {element}"
            return result
        visited.add(element)
        master = netlist.instances[element][0]
        if kind == "flop":
            result["flops"] += 1
            result["inverted"] ^= 1
        elif kind == "register":
            result["registers"] += 1
            result["inverted"] ^= 1
        elif kind == "lockup":
            result["lockups"] += 1
        elif kind == "macro":
            bit = int(pin[pin.index("[") + 1:-1])
            inner = macro_chains[bit]
            if inner["error"]:
                result["error"] = f"{element}: {inner['error']}"
                return result
            result["flops"] += inner["flops"]
            result["lockups"] += inner["lockups"]
            result["inverted"] ^= inner["inverted"]
            result["macros"].append(f"{element}.scan_in[{bit}]")
            net = net_of(netlist, element, f"scan_out[{bit}]")
            if net is None:
                result["error"] = f"{element}.scan_out[{bit}] is unconnected"
                return result
            continue
        net = net_of(netlist, element, output_pin(master))
        if net is None:
            result["error"] = f"{element} drives no net"
            return result


def read_report(path):
    lengths = []
    summary = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "chain":
                continue
            if fields[0] == "chains":
                summary = int(fields[1].rstrip(","))
                continue
            if fields[0].isdigit():
                index, length = int(fields[0]), int(fields[1])
            elif fields[0].startswith("scan_in["):
                index, length = int(fields[0][8:-1]), int(fields[2])
            else:
                raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
            if index != len(lengths):
                raise SystemExit(f"{path}: chain {index} out of order")
            lengths.append(length)
    if summary is None or summary != len(lengths):
        raise SystemExit(f"{path}: the summary line is missing or counts another number of chains")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist against the chain reports")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-report")
    parser.add_argument("--slice-module", default="rid_slice")
    parser.add_argument("--slice-chains", type=int, default=6)
    parser.add_argument("--registers", type=int, default=0, help="port registers on each chain")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    direction, ports = netlist.widths.get("scan_out", ("output", 0))
    expected = read_report(arguments.report)
    own = len(expected)
    slice_chains = None
    slices = []
    if arguments.slice_netlist:
        slice_lengths = read_report(arguments.slice_report)
        inner = Netlist(arguments.slice_netlist, arguments.slice_module)
        slice_chains = [trace(inner, f"scan_in[{bit}]", f"scan_out[{bit}]") for bit in range(len(slice_lengths))]
        slices = sorted((name for name, (master, _) in netlist.instances.items() if master == arguments.slice_module),
                        key=lambda name: int(re.sub(r"\D", "", name) or 0))
        for bit, (chain, length) in enumerate(zip(slice_chains, slice_lengths)):
            if not chain["error"] and chain["flops"] != length:
                chain["error"] = f"{arguments.slice_module} chain {bit} has {chain['flops']} flops, its report {length}"
        for _ in slices:
            expected += slice_lengths

    failures = 0
    if ports != len(expected):
        print(f"FAIL chain count: {ports} scan outputs, {len(expected)} chains in the reports")
        failures += 1

    rows = []
    for chain in range(ports):
        result = trace(netlist, f"scan_in[{chain}]", f"scan_out[{chain}]", slice_chains, arguments.slice_module)
        length = expected[chain] if chain < len(expected) else 0
        problems = []
        if result["error"]:
            problems.append(result["error"])
        elif result["flops"] != length:
            problems.append(f"{result['flops']} flops in the netlist, {length} in the report")
        if not result["error"] and result["registers"] != arguments.registers:
            problems.append(f"{result['registers']} port registers, expected {arguments.registers}")
        if chain >= own and slices:
            slice_index, bit = divmod(chain - own, arguments.slice_chains)
            wanted = f"{slices[slice_index]}.scan_in[{bit}]" if slice_index < len(slices) else "?"
            if not result["error"] and result["macros"] != [wanted]:
                problems.append(f"passes {result['macros']}, expected {wanted}")
        elif result["macros"]:
            problems.append(f"passes {result['macros']}, expected none")
        # a chain the netlist breaks keeps the parity its flops and registers give, so the simulation still runs
        inverted = result["inverted"] if not result["error"] else (length + arguments.registers) & 1
        source = "netlist" if not result["error"] else "report"
        rows.append((chain, length, inverted, source))
        if problems:
            failures += 1
            print(f"FAIL chain {chain}: " + "; ".join(problems))

    with open(arguments.out, "w") as handle:
        handle.write(f"{len(expected)}\n")
        for chain, length, inverted, source in rows:
            handle.write(f"{chain} {length} {inverted} {source}\n")
    status = "PASS" if failures == 0 else "FAIL"
    print(f"{status} trace: {ports} chains in {arguments.netlist}, {len(expected)} in the reports, "
          f"{failures} disagreeing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
