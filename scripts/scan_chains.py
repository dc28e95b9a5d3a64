#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
TIE_CELLS = {"TIEHI": ("H", 1), "TIELO": ("L", 0)}
CONSTANT = re.compile(r"^1'b([01])$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCKS = ("clk", "ring_clk")
SPARE_CLOCK = "clk"
RESETS = ("rst_n", "ring_rst_n")


class Failure(Exception):
    pass


# NETLIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_items(text):
    """Splits at top-level commas, outside parentheses and braces."""
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item.strip() for item in items if item.strip()]


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    return re.sub(r"\s+", "", expression)


def net_bits(expression):
    """The nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        return [net_name(item) for item in split_items(expression[1:-1])]
    return [net_name(expression)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, name, width)
        self.instances = []      # (master, name, {pin: [nets]})
        self.aliases = []        # (left, right)


def read_netlist(path):
    try:
        with open(path) as stream:
            text = strip_comments(stream.read())
    except OSError as error:
        raise Failure(f"cannot read netlist {path}: {error.strerror}")
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        body = match.group(2)
        body = body[body.index(";") + 1:]
        for statement in split_statements(body):
            parse_statement(module, statement)
        modules[module.name] = module
    if not modules:
        raise Failure(f"no module in netlist {path}")
    return modules


def split_statements(body):
    """Statements end at semicolons outside escaped names."""
    statements, current, index = [], [], 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return [statement for statement in statements if statement]


def parse_statement(module, statement):
    declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, flags=re.S)
    if declaration:
        kind, high, low, names = declaration.groups()
        if kind == "wire":
            return
        width = abs(int(high) - int(low)) + 1 if high is not None else 0
        for name in split_items(names):
            module.ports.append((kind, net_name(name), width))
        return
    assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
    if assign:
        for left, right in zip(net_bits(assign.group(1)), net_bits(assign.group(2))):
            module.aliases.append((left, right))
        return
    instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
    if not instance:
        raise Failure(f"unparsed netlist statement in {module.name}: {statement[:80]}")
    master, name, connections = instance.groups()
    pins = {}
    for connection in split_items(connections):
        pin = re.match(r"^\.(\S+?)\s*\((.*)\)$", connection, flags=re.S)
        if not pin:
            raise Failure(f"unparsed connection of {name} in {module.name}: {connection[:80]}")
        pins[pin.group(1)] = net_bits(pin.group(2))
    module.instances.append((master, net_name(name), pins))


# TRACING
class Chains:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = {}
        self.flops = set()
        self.spares = {}
        self.ties = {}
        self.buffered = {}
        for master, name, pins in module.instances:
            if SCAN_FLOP.match(master):
                self.flops.add(name)
            # A spare asynchronous-reset flop stays off the chains when used, as a stage of a reset synchronizer.
            if SCAN_FLOP.match(master) and name.startswith("spare_"):
                self.spares[name] = (master, pins)
            tie = TIE_CELLS.get(master[:5])
            if tie and pins.get(tie[0]):
                self.ties[find(pins[tie[0]][0])] = tie[1]
            if (BUFFER.match(master) or INVERTER.match(master)) and pins.get("Y") and pins.get("A"):
                self.buffered[find(pins["Y"][0])] = find(pins["A"][0])
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    self.loads.setdefault(find(net), []).append((master, name, pins, pin, position, len(nets)))
        self.outputs = {}
        for direction, name, width in module.ports:
            if direction == "output":
                for bit in range(width) if width else [None]:
                    port = name if bit is None else f"{name}[{bit}]"
                    self.outputs.setdefault(find(port), []).append(port)

    def tie_value(self, nets):
        if len(nets) != 1:
            return None
        net = self.find(nets[0])
        constant = CONSTANT.match(net)
        return int(constant.group(1)) if constant else self.ties.get(net)

    def on_clock_tree(self, nets):
        """Whether a net is driven from the clk port through buffers and inverters alone."""
        net = self.find(nets[0]) if len(nets) == 1 else None
        seen = set()
        while net is not None and net not in seen:
            if net == self.find(SPARE_CLOCK):
                return True
            seen.add(net)
            net = self.buffered.get(net)
        return False

    def loose_pins(self, master, pins):
        """The pins that keep a spare flop from counting as tied off, with their nets. Its clock must be on the
        clk tree, since sign-off takes no register clock pin without a clock."""
        loose = []
        if not self.on_clock_tree(pins.get("CLK", [])):
            loose.append(f"CLK on {' '.join(pins.get('CLK', [])) or 'no net'}, not on the {SPARE_CLOCK} tree")
        for pin in ("D", "SI", "SE"):
            value = self.tie_value(pins.get(pin, []))
            if value is None:
                loose.append(f"{pin} on {' '.join(pins.get(pin, [])) or 'no net'}")
        return loose

    def next_elements(self, net):
        """The chain elements that a net feeds, through buffers and inverters."""
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            net, inversions = queue.pop()
            net = self.find(net)
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions, None))
            for master, name, pins, pin, position, width in self.loads.get(net, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions, (pins.get("QN") or [None])[0]))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", name, inversions, pins.get("Q", [None])[0]))
                elif master in self.blocks and pin == "scan_in":
                    bit = width - 1 - position
                    outputs = pins.get("scan_out", [])
                    if len(outputs) != width:
                        raise Failure(f"{name} has {width} scan inputs and {len(outputs)} scan outputs connected")
                    found.append(("block", f"{name}/scan_in[{bit}]", inversions,
                                  (master, bit, outputs[width - 1 - bit])))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = pins.get("Y", [None])[0]
                    if output is not None:
                        queue.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        return found

    def trace(self, chain):
        port = f"scan_in[{chain}]"
        net = port
        length, parity, latches, order = 0, 0, 0, []
        visited = set()
        while True:
            found = self.next_elements(net)
            if len(found) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
                raise Failure(f"chain {chain} of {self.module.name}: net {net} after {length} flops feeds {what}")
            kind, name, inversions, onward = found[0]
            parity ^= inversions & 1
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise Failure(f"chain {chain} of {self.module.name} ends at {name}")
                return {"length": length, "parity": parity, "latches": latches, "order": order}
            if name in visited:
                raise Failure(f"chain {chain} of {self.module.name} loops at {name}")
            visited.add(name)
            if kind == "flop":
                length += 1
                parity ^= 1
                order.append(name)
            elif kind == "latch":
                latches += 1
            else:
                master, bit, onward = onward
                inner = self.blocks[master][bit]
                length += inner["length"]
                parity ^= inner["parity"]
                latches += inner["latches"]
                order.append(f"{name} ({inner['length']} flops)")
            if onward is None:
                raise Failure(f"chain {chain} of {self.module.name}: {name} drives no net")
            net = onward


def scan_width(module):
    for direction, name, width in module.ports:
        if direction == "input" and name == "scan_in":
            return width
    raise Failure(f"{module.name} has no scan_in port")


def trace_module(module, blocks):
    """The chains of a module and the spare flops left off them because they are tied off."""
    chains = Chains(module, blocks)
    traced = [chains.trace(chain) for chain in range(scan_width(module))]
    on_chains = {name for chain in traced for name in chain["order"]}
    missed = sorted((chains.flops | set(chains.spares)) - on_chains)
    exempt, used = [], []
    for name in missed:
        if name in chains.spares:
            master, pins = chains.spares[name]
            loose = chains.loose_pins(master, pins)
            if loose:
                used.append(f"{name} ({master}, {', '.join(loose)})")
            else:
                exempt.append(name)
    design = [name for name in missed if name not in chains.spares]
    faults = []
    if design:
        faults.append(f"{len(design)} scan flops of {module.name} are on no chain, first {design[0]}")
    if used:
        faults.append(f"{len(used)} spare flops of {module.name} are on no chain and not tied off, first {used[0]}")
    if faults:
        raise Failure("; ".join(faults))
    return traced, exempt


# TESTBENCH
def write_bench(path, module, traced, extra_cycles):
    longest = max(chain["length"] for chain in traced)
    cycles = 2 * longest + extra_cycles
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    connections = []
    for direction, name, width in module.ports:
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    count = len(traced)
    lines += [
        "",
        f"  localparam integer CHAINS = {count};",
        f"  localparam integer CYCLES = {cycles};",
        "  integer length [0:CHAINS-1];",
        "  reg parity [0:CHAINS-1];",
        "  reg history [0:CHAINS-1][0:CYCLES-1];",
        "  integer compared [0:CHAINS-1];",
        "  integer mismatches [0:CHAINS-1];",
        "  integer chain;",
        "  integer cycle;",
        "  integer failed;",
        "  reg [31:0] lfsr [0:CHAINS-1];",
        "  reg expected;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  initial begin",
    ]
    for index, chain in enumerate(traced):
        lines.append(f"    length[{index}] = {chain['length']};")
        lines.append(f"    parity[{index}] = 1'b{chain['parity']};")
    clocks = [name for direction, name, _ in module.ports if direction == "input" and name in CLOCKS]
    for direction, name, width in module.ports:
        if direction != "input":
            continue
        value = "1'b1" if name in RESETS or name == "scan_en" else "0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);",
        "      compared[chain] = 0;",
        "      mismatches[chain] = 0;",
        "    end",
        "",
        "    // SHIFT",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        lfsr[chain] = {lfsr[chain][30:0],",
        "                       lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};",
        "        history[chain][cycle] = lfsr[chain][0];",
        "        scan_in[chain] = lfsr[chain][0];",
        "      end",
        "      #5;",
    ]
    lines += [f"      {name} = 1'b1;" for name in clocks]
    lines.append("      #5;")
    lines += [f"      {name} = 1'b0;" for name in clocks]
    # A chain that ends on a lockup latch changes its scan output when the clock falls, so the output is strobed
    # late in the low phase, as a tester does, and not in the time step of the falling edge.
    lines.append("      #4;")
    lines += [
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        if (cycle >= length[chain] - 1) begin",
        "          expected = history[chain][cycle - length[chain] + 1] ^ parity[chain];",
        "          compared[chain] = compared[chain] + 1;",
        "          if (scan_out[chain] !== expected) begin",
        "            mismatches[chain] = mismatches[chain] + 1;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    // RESULT",
        "    failed = 0;",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      $display(\"chain %0d: %0d flops, %0d bits compared, %0d wrong\", chain, length[chain],",
        "               compared[chain], mismatches[chain]);",
        "      if (mismatches[chain] != 0 || compared[chain] <= length[chain]) begin",
        "        failed = failed + 1;",
        "      end",
        "    end",
        "    if (failed != 0) begin",
        "      $display(\"SCAN FAIL: %0d of %0d chains\", failed, CHAINS);",
        "    end else begin",
        "      $display(\"SCAN PASS: %0d chains\", CHAINS);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and writes a shift bench.")
    parser.add_argument("netlist", help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=NETLIST of a hardened block placed in the level")
    parser.add_argument("--bench", required=True, help="testbench to write")
    parser.add_argument("--chains", required=True, help="chain lengths and order to write")
    parser.add_argument("--extra-cycles", type=int, default=16)
    parser.add_argument("--max-length", type=int, default=2000, help="flops a chain")
    arguments = parser.parse_args()

    try:
        blocks = {}
        for entry in arguments.block:
            name, _, path = entry.partition("=")
            modules = read_netlist(path)
            if name not in modules:
                raise Failure(f"no module {name} in {path}")
            blocks[name], exempt = trace_module(modules[name], {})
            for index, chain in enumerate(blocks[name]):
                print(f"block {name} chain {index}: {chain['length']} flops, {chain['latches']} lockup latches")
            print(f"block {name}: {len(exempt)} spare flops tied off and exempt from the chains")
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise Failure(f"no module {arguments.top} in {arguments.netlist}")
        module = modules[arguments.top]
        traced, exempt = trace_module(module, blocks)
        longest = max(range(len(traced)), key=lambda index: traced[index]["length"])
        if traced[longest]["length"] > arguments.max_length:
            raise Failure(f"chain {longest} has {traced[longest]['length']} flops, over {arguments.max_length}")
    except Failure as failure:
        print(f"FAIL scan chains: {failure}")
        return 1

    with open(arguments.chains, "w") as stream:
        for index, chain in enumerate(traced):
            stream.write(f"chain {index} length {chain['length']} inversions {chain['parity']} "
                         f"latches {chain['latches']}\n")
            for name in chain["order"]:
                stream.write(f"  {name}\n")
    cycles = write_bench(arguments.bench, module, traced, arguments.extra_cycles)
    for index, chain in enumerate(traced):
        print(f"chain {index}: {chain['length']} flops, {chain['latches']} lockup latches, "
              f"{'inverting' if chain['parity'] else 'not inverting'}")
    print(f"{arguments.top}: {len(exempt)} spare flops tied off and exempt from the chains")
    print(f"scan chains: {len(traced)} chains, longest {max(chain['length'] for chain in traced)} flops, "
          f"bench shifts {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
