#!/usr/bin/env python3

import argparse
import fnmatch
import re
import shutil
import subprocess
import sys
from pathlib import Path

REFERENCE_CELL = re.compile(r"^  \\\$(\w+)\s+#\($")
NETLIST_INSTANCE = re.compile(r"^\s+([A-Za-z]\w*) (\\\S+|\S+)\s+\((.*)$")
SEQUENTIAL_CELLS = ("SDF", "DFF", "DLL", "DHL", "ASYNC_DFF")
CLOCK_GATE_CELLS = ("ICG",)
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Failure(Exception):
    pass


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def net_text(text):
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def escaped(name):
    return name if IDENTIFIER.fullmatch(name) else "\\" + name + " "


def block_end(lines, start):
    end = start
    while not lines[end].rstrip().endswith(");"):
        end += 1
    return end


def connection(lines, start, end, pin):
    """The text connected to a pin, which may run over several lines, with its span."""
    text = "\n".join(lines[start:end + 1])
    match = re.search(r"\." + pin + r"\(", text)
    if not match:
        return None
    depth, position = 1, match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return text[match.end():position - 1], match.start(), position


# REFERENCE
def read_reference(lines):
    widths = {}
    for line in lines:
        match = re.match(r"^  wire (?:\[(\d+):0\] )?(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*);$", line)
        if match:
            widths[plain(match.group(2))] = int(match.group(1)) + 1 if match.group(1) else 1

    registers, asynchronous, gates = {}, set(), {}
    number = 0
    while number < len(lines):
        line = lines[number]
        cell = REFERENCE_CELL.match(line)
        instance = re.match(r"^  (ICG\S+) (\\\S+ |\S+) \($", line)
        if cell and cell.group(1) in ("dff", "adff", "dffe", "adffe", "sdff", "sdffe", "sdffce", "aldff", "dffsr"):
            end = block_end(lines, number + 1)
            width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", "\n".join(lines[number:end + 1])).group(1))
            output = connection(lines, number, end, "Q")
            name = plain(output[0]) if output else None
            if name and widths.get(name) == width and not re.fullmatch(r"_\d+_", name):
                if cell.group(1) == "dff":
                    registers[name] = (number, end, width)
                else:
                    asynchronous.add(name)
            number = end + 1
            continue
        if instance:
            end = block_end(lines, number)
            enable = connection(lines, number, end, "ENA")
            gates[plain(instance.group(2))] = (number, end, net_text(enable[0]) if enable else None)
            number = end + 1
            continue
        number += 1
    return registers, asynchronous, gates


def reference_bits(registers):
    bits = {}
    for name, (_, _, width) in registers.items():
        for index in range(width):
            bits[name if width == 1 else f"{name}[{index}]"] = (name, index)
    return bits


# NETLIST
def read_netlist(lines):
    flops, gates = {}, {}
    number = 0
    while number < len(lines):
        match = NETLIST_INSTANCE.match(lines[number])
        if not match or not match.group(1).startswith(SEQUENTIAL_CELLS + CLOCK_GATE_CELLS):
            number += 1
            continue
        end = block_end(lines, number)
        cell, instance = match.group(1), plain(match.group(2))
        if cell.startswith(SEQUENTIAL_CELLS):
            name = YOSYS_SUFFIX.sub("", instance)
            pins = {pin: connection(lines, number, end, pin) for pin in ("QN", "Q", "D", "RESETN", "SETN")}
            flops[name] = (cell, number, end, pins)
        elif cell.startswith(CLOCK_GATE_CELLS):
            enable = connection(lines, number, end, "ENA")
            gates[instance] = (number, end, net_text(enable[0]) if enable else None)
        number = end + 1
    return flops, gates


# CUTS
def replace_pin(lines, start, end, pin, text):
    block = "\n".join(lines[start:end + 1])
    found = connection(lines, start, end, pin)
    block = block[:found[1]] + f".{pin}({text})" + block[found[2]:]
    return block.split("\n")


def cut_reference(lines, registers, bits, cut, gates, exposed_gates):
    words = {}
    for bit, number in cut.items():
        name, index = bits[bit]
        words.setdefault(name, {})[index] = number
    replaced = {}
    declarations, assigns = [], []
    for held, (name, cut_bits) in enumerate(sorted(words.items())):
        start, end, width = registers[name]
        block = lines[start:end + 1]
        data = connection(lines, start, end, "D")[0]
        block = replace_pin(block, 0, len(block) - 1, "Q", f"cut_held_{held}")
        block = replace_pin(block, 0, len(block) - 1, "D", f"cut_next_{held}")
        replaced[start] = (end, block)
        size = f"[{width - 1}:0] " if width > 1 else ""
        declarations += [f"  wire {size}cut_held_{held};", f"  wire {size}cut_next_{held};"]
        assigns.append(f"  assign cut_next_{held} = {data};")
        for index in range(width):
            held_bit = f"cut_held_{held}[{index}]" if width > 1 else f"cut_held_{held}"
            target = f"{escaped(name)}[{index}]" if width > 1 else escaped(name)
            if index in cut_bits:
                number = cut_bits[index]
                assigns.append(f"  assign {target} = cut_q_{number};")
                next_bit = f"cut_next_{held}[{index}]" if width > 1 else f"cut_next_{held}"
                assigns.append(f"  assign cut_d_{number} = {next_bit};")
            else:
                assigns.append(f"  assign {target} = {held_bit};")
    for name, number in exposed_gates.items():
        assigns.append(f"  assign cut_enable_{number} = {gates[name][2]};")
    return rebuild(lines, replaced, cut, exposed_gates, declarations, assigns, "  ")


