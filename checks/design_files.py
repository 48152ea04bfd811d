import glob
import gzip
import os
import re
import sys


# RESULTS
class Report:
    """One line per item, then the summary line that make looks for."""

    def __init__(self):
        self.items = 0
        self.failures = 0

    def result(self, item, passed, measured, target):
        self.items += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {item}: {measured} vs {target}", flush=True)

    def cannot(self, item, reason, target):
        self.result(item, False, f"cannot measure ({reason})", target)

    def finish(self):
        if self.items == 0:
            self.cannot("inputs", "no item was measured", "at least one item")
        state = "FAIL" if self.failures else "PASS"
        print(f"{state}: {self.items} items, {self.failures} failed", flush=True)
        sys.exit(1 if self.failures else 0)


def sample(names, count=3):
    names = list(names)
    text = ", ".join(names[:count])
    if len(names) > count:
        text += ", ..."
    return text


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# CELL CLASSES
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP|ENDCAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


# LEF
class Lef:
    """Size, class and pin directions of every macro in the files read."""

    def __init__(self):
        self.macros = {}

    def read(self, path):
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                    self.macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) > 1:
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
                        pin = None
        return self

    def is_block(self, master):
        return master in self.macros and self.macros[master]["class"] == "BLOCK"


# DEF
def def_name(text):
    return text.replace("\\", "")


class Def:
    """Die, rows, components and net connections of a DEF written by the flow."""

    def __init__(self, path, read_nets=True):
        self.path = path
        self.design = ""
        self.dbu = 0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        declared = {}
        listed = {}
        section = ""
        ended = False
        statement = ""
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                if not text:
                    continue
                if section == "":
                    if text.startswith("END DESIGN"):
                        ended = True
                        break
                    match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) (\d+) ;", text)
                    if match:
                        section = match.group(1)
                        declared[section] = int(match.group(2))
                        listed[section] = 0
                        statement = ""
                        continue
                    match = re.match(r"^DESIGN (\S+) ;", text)
                    if match:
                        self.design = match.group(1)
                    match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", text)
                    if match:
                        self.dbu = int(match.group(1))
                    match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                    if match:
                        self.die = tuple(int(value) for value in match.groups())
                    match = re.match(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
                    if match:
                        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
                        self.rows.append((x, y, count_x, step_x))
                    continue
                if text.startswith("END " + section):
                    if statement:
                        raise ValueError(f"unfinished statement in {section}")
                    section = ""
                    continue
                if section == "SPECIALNETS" or (section == "NETS" and not read_nets):
                    if text.startswith("- "):
                        listed[section] += 1
                    continue
                statement = f"{statement} {text}" if statement else text
                if not statement.endswith(";"):
                    continue
                if statement.startswith("- "):
                    listed[section] += 1
                    self._statement(section, statement)
                statement = ""
        if not ended:
            raise ValueError("no END DESIGN, the file is cut short")
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in declared:
                raise ValueError(f"no {section} section")
            if declared[section] != listed[section]:
                raise ValueError(f"{section} declares {declared[section]} and lists {listed[section]}")
        if self.dbu <= 0 or self.die is None:
            raise ValueError("no units or die area")

    def _statement(self, section, text):
        words = text.split()
        if section == "COMPONENTS":
            name, master = def_name(words[1]), words[2]
            location = None
            orient = "N"
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                location = (int(match.group(2)), int(match.group(3)))
                orient = match.group(4)
            self.components[name] = (master, location, orient)
        elif section == "PINS":
            name = def_name(words[1])
            match = re.search(r"\+ NET (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            self.pins[name] = (def_name(match.group(1)) if match else name,
                               direction.group(1) if direction else "")
        elif section == "NETS":
            name = def_name(words[1])
            connections = []
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]):
                connections.append((def_name(inst), def_name(pin)))
            self.nets[name] = connections

    def microns(self, value):
        return value / self.dbu


def latest_def(folder):
    """The last stage's DEF: final.def, else the highest numbered stage."""
    final = os.path.join(folder, "final.def")
    if os.path.exists(final):
        return final
    staged = []
    for path in glob.glob(os.path.join(folder, "[0-9]*.def")):
        match = re.match(r"^(\d+)(?:_(\d+))?_", os.path.basename(path))
        if match:
            staged.append(((int(match.group(1)), int(match.group(2) or 0)), path))
    return max(staged)[1] if staged else ""


