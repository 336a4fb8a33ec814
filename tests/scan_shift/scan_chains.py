"""Trace the scan chains of a scan-inserted netlist and derive what the shift simulation expects."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]\(\)\{\}\.,:;=]")
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*?)\s*(?=[;)]|\binput\b|\boutput\b|\binout\b)",
    re.S,
)
FLOP = re.compile(r"^SDFH")
# An assign statement is traced as a buffer.
BUFFER = re.compile(r"^(BUF|HB)|^assign$")
INVERTER = re.compile(r"^INV")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


class ChainError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# Cell and macro models: pin directions and widths
def read_pin_directions(paths):
    directions = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), ({}, {}))
            for declaration in PORT_DECLARATION.finditer(match.group(2)):
                for name in re.findall(r"[A-Za-z_]\w*", declaration.group(4)):
                    if name in ("wire", "logic", "reg"):
                        continue
                    pins[0][name] = declaration.group(1)
                    if declaration.group(2) is not None:
                        pins[1][name] = (int(declaration.group(2)), int(declaration.group(3)))
    return directions


# Structural netlist as written by OpenROAD
def read_netlist(path):
    text = strip_comments(Path(path).read_text())
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            continue
        if module is None:
            continue
        if tokens[0] in ("input", "output", "inout", "wire"):
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    module.widths[name] = width
                if tokens[0] != "wire":
                    module.ports[name] = tokens[0]
            continue
        if tokens[0] == "assign":
            target, position = parse_expression(tokens, 1, module)
            value = []
            if tokens[position:position + 1] == ["="]:
                value, position = parse_expression(tokens, position + 1, module)
            if position != len(tokens) or not target or len(target) != len(value):
                raise ChainError(f"{path}: cannot read {' '.join(tokens)}")
            module.assigns.extend(zip(target, value))
            continue
        master, name = tokens[0], tokens[1]
        module.instances[name] = (master, parse_connections(tokens[2:], module))
    return modules


def parse_connections(tokens, module):
    connections = {}
    position = 1
    while position < len(tokens) and tokens[position] == ".":
        pin = tokens[position + 1]
        position += 3
        bits, position = parse_expression(tokens, position, module)
        connections[pin] = bits
        position += 1
        if tokens[position] == ",":
            position += 1
    return connections


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == ")":
        return [], position
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
        return [f"1'b{bit}" for bit in digits.zfill(int(size))[-int(size):]], position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    if token in module.widths and not token.startswith("\\"):
        msb, lsb = module.widths[token]
        step = -1 if msb >= lsb else 1
        return [f"{token}[{index}]" for index in range(msb, lsb + step, step)], position + 1
    return [token], position + 1


def pin_bits(pin, bits, master_ports):
    """Name each bit of a pin connection as PIN[i], or PIN for a scalar pin."""
    if pin in master_ports:
        msb, lsb = master_ports[pin]
        step = -1 if msb >= lsb else 1
        return {f"{pin}[{index}]": bit for index, bit in zip(range(msb, lsb + step, step), bits)}
    return {pin: bits[0]} if bits else {}


class Level:
    """One netlist level: the driver of every net, each instance's pins and its traced chains."""

    def __init__(self, module, directions, children):
        self.module = module
        self.children = children
        self.driver = {}
        self.pins = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.driver[bit] = ("port", bit)
        for name, (master, connections) in module.instances.items():
            if master in children:
                child = children[master]
                master_widths = child.module.widths
                master_directions = child.module.ports
            elif master in directions:
                master_directions, master_widths = directions[master]
            else:
                raise ChainError(f"no model for cell {master} ({name})")
            pins = {}
            for pin, bits in connections.items():
                for pin_bit, net in pin_bits(pin, bits, master_widths).items():
                    pins[pin_bit] = net
                    if master_directions.get(pin) == "output":
                        if net in self.driver:
                            raise ChainError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
            self.pins[name] = (master, pins)
        for target, value in module.assigns:
            if target in self.driver:
                raise ChainError(f"net {target} has two drivers")
            name = f"assign {target}"
            self.driver[target] = (name, "Y")
            self.pins[name] = ("assign", {"Y": target, "A": value})

    def port_bits(self, port):
        if port in self.module.widths:
            msb, lsb = self.module.widths[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        return [port]

    def count_flops(self):
        count = 0
        for master, _ in self.pins.values():
            if master in self.children:
                count += self.children[master].count_flops()
            elif FLOP.match(master):
                count += 1
        return count

    def source_port(self, net, passes):
        """The input port behind a net, through the cells and pins named in passes."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "port":
                return pin
            master, pins = self.pins[name]
            following = None
            for pattern, mapping in passes.items():
                if re.match(pattern, master):
                    following = mapping.get(pin)
            if following is None:
                return None
            net = pins[following]
        return None

    def trace(self, chain):
        """Walk back from scan_out[chain] to its scan input, counting flops and inversions."""
        clock_pins = {r"^ICG": {"GCLK": "CLK"}, BUFFER.pattern: {"Y": "A"}}
        enable_pins = {BUFFER.pattern: {"Y": "A"}}
        flops = []
        hops = []
        clocks = set()
        inversions = 0
        length = 0
        net = f"scan_out[{chain}]"
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"chain {chain} loops at net {net}")
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                raise ChainError(f"chain {chain} is cut: net {net} has no driver")
            name, pin = driver
            if name == "port":
                start = pin
                break
            master, pins = self.pins[name]
            if master in self.children:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise ChainError(f"chain {chain} leaves {name} through {pin}")
                child = self.children[master].chains[int(match.group(1))]
                length += child["length"]
                inversions += child["inversions"]
                for clock in child["clocks"]:
                    clocks.add(self.source_port(pins[clock], clock_pins) or f"{name}.{clock}")
                if self.source_port(pins["scan_en"], enable_pins) != "scan_en":
                    raise ChainError(f"chain {chain}: {name} has scan_en off the scan_en port")
                hops.append(name)
                net = pins[f"scan_in[{match.group(1)}]"]
            elif FLOP.match(master):
                if pin != "QN":
                    raise ChainError(f"chain {chain} leaves flop {name} through {pin}")
                if self.source_port(pins["SE"], enable_pins) != "scan_en":
                    raise ChainError(f"chain {chain}: flop {name} has SE off scan_en")
                clocks.add(self.source_port(pins["CLK"], clock_pins) or f"{name}.CLK")
                length += 1
                inversions += 1
                flops.append(name)
                net = pins["SI"]
            elif BUFFER.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                inversions += 1
                net = pins["A"]
            else:
                raise ChainError(f"chain {chain} runs through {master} {name}")
        if start != f"scan_in[{chain}]":
            raise ChainError(f"chain {chain} starts at {start}")
        flops.reverse()
        hops.reverse()
        return {
            "length": length,
            "inversions": inversions,
            "clocks": sorted(clocks),
            "flops": flops,
            "hops": hops,
        }

    def trace_all(self):
        self.chains = {}
        self.errors = {}
        for index in range(len(self.port_bits("scan_out"))):
            try:
                self.chains[index] = self.trace(index)
            except ChainError as error:
                self.errors[index] = str(error)


def read_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def read_report_ends(path):
    """First and last flop of each chain in the flow's report, without the Tcl escapes."""
    ends = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("chain "):
            continue
        match = re.fullmatch(r"chain (\d+): \d+ flops, (\S+) to (\S+)", line)
        if not match:
            raise ChainError(f"{path}: cannot read {line}")
        ends[int(match.group(1))] = tuple(re.sub(r"\\(.)", r"\1", name) for name in match.group(2, 3))
    return ends


def load_level(netlist, directions, children=None):
    children = children or {}
    modules = read_netlist(netlist)
    top = [module for name, module in modules.items() if name not in children]
    if len(top) != 1:
        raise ChainError(f"{netlist}: expected one module, found {', '.join(modules)}")
    level = Level(top[0], directions, children)
    level.trace_all()
    return level


# Deliberate fault: swap the SI pins of two neighbouring flops in the middle of a chain
def break_chain(netlist, level, chain, output):
    flops = level.chains[chain]["flops"]
    middle = len(flops) // 2
    names = flops[middle - 1: middle + 1]
    text = Path(netlist).read_text()
    spans = []
    for name in names:
        start = re.search(r"\s" + re.escape(name) + r"\s+\(", text).start()
        end = text.index(";", start)
        spans.append((start, end, re.search(r"\.SI\(([^()]*)\)", text[start:end])))
    (first_start, _, first_si), (second_start, _, second_si) = spans
    swapped = {
        first_start + first_si.start(1): (first_si.end(1) - first_si.start(1), second_si.group(1)),
        second_start + second_si.start(1): (second_si.end(1) - second_si.start(1), first_si.group(1)),
    }
    for position in sorted(swapped, reverse=True):
        size, replacement = swapped[position]
        text = text[:position] + replacement + text[position + size:]
    Path(output).write_text(text)
    return names


def check_level(level, report_path, child_reports):
    """Compare each traced chain with the flow's reports and give the bench its length and polarity."""
    report = read_report(report_path)
    ends = read_report_ends(report_path)
    missing = sorted(set(report) - set(range(len(level.port_bits("scan_out")))))
    if missing:
        raise ChainError(f"the flow's report has chains {missing}, which {level.module.name} lacks")
    instances = {}
    for master, _ in level.pins.values():
        instances[master] = instances.get(master, 0) + 1
    results = []
    for chain in range(len(level.port_bits("scan_out"))):
        expected = report.get(chain, 0)
        for module_name, child_report in child_reports.items():
            expected += instances.get(module_name, 0) * child_report.get(chain, 0)
        result = {"chain": chain, "expected": expected, "length": None, "invert": 0, "clocks": [], "hops": [], "faults": []}
        results.append(result)
        if chain in level.errors:
            result["faults"].append(level.errors[chain])
            continue
        traced = level.chains[chain]
        result.update(length=traced["length"], invert=traced["inversions"] % 2, clocks=traced["clocks"], hops=traced["hops"])
        if chain in ends:
            flops = tuple(name.removeprefix("\\") for name in traced["flops"][:1] + traced["flops"][-1:])
            if flops != ends[chain]:
                result["faults"].append(f"first and last flop {' and '.join(flops) or 'missing'}, "
                                        f"the flow's report gives {' and '.join(ends[chain])}")
        if traced["length"] != expected:
            result["faults"].append(f"{traced['length']} flops, the flow's report gives {expected}")
        if expected == 0:
            result["faults"].append("no flops")
        if len(traced["clocks"]) != 1 or traced["clocks"][0] not in ("core_clk", "apb_clk"):
            result["faults"].append(f"clocked by {', '.join(traced['clocks'])}")
        order = sorted(traced["hops"], key=lambda name: int(re.sub(r"\D", "", name) or 0))
        if traced["hops"] != order:
            result["faults"].append("partitions out of order")
    return results, level.count_flops()
