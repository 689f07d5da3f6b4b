"""Gate-level netlists, cell functions and layouts for the ECO scripts"""

import gzip
import random
import re
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1


def plain(name):
    return name.replace("\\", "")


# Cell library
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False
        self.buses = {}

    def direction(self, pin):
        base = pin.split("[")[0]
        if pin in self.outputs or self.buses.get(base) == "output":
            return "output"
        return "input"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        bus = None
        with opener(path, "rt") as stream:
            for line in stream:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = bus = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "bus":
                        bus, pin = match.group(2), None
                    elif "[" not in match.group(2):
                        bus, pin = None, match.group(2)
                    continue
                if line.startswith("direction"):
                    way = line.split(":")[1].strip(" ;")
                    if pin is None and bus is not None:
                        cell.buses.setdefault(bus, way)
                    elif pin is not None and way == "input":
                        cell.inputs.add(pin)
                    elif pin is not None and way == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                if line.startswith("function") and pin is not None:
                    cell.outputs[pin] = line.split(":", 1)[1].strip(' ";')
                    continue
                if re.match(r"(ff|latch)\s*\(", line):
                    cell.sequential = True
                if line.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
    for cell in cells.values():
        cell.evaluate = {pin: compile_function(text) for pin, text in cell.outputs.items()
                         if text and not cell.sequential and not cell.clock_gate}
    return cells


def compile_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() in ("0", "1"):
        constant = MASK if text.strip() == "1" else 0
        function = lambda values: constant
        function.pins = []
        return function
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    body = re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match.group(0)!r}]", text)
    function = eval(f"lambda v: ({body}) & {MASK}")
    function.pins = names
    return function


# Verilog netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-F]+|\d+|\S")


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = [plain(token) if token.startswith("\\") else token for token in TOKEN.findall(text)]
        position = 0
        widths = {}

        def statement():
            nonlocal position
            end = tokens.index(";", position)
            words = tokens[position:end]
            position = end + 1
            return words

        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                statement()
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "wire", "inout"):
                words = statement()
                rest = words[1:]
                high = low = None
                if rest and rest[0] == "[":
                    high, low = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for name in [token for token in rest if token != ","]:
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
                    widths[name] = bits
                    if word == "input":
                        self.inputs += bits
                    elif word == "output":
                        self.outputs += bits
            elif word == "assign":
                words = statement()
                left, right = self._nets(words[1:words.index("=")], widths), self._nets(words[words.index("=") + 1:], widths)
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                words = statement()
                master, name = words[0], words[1]
                pins = {}
                index = 3
                while index < len(words) - 1:
                    if words[index] == ".":
                        pin = words[index + 1]
                        depth, start = 0, index + 2
                        for stop in range(start, len(words)):
                            depth += words[stop] == "("
                            depth -= words[stop] == ")"
                            if depth == 0:
                                break
                        nets = self._nets(words[start + 1:stop], widths)
                        if len(nets) == 1:
                            pins[pin] = nets[0]
                        else:
                            for bit, net in enumerate(reversed(nets)):
                                pins[f"{pin}[{bit}]"] = net
                        index = stop + 1
                    else:
                        index += 1
                self.instances[name] = Instance(name, master, pins)

    @staticmethod
    def _nets(words, widths):
        nets = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'", word):
                base, digits = word.split("'")[1][0], word.split("'")[1][1:]
                value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                count = int(word.split("'")[0])
                nets += [f"1'b{(value >> bit) & 1}" for bit in range(count - 1, -1, -1)]
                index += 1
                continue
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == "]":
                    nets.append(f"{word}[{words[index + 2]}]")
                    index += 4
                else:
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    nets += [f"{word}[{bit}]" for bit in range(high, low + step, step)]
                    index += 6
                continue
            nets += widths.get(word, [word])
            index += 1
        return nets

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def connect(self, cells):
        """Drivers and loads of every net, by the cells' pin directions."""
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.loads[self.net(port)].append(("port", port))
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                net = self.net(net)
                instance.pins[pin] = net
                if cell is not None and cell.direction(pin) == "output":
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))

    def kind(self, instance):
        cell = self.cells.get(instance.master)
        if cell is None or cell.buses or instance.name in getattr(self, "own", ()):
            return "macro"
        if cell.clock_gate:
            return "clock_gate"
        if cell.sequential:
            return "flop"
        if not cell.outputs:
            return "physical"
        return "gate"