# VERILOG NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read the netlist at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)


class Netlist:
    """A flat structural netlist as the layout tools write it: ports, cell
    instances with named connections and assigns."""

    def __init__(self, path):
        with open_text(path) as handle:
            text = handle.read()
        self.path = path
        self.module = ""
        self.ports = {}          # name: (direction, msb, lsb)
        self.port_order = []
        self.ranges = {}
        self.instances = []      # (master, name, {pin: [bits msb first]})
        self.assigns = []        # (left bit, right bit)
        self._parse(list(tokens(text)))

    def _parse(self, items):
        position = 0
        count = len(items)

        def peek(offset=0):
            return items[position + offset] if position + offset < count else ("end", "")

        def take(value=None):
            nonlocal position
            if position >= count:
                raise ValueError("the netlist ends early")
            item = items[position]
            if value is not None and item[1] != value:
                raise ValueError(f"expected {value!r}, found {item[1]!r} near token {position}")
            position += 1
            return item

        def bit():
            kind, value = take()
            if kind == "number":
                return value
            if kind == "escaped":
                return value
            if kind != "name":
                raise ValueError(f"expected a net, found {value!r} near token {position}")
            if peek()[1] == "[":
                take("[")
                index = take()[1]
                if peek()[1] == ":":
                    raise ValueError(f"part select of {value} is not read")
                take("]")
                return f"{value}[{index}]"
            if value in self.ranges:
                msb, lsb = self.ranges[value]
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            return value

        def expression():
            if peek()[1] == "{":
                take("{")
                bits = []
                while True:
                    found = bit()
                    bits.extend(found if isinstance(found, list) else [found])
                    if take()[1] == "}":
                        return bits
            found = bit()
            return found if isinstance(found, list) else [found]

        while position < count:
            kind, value = take()
            if value == "module":
                self.module = take()[1]
                take("(")
                while take()[1] != ")":
                    pass
                take(";")
            elif value in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek()[1] == "[":
                    take("[")
                    msb = int(take()[1])
                    take(":")
                    lsb = int(take()[1])
                    take("]")
                while True:
                    name = take()[1]
                    if msb is not None:
                        self.ranges[name] = (msb, lsb)
                    if value != "wire":
                        self.ports[name] = (value, msb, lsb)
                        self.port_order.append(name)
                    if take()[1] == ";":
                        break
            elif value == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            elif value == "endmodule":
                break
            elif kind in ("name", "escaped"):
                master = value
                name = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = [] if peek()[1] == ")" else expression()
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                self.instances.append((master, name, pins))
            else:
                raise ValueError(f"cannot read {value!r} near token {position}")
        if not self.module:
            raise ValueError("no module")

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def unescape(name):
    """A netlist name as the DEF and the flow's logs spell it."""
    return name[1:] if name.startswith("\\") else name


