import re
import sys

PORT = "op_link_up"


def pins(statement):
    return {name: net.strip() for name, net in re.findall(r"\.(\w+)\(([^()]*)\)", statement)}


# the flop behind op_link_up loses its data input, so it holds an unknown through both resets
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_netlist.py NETLIST OUT.v")
    statements = open(sys.argv[1]).read().split(";")
    drivers = {}
    for index, statement in enumerate(statements):
        connections = pins(statement)
        for output in ("Y", "QN"):
            if output in connections:
                drivers[connections[output]] = (index, output)

    net = PORT
    while True:
        if net not in drivers:
            sys.exit(f"{PORT}: no driver found for net {net}")
        index, output = drivers[net]
        if output == "QN":
            break
        connections = pins(statements[index])
        if set(connections) != {"A", "Y"}:
            sys.exit(f"{PORT}: reached {statements[index].split()[1]} before a flop")
        net = connections["A"]

    statements[index] = re.sub(r"\.D\([^()]*\)", ".D()", statements[index])
    print(f"{PORT}: data input of {statements[index].split()[1]} cut")
    open(sys.argv[2], "w").write(";".join(statements))


if __name__ == "__main__":
    main()
