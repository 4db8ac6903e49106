#!/usr/bin/env python3
import argparse
import re
import sys

PASS_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
HEADER = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace("\\", "")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.assigns = {}

    def bits(self, port):
        _, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for body in text.split("endmodule"):
            statements = body.split(";")
            first = re.match(r"\s*module\s+(\S+)", statements[0])
            if not first:
                continue
            module = Module(first.group(1))
            modules[module.name] = module
            for statement in statements[1:]:
                parse_statement(module, statement)
    return modules


def parse_statement(module, statement):
    declaration = DECLARATION.match(statement)
    if declaration:
        kind, _, msb, lsb, names = declaration.groups()
        if kind != "wire":
            for name in names.split(","):
                module.ports[net_name(name)] = (kind, None if msb is None else int(msb),
                                                None if lsb is None else int(lsb))
        return
    assign = re.match(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
    if assign:
        module.assigns.setdefault(net_name(assign.group(2)), []).append(net_name(assign.group(1)))
        return
    header = HEADER.match(statement)
    if not header:
        if statement.strip():
            raise ChainError(f"{module.name}: unparsed statement: {statement.strip()[:80]}")
        return
    cell, instance, body = header.groups()
    instance = net_name(instance)
    pins = {}
    for pin, net in CONNECTION.findall(body):
        pin = net_name(pin)
        if net.startswith("{"):
            pins[pin] = [net_name(part) for part in net[1:-1].split(",")]
        elif net:
            pins[pin] = net_name(net)
    module.instances[instance] = (cell, pins)
    for pin, net in pins.items():
        for index, bit in enumerate(net if isinstance(net, list) else [net]):
            module.loads.setdefault(bit, []).append((instance, pin, index))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}

    def block_bit(self, cell, pin, index, pins):
        # bit name of a bus pin of a hardened block, from its concatenation
        module = self.modules[cell]
        if isinstance(pins[pin], list):
            return module.bits(pin)[index]
        return pin

    def block_net(self, cell, pins, port_bit):
        port = port_bit.partition("[")[0]
        if port not in pins:
            return None
        if isinstance(pins[port], list):
            return pins[port][self.modules[cell].bits(port).index(port_bit)]
        return pins[port]

    def next_stops(self, module, net, seen):
        # every scan input that the net reaches through buffers and inverters
        stops = []
        if net in seen:
            return stops
        seen.add(net)
        for target in module.assigns.get(net, []):
            stops += self.next_stops(module, target, seen)
        if net.split("[")[0] == "scan_out" and module.ports.get("scan_out", ("",))[0] == "output":
            stops.append(("port", net, 0))
        for instance, pin, index in module.loads.get(net, []):
            cell, pins = module.instances[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", instance, 0))
            elif (PASS_CELL.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
                inverted = 1 if INVERTER.match(cell) else 0
                for kind, name, inversions in self.next_stops(module, pins["Y"], seen):
                    stops.append((kind, name, inversions + inverted))
            elif cell in self.modules:
                bit = self.block_bit(cell, pin, index, pins)
                if bit.startswith("scan_in"):
                    stops.append(("block", (instance, bit), 0))
        return stops

    def trace(self, module_name, port_bit):
        key = (module_name, port_bit)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        net = port_bit
        flops = []
        inverters = 0
        visited = set()
        while True:
            stops = self.next_stops(module, net, set())
            where = flops[-1] if flops else port_bit
            if not stops:
                raise ChainError(f"{module_name} {port_bit}: chain ends after {where} without reaching scan_out")
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                raise ChainError(f"{module_name} {port_bit}: chain branches after {where} to {names}")
            kind, name, inversions = stops[0]
            inverters += inversions
            if kind == "port":
                result = {"flops": flops, "length": len(flops), "inverters": inverters,
                          "out": name, "first": flops[0] if flops else "", "last": flops[-1] if flops else ""}
                self.chains[key] = result
                return result
            if kind == "flop":
                if name in visited:
                    raise ChainError(f"{module_name} {port_bit}: chain loops at {name}")
                visited.add(name)
                flops.append(name)
                cell, pins = module.instances[name]
                if "QN" not in pins:
                    raise ChainError(f"{module_name} {port_bit}: {name} has no QN net")
                net = pins["QN"]
                continue
            instance, bit = name
            cell, pins = module.instances[instance]
            inner = self.trace(cell, bit)
            flops += [f"{instance}/{flop}" for flop in inner["flops"]]
            inverters += inner["inverters"]
            net = self.block_net(cell, pins, inner["out"])
            if net is None:
                raise ChainError(f"{module_name} {port_bit}: {instance} leaves {inner['out']} unconnected")


def read_report(path):
    chains = {}
    with open(path) as report:
        lines = report.read().split("\n")
    if not lines or lines[0].split() != ["chain", "flops", "wire_um", "first", "last"]:
        raise ChainError(f"{path}: no chain table")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ChainError(f"{path}: unparsed line: {line}")
        chains[int(fields[0])] = (int(fields[1]), net_name(fields[3]), net_name(fields[4]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--report", action="append", required=True,
                        help="MODULE=FILE, the chain table written at stitching")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    errors = []
    try:
        modules = parse(args.netlist)
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in the netlists")
        reports = {}
        for entry in args.report:
            module, _, path = entry.partition("=")
            reports[module] = read_report(path)
    except (ChainError, OSError) as error:
        print(f"trace: {error}")
        return 1

    # a chain that cannot be traced is still simulated, with the length
    # from the table, so that the simulation shows the fault too
    tracer = Tracer(modules)
    rows = []
    for k in range(args.chains):
        try:
            chain = tracer.trace(args.top, f"scan_in[{k}]")
            if chain["out"] != f"scan_out[{k}]":
                errors.append(f"scan_in[{k}] reaches {chain['out']}")
        except ChainError as error:
            errors.append(str(error))
            length = reports.get(args.top, {}).get(k, (0, "", ""))[0]
            chain = {"flops": [], "length": length, "inverters": 0, "out": "", "first": "", "last": "",
                     "broken": True}
        rows.append(chain)

    # cross-check against the tables written at stitching, chain by chain
    # and level by level
    for module_name, table in reports.items():
        for k, (length, first, last) in sorted(table.items()):
            chain = tracer.chains.get((module_name, f"scan_in[{k}]"))
            if chain is None:
                errors.append(f"{module_name} chain {k} of the table was not traced")
                continue
            if chain["length"] != length:
                errors.append(f"{module_name} chain {k}: {chain['length']} flops traced, table says {length}")
            if (chain["first"], chain["last"]) != (first, last):
                errors.append(f"{module_name} chain {k}: ends {chain['first']} .. {chain['last']}, "
                              f"table says {first} .. {last}")
        for (traced_module, port), chain in tracer.chains.items():
            k = int(port[len("scan_in["):-1])
            own = [flop for flop in chain["flops"] if "/" not in flop]
            if traced_module == module_name and own and k not in table:
                errors.append(f"{module_name} chain {k} is missing from the table")

    # every scan flop of every level on exactly one chain
    for module_name, module in modules.items():
        on_chain = set()
        for (traced_module, _), chain in tracer.chains.items():
            if traced_module == module_name:
                on_chain.update(flop for flop in chain["flops"] if "/" not in flop)
        scan_flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
        if not scan_flops:
            continue
        missing = scan_flops - on_chain
        if missing:
            errors.append(f"{module_name}: {len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")

    # the testbench expects the polarity of the flop count alone
    for k, chain in enumerate(rows):
        if chain["inverters"] % 2:
            errors.append(f"chain {k}: {chain['inverters']} inverters on its links")
    with open(args.out, "w") as table:
        for k, chain in enumerate(rows):
            table.write(f"{k} {chain['length']} {chain['length'] % 2}\n")
    for k, chain in enumerate(rows):
        if chain.get("broken"):
            print(f"trace: chain {k}: broken, simulated with the table's {chain['length']} flops")
        else:
            print(f"trace: chain {k}: {chain['length']} flops, {chain['inverters']} inverters, "
                  f"{chain['first']} .. {chain['last']}")
    for error in errors:
        print(f"trace: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