# Random simulation
# A quarter of the lanes draw each input mostly high and a quarter mostly
# low, so that wide ANDs and ORs are seen both ways.
QUARTER = WIDTH // 4
HIGH = ((1 << QUARTER) - 1) << QUARTER
LOW = ((1 << QUARTER) - 1) << (2 * QUARTER)


def named_value(*key):
    draw = random.Random("/".join(key)).getrandbits
    first, second, third = draw(WIDTH), draw(WIDTH), draw(WIDTH)
    return (first & ~(HIGH | LOW)) | ((first | second | third) & HIGH) | ((first & second & third) & LOW)


def simulate(netlist, fixed=None, sources=None):
    """A value of WIDTH bits on every net. Registers, macros, clock gates and
    ports are free inputs named so that both netlists draw the same values,
    the nets of fixed hold the values given, and sources gives the values of
    free inputs by their names, such as ("state", register)."""
    sources = sources or {}
    values = {"1'b0": 0, "1'b1": MASK}
    for port in netlist.inputs:
        value = sources.get(("port", port))
        values[port] = named_value("port", port) if value is None else value
    values.update(fixed or {})

    def source(net):
        driver = netlist.driver.get(net)
        if driver is None:
            return named_value("open", net)
        name, pin = driver
        instance = netlist.instances[name]
        kind = netlist.kind(instance)
        if kind == "flop":
            state = sources.get(("state", name))
            if state is None:
                state = named_value("state", name)
            return state if pin == "Q" else ~state & MASK
        if kind in ("macro", "clock_gate"):
            value = sources.get((kind, name, pin))
            return named_value(kind, name, pin) if value is None else value
        return None

    for net in list(netlist.driver) + list(netlist.loads):
        if net in values:
            continue
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            value = source(top)
            if value is not None:
                values[top] = value
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            instance = netlist.instances[name]
            function = netlist.cells[instance.master].evaluate[pin]
            needed = [instance.pins.get(input_pin, "1'b0") for input_pin in getattr(function, "pins", [])]
            missing = [other for other in needed if other not in values]
            if missing:
                stack += missing
                if len(stack) > 200000:
                    raise RuntimeError(f"combinational loop near {top}")
                continue
            values[top] = function({input_pin: values[instance.pins.get(input_pin, "1'b0")]
                                    for input_pin in function.pins})
            stack.pop()
    return values


def endpoints(netlist, values):
    """What each register, clock gate, macro and output port takes."""
    ends = {}
    for instance in netlist.instances.values():
        kind = netlist.kind(instance)
        cell = netlist.cells.get(instance.master)
        if kind in ("flop", "clock_gate", "macro"):
            for pin, net in instance.pins.items():
                if pin in ("CLK", "clk", "SE", "SI") or (cell and cell.direction(pin) == "output"):
                    continue
                ends[(instance.name, pin)] = values.get(net)
    for port in netlist.outputs:
        ends[("port", port)] = values.get(netlist.net(port))
    return ends


# Layout
def read_def(path):
    """Places of the components, and the DEF's own spelling of every name."""
    places = {}
    spelled = {}
    units = 1000
    section = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = "nets"
            elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
            elif section == "components" and line.startswith("- "):
                fields = line.split()
                name, master = fields[1], fields[2]
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    places[plain(name)] = (master, int(match.group(2)) / units, int(match.group(3)) / units,
                                           match.group(1), match.group(4))
                spelled[plain(name)] = name
            elif section == "nets" and line.startswith("- "):
                name = line.split()[1]
                spelled[plain(name)] = name
    return places, spelled


# Formal check of two cones with an SMT solver
SMT_TOKEN = re.compile(r"[A-Za-z_]\w*|[!*+^&|()']|\S")


