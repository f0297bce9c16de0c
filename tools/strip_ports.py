"""Remove ports from a flat gate netlist, keeping their nets as wires."""

import re
import sys


def strip(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    names = re.findall(r"[\\\w\[\]$.]+", header[header.index("(") + 1:])
    kept = [name for name in names if name not in ports]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"strip_ports: no port {', '.join(missing)} in the module header")
    module = header[:header.index("(")]
    text = module + "(" + ",\n    ".join(kept) + text[header_end:]
    for port in ports:
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\3", text)
        if count != 1:
            raise SystemExit(f"strip_ports: found {count} declarations of {port}")
    return text


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, ports))
    print(f"strip_ports: wrote {target} without {' '.join(ports)}")


if __name__ == "__main__":
    main()
