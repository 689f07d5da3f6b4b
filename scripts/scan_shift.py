#!/usr/bin/env python3
"""Scan chains of a netlist, and the shift testbench that flushes them"""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\](){},.:;#=]")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"scan: FAIL, {message}")
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_bits = {}
        self.widths = {}
        self.instances = {}


def bits_of(name, declared):
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(tokens, position, widths):
    """Bit nets of one connection, most significant first"""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, widths)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        value = value.lstrip("sS")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if any(digit in "xXzZ" for digit in digits):
            return [f"1'b{digits[-1].lower()}"] * int(width), position + 1
        number = int(digits, base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    if token.isdigit():
        return [f"1'b{int(token) & 1}"], position + 1
    name = clean(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            second = int(tokens[position + 3])
            return bits_of(name, (first, second)), position + 5
        return [f"{name}[{first}]"], position + 3
    if name in widths:
        return bits_of(name, widths[name]), position
    return [name], position


def read_netlist(path, wanted):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(clean(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1

        # Statements up to endmodule
        pending_instances = []
        while tokens[position] != "endmodule":
            start = position
            while tokens[position] != ";":
                position += 1
            statement = tokens[start:position]
            position += 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                declared = None
                names = statement[1:]
                if names and names[0] == "[":
                    declared = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    name = clean(name)
                    if declared:
                        module.widths[name] = declared
                    if keyword != "wire":
                        module.ports[name] = keyword
                        module.port_bits[name] = bits_of(name, declared) if declared else [name]
            elif keyword == "assign":
                pending_instances.append(("assign", statement))
            elif keyword not in KEYWORDS:
                pending_instances.append(("instance", statement))

        # Instances, once every width is known
        for kind, statement in pending_instances:
            if kind == "assign":
                equal = statement.index("=")
                left, _ = parse_expression(statement, 1, module.widths)
                right, _ = parse_expression(statement, equal + 1, module.widths)
                for target, source in zip(left, right):
                    module.instances[f"assign {target}"] = ("assign", {"A": [source], "Y": [target]})
                continue
            master = clean(statement[0])
            at = 1
            if statement[at] == "#":
                depth = 0
                at += 1
                while True:
                    if statement[at] == "(":
                        depth += 1
                    elif statement[at] == ")":
                        depth -= 1
                        if depth == 0:
                            at += 1
                            break
                    at += 1
            name = clean(statement[at])
            at += 2
            connections = {}
            while at < len(statement) and statement[at] == ".":
                pin = statement[at + 1]
                at += 3
                if statement[at] == ")":
                    bits = []
                else:
                    bits, at = parse_expression(statement, at, module.widths)
                at += 1
                if statement[at] == ",":
                    at += 1
                connections[pin] = bits
            module.instances[name] = (master, connections)
        position += 1
    if wanted not in modules:
        fail(f"{path} holds no module {wanted}")
    return modules[wanted]


class Design:
    """One level's module, with the blocks that it holds as hard macros"""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        for name, (master, connections) in module.instances.items():
            for pin, bits in connections.items():
                pin_bits = self.pin_bits(master, pin, len(bits))
                for pin_bit, net in zip(pin_bits, bits):
                    if self.is_output(master, pin):
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def pin_bits(self, master, pin, width):
        if master in self.blocks:
            return self.blocks[master].module.port_bits[pin]
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in reversed(range(width))]

    def is_output(self, master, pin):
        if master in self.blocks:
            return self.blocks[master].module.ports[pin] == "output"
        return pin in OUTPUT_PINS

    def net_of(self, name, pin):
        master, connections = self.module.instances[name]
        for port, bits in connections.items():
            for pin_bit, net in zip(self.pin_bits(master, port, len(bits)), bits):
                if pin_bit == pin:
                    return net
        return None


def passes(master):
    """Inversion of a cell that only buffers or inverts, else None"""
    if master == "assign" or master.startswith(("BUF", "HB")):
        return 0
    if master.startswith("INV"):
        return 1
    return None


def is_scan_flop(master):
    return master.startswith(("SDFH", "SDFL"))


def clock_root(design, net):
    """The input port behind a clock pin, through buffers and clock gates"""
    for _ in range(64):
        if design.module.ports.get(net.split("[")[0]) == "input":
            return net
        if net not in design.drivers:
            return None
        name, pin = design.drivers[net]
        master, _ = design.module.instances[name]
        if master.startswith("ICG"):
            net = design.net_of(name, "CLK")
        elif passes(master) is not None:
            net = design.net_of(name, "A")
        else:
            return None
        if net is None:
            return None
    return None


def next_stops(design, net, scan_in, scan_out, depth=12):
    """Scan inputs that net reaches through buffers and inverters"""
    stops = []
    frontier = [(net, 0)]
    seen = set()
    for _ in range(depth):
        following = []
        for current, inversions in frontier:
            if current in seen:
                continue
            seen.add(current)
            if current.startswith(scan_out + "["):
                stops.append(("port", current, inversions))
            for name, pin in design.loads.get(current, []):
                master, _ = design.module.instances[name]
                if is_scan_flop(master) and pin == "SI":
                    stops.append(("flop", name, inversions))
                elif master in design.blocks and pin.startswith(scan_in + "["):
                    stops.append(("block", name, inversions, pin))
                else:
                    inverting = passes(master)
                    if inverting is not None and pin == "A":
                        following.append((design.net_of(name, "Y"), inversions + inverting))
        frontier = following
    return stops


def trace(design, scan_in, scan_out):
    chains = []
    on_chain = set()
    for port in design.module.port_bits.get(scan_in, []):
        index = int(port.split("[")[1].rstrip("]"))
        net = port
        length = 0
        inversions = 0
        clocks = set()
        flops = []
        segments = []
        while True:
            stops = next_stops(design, net, scan_in, scan_out)
            if not stops:
                fail(f"chain {index} stops at net {net} after {length} flops")
            if len(stops) > 1:
                fail(f"chain {index} forks at net {net}: " + ", ".join(str(stop[1]) for stop in stops))
            kind, target, through = stops[0][:3]
            inversions += through
            if kind == "port":
                if target != f"{scan_out}[{index}]":
                    fail(f"chain {index} ends at {target}")
                break
            master, connections = design.module.instances[target]
            if kind == "flop":
                if target in on_chain:
                    fail(f"chain {index} passes {target} twice, or shares it with another chain")
                on_chain.add(target)
                flops.append(target)
                length += 1
                if "QN" in connections:
                    inversions += 1
                    net = design.net_of(target, "QN")
                else:
                    net = design.net_of(target, "Q")
                root = clock_root(design, design.net_of(target, "CLK"))
                clocks.add(root or f"no port ({target})")
            else:
                pin = stops[0][3]
                inner_index = int(pin.split("[")[1].rstrip("]"))
                inner = next(chain for chain in design.blocks[master].chains if chain["chain"] == inner_index)
                passed = f"{target} chain {inner_index}"
                if passed in on_chain:
                    fail(f"chain {index} passes {passed} twice, or shares it with another chain")
                on_chain.add(passed)
                segments.append(passed)
                length += inner["length"]
                inversions += inner["inversions"]
                for inner_clock in inner["clocks"]:
                    root = clock_root(design, design.net_of(target, inner_clock))
                    clocks.add(root or f"no port ({target}/{inner_clock})")
                net = design.net_of(target, pin.replace(scan_in, scan_out, 1))
            if net is None:
                fail(f"chain {index} has no net after {target}")
        chains.append({
            "chain": index,
            "length": length,
            "inversions": inversions,
            "clocks": sorted(clocks),
            "own_flops": len(flops),
            "flops": flops,
            "blocks": segments,
        })

    # Every scan flop must lie on a chain, and flops without scan are named
    plain = [name for name, (master, _) in design.module.instances.items()
             if master.startswith(("DFF", "DHL", "DLL"))]
    if plain:
        print(f"scan: {design.module.name} has {len(plain)} flops without scan, such as {plain[0]}")
    scan_flops = [name for name, (master, _) in design.module.instances.items() if is_scan_flop(master)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        fail(f"{len(missing)} scan flops lie on no chain, such as {missing[0]}")
    for chain in chains:
        if len(chain["clocks"]) != 1:
            fail(f"chain {chain['chain']} mixes clocks: {', '.join(chain['clocks'])}")
    return sorted(chains, key=lambda chain: chain["chain"])


def load_design(path, top, blocks, scan_in, scan_out):
    module = read_netlist(path, top)
    design = Design(module, blocks)
    design.chains = trace(design, scan_in, scan_out)
    return design


def bench(design, chains, period, held_high, scan_enable, scan_in, scan_out):
    module = design.module
    clocks = sorted({chain["clocks"][0] for chain in chains})
    count = len(chains)

    # Pattern of chain k: alternating bits that fill it, then zeros that
    # flush it, one bit set at a place of its own and zeros again
    starts = []
    cycles = 0
    for chain in chains:
        length = chain["length"]
        alternating = length + 8
        one = alternating + length + 3 * chain["chain"] + 1
        starts.append((alternating, one))
        cycles = max(cycles, one + length + 8)

    lines = [
        "`timescale 1ns/10ps",
        "",
        "module scan_shift_tb;",
        "",
    ]
    for port, direction in module.ports.items():
        width = module.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {declared}{port};")
    lines += [
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int FLOPS = {sum(chain['length'] for chain in chains)};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(chain['inversions'] % 2) for chain in chains)}}};",
        f"  localparam int ALTERNATING [CHAINS] = '{{{', '.join(str(start[0]) for start in starts)}}};",
        f"  localparam int ONE [CHAINS] = '{{{', '.join(str(start[1]) for start in starts)}}};",
        f"  localparam int INDEX [CHAINS] = '{{{', '.join(str(chain['chain']) for chain in chains)}}};",
        "",
        f"  {module.name} dut (",
    ]
    lines.append(",\n".join(f"    .{port}({port})" for port in module.ports))
    lines += [
        "  );",
        "",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "",
        "  function automatic bit pattern(int k, int t);",
        "    if (t < ALTERNATING[k])",
        "      return t[0];",
        "    return t == ONE[k];",
        "  endfunction",
        "",
        "  // Shift clocks, all in phase",
        f"  always #({period / 2}) begin",
    ]
    lines += [f"    {clock} = ~{clock};" for clock in clocks]
    lines += [
        "  end",
        "",
        "  initial begin",
    ]
    lines += [f"    {clock} = 1'b0;" for clock in clocks]
    for port, direction in module.ports.items():
        if direction != "input" or port in clocks:
            continue
        if port == scan_enable:
            value = "'1"
        elif port in held_high:
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {port} = {value};")
    lines += [
        f"    $display(\"scan: %0d chains, %0d shift cycles at %0.1f ns\", CHAINS, CYCLES, {period});",
        "",
        "    // Check each output, then drive the next input bit",
        "    for (int t = 0; t < CYCLES; t++) begin",
        f"      @(negedge {clocks[0]});",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        if (t >= LENGTH[k]) begin",
        "          logic expected;",
        f"          expected = pattern(k, t - LENGTH[k]) ^ INVERT[k];",
        "          compared[k]++;",
        f"          if ({scan_out}[INDEX[k]] !== expected) begin",
        "            mismatches[k]++;",
        "            if (mismatches[k] <= 3)",
        f"              $display(\"scan: chain %0d cycle %0d: %b where %b was due\", INDEX[k], t, {scan_out}[INDEX[k]], expected);",
        "          end",
        "        end",
        f"        {scan_in}[INDEX[k]] = pattern(k, t);",
        "      end",
        "      if (t % 500 == 499)",
        "        $display(\"scan: %0d of %0d cycles\", t + 1, CYCLES);",
        "    end",
        "",
        "    // Report each chain",
        "    begin",
        "      int failed;",
        "      failed = 0;",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        $display(\"scan: chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches\",",
        "                 INDEX[k], LENGTH[k], INVERT[k] ? \"inverting\" : \"not inverting\", compared[k], mismatches[k]);",
        "        if (mismatches[k] != 0)",
        "          failed++;",
        "      end",
        "      if (failed != 0)",
        "        $error(\"scan-shift: FAIL, %0d of %0d chains did not shift the pattern through\", failed, CHAINS);",
        "      else",
        "        $display(\"scan-shift: PASS, %0d of %0d chains shifted the pattern through, %0d flops\",",
        "                 CHAINS, CHAINS, FLOPS);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def parse_blocks(entries, scan_in, scan_out):
    blocks = {}
    for entry in entries or []:
        name, path = entry.split("=", 1)
        print(f"scan: tracing block {name} in {path}")
        blocks[name] = load_design(path, name, {}, scan_in, scan_out)
        for chain in blocks[name].chains:
            print(f"scan:   {name} chain {chain['chain']}: {chain['length']} flops, "
                  f"{chain['inversions']} inversions, clock {chain['clocks'][0]}")
    return blocks


def tie_enable_low(netlist, flop, output):
    """Copy of the netlist in which one flop takes its data input in shift too"""
    with open(netlist) as source:
        text = source.read()
    if re.fullmatch(r"\w+", flop):
        name = re.escape(flop) + r"\s"
    else:
        name = re.escape("\\" + flop + " ")
    match = re.search(name + r"\s*\(", text)
    if not match:
        fail(f"{flop} is not in {netlist}")
    end = text.index(");", match.end())
    body, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", text[match.end():end])
    if count != 1:
        fail(f"{flop} has no SE pin")
    with open(output, "w") as target:
        target.write(text[:match.end()] + body + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace_command = commands.add_parser("trace", help="trace every chain and write the testbench")
    trace_command.add_argument("--netlist", required=True)
    trace_command.add_argument("--top", required=True)
    trace_command.add_argument("--block", action="append", help="NAME=NETLIST of a hard block")
    trace_command.add_argument("--enable", default="scan_en")
    trace_command.add_argument("--scan-in", default="scan_in")
    trace_command.add_argument("--scan-out", default="scan_out")
    trace_command.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    trace_command.add_argument("--high", action="append", default=[], help="input held high, such as a reset")
    trace_command.add_argument("--bench", required=True)
    trace_command.add_argument("--report", required=True)

    broken = commands.add_parser("break", help="tie the scan enable of one chain flop low in a copy")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--report", required=True, help="the chains that trace wrote")
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--place", type=int, required=True, help="index of the flop along its chain")
    broken.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Break one chain for the self-test
    if arguments.command == "break":
        with open(arguments.report) as source:
            chains = json.load(source)
        chain = next(chain for chain in chains if chain["chain"] == arguments.chain)
        flop = chain["flops"][arguments.place]
        tie_enable_low(arguments.netlist, flop, arguments.output)
        print(f"scan: {flop}, flop {arguments.place} of chain {arguments.chain}, "
              f"has its scan enable tied low in {arguments.output}")
        return

    # Trace the blocks, then the level
    blocks = parse_blocks(arguments.block, arguments.scan_in, arguments.scan_out)
    print(f"scan: tracing {arguments.top} in {arguments.netlist}")
    design = load_design(arguments.netlist, arguments.top, blocks, arguments.scan_in, arguments.scan_out)
    chains = design.chains
    if not chains:
        fail(f"{arguments.top} has no {arguments.scan_in} port")
    for chain in chains:
        through = f", then {', '.join(chain['blocks'])}" if chain["blocks"] else ""
        print(f"scan: chain {chain['chain']} on {chain['clocks'][0]}: {chain['length']} flops "
              f"({chain['own_flops']} of {arguments.top}{through}), {chain['inversions']} inversions, "
              f"{'inverting' if chain['inversions'] % 2 else 'not inverting'}")

    # Write the chains and the testbench
    with open(arguments.report, "w") as target:
        json.dump(chains, target, indent=1)
    with open(arguments.bench, "w") as target:
        target.write(bench(design, chains, arguments.period, set(arguments.high),
                           arguments.enable, arguments.scan_in, arguments.scan_out))
    print(f"scan: testbench {arguments.bench}")


if __name__ == "__main__":
    main()