def cut_netlist(lines, flops, cut, gates, exposed_gates, inverter, buffer):
    replaced = {}
    declarations, cells = [], []
    for bit, number in cut.items():
        cell, start, end, pins = flops[bit]
        pin = "QN" if pins["QN"] else "Q"
        net = net_text(pins[pin][0])
        data = net_text(pins["D"][0])
        block = replace_pin(lines[start:end + 1], 0, end - start, pin, f"cut_open_{number}")
        replaced[start] = (end, block)
        declarations.append(f" wire cut_open_{number};")
        driver = inverter if pin == "QN" else buffer
        cells.append(f" {driver} cut_driver_{number} (.A(cut_q_{number}), .Y({net}));")
        cells.append(f" assign cut_d_{number} = {data};")
    for name, number in exposed_gates.items():
        cells.append(f" assign cut_enable_{number} = {gates[name][2]};")
    return rebuild(lines, replaced, cut, exposed_gates, declarations, cells, " ")


def rebuild(lines, replaced, cut, exposed_gates, declarations, body, indent):
    numbers = sorted(cut.values())
    ports = [f"cut_q_{number}" for number in numbers]
    outputs = [f"cut_d_{number}" for number in numbers if number not in cut.hidden]
    outputs += [f"cut_enable_{number}" for number in sorted(exposed_gates.values())]
    header = next(number for number, line in enumerate(lines) if line.startswith("module "))
    close = block_end(lines, header)
    finish = max(number for number, line in enumerate(lines) if line.startswith("endmodule"))

    text = lines[:close]
    text.append(lines[close].rstrip()[:-2] + "".join(f", {port}" for port in ports + outputs) + ");")
    text += [f"{indent}input {port};" for port in ports]
    text += [f"{indent}output {port};" for port in outputs]
    text += [f"{indent}wire cut_d_{number};" for number in numbers if number in cut.hidden]
    text += declarations
    number = close + 1
    while number < finish:
        if number in replaced:
            end, block = replaced[number]
            text += block
            number = end + 1
        else:
            text.append(lines[number])
            number += 1
    return text + body + lines[finish:]


class Cut(dict):
    """Register bits and their numbers; hidden holds the numbers whose data output is taken off."""

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.hidden = set()


