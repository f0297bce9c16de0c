# Scan chain tracer

import argparse
import re
import sys

SCAN_DATA = "SCD"
SCAN_OUTPUT = "Q"
CHAINS = 8

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S)",
    re.S,
)


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def read_liberty(paths):
    """Pin directions of every cell, and the function of single-input cells."""
    cells = {}
    group = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)")
    attribute = re.compile(r"\b(direction|function)\s*:\s*\"?([^\";]+)\"?\s*;")
    for path in paths:
        print(f"scan: reading {path}")
        with open(path) as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in re.finditer(f"{group.pattern}|{attribute.pattern}", text):
            kind, name, key, value = match.groups()
            if kind == "cell":
                cell = cells.setdefault(name, {"directions": {}, "functions": {}})
                pin = None
            elif kind in ("pin", "bus") and cell is not None:
                pin = name
            elif key and cell is not None and pin is not None:
                if key == "direction":
                    cell["directions"].setdefault(pin, value.strip())
                else:
                    cell["functions"][pin] = value.replace(" ", "")
    if not cells:
        fail("no cell in the Liberty files")
    return cells


def pass_cell(cell):
    """Input pin and inversion of a buffer, delay cell or inverter, or None."""
    inputs = [pin for pin, direction in cell["directions"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["directions"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[()]", "", cell["functions"].get(outputs[0], ""))
    if function == inputs[0]:
        return inputs[0], False
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return inputs[0], True
    return None


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1):
            yield match.group(1)


def read_signals(stream, first):
    """A net, a bit of a bus, a constant or a concatenation as a list of names, and the next token."""
    if first == "{":
        signals = []
        token = next(stream)
        while token != "}":
            if token == ",":
                token = next(stream)
                continue
            part, token = read_signals(stream, token)
            signals.extend(part)
        return signals, next(stream)
    token = next(stream)
    if token == "[":
        index = next(stream)
        if next(stream) != "]":
            raise ValueError(f"part select of {first} is not read")
        return [f"{first}[{index}]"], next(stream)
    return [first], token


def skip_to(stream, end):
    token = next(stream)
    while token != end:
        token = next(stream)


def read_instance(stream, cell):
    """Name and named connections of one instance."""
    name = next(stream)
    if name == "#":
        fail(f"parameters of an instance of {cell} are not read")
    if next(stream) != "(":
        fail(f"instance {name} of {cell} is not read")
    pins = {}
    token = next(stream)
    while token != ")":
        if token != ".":
            fail(f"instance {name} connects by order, which is not read")
        pin = next(stream)
        if next(stream) != "(":
            fail(f"pin {pin} of {name} is not read")
        token = next(stream)
        signals = []
        if token != ")":
            try:
                signals, token = read_signals(stream, token)
            except ValueError as error:
                fail(f"pin {pin} of {name}: {error}")
            if token != ")":
                fail(f"pin {pin} of {name} is not read")
        pins[pin] = signals
        token = next(stream)
        if token == ",":
            token = next(stream)
    if next(stream) != ";":
        fail(f"instance {name} does not end")
    return name, pins


def read_netlist(path, top):
    """Instances of the top module with their pin nets, and its single-bit assignments."""
    print(f"scan: reading {path}")
    with open(path) as handle:
        stream = tokens(handle.read())
    instances = []
    aliases = {}
    found = False
    in_top = False
    for token in stream:
        # Enter the top module past its header
        if token == "module":
            in_top = next(stream) == top
            found = found or in_top
            skip_to(stream, ";")
            continue
        if token == "endmodule" or not in_top:
            in_top = in_top and token != "endmodule"
            continue

        # Skip declarations
        if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            skip_to(stream, ";")
            continue

        # Take single-bit assignments as buffers
        if token == "assign":
            target, token = read_signals(stream, next(stream))
            if token != "=":
                fail(f"assignment to {target} is not read")
            source, token = read_signals(stream, next(stream))
            if token != ";" or len(source) != len(target):
                fail(f"assignment to {target} is not read")
            aliases.update(zip(target, source))
            continue

        name, pins = read_instance(stream, token)
        instances.append((token, name, pins))
    if not found or not instances:
        fail(f"no instance of module {top} in {path}")
    return instances, aliases


def trace(instances, aliases, cells):
    """Follow each scan output back to its scan input, one register at a time."""
    drivers = {}
    scan_registers = set()
    for cell, name, pins in instances:
        if cell not in cells:
            fail(f"cell {cell} of {name} is not in the Liberty files")
        directions = cells[cell]["directions"]
        if SCAN_DATA in directions and SCAN_OUTPUT in directions:
            scan_registers.add(name)
        for pin, signals in pins.items():
            if directions.get(pin) == "output":
                for signal in signals:
                    if signal in drivers:
                        fail(f"net {signal} has two drivers, {drivers[signal][1]} and {name}")
                    drivers[signal] = (cell, name, pin, pins)
    print(f"scan: {len(instances)} instances, {len(scan_registers)} scan registers")
    if not scan_registers:
        fail("no scan register in the netlist")

    chains = []
    chained = {}
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        registers = []
        inverted = False
        seen = set()
        while net != f"scan_in[{chain}]":
            if net in seen:
                fail(f"chain {chain} runs in a loop at net {net}")
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                where = registers[-1] if registers else f"scan_out[{chain}]"
                fail(f"chain {chain} is cut at net {net}, before {where}")
            cell, name, pin, pins = drivers[net]
            if name in scan_registers and pin == SCAN_OUTPUT:
                if name in chained:
                    fail(f"register {name} is on chains {chained[name]} and {chain}")
                chained[name] = chain
                registers.append(name)
                source = pins.get(SCAN_DATA, [])
            else:
                through = pass_cell(cells[cell])
                if through is None:
                    fail(f"chain {chain} reaches {cell} {name}, which is neither a buffer nor a scan register")
                inverted ^= through[1]
                source = pins.get(through[0], [])
            if len(source) != 1:
                fail(f"chain {chain} is cut at {name}, whose input has no single net")
            net = source[0]
        registers.reverse()
        chains.append((registers, inverted))
        if not registers:
            fail(f"chain {chain} holds no register")

    unchained = sorted(scan_registers - set(chained))
    if unchained:
        fail(f"{len(unchained)} scan registers are on no chain, such as {unchained[0]}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--plusargs", required=True, help="file of the chains' lengths for the bench")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    try:
        instances, aliases = read_netlist(arguments.netlist, arguments.top)
    except StopIteration:
        fail(f"{arguments.netlist} ends inside a statement")
    chains = trace(instances, aliases, cells)

    # Report and hand the lengths to the bench
    lines = ["// Generated by scripts/scan_chains.py from " + arguments.netlist]
    for chain, (registers, inverted) in enumerate(chains):
        polarity = ", inverted" if inverted else ""
        print(f"scan: chain {chain} {len(registers):5d} registers{polarity}, "
              f"first {registers[0]}, last {registers[-1]}")
        lines.append(f"+chain_length{chain}={len(registers)}")
        lines.append(f"+chain_inverted{chain}={int(inverted)}")
    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = sum(len(registers) for registers, _ in chains)
    print(f"scan: PASS {len(chains)} chains hold all {total} scan registers")


if __name__ == "__main__":
    main()