def smt_function(text):
    """The SMT form of a Liberty function, with {PIN} in place of each pin."""
    tokens = [token for token in SMT_TOKEN.findall(text) if token.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            take()
        elif token == "!":
            return f"(not {primary()})"
        elif token in ("0", "1"):
            value = "true" if token == "1" else "false"
        else:
            value = "{" + token + "}"
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"(and {value} {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"(xor {value} {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"(or {value} {exclusive()})"
        return value

    return either()


class Prover:
    """Proves nets of two netlists equal, where registers, ports, macros and
    clock gates with the same names are the same free inputs."""

    def __init__(self, solver="z3"):
        self.solver = solver
        self.calls = 0

    @staticmethod
    def _cone(netlist, net, prefix, lines, seen):
        stack = [(net, False)]
        order = []
        while stack:
            here, done = stack.pop()
            if done:
                order.append(here)
                continue
            if here in seen:
                continue
            seen.add(here)
            stack.append((here, True))
            driver = netlist.driver.get(here)
            if driver is None or driver[0] == "port":
                continue
            instance = netlist.instances[driver[0]]
            if netlist.kind(instance) != "gate":
                continue
            stack += [(other, False) for pin, other in instance.pins.items() if pin != driver[1]]
        free = set()

        def term(here):
            if here in ("1'b0", "1'b1"):
                return "true" if here == "1'b1" else "false"
            driver = netlist.driver.get(here)
            if driver is None:
                name = f"|open {prefix} {here}|"
                free.add(name)
                return name
            name, pin = driver
            if name == "port":
                free.add(f"|port {pin}|")
                return f"|port {pin}|"
            instance = netlist.instances[name]
            kind = netlist.kind(instance)
            if kind == "flop":
                free.add(f"|state {name}|")
                return f"|state {name}|" if pin == "Q" else f"(not |state {name}|)"
            if kind != "gate":
                free.add(f"|{kind} {name} {pin}|")
                return f"|{kind} {name} {pin}|"
            return f"|{prefix} {here}|"

        # Define each gate after its inputs
        for here in order:
            driver = netlist.driver.get(here)
            if driver is None or driver[0] == "port":
                term(here)
                continue
            instance = netlist.instances[driver[0]]
            if netlist.kind(instance) != "gate":
                term(here)
                continue
            text = netlist.cells[instance.master].outputs[driver[1]]
            body = smt_function(text)
            for pin in set(re.findall(r"\{(\w+)\}", body)):
                body = body.replace("{" + pin + "}", term(instance.pins.get(pin, "1'b0")))
            lines.append(f"(define-fun |{prefix} {here}| () Bool {body})")
        return term(net), free

    def equal(self, first, first_net, second, second_net, inverted=False):
        import subprocess
        lines = []
        left, free_left = self._cone(first, first_net, "a", lines, set())
        right, free_right = self._cone(second, second_net, "b", lines, set())
        declarations = [f"(declare-const {name} Bool)" for name in sorted(free_left | free_right)]
        if inverted:
            right = f"(not {right})"
        text = "\n".join(declarations + lines + [f"(assert (distinct {left} {right}))", "(check-sat)"]) + "\n"
        self.calls += 1
        result = subprocess.run([self.solver, "-in", "-smt2"], input=text, capture_output=True, text=True, timeout=120)
        answer = result.stdout.strip()
        if answer not in ("sat", "unsat"):
            raise RuntimeError(f"solver gave {answer!r} {result.stderr[:200]}")
        return answer == "unsat"

    def equal_many(self, first, second, pairs):
        """For each (first net, second net), whether the two are equal, in one solver run."""
        import subprocess
        lines, free = [], set()
        seen_first, seen_second = set(), set()
        terms = []
        for left_net, right_net in pairs:
            left, more_left = self._cone(first, left_net, "a", lines, seen_first)
            right, more_right = self._cone(second, right_net, "b", lines, seen_second)
            free |= more_left | more_right
            terms.append((left, right))
        text = [f"(declare-const {name} Bool)" for name in sorted(free)] + lines
        for left, right in terms:
            text += ["(push 1)", f"(assert (distinct {left} {right}))", "(check-sat)", "(pop 1)"]
        self.calls += 1
        result = subprocess.run([self.solver, "-in", "-smt2"], input="\n".join(text) + "\n",
                                capture_output=True, text=True, timeout=1800)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or set(answers) - {"sat", "unsat"}:
            raise RuntimeError(f"solver gave {result.stdout[:200]!r} {result.stderr[:200]}")
        return [answer == "unsat" for answer in answers]
