"""Copy a gate netlist with some output ports of its top turned into plain wires.

usage: remove_ports.py TOP IN.v OUT.v PORT...
"""

import re
import sys


def main():
    top, source, target, *ports = sys.argv[1:]
    text = open(source).read()
    head = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not head:
        sys.exit(f"{source}: no module {top}")
    body_start, body_end = head.end(), text.find("endmodule", head.end())
    names = [name.strip() for name in head[1].split(",")]
    kept = [name for name in names if name not in ports]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: {top} has no port {', '.join(missing)}")
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: {port} is not declared once as an output of {top}")
    header = f"module {top}({', '.join(kept)});"
    open(target, "w").write(text[:head.start()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
