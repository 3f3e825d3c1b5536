#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py TOP NETLIST PORT...")
    top, path, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(path, encoding="utf-8") as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    if any(re.match(r"(input|output|inout)\b", name) for name in names):
        sys.exit(f"drop_ports: {top} declares its ports in the header, which is not handled")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {top} has no port {port}")
        names.remove(port)
        # The port stays as a wire, so whatever drives it is kept and left unread.
        declaration = re.compile(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        wire = re.compile(r"\bwire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
        if not declaration.search(body):
            sys.exit(f"drop_ports: no output declaration of {port}")
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(lambda match: f"wire {match.group(1)}{port};", body, count=1)

    new_header = f"module {top} ({', '.join(names)});"
    sys.stdout.write(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
