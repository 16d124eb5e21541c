import re
from pathlib import Path

REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


# nets of a connection, most significant first
def bits(module, expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"{module.name}: cannot read {expression[:60]}")
        result = []
        for part in split_top(expression[1:-1]):
            result.extend(bits(module, part))
        return result
    if re.match(r"^\d+'[bh]", expression):
        return [None] * int(expression.split("'")[0])
    if expression.startswith("\\"):
        return [module.net(expression.rstrip())]
    if expression in module.widths:
        msb, lsb = module.widths[expression]
        step = -1 if msb >= lsb else 1
        return [module.net(f"{expression}[{i}]") for i in range(msb, lsb + step, step)]
    return [module.net(expression)]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(found.group(1))
        statements = [s.strip() for s in found.group(3).split(";")]
        for statement in statements:
            declaration = re.match(r"^(input|output|inout|wire)\b\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, width, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip()
                    if not name:
                        continue
                    if width:
                        msb, lsb = map(int, RANGE.match(width).groups())
                        module.widths[name] = (msb, lsb)
                    if kind != "wire":
                        module.ports[name] = kind
                continue
        for statement in statements:
            if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                left_bits = bits(module, left)
                right_bits = bits(module, right)
                for target, source in zip(left_bits, right_bits):
                    if source is not None and target != source:
                        module.alias[source] = target
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise NetlistError(f"{module.name}: cannot read statement {statement[:80]}")
            master, name, body = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
                pins[pin] = expression
            module.instances.append((master, name.rstrip(), pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


# A chain runs from a scan input port through repeaters to the scan input of
# the next flop, and into hardened blocks whose netlists are given.
class Tracer:

    def __init__(self, modules, scan_in="scan_in", scan_out="scan_out"):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.loads = {}
        self.cache = {}

    def load_table(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        table = {}
        for master, name, pins in module.instances:
            if master in self.modules:
                sub = self.modules[master]
                for pin, expression in pins.items():
                    if sub.ports.get(pin) != "input":
                        continue
                    nets = bits(module, expression)
                    msb, lsb = sub.widths.get(pin, (0, 0))
                    if pin in sub.widths:
                        step = -1 if msb >= lsb else 1
                        names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
                    else:
                        names = [pin]
                    if len(names) != len(nets):
                        raise NetlistError(f"{name}.{pin}: {len(nets)} nets for {len(names)} bits")
                    for pin_bit, net in zip(names, nets):
                        if net is not None:
                            table.setdefault(net, []).append(("block", master, name, pin_bit, pins))
                continue
            if REPEATER.match(master) and "A" in pins and "Y" in pins:
                net = bits(module, pins["A"])[0]
                output = bits(module, pins["Y"])[0]
                table.setdefault(net, []).append(("repeater", master, name, output, bool(INVERTING.match(master))))
            elif SCAN_FLOP.match(master) and "SI" in pins:
                net = bits(module, pins["SI"])[0]
                output, inverting = (pins["QN"], True) if "QN" in pins else (pins.get("Q", ""), False)
                table.setdefault(net, []).append(("flop", master, name, bits(module, output)[0] if output else None, inverting))
            elif PLAIN_FLOP.match(master) and "D" in pins:
                net = bits(module, pins["D"])[0]
                output, inverting = (pins["QN"], True) if "QN" in pins else (pins.get("Q", ""), False)
                table.setdefault(net, []).append(("flop", master, name, bits(module, output)[0] if output else None, inverting))
        self.loads[module.name] = table
        return table

    # stages loading a net, seen through repeaters, with the inversion on the way
    def next_stage(self, module, net):
        table = self.load_table(module)
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.match(rf"^{self.scan_out}\[(\d+)\]$", current)
            if match and module.ports.get(self.scan_out) == "output":
                found.append(("port", int(match.group(1)), inverted))
            for load in table.get(current, []):
                kind = load[0]
                if kind == "repeater":
                    if load[3] is not None:
                        queue.append((load[3], inverted ^ load[4]))
                elif kind == "flop":
                    found.append(("flop", load, inverted))
                elif kind == "block":
                    _, master, name, pin_bit, pins = load
                    match = re.match(rf"^{self.scan_in}\[(\d+)\]$", pin_bit)
                    if match:
                        found.append(("block", (master, name, int(match.group(1)), pins), inverted))
        return found

    # length, inversion parity and end port of the chain from scan_in[chain]
    def trace(self, module_name, chain):
        key = (module_name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        if module.ports.get(self.scan_in) != "input":
            raise NetlistError(f"{module_name} has no input {self.scan_in}")
        net = module.net(f"{self.scan_in}[{chain}]")
        length = 0
        parity = False
        blocks = []
        flops = set()
        while True:
            stages = self.next_stage(module, net)
            if len(stages) != 1:
                raise NetlistError(f"{module_name} chain {chain}: {len(stages)} scan loads after {length} flops at {net}")
            kind, what, inverted = stages[0]
            parity ^= inverted
            if kind == "port":
                result = {"length": length, "parity": parity, "end": what, "blocks": blocks}
                self.cache[key] = result
                return result
            if kind == "flop":
                _, master, name, output, inverting = what
                if name in flops:
                    raise NetlistError(f"{module_name} chain {chain} loops at {name}")
                flops.add(name)
                length += 1
                parity ^= inverting
                if output is None:
                    raise NetlistError(f"{module_name} chain {chain} stops at {name}, whose output is open")
                net = output
            else:
                master, name, sub_chain, pins = what
                inner = self.trace(master, sub_chain)
                length += inner["length"]
                parity ^= inner["parity"]
                blocks.append((name, sub_chain, inner["end"], inner["length"]))
                sub = self.modules[master]
                msb, lsb = sub.widths.get(self.scan_out, (0, 0))
                step = -1 if msb >= lsb else 1
                names = [f"{self.scan_out}[{i}]" for i in range(msb, lsb + step, step)]
                nets = bits(module, pins.get(self.scan_out, ""))
                if len(nets) != len(names):
                    raise NetlistError(f"{name}.{self.scan_out} is not connected bit for bit")
                net = dict(zip(names, nets))[f"{self.scan_out}[{inner['end']}]"]
                if net is None:
                    raise NetlistError(f"{name}.{self.scan_out}[{inner['end']}] is tied off")
