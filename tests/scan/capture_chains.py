#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Pairs every flip-flop on the scan chains of the stitched netlists with its RTL
# register, in chain order, for the capture benches. The pairs come from the register
# record of synthesis. Each netlist is copied under a module name of its own, so that
# the RTL of the same name can stand beside it.
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SPARE = "spare_"
WORD_BITS = 256


def fail(message):
    sys.exit(f"capture_chains.py: {message}")


def net_name(text):
    text = text.strip()
    return text[:-1] if text.startswith("\\") and text.endswith(" ") else text.rstrip()


def bits_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Netlist:
    def __init__(self, path, hierarchy=None):
        self.path = path
        self.text = Path(path).read_text()
        modules = MODULE.findall(self.text)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, expected one flat module")
        self.module = modules[0]
        self.ports = {}
        for direction, high, low, name in PORT.findall(self.text):
            self.ports[net_name(name)] = (direction, int(high) if high else None, int(low) if low else None)
        self.cells = {}
        self.driver = {}
        hierarchy = hierarchy or {}
        for match in CELL.finditer(self.text):
            master, name = match.group(1), match.group(2).lstrip("\\")
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, connection in PIN.findall(match.group(3)):
                pins[pin] = bits_of(connection)
            self.cells[name] = (master, pins)
            if master in hierarchy:
                for pin, nets in pins.items():
                    direction, high, low = hierarchy[master].get(pin, (None, None, None))
                    if direction is None or (high is not None and len(nets) != high - low + 1):
                        fail(f"{path}: cannot read the bits of {name}/{pin}")
                    if direction == "output":
                        for offset, net in enumerate(nets):
                            self.drive(net, (name, pin, high - offset if high is not None else None))
            else:
                for pin, nets in pins.items():
                    if pin in OUTPUT_PINS:
                        self.drive(nets[0], (name, pin, None))
        for target, source in ASSIGN.findall(self.text):
            self.drive(net_name(target), ("assign", net_name(source), None))

    def drive(self, net, source):
        if not net:
            return
        if net in self.driver and self.driver[net] != source:
            fail(f"{self.path}: net {net} has two drivers")
        self.driver[net] = source


    def port_bit(self, name, index):
        direction, high, low = self.ports.get(name, (None, None, None))
        if direction is None:
            fail(f"{self.path} has no port {name}")
        return f"{name}[{index}]" if high is not None else name

    def trace(self, net):
        # back through buffers, inverters and assigns to a flop, a block pin or a port
        inversions = 0
        path = []
        while True:
            base = net.split("[")[0]
            if base in self.ports and self.ports[base][0] == "input":
                return ("port", net, inversions)
            source = self.driver.get(net)
            if source is None:
                fail(f"{self.path}: nothing drives {net} on a scan path")
            name, pin, bit = source
            if name == "assign":
                net = pin
                continue
            master, pins = self.cells[name]
            if name in path:
                fail(f"{self.path}: loop through {name} on a scan path")
            path.append(name)
            if SCAN_FLOP.match(master) and pin == "QN":
                return ("flop", name, inversions)
            if bit is not None or master not in CELL_MASTERS:
                return ("block", (name, pin, bit), inversions)
            if BUFFER.match(master):
                net = pins["A"][0]
            elif INVERTER.match(master):
                inversions += 1
                net = pins["A"][0]
            else:
                fail(f"{self.path}: the scan path to {net} runs through {master} {name}")


CELL_MASTERS = set()


def cell_masters(netlists):
    for netlist in netlists:
        for master, _ in netlist.cells.values():
            if master.endswith(("_R", "_L", "_SL")) and "_ASAP7_" in master:
                CELL_MASTERS.add(master)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = []
        self.out_inversion = 0
        self.scan_in = None


def read_record(path):
    with open(path) as handle:
        header = handle.readline().split()
        rows = [dict(zip(header, line.split())) for line in handle if line.strip()]
    for key in ("chain", "phase", "length", "first", "last"):
        if rows and key not in rows[0]:
            fail(f"{path} has no column {key}")
    return {int(row["chain"]): row for row in rows}


