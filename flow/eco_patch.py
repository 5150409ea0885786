#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")

# the tree takes its clock gates in LVT (cts.tcl), so new gates start there too
GATE_MASTER = "ICGx1_ASAP7_75t_L"


def cell_pins():
    pins = {}
    paths = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
    paths += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
    for path in paths:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].lower()
                elif words[0] == "USE" and master and pin and words[1] in ("POWER", "GROUND"):
                    pins[master].pop(pin, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def kind(master):
    if master.startswith(("DFFHQN", "SDFH")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master in MACROS:
        return "macro"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def generated(net):
    return re.fullmatch(r"_\d+_", net) is not None


class Netlist:
    def __init__(self, path, pins):
        self.path = path
        self.pins = pins
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.aliases = []
        self.read()
        self.connect()

    @staticmethod
    def name(token):
        token = token.strip()
        return token[1:].strip() if token.startswith("\\") else token

    def declare(self, statement):
        match = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        direction, high, low, names = match.groups()
        bits = []
        for name in names.split(","):
            name = self.name(name)
            if high is None:
                bits.append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                bits += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
        (self.inputs if direction == "input" else self.outputs).extend(bits)

    def read(self):
        opener = gzip.open if self.path.endswith(".gz") else open
        with opener(self.path, "rt") as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        connection = re.compile(r"\.(\\\S+\s|[A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head == "module":
                self.top = re.split(r"[\s(]", statement.split(None, 1)[1])[0]
            elif head in ("input", "output", "inout"):
                self.declare(statement)
            elif head in ("wire", "reg", "supply0", "supply1"):
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases.append((self.name(left), self.name(right)))
            else:
                match = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    sys.exit(f"{self.path}: cannot read '{statement[:80]}'")
                master, name, body = match.groups()
                connections = {}
                for pin, net in connection.findall(body):
                    pin = self.name(pin)
                    if net.startswith("{"):
                        parts = [self.name(part) for part in net.strip("{}").split(",")]
                        for bit, part in enumerate(reversed(parts)):
                            if part:
                                connections[f"{pin}[{bit}]"] = part
                    elif self.name(net):
                        connections[pin] = self.name(net)
                self.insts[self.name(name)] = (master, connections)

    def connect(self):
        self.alias = {}
        for left, right in self.aliases:
            self.alias[left] = self.alias.get(right, right)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.drivers[port] = ("port", port)
        for port in self.outputs:
            self.loads[self.canon(port)].append(("port", port))
        for name, (master, connections) in self.insts.items():
            directions = self.pins.get(master)
            if directions is None:
                sys.exit(f"{self.path}: no pins known for {master}")
            for pin, net in connections.items():
                net = self.canon(net)
                if directions.get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def canon(self, net):
        return self.alias.get(net, net)

    def registers(self):
        return {name: master for name, (master, _) in self.insts.items() if kind(master) in ("flop", "gate")}

    def pin_net(self, inst, pin):
        net = self.insts[inst][1].get(pin)
        return None if net is None else self.canon(net)

    def clock_source(self, inst, pin):
        """the clock gate or port that drives a clock pin, through buffers"""
        net = self.pin_net(inst, pin)
        seen = set()
        while net is not None:
            driver = self.drivers.get(net)
            if driver is None:
                break
            name, _ = driver
            if name == "port":
                return ("port", driver[1])
            master = self.insts[name][0]
            if kind(master) == "gate":
                return ("gate", name)
            if not master.startswith("BUF") or name in seen:
                return ("cell", master)
            seen.add(name)
            net = self.pin_net(name, "A")
        return ("open", "")

    def sources(self):
        found = {}
        for port in self.inputs:
            found["pi:" + port] = port
        for name, (master, connections) in self.insts.items():
            if kind(master) == "flop" and "QN" in connections:
                found["q:" + name] = self.canon(connections["QN"])
            elif kind(master) == "macro":
                for pin, net in connections.items():
                    if self.pins[master].get(pin) == "output":
                        found[f"m:{name}/{pin}"] = self.canon(net)
        return found

    def sinks(self):
        """next state of every register, clock-gate enables, macro inputs and output ports"""
        found = {}
        for port in self.outputs:
            found["po:" + port] = self.canon(port)
        for name, (master, connections) in self.insts.items():
            category = kind(master)
            if category == "flop" and master.startswith("SDFH"):
                found["d:" + name] = tuple(self.canon(connections.get(pin, "")) for pin in ("SE", "SI", "D"))
            elif category == "flop":
                found["d:" + name] = self.canon(connections.get("D", ""))
            elif category == "gate":
                for pin in ("ENA", "SE"):
                    found[f"{pin.lower()}:{name}"] = self.canon(connections.get(pin, ""))
            elif category == "macro":
                for pin, net in connections.items():
                    if self.pins[master].get(pin) == "input" and pin != "clk":
                        found[f"mi:{name}/{pin}"] = self.canon(net)
        return found


def verilog_id(text):
    return "\\" + text + " "


def cut_model(netlist, module, tag, source_keys, sink_keys, hold, observe):
    """the netlist with every register cut: its output a module input, its next state a module output"""
    wires = set()
    body = []

    def net_id(net):
        if not net:
            return "1'bx"
        wires.add(net)
        return verilog_id(f"{tag}:{net}")

    for key, net in netlist.sources().items():
        if key in hold:
            body.append(f"  assign {net_id(net)} = 1'b{hold[key]};")
        elif key in source_keys:
            body.append(f"  assign {net_id(net)} = {verilog_id(key)};")
    for name, (master, connections) in netlist.insts.items():
        if kind(master) == "logic":
            ports = ", ".join(f".{pin}({net_id(netlist.canon(net))})" for pin, net in sorted(connections.items()))
            body.append(f"  {master} {verilog_id(tag + ':' + name)} ({ports});")
    sinks = netlist.sinks()
    for key in sink_keys:
        value = sinks.get(key)
        if value is None:
            body.append(f"  assign {verilog_id(key)} = 1'bx;")
        elif isinstance(value, tuple):
            select, scan, data = (net_id(net) for net in value)
            body.append(f"  assign {verilog_id(key)} = {select} ? {scan} : {data};")
        else:
            body.append(f"  assign {verilog_id(key)} = {net_id(value)};")
    for net in observe:
        body.append(f"  assign {verilog_id('w:' + net)} = {net_id(net)};")

    outputs = list(sink_keys) + ["w:" + net for net in observe]
    lines = [f"module {module} (" + ", ".join(verilog_id(key) for key in list(source_keys) + outputs) + ");"]
    lines += [f"  input {verilog_id(key)};" for key in source_keys]
    lines += [f"  output {verilog_id(key)};" for key in outputs]
    lines += [f"  wire {verilog_id(tag + ':' + net)};" for net in sorted(wires)]
    return "\n".join(lines + body) + "\nendmodule\n"


def liberty_files():
    files = []
    for name in VTS.values():
        for group, stamp in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            path = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{name}_TT_nldm_{stamp}.lib")
            files.append(path if os.path.exists(path) else path + ".gz")
    return files


def prove(gold, gate, work, label, hold=None, observe=(), skip=(), structural=False):
    """Yosys equivalence of every common sink, with registers matched by name; returns counts and unproven keys"""
    hold = hold or {}
    source_keys = sorted((set(gold.sources()) | set(gate.sources())) - set(hold))
    sink_keys = sorted(key for key in set(gold.sinks()) & set(gate.sinks()) if not any(re.fullmatch(pattern, key) for pattern in skip))
    os.makedirs(work, exist_ok=True)
    models = os.path.join(work, f"{label}_models.v")
    with open(models, "w") as file:
        file.write(cut_model(gold, "gold", "g", source_keys, sink_keys, hold, observe))
        file.write(cut_model(gate, "gate", "p", source_keys, sink_keys, hold, observe))

    # equiv_struct pairs inner cells by structure, so its unproven points may be inner nets; the
    # plan leaves it out, since it needs every unproven register input by name
    script = os.path.join(work, f"{label}.ys")
    with open(script, "w") as file:
        for path in liberty_files():
            file.write(f"read_liberty -ignore_miss_func {path}\n")
        file.write(f"read_verilog {models}\n")
        file.write("hierarchy -check\nflatten gold gate\nopt_clean\n")
        file.write("equiv_make gold gate equiv\nhierarchy -top equiv\nopt_clean\n")
        if structural:
            file.write("equiv_struct\n")
        file.write("equiv_simple\nequiv_status\n")
    log = os.path.join(work, f"{label}.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    counts = None
    pairs = set()
    with open(log) as file:
        text = file.read()
    status = text[text.rfind("Executing EQUIV_STATUS"):]
    match = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven", status, re.S)
    if match:
        counts = tuple(int(value) for value in match.groups())
    if result.returncode != 0 or counts is None:
        sys.exit(f"{label}: yosys did not finish, see {log}")

    # an unproven point is printed under one of the names that share its signal, so every
    # key on the same pair of nets is unproven with it
    def identities(netlist, tag):
        sinks = netlist.sinks()
        sources = netlist.sources()

        def identity(name):
            if name.startswith("w:"):
                return netlist.canon(name[2:])
            if name.startswith(tag + ":"):
                return netlist.canon(name[len(tag) + 1:])
            if name in sinks:
                value = sinks[name]
                return ("mux", name) if isinstance(value, tuple) else value
            if name in sources:
                return sources[name]
            return ("unknown", name)
        return identity

    gold_identity = identities(gold, "g")
    gate_identity = identities(gate, "p")
    for line in status.splitlines():
        match = re.search(r"Unproven \$equiv \S+: \\(\S+)_gold \\(\S+)_gate\s", line + " ")
        if match:
            pairs.add((gold_identity(match.group(1)), gate_identity(match.group(2))))
    keys = sink_keys + ["w:" + net for net in observe]
    unproven = sorted(key for key in keys if (gold_identity(key), gate_identity(key)) in pairs)
    return len(source_keys), len(sink_keys), counts, unproven


def sink_pin(key):
    """instance and pin of a sink key"""
    category, name = key.split(":", 1)
    if category == "d":
        return name, "D"
    if category in ("ena", "se"):
        return name, category.upper()
    if category == "mi":
        return tuple(name.split("/", 1))
    return "port", name


def new_net(net):
    return "eco_" + net.strip("_") if generated(net) else "eco_" + net


def new_cell(inst):
    return "eco_" + inst.strip("_") if generated(inst) else "eco_" + inst


def plan(args):
    pins = cell_pins()
    release = Netlist(args.release, pins)
    patched = Netlist(args.patched, pins)
    os.makedirs(args.work, exist_ok=True)

    # registers
    old = release.registers()
    new = patched.registers()
    added = sorted(set(new) - set(old))
    dropped = sorted(set(old) - set(new))
    common = sorted(set(new) & set(old))
    reclocked = [name for name in common if release.clock_source(name, "CLK") != patched.clock_source(name, "CLK")]

    # named nets that both netlists drive from logic, observed by the proof
    named = sorted(net for net in set(release.drivers) & set(patched.drivers)
                   if not generated(net) and net not in release.inputs
                   and release.drivers[net][0] != "port" and patched.drivers[net][0] != "port"
                   and kind(release.insts[release.drivers[net][0]][0]) == "logic"
                   and kind(patched.insts[patched.drivers[net][0]][0]) == "logic")
    sources, sinks, counts, unproven = prove(release, patched, args.work, "release_patched", observe=named)
    changed = [key for key in unproven if not key.startswith("w:")]
    unequal = {key[2:] for key in unproven if key.startswith("w:")}

    # a named net is a boundary if the database still drives it, through buffers, from the release's driver
    database_root = {}
    with open(args.database_nets) as file:
        for line in file:
            words = line.split()
            if len(words) == 3:
                database_root[words[0]] = (words[1], words[2])
    boundary_nets = {net for net in named if net not in unequal and database_root.get(net) == release.drivers[net]}

    lines = []
    cone = {}
    order = []

    def reference(net):
        net = patched.canon(net)
        driver = patched.drivers.get(net)
        if driver is None:
            sys.exit(f"plan: {net} has no driver in {args.patched}")
        inst, pin = driver
        if inst == "port":
            return f"port {pin}"
        category = kind(patched.insts[inst][0])
        if category == "flop":
            return f"new {new_net(net)}" if inst in added else f"qn {inst}"
        if category == "macro":
            return f"macro {inst} {pin}"
        if category == "gate":
            sys.exit(f"plan: the gated clock of {inst} reaches logic")
        if net in boundary_nets:
            return f"net {net}"
        if inst not in cone:
            cone[inst] = new_cell(inst)
            order.append(inst)
        return f"new {new_net(net)}"

    def clock_reference(inst):
        source_kind, source = patched.clock_source(inst, "CLK")
        if source_kind == "port":
            return f"root {source}"
        if source_kind == "gate" and source in added:
            return f"new {new_net(patched.pin_net(source, 'GCLK'))}"
        if source_kind == "gate":
            return f"gclk {source}"
        sys.exit(f"plan: {inst} is clocked from {source_kind} {source}")

    # new registers and clock gates keep their names
    for inst in added:
        master, connections = patched.insts[inst]
        if kind(master) == "gate":
            lines.append(f"cell {inst} {GATE_MASTER}")
            lines.append(f"pin {inst} CLK {clock_reference(inst)}")
            for pin in ("ENA", "SE"):
                lines.append(f"pin {inst} {pin} {reference(connections[pin])}")
            lines.append(f"pin {inst} GCLK new {new_net(patched.canon(connections['GCLK']))}")
        else:
            lines.append(f"cell {inst} {master}")
            lines.append(f"pin {inst} CLK {clock_reference(inst)}")
            lines.append(f"pin {inst} D {reference(connections['D'])}")
            if "QN" in connections:
                lines.append(f"pin {inst} QN new {new_net(patched.canon(connections['QN']))}")

    # changed inputs of registers, gates, macros and ports
    patched_sinks = patched.sinks()
    for key in changed:
        inst, pin = sink_pin(key)
        if inst == "port":
            lines.append(f"output {pin} {reference(patched_sinks[key])}")
        else:
            lines.append(f"reconnect {inst} {pin} {reference(patched_sinks[key])}")
    for inst in reclocked:
        lines.append(f"reconnect {inst} CLK {clock_reference(inst)}")

    # the cones, new cells throughout
    index = 0
    while index < len(order):
        inst = order[index]
        index += 1
        master, connections = patched.insts[inst]
        lines.append(f"cell {cone[inst]} {master}")
        for pin, net in sorted(connections.items()):
            if pins[master].get(pin) == "output":
                lines.append(f"pin {cone[inst]} {pin} new {new_net(patched.canon(net))}")
            else:
                lines.append(f"pin {cone[inst]} {pin} {reference(net)}")

    with open(os.path.join(args.work, "plan.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")

    domains = collections.Counter()
    for inst in added:
        if kind(new[inst]) == "flop":
            source = patched.clock_source(inst, "CLK")
            while source[0] == "gate":
                source = patched.clock_source(source[1], "CLK")
            domains[source[1]] += 1
    with open(os.path.join(args.work, "points.txt"), "w") as file:
        file.write(f"proof: {sources} register outputs and inputs, {sinks} register inputs and outputs compared, "
                   f"{len(named)} named nets observed\n")
        file.write(f"proof: {counts[0]} $equiv cells, {counts[1]} proven, {counts[2]} unproven\n")
        for inst in added:
            file.write(f"new {kind(new[inst])} {inst}\n")
        for inst in dropped:
            file.write(f"dropped {kind(old[inst])} {inst}\n")
        for key in changed:
            file.write(f"changed {key}\n")
        for inst in reclocked:
            file.write(f"reclocked {inst} {release.clock_source(inst, 'CLK')[1]} -> {patched.clock_source(inst, 'CLK')[1]}\n")
        for net in sorted(boundary_nets):
            file.write(f"boundary net {net}\n")
        for net in sorted(unequal):
            file.write(f"unequal net {net}\n")
    flops = sum(1 for inst in added if kind(new[inst]) == "flop")
    print(f"plan: {flops} new flops ({', '.join(f'{count} on {clock}' for clock, count in sorted(domains.items()))}), "
          f"{len(added) - flops} new clock gates, {len(dropped)} dropped registers")
    print(f"plan: {counts[0]} points compared, {counts[1]} proven, {len(changed)} register, gate, macro "
          f"or port inputs changed, {len(reclocked)} registers reclocked")
    print(f"plan: {len(order)} cone cells, {len(boundary_nets)} named nets reused, {len(unequal)} named nets changed")
    if dropped:
        for inst in dropped:
            print(f"plan: {inst} of the release is gone from the patched netlist")
        sys.exit("plan: registers of the release are missing, which this patch does not handle")


def check(args):
    pins = cell_pins()
    database = Netlist(args.netlist, pins)
    patched = Netlist(args.patched, pins)
    failures = []

    # registers by name, clocks by their gate or port
    ours = database.registers()
    theirs = patched.registers()
    for inst in sorted(set(ours) - set(theirs)):
        failures.append(f"register {inst} only in {args.netlist}")
    for inst in sorted(set(theirs) - set(ours)):
        failures.append(f"register {inst} only in {args.patched}")
    clocked = sorted(set(ours) & set(theirs))
    clocked += [inst for inst, (master, _) in patched.insts.items() if kind(master) == "macro"]
    for inst in clocked:
        pin = "clk" if kind(patched.insts[inst][0]) == "macro" else "CLK"
        if inst not in database.insts:
            failures.append(f"macro {inst} missing")
            continue
        if database.clock_source(inst, pin) != patched.clock_source(inst, pin):
            failures.append(f"clock of {inst}: {database.clock_source(inst, pin)} against {patched.clock_source(inst, pin)}")
    print(f"check: {len(set(ours) & set(theirs))} registers and clock gates matched by name, clocks compared")

    # next state of every register with scan_en at 0, as in functional mode
    sources, sinks, counts, unproven = prove(patched, database, args.work, args.label, hold={"pi:scan_en": 0},
                                             skip=(r"po:scan_out\[\d+\]",), structural=True)
    missing = set(patched.sinks()) - set(database.sinks()) - {f"po:scan_out[{bit}]" for bit in range(16)}
    for key in sorted(missing):
        failures.append(f"{key} missing")
    for key in unproven:
        failures.append(f"{key} not proven")
    if counts[2] and not unproven:
        failures.append(f"{counts[2]} inner points not proven, listed in {args.work}/{args.label}.log")
    print(f"check: {sinks} register inputs, clock-gate enables, macro inputs and outputs compared, "
          f"{counts[1]} of {counts[0]} points proven")
    with open(os.path.join(args.work, f"{args.label}_failures.txt"), "w") as file:
        file.write("".join(line + "\n" for line in failures))
    for line in failures[:20]:
        print(f"check: {line}")
    if failures:
        print(f"LOGIC FAIL: {len(failures)} differences, listed in {args.work}/{args.label}_failures.txt")
        sys.exit(1)
    print("LOGIC PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("plan")
    command.add_argument("--release", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--database-nets", required=True)
    command.add_argument("--work", required=True)
    command = commands.add_parser("check")
    command.add_argument("--netlist", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--work", required=True)
    command.add_argument("--label", default="check")
    args = parser.parse_args()
    plan(args) if args.command == "plan" else check(args)


if __name__ == "__main__":
    main()