# SEARCH
# Every register that both sides hold under one name is cut: its output comes from a new input and its data pin goes
# to a new output, on both sides, so each register is judged by its own next state with all states given. The enables
# of the clock gates go to new outputs too. The equivalence checker names only the first point that differs, so that
# point's output is taken off and the job is run again, until it passes. Registers with an asynchronous clear are not
# cut and are judged through the points that read them. Only exit 0 counts as a pass and 1 as a difference.
class Search:
    def __init__(self, arguments):
        self.arguments = arguments
        self.job = Path(arguments.job).resolve()
        self.work = Path(arguments.work).resolve()
        self.reference = self.job.joinpath("in", "ref.v").read_text().split("\n")
        self.netlist = self.job.joinpath("in", "net.v").read_text().split("\n")
        self.registers, self.asynchronous, self.reference_gates = read_reference(self.reference)
        self.bits = reference_bits(self.registers)
        self.flops, self.netlist_gates = read_netlist(self.netlist)
        self.runs = 0
        self.log = open(arguments.log, "w")

    def note(self, text):
        print(text, file=self.log, flush=True)

    def ignored(self, name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in self.arguments.ignore)

    def run(self, cut, gates):
        self.runs += 1
        folder = self.work / f"run{self.runs:03d}"
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(self.job / "in", folder / "in", ignore=shutil.ignore_patterns("ref.v", "net.v", "st"))
        job = [line for line in self.job.joinpath("job.yaml").read_text().splitlines()
               if not line.startswith("hints:")]
        folder.joinpath("job.yaml").write_text("\n".join(job) + "\n")
        folder.joinpath("in", "ref.v").write_text("\n".join(
            cut_reference(self.reference, self.registers, self.bits, cut, self.reference_gates, gates)))
        folder.joinpath("in", "net.v").write_text("\n".join(
            cut_netlist(self.netlist, self.flops, cut, self.netlist_gates, gates, self.arguments.inverter,
                        self.arguments.buffer)))
        status = subprocess.run(self.arguments.run, shell=True, cwd=folder).returncode
        point = None
        if status == 1:
            found = folder / "point.txt"
            point = found.read_text().strip() if found.exists() else ""
            if not point:
                raise Failure(f"run {self.runs} in {folder} found a difference but names no point")
        self.note(f"run {self.runs}: exit {status}" + (f", differs at {point}" if point else ""))
        if status not in (0, 1):
            raise Failure(f"run {self.runs} in {folder} ended with exit {status}, which is no answer")
        shutil.rmtree(folder / "in")
        return point

    def find(self):
        both = sorted(bit for bit in self.bits if bit in self.flops and not self.ignored(bit))
        only_reference = sorted(bit for bit in self.bits if bit not in self.flops and not self.ignored(bit)
                                and bit not in self.arguments.absent)
        only_reference += sorted(name for name in self.asynchronous
                                 if not any(flop == name or flop.startswith(name + "[") for flop in self.flops))
        only_netlist = sorted(name for name in self.flops if name not in self.bits and not self.ignored(name)
                              and name not in self.asynchronous and name.split("[")[0] not in self.asynchronous)
        gates = sorted(set(self.reference_gates) & set(self.netlist_gates))
        only_reference += sorted(set(self.reference_gates) - set(self.netlist_gates))
        only_netlist += sorted(set(self.netlist_gates) - set(self.reference_gates))
        if len(both) < len(self.bits) / 2:
            raise Failure(f"only {len(both)} of {len(self.bits)} register bits of the reference were found in the "
                          "netlist, whose registers were not read")
        for bit in both:
            pins = self.flops[bit][3]
            if not (pins["QN"] or pins["Q"]) or not pins["D"]:
                raise Failure(f"no output or data pin found on {bit}")
        self.note(f"{len(both)} register bits cut, {len(gates)} clock gate enables compared, "
                  f"{len(only_reference)} points in the reference only, {len(only_netlist)} in the netlist only")

        cut = Cut((bit, number) for number, bit in enumerate(both))
        exposed_gates = {name: number for number, name in enumerate(gates)}
        names = {f"cut_d_{number}": bit for bit, number in cut.items()}
        names.update({f"cut_enable_{number}": f"{name}.ENA" for name, number in exposed_gates.items()})
        differing = []
        while True:
            point = self.run(cut, exposed_gates)
            if point is None:
                break
            if point not in names:
                differing.append(point)
                raise Failure(f"a point that is no register or clock gate differs: {point}", differing)
            differing.append(names[point])
            if point.startswith("cut_d_"):
                cut.hidden.add(int(point[len("cut_d_"):]))
            else:
                del exposed_gates[names[point][:-len(".ENA")]]
            if len(differing) > self.arguments.limit:
                raise Failure(f"more than {self.arguments.limit} points differ", differing)
        return differing, only_reference, only_netlist


def write_points(path, differing, only_reference, only_netlist):
    with open(path, "w") as points:
        for name in differing:
            print(f"{name}\tdiffers", file=points)
        for name in only_reference:
            print(f"{name}\treference only", file=points)
        for name in only_netlist:
            print(f"{name}\tnetlist only", file=points)


def main():
    parser = argparse.ArgumentParser(description="Lists the points that an equivalence job leaves unproved.")
    parser.add_argument("--job", required=True, help="job folder with job.yaml and in/ref.v, in/net.v")
    parser.add_argument("--work", required=True, help="folder for the runs")
    parser.add_argument("--run", required=True,
                        help="command that runs the job in the current folder and writes the first point that differs "
                             "to point.txt")
    parser.add_argument("--points", required=True, help="list of the points left unproved")
    parser.add_argument("--log", required=True)
    parser.add_argument("--inverter", required=True, help="cell with pins A and Y")
    parser.add_argument("--buffer", required=True, help="cell with pins A and Y")
    parser.add_argument("--ignore", nargs="*", default=[], help="register names that are no points")
    parser.add_argument("--absent-file", help="reference registers that the netlist may lack, one a line")
    parser.add_argument("--limit", type=int, default=200, help="most points to take off")
    arguments = parser.parse_args()
    arguments.absent = set()
    if arguments.absent_file:
        arguments.absent = set(Path(arguments.absent_file).read_text().split())

    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    Path(arguments.points).unlink(missing_ok=True)
    search = Search(arguments)
    try:
        differing, only_reference, only_netlist = search.find()
    except Failure as failure:
        message = failure.args[0]
        if len(failure.args) > 1:
            write_points(arguments.points + ".partial", failure.args[1], [], [])
        search.note(f"FAIL {message}")
        print(f"FAIL {message}")
        return 1

    write_points(arguments.points, differing, only_reference, only_netlist)
    total = len(differing) + len(only_reference) + len(only_netlist)
    search.note(f"{len(differing)} points differ, {len(only_reference)} in the reference only, "
                f"{len(only_netlist)} in the netlist only, after {search.runs} runs")
    print(f"points left unproved: {total} in {arguments.points}, after {search.runs} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