# CONNECTIVITY
class Design:
    """Connectivity of a netlist or DEF: each net's drivers and loads, with
    a netlist's assigns merged."""

    def __init__(self):
        self.parent = {}
        self.loads = {}
        self.drivers = {}
        self.masters = {}
        self.pins = {}
        self.port_nets = {}
        self.unknown = set()

    @classmethod
    def from_netlist(cls, netlist, lef, model_pins):
        design = cls()
        for left, right in netlist.assigns:
            design.join(left, right)
        for master, name, pins in netlist.instances:
            design.masters[name] = master
            design.pins[name] = {}
            directions = model_pins.get(master)
            if directions is None and master in lef.macros:
                directions = lef.macros[master]["pins"]
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if directions is None:
                        design.unknown.add(master)
                        direction = "INPUT"
                    else:
                        direction = directions.get(pin_bit, directions.get(pin, "INPUT"))
                    design.connect(name, pin_bit, design.find(bit), direction)
        for port, (direction, msb, lsb) in netlist.ports.items():
            for bit in netlist.port_bits(port):
                design.connect_port(bit, design.find(bit), direction.upper())
        return design

    @classmethod
    def from_def(cls, layout, lef):
        design = cls()
        for name, (master, location, orient) in layout.components.items():
            design.masters[name] = master
            design.pins[name] = {}
        ports = {}
        for name, (net, direction) in layout.pins.items():
            ports[name] = direction
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    design.connect_port(pin, net, ports.get(pin, "INPUT"))
                    continue
                master = design.masters.get(inst)
                if master is None:
                    raise ValueError(f"net {net} names no component {inst}")
                directions = lef.macros.get(master, {}).get("pins")
                if directions is None:
                    design.unknown.add(master)
                    directions = {}
                design.connect(inst, pin, net, directions.get(pin, "INPUT"))
        return design

    def connect(self, name, pin, net, direction):
        self.pins[name][pin] = net
        table = self.drivers if direction == "OUTPUT" else self.loads
        table.setdefault(net, []).append((name, pin))

    def connect_port(self, bit, net, direction):
        self.port_nets[bit] = net
        table = self.loads if direction == "OUTPUT" else self.drivers
        table.setdefault(net, []).append(("PORT", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def output_net(self, name):
        for pin, net in self.pins[name].items():
            if pin in ("Y", "QN", "Q", "GCLK"):
                return net
        return None

    def scan_loads(self, net, blocks):
        """Scan inputs that a net reaches through buffers and inverters, with
        the inversions on the way."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "PORT":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inversions))
                    continue
                master = self.masters[name]
                if master in blocks:
                    if pin.startswith("scan_in"):
                        found.append(("partition", (name, pin), inversions))
                elif SCAN_FLOP.match(master):
                    if pin == "SI":
                        found.append(("flop", name, inversions))
                elif REPEATER.match(master):
                    queue.append((self.output_net(name), inversions + (1 if INVERTER.match(master) else 0)))
        return found

    def source(self, net):
        """The port or cell behind a net through buffers, and the inversions."""
        inversions = 0
        for depth in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"{len(drivers)} drivers", inversions
            name, pin = drivers[0]
            if name == "PORT":
                return pin, inversions
            master = self.masters[name]
            if not REPEATER.match(master):
                return master, inversions
            inversions += 1 if INVERTER.match(master) else 0
            net = self.pins[name].get("A")
        return "a deep buffer tree", inversions

    def clock_port(self, net):
        for depth in range(64):
            for name, pin in self.drivers.get(net, []):
                if name == "PORT":
                    return pin
                master = self.masters[name]
                if CLOCK_GATE.match(master):
                    net = self.pins[name].get("CLK")
                elif REPEATER.match(master):
                    net = self.pins[name].get("A")
                else:
                    return ""
                break
            else:
                return ""
        return ""


def trace_chains(design, blocks):
    """Each chain from scan_in[i]: its flops in order, the inversions before
    each flop's SI and before scan_out, and any partition segments."""
    chains = []
    on_chain = {}
    scan_ins = sorted((bit for bit in design.port_nets if re.match(r"^scan_in\[\d+\]$", bit)),
                      key=lambda bit: int(re.search(r"\d+", bit).group()))
    limit = len(design.masters) + 2
    for port in scan_ins:
        index = int(re.search(r"\d+", port).group())
        chain = {"index": index, "flops": [], "inversions": [], "segments": [], "problem": "",
                 "end": "", "end_inversions": 0}
        net = design.port_nets[port]
        last = port
        for step in range(limit):
            loads = design.scan_loads(net, blocks)
            if len(loads) != 1:
                chain["problem"] = f"{len(loads)} scan loads after {unescape(last)}"
                break
            kind, target, inversions = loads[0]
            if kind == "port":
                chain["end"] = target
                chain["end_inversions"] = inversions
                break
            if kind == "partition":
                name, pin = target
                chain["segments"].append((name, pin, inversions, len(chain["flops"])))
                out_pin = "scan_out" + pin[len("scan_in"):]
                net = design.pins[name].get(out_pin)
                last = f"{name}/{out_pin}"
                continue
            if target in on_chain:
                chain["problem"] = f"reaches {unescape(target)} again"
                break
            on_chain[target] = index
            chain["flops"].append(target)
            chain["inversions"].append(inversions)
            net = design.pins[target].get("QN")
            last = target
        else:
            chain["problem"] = f"no end within {limit} steps"
        if not chain["problem"] and chain["end"] != f"scan_out[{index}]":
            chain["problem"] = f"ends at {chain['end']}"
        clocks = set()
        for flop in chain["flops"]:
            clocks.add(design.clock_port(design.pins[flop].get("CLK")) or "no clock port")
        chain["clocks"] = sorted(clocks)
        chains.append(chain)
    return chains, on_chain
