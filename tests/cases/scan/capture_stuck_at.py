#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Writes a copy of a netlist with one stuck-at fault: one input pin of the flip-flop of
# an RTL register, or with --gate the output of the logic gate behind that pin, found
# back through buffers and inverters, at every load of that gate. The capture
# simulation must fail on it.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scan"))
from capture_chains import BUFFER, CELL, INVERTER, PIN, Netlist, bits_of, read_registers  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("registers")
    parser.add_argument("register", help="RTL name of the register, as in the register record")
    parser.add_argument("pin")
    parser.add_argument("value", choices=("0", "1"))
    parser.add_argument("out")
    parser.add_argument("--gate", action="store_true")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    rows = [row for rows in read_registers(arguments.registers).values() for row in rows
            if row["source"] == arguments.register and row["fate"] == "kept"]
    if len(rows) != 1:
        sys.exit(f"capture_stuck_at.py: {len(rows)} kept registers named {arguments.register}")
    instance = rows[0]["instance"]
    if instance not in netlist.cells:
        sys.exit(f"capture_stuck_at.py: {instance} is not in {arguments.netlist}")
    master, pins = netlist.cells[instance]
    if arguments.pin not in pins:
        sys.exit(f"capture_stuck_at.py: {instance} ({master}) has no pin {arguments.pin}")
    net = pins[arguments.pin][0]

    # back to the gate
    place = f"pin {arguments.pin} of {instance}"
    passed = []
    while arguments.gate:
        source = netlist.driver.get(net)
        if source is None or source[0] == "assign":
            sys.exit(f"capture_stuck_at.py: no gate drives {net}")
        name, pin, _ = source
        driver_master = netlist.cells[name][0]
        if BUFFER.match(driver_master) or INVERTER.match(driver_master):
            passed.append(driver_master)
            net = netlist.cells[name][1]["A"][0]
            continue
        place = f"output {pin} of {driver_master} {name}, {len(passed)} buffers and inverters before {instance}/{arguments.pin}"
        break

    # every load of the net takes the constant, or only the named pin
    driver = netlist.driver.get(net, ("", "", None))[:2]
    constant = f"1'b{arguments.value}"
    loads = 0

    def tie(cell, pin_match):
        nonlocal loads
        pin, connection = pin_match.group(1), pin_match.group(2)
        nets = bits_of(connection)
        if net not in nets or (cell, pin) == driver or not (arguments.gate or (cell, pin) == (instance, arguments.pin)):
            return pin_match.group(0)
        loads += nets.count(net)
        tied = [constant if bit == net else bit for bit in nets]
        joined = "{" + ", ".join(tied) + "}" if connection.strip().startswith("{") else tied[0]
        return f".{pin}({joined})"

    pieces = []
    start = 0
    for match in CELL.finditer(netlist.text):
        if net not in match.group(3):
            continue
        cell = match.group(2).lstrip("\\")
        pieces.append(netlist.text[start:match.start()])
        pieces.append(PIN.sub(lambda pin_match: tie(cell, pin_match), match.group(0)))
        start = match.end()
    pieces.append(netlist.text[start:])
    if loads == 0:
        sys.exit(f"capture_stuck_at.py: nothing loads {net}")
    Path(arguments.out).write_text("".join(pieces))
    print(f"{arguments.register}: stuck at {arguments.value} at the {place} (net {net}, {loads} loads tied)")


if __name__ == "__main__":
    main()
