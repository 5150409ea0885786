import re
import sys

CUT_CHAIN = 3
CUT_AFTER = 400
SWAPPED = (5, 6)


def pins(statement):
    return {name: net.strip() for name, net in re.findall(r"\.(\w+)\(([^()]*)\)", statement)}


# the scan load reached from a net through buffers; a flop output can feed several buffers,
# hold buffers on its functional fanout among them, so every branch is followed
def next_scan_load(net, scan_loads, buffer_loads, statements):
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net in scan_loads:
            return net
        nets.extend(pins(statements[index])["Y"] for index in buffer_loads.get(net, []))
    return None


# chain 3 opened after its 400th flop, whose successor is left with SI unconnected
def cut(text):
    statements = text.split(";")
    scan_loads = {}
    buffer_loads = {}
    for index, statement in enumerate(statements):
        words = statement.split()
        if len(words) < 2:
            continue
        connections = pins(statement)
        if "SI" in connections and "QN" in connections:
            scan_loads[connections["SI"]] = index
        elif words[0].startswith(("BUF", "HB")) and "A" in connections:
            buffer_loads.setdefault(connections["A"], []).append(index)

    net = f"scan_in[{CUT_CHAIN}]"
    for _ in range(CUT_AFTER):
        found = next_scan_load(net, scan_loads, buffer_loads, statements)
        if found is None:
            sys.exit(f"chain {CUT_CHAIN} ends at net {net} before {CUT_AFTER} flops")
        net = pins(statements[scan_loads[found]])["QN"]
    found = next_scan_load(net, scan_loads, buffer_loads, statements)
    if found is None:
        sys.exit(f"chain {CUT_CHAIN} ends at net {net} after {CUT_AFTER} flops")
    index = scan_loads[found]
    statements[index] = re.sub(r"\.SI\([^()]*\)", ".SI()", statements[index])
    print(f"chain {CUT_CHAIN} cut at {statements[index].split()[1]}")
    return ";".join(statements)


# scan_in[5] and scan_in[6] trade places, so two chains of equal length and parity trade patterns
def swap(text):
    first, second = (f"(scan_in[{chain}])" for chain in SWAPPED)
    if first not in text or second not in text:
        sys.exit(f"no load on scan_in[{SWAPPED[0]}] or scan_in[{SWAPPED[1]}]")
    print(f"scan_in[{SWAPPED[0]}] and scan_in[{SWAPPED[1]}] swapped")
    return text.replace(first, "(held)").replace(second, first).replace("(held)", second)


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("cut", "swap"):
        sys.exit("usage: bad_netlist.py NETLIST OUT.v cut|swap")
    text = open(sys.argv[1]).read()
    text = cut(text) if sys.argv[3] == "cut" else swap(text)
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