def read_registers(path):
    registers = {}
    with open(path) as handle:
        header = None
        for line in handle:
            if line.startswith("# generated-by"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = [field.lstrip("# ") for field in fields]
                continue
            if not line.strip():
                continue
            row = dict(zip(header, fields))
            registers.setdefault(row["instance"], []).append(row)
    if header is None or "source" not in header:
        fail(f"{path} is not a register record")
    return registers


# A chain is traced from its scan_out port back to its scan_in port. Each flip-flop
# keeps the inverters between the previous flip-flop (or the port) and its SI pin.
# Behind a slice instance's scan_out pin the slice chain of that pin follows.
def chains_of(netlist, count, block_chains=None):
    chains = []
    for index in range(count):
        chain = Chain(index)
        net = netlist.port_bit("scan_out", index)
        backward = []
        inversions = []
        while True:
            kind, found, extra = netlist.trace(net)
            if backward:
                inversions[-1] += extra
            else:
                chain.out_inversion = extra
            if kind == "port":
                if not found.startswith("scan_in"):
                    fail(f"{netlist.path}: scan_out[{index}] leads back to the input {found}")
                chain.scan_in = found
                break
            if kind == "flop":
                backward.append(("", found))
                inversions.append(0)
                net = netlist.cells[found][1]["SI"][0]
                continue
            name, pin, bit = found
            if block_chains is None or pin != "scan_out":
                fail(f"{netlist.path}: scan_out[{index}] leads back to {name}/{pin}")
            inner = block_chains[bit]
            if backward:
                inversions[-1] += inner.out_inversion
            else:
                chain.out_inversion += inner.out_inversion
            for position in reversed(range(len(inner.flops))):
                backward.append((name, inner.flops[position][1]))
                inversions.append(inner.inversions[position])
            block_pin = int(inner.scan_in.split("[")[1].rstrip("]"))
            pins = netlist.cells[name][1]["scan_in"]
            net = pins[len(pins) - 1 - block_pin]
        if not backward:
            fail(f"{netlist.path}: chain {index} holds no flip-flop")
        chain.flops = list(reversed(backward))
        chain.inversions = list(reversed(inversions))
        chains.append(chain)
    return chains


def check_record(level, chains, record):
    for index, row in record.items():
        if index >= len(chains):
            fail(f"{level}: the stitching record lists chain {index}, the netlist has {len(chains)}")
        chain = chains[index]
        first = row["first"].replace("\\", "")
        last = row["last"].replace("\\", "")
        if int(row["length"]) != len(chain.flops):
            fail(f"{level}: chain {index} holds {len(chain.flops)} flip-flops, the record {row['length']}")
        if chain.flops[0][1] != first or chain.flops[-1][1] != last:
            fail(f"{level}: chain {index} runs from {chain.flops[0][1]} to {chain.flops[-1][1]}, "
                 f"the record from {first} to {last}")


def register_of(level, registers, scope, instance):
    rows = registers.get(instance, [])
    kept = [row for row in rows if row["fate"] == "kept"]
    if len(kept) != 1:
        fail(f"{level}: flip-flop {instance} has {len(kept)} kept registers in the register record, expected 1")
    row = kept[0]
    if row["pin"] not in ("Q", "QN") or row["polarity"] not in ("same", "inverted"):
        fail(f"{level}: cannot read pin {row['pin']} and polarity {row['polarity']} of {instance}")
    stored_inverted = (row["pin"] == "QN") != (row["polarity"] == "inverted")
    source = row["source"]
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", source)
    variable, bit = match.group(1), int(match.group(2) or 0)
    if bit >= WORD_BITS:
        fail(f"{level}: register {source} is wider than the bench's {WORD_BITS}-bit word")
    path = f"{scope}.{variable}" if scope else variable
    name = f"{scope}.{source}" if scope else source
    return path, bit, name, int(stored_inverted)


def unpaired(level, netlist, registers, chained, unscanned_scopes):
    # every scan flop on a chain, and every recorded register on a flop
    plain = []
    for name, (master, _) in netlist.cells.items():
        if name.startswith(SPARE):
            continue
        if SCAN_FLOP.match(master) and name not in chained:
            fail(f"{level}: scan flip-flop {name} is on no chain")
        if PLAIN_FLOP.match(master):
            rows = registers.get(name, [])
            if rows and not any(row["source"].startswith(scope + ".") for row in rows for scope in unscanned_scopes):
                fail(f"{level}: register {rows[0]['source']} ({name}) is on no chain")
            plain.append(name)
    for instance, rows in registers.items():
        for row in rows:
            if row["fate"] != "kept":
                fail(f"{level}: register {row['source']} is {row['fate']} ({row.get('detail', '-')}), "
                     "so no flip-flop can be paired with it")
            if instance not in netlist.cells:
                fail(f"{level}: register {row['source']} names {instance}, which is not in {netlist.path}")
    return plain


def renamed(netlist, names):
    text = netlist.text
    for old, new in names.items():
        text = re.sub(rf"^(\s*module\s+){old}\b", rf"\g<1>{new}", text, flags=re.M)
        text = re.sub(rf"^(\s*){old}(\s+\w+\s*\()", rf"\g<1>{new}\g<2>", text, flags=re.M)
    return f"// generated by tests/scan/capture_chains.py from {netlist.path}\n" + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", nargs=3, metavar=("NETLIST", "CHAINS", "REGISTERS"), required=True)
    parser.add_argument("--top", nargs=3, metavar=("NETLIST", "CHAINS", "REGISTERS"))
    parser.add_argument("--unscanned", action="append", default=[],
                        help="scope whose registers stay off the chains, such as the clock controller")
    parser.add_argument("--suffix", default="_netlist")
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    slice_netlist = Netlist(arguments.slice[0])
    netlists = [slice_netlist]
    top_netlist = None
    if arguments.top:
        top_netlist = Netlist(arguments.top[0], {slice_netlist.module: slice_netlist.ports})
        netlists.append(top_netlist)
    cell_masters(netlists)

    # slice chains
    slice_registers = read_registers(arguments.slice[2])
    slice_outputs = slice_netlist.ports["scan_out"]
    slice_chains = chains_of(slice_netlist, slice_outputs[1] - slice_outputs[2] + 1)
    slice_record = read_record(arguments.slice[1])
    check_record("slice", slice_chains, slice_record)
    if set(slice_record) != set(range(len(slice_chains))):
        fail("the slice's stitching record does not list every chain")
    chained = {name for chain in slice_chains for _, name in chain.flops}
    for chain in slice_chains:
        if chain.scan_in != f"scan_in[{chain.index}]":
            fail(f"slice chain {chain.index} starts at {chain.scan_in}")
    plain = {"slice": unpaired("slice", slice_netlist, slice_registers, chained, [])}
    phase_of_slice_chain = {index: int(row["phase"]) for index, row in slice_record.items()}
    slice_phase = {name: phase_of_slice_chain[chain.index] for chain in slice_chains for _, name in chain.flops}

    # spine chains, through the slice instances and the turn banks
    if top_netlist:
        top_registers = read_registers(arguments.top[2])
        instances = [name for name, (master, _) in top_netlist.cells.items() if master == slice_netlist.module]
        top_outputs = top_netlist.ports["scan_out"]
        chains = chains_of(top_netlist, top_outputs[1] - top_outputs[2] + 1, slice_chains)
        top_record = read_record(arguments.top[1])
        phases = {}
        for chain in chains:
            scopes = [scope for scope, _ in chain.flops if scope]
            if chain.index in top_record:
                if scopes:
                    fail(f"spine chain {chain.index} is a turn chain of the record but runs through {scopes[0]}")
                row = top_record[chain.index]
                if int(row["length"]) != len(chain.flops) or chain.flops[0][1] != row["first"].replace("\\", "") \
                        or chain.flops[-1][1] != row["last"].replace("\\", ""):
                    fail(f"spine chain {chain.index} differs from the stitching record")
                phases[chain.index] = int(row["phase"])
            else:
                seen = {slice_phase[name] for scope, name in chain.flops if scope}
                if len(seen) != 1:
                    fail(f"spine chain {chain.index} runs through slice chains of phases {sorted(seen)}")
                phases[chain.index] = seen.pop()
            if chain.scan_in != f"scan_in[{chain.index}]":
                fail(f"spine chain {chain.index} starts at {chain.scan_in}")
        chained = {name for chain in chains for scope, name in chain.flops if not scope}
        plain["top"] = unpaired("top", top_netlist, top_registers, chained, arguments.unscanned)
        levels = {"": top_registers}
        levels.update({name: slice_registers for name in instances})
    else:
        chains = slice_chains
        phases = phase_of_slice_chain
        instances = []
        levels = {"": slice_registers}

    # registers and variables
    flops = []
    for chain in chains:
        for (scope, instance), inversion in zip(chain.flops, chain.inversions):
            level = scope or ("top" if top_netlist else "slice")
            path, bit, name, stored_inverted = register_of(level, levels[scope], scope, instance)
            flops.append((chain.index, path, bit, name, inversion, stored_inverted))
    registers = sorted({(path, bit, name) for _, path, bit, name, _, _ in flops})
    if len(registers) != len(flops):
        fail("two flip-flops are paired with one register")
    register_index = {(path, bit): index for index, (path, bit, _) in enumerate(registers)}
    variables = sorted({path for path, _, _ in registers})
    variable_index = {path: index for index, path in enumerate(variables)}

    with open(arguments.out / "chains.txt", "w") as handle:
        handle.write(f"{len(chains)} {len(flops)} {len(registers)} {len(variables)}\n")
        position = 0
        for chain in chains:
            handle.write(f"{chain.index} {phases[chain.index]} {len(chain.flops)} {chain.out_inversion % 2}\n")
            for _ in chain.flops:
                _, path, bit, _, inversion, stored_inverted = flops[position]
                handle.write(f"{register_index[(path, bit)]} {inversion % 2} {stored_inverted}\n")
                position += 1
        for path, bit, name in registers:
            handle.write(f"{variable_index[path]} {bit} {name}\n")

    with open(arguments.out / "reference.svh", "w") as handle:
        handle.write("// generated by tests/scan/capture_chains.py\n")
        handle.write("task automatic deposit_reference();\n")
        for index, path in enumerate(variables):
            handle.write(f"  `CAPTURE_DEPOSIT({index}, {path})\n")
        handle.write("endtask\n\ntask automatic sample_reference();\n")
        for index, path in enumerate(variables):
            handle.write(f"  `CAPTURE_SAMPLE({index}, {path})\n")
        handle.write("endtask\n")

    names = {slice_netlist.module: slice_netlist.module + arguments.suffix}
    (arguments.out / "slice_netlist.v").write_text(renamed(slice_netlist, names))
    if top_netlist:
        names[top_netlist.module] = top_netlist.module + arguments.suffix
        (arguments.out / "top_netlist.v").write_text(renamed(top_netlist, names))

    lengths = [len(chain.flops) for chain in chains]
    extra = sum(1 for chain in chains for inversion in chain.inversions + [chain.out_inversion] if inversion % 2)
    print(f"capture chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flip-flops, "
          f"{len(flops)} flip-flops paired with {len(registers)} register bits in {len(variables)} variables")
    print(f"capture chains: {extra} hops with an inverter beside the flip-flops' own")
    for level, names_plain in plain.items():
        print(f"capture chains: {level} flip-flops off the chains: {len(names_plain)}")
        groups = {}
        for name in names_plain:
            group = re.sub(r"\[\d+\]", "[*]", name.split("$")[0])
            groups[group] = groups.get(group, 0) + 1
        for group in sorted(groups):
            print(f"  {groups[group]:4d} {group}")
    if instances:
        print(f"capture chains: slice instances {' '.join(instances)}")


if __name__ == "__main__":
    main()
