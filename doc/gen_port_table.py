#!/usr/bin/env python3
"""Write the top-level port table of doc/interface.rst from the pin plan and the Trellis database.

The table lists every pin of every top-level port with its direction (from the top level's port
list), its site and I/O standard (from the LPF) and its bank and special function (from the Trellis
I/O database). It replaces the text between the two marker comments of the document. With --check
the document is left alone and the run fails if its table differs from the generated one.
"""
import argparse
import json
import re
import sys

PACKAGE = "CABGA756"
BEGIN = ".. BEGIN generated port table"
END = ".. END generated port table"

PORT_PATTERN = re.compile(
    r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*,?\s*(?://.*)?$")


def top_ports(path):
    # Port list of the top level, in declaration order
    ports = []
    in_list = False
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if re.match(r"^\s*\)\s*\(\s*$", line):
                in_list = True
                continue
            if in_list and re.match(r"^\s*\);\s*$", line):
                break
            if not in_list or not line.strip() or line.strip().startswith("//"):
                continue
            match = PORT_PATTERN.match(line)
            if not match:
                sys.exit(f"gen_port_table: {path}:{number}: port declaration not understood: {line.strip()}")
            direction, high, low, name = match.groups()
            if high is None:
                ports.append((name, direction, [name]))
            else:
                step = -1 if int(high) >= int(low) else 1
                bits = range(int(high), int(low) + step, step)
                ports.append((name, direction, [f"{name}[{b}]" for b in sorted(bits)]))
    if not ports:
        sys.exit(f"gen_port_table: no ports found in {path}")
    return ports


def read_lpf(path):
    sites, standards = {}, {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            locate = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', text)
            buffer = re.fullmatch(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+);', text)
            frequency = re.fullmatch(r'FREQUENCY PORT "([^"]+)" [\d.]+ MHz;', text)
            if locate:
                sites[locate.group(1)] = locate.group(2)
            elif buffer:
                standards[buffer.group(1)] = buffer.group(2)
            elif not frequency:
                sys.exit(f"gen_port_table: {path}:{number}: line not understood: {text}")
    return sites, standards


def read_iodb(path):
    with open(path) as f:
        database = json.load(f)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, location in database["packages"][PACKAGE].items():
        m = metadata[(location["row"], location["col"], location["pio"])]
        pins[name] = (m["bank"], m.get("function", ""))
    return pins


def table(ports, sites, standards, pins):
    rows = []
    seen = set()
    for _, direction, bits in ports:
        for bit in bits:
            if bit not in sites:
                sys.exit(f"gen_port_table: port {bit} has no site in the pin plan")
            if bit not in standards:
                sys.exit(f"gen_port_table: port {bit} has no I/O standard in the pin plan")
            site = sites[bit]
            if site not in pins:
                sys.exit(f"gen_port_table: site {site} of {bit} is not a pin of {PACKAGE}")
            if site in seen:
                sys.exit(f"gen_port_table: site {site} is used twice")
            seen.add(site)
            bank, function = pins[site]
            rows.append((bit, direction, site, str(bank), standards[bit], function or "-"))
    unknown = sorted(set(sites) - {bit for _, _, bits in ports for bit in bits})
    if unknown:
        sys.exit(f"gen_port_table: the pin plan places ports that the top level lacks: {' '.join(unknown)}")

    header = ("Port", "Direction", "Site", "Bank", "I/O standard", "Pin function")
    lines = [BEGIN, "", ".. list-table::", "   :header-rows: 1", "   :widths: 26 12 10 8 16 24", ""]
    for row in [header] + rows:
        lines.append(f"   * - ``{row[0]}``" if row is not header else f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines += ["", END]
    return "\n".join(lines), len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default="rtl/top/synproxy_top.sv")
    parser.add_argument("--lpf", default="constraints/synproxy_pins.lpf")
    parser.add_argument("--iodb", default="/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
    parser.add_argument("--document", default="doc/interface.rst")
    parser.add_argument("--check", action="store_true", help="fail if the document's table is out of date")
    arguments = parser.parse_args()

    generated, count = table(top_ports(arguments.top), *read_lpf(arguments.lpf), read_iodb(arguments.iodb))

    with open(arguments.document) as f:
        document = f.read()
    start, stop = document.find(BEGIN), document.find(END)
    if start < 0 or stop < start:
        sys.exit(f"gen_port_table: {arguments.document} lacks the marker comments of the port table")
    updated = document[:start] + generated + document[stop + len(END):]

    if arguments.check:
        if updated != document:
            sys.exit(f"gen_port_table: the port table of {arguments.document} is out of date")
        print(f"gen_port_table: {count} pins, table up to date")
        return
    with open(arguments.document, "w") as f:
        f.write(updated)
    print(f"gen_port_table: {count} pins written to {arguments.document}")


if __name__ == "__main__":
    main()
