#!/usr/bin/env python3
"""Scan chains of a flat netlist: trace, testbench parameters, and a broken copy."""

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\(\S+)(?:\s*\[\s*(\d+)\s*\])?|([A-Za-z_][\w$]*)(?:\s*\[\s*(\d+)\s*\])?"
                   r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DOMAINS = ("clk_reg", "clk_dsp", "clk_core")


class NetlistError(Exception):
    pass


def tokens(text):
    """Names, with any bit-select joined, constants and punctuation."""
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, escaped_bit, name, bit, number, mark = match.groups()
        if escaped is not None or name is not None:
            word = escaped if escaped is not None else name
            select = escaped_bit if escaped is not None else bit
            yield ("n", word if select is None else f"{word}[{select}]")
        elif number is not None:
            yield ("c", number)
        else:
            yield ("p", mark)


def read_netlist(path):
    """Ports, instances (cell, name, pin to net) and assigns of the one module."""
    text = pathlib.Path(path).read_text()
    stream = tokens(text)
    ports = {}
    instances = []
    assigns = []
    statement = []
    for token in stream:
        if token == ("p", ";"):
            parse_statement(statement, ports, instances, assigns)
            statement = []
        elif token == ("n", "endmodule"):
            statement = []
        else:
            statement.append(token)
    if not ports or not instances:
        raise NetlistError(f"{path}: no module with ports and cells")
    return ports, instances, assigns


def parse_statement(statement, ports, instances, assigns):
    if not statement:
        return
    head = statement[0][1]
    if head == "module":
        return
    if head in ("input", "output", "inout"):
        low = high = None
        names = []
        index = 1
        if statement[index] == ("p", "["):
            high = int(statement[index + 1][1])
            low = int(statement[index + 3][1])
            index += 5
        for kind, text in statement[index:]:
            if kind == "n":
                names.append(text)
        for name in names:
            if high is None:
                ports[name] = head
            else:
                for bit in range(min(low, high), max(low, high) + 1):
                    ports[f"{name}[{bit}]"] = head
        return
    if head in ("wire", "supply0", "supply1", "tri"):
        return
    if head == "assign":
        if len(statement) != 4 or statement[2] != ("p", "="):
            raise NetlistError("unparsed assign: " + " ".join(text for _, text in statement))
        assigns.append((statement[1][1], statement[3][1]))
        return

    # Cell instance, with concatenated pins (macros only) left unconnected
    cell = head
    index = 1
    if statement[index] == ("p", "#"):
        depth = 0
        while True:
            index += 1
            if statement[index] == ("p", "("):
                depth += 1
            elif statement[index] == ("p", ")"):
                depth -= 1
                if depth == 0:
                    break
        index += 1
    if statement[index][0] != "n" or statement[index + 1] != ("p", "("):
        raise NetlistError("unparsed statement: " + " ".join(text for _, text in statement[:8]))
    name = statement[index][1]
    pins = {}
    index += 2
    while index < len(statement) - 1:
        if statement[index] == ("p", "."):
            pin = statement[index + 1][1]
            if statement[index + 2] != ("p", "("):
                raise NetlistError(f"unparsed pin {pin} of {name}")
            if statement[index + 3] == ("p", ")"):
                pins[pin] = None
                index += 4
            elif statement[index + 4] == ("p", ")"):
                kind, text = statement[index + 3]
                pins[pin] = text if kind == "n" else "const:" + text
                index += 5
            else:
                depth = 0
                while True:
                    if statement[index] == ("p", "("):
                        depth += 1
                    elif statement[index] == ("p", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                pins[pin] = None
                index += 1
        else:
            index += 1
    instances.append((cell, name, pins))


def output_pins(model_files, direction="output"):
    """Output (or input) pin names of every module in the model files."""
    outputs = {}
    for path in model_files:
        text = COMMENT.sub(" ", pathlib.Path(path).read_text())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\b" + direction + r"\b([^;()]*)", module.group(2)):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1)).replace(",", " ").split()
                names.update(word for word in words if word not in ("logic", "reg", "wire", "signed"))
            outputs[module.group(1)] = names
    return outputs


def spare_problems(instances, ports, outputs, inputs, names):
    """Why each named spare flop is not a spare: every input must be on a tie
    cell's net and no output may drive a cell or a port."""
    drivers = {}
    readers = set()
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if net is None or net.startswith("const:"):
                continue
            if pin in outputs.get(cell, ()):
                drivers[net] = cell
            else:
                readers.add(net)
    wanted = set(names)
    problems = []
    for cell, name, pins in instances:
        if name not in wanted:
            continue
        for pin in sorted(inputs.get(cell, ())):
            net = pins.get(pin)
            if net is None:
                problems.append(f"spare flop {name}: input {pin} is open")
            elif not net.startswith("const:") and not drivers.get(net, "").startswith("TIE"):
                problems.append(f"spare flop {name}: input {pin} is on {net}, not on a tie cell")
        for pin in sorted(outputs.get(cell, ())):
            net = pins.get(pin)
            if net is not None and (net in readers or net in ports):
                problems.append(f"spare flop {name}: output {pin} drives {net}")
    return problems


def chain_domains(path):
    """Clock port of each chain index, from the scan chain constraints."""
    text = pathlib.Path(path).read_text()
    domains = {}
    for clock, indices in re.findall(r"^\s*(clk_\w+)\s*\{([\d\s]+)\}", text, re.M):
        for index in indices.split():
            domains[int(index)] = clock
    if not domains:
        raise NetlistError(f"{path}: no chain found")
    return domains


def trace_chains(ports, instances, assigns, outputs, count):
    """Each chain from scan_out back to scan_in: its flops in shift order and inversion."""
    drivers = {}
    for position, (cell, name, pins) in enumerate(instances):
        if cell not in outputs:
            if cell.startswith("fakeram"):
                continue
            raise NetlistError(f"no model for cell {cell} ({name})")
        for pin in outputs[cell]:
            net = pins.get(pin)
            if net is not None:
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers")
                drivers[net] = (position, pin)
    assigned = {}
    for target, source in assigns:
        assigned[target] = source

    scan_flops = {position for position, (cell, _, _) in enumerate(instances) if cell.startswith("SDF")}
    plain_flops = [name for cell, name, _ in instances if re.match(r"(DFF|DHL|DLL)", cell)]
    owner = {}
    chains = []
    for chain in range(count):
        start = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        if ports.get(net) != "output" or ports.get(start) != "input":
            raise NetlistError(f"chain {chain}: no port {net} or {start}")
        flops = []
        inverted = 0
        problem = None
        for _ in range(len(instances) + len(assigns) + 2):
            if net == start:
                break
            if net in assigned:
                net = assigned[net]
                continue
            if net not in drivers:
                problem = f"net {net} has no driver"
                break
            position, pin = drivers[net]
            cell, name, pins = instances[position]
            if cell.startswith("SDF") and pin == "QN":
                if position in owner:
                    problem = f"flop {name} is also on chain {owner[position]}"
                    break
                owner[position] = chain
                flops.append(name)
                inverted ^= 1
                net = pins.get("SI")
            elif re.match(r"(BUF|HB)", cell):
                net = pins.get("A")
            elif re.match(r"(INV|CKINV)", cell):
                inverted ^= 1
                net = pins.get("A")
            else:
                problem = f"net {net} is driven by {cell} {name}, not by a scan flop or buffer"
                break
            if net is None:
                problem = f"{name} has an open input"
                break
            if net.startswith("const:"):
                problem = f"an input of {name} is tied to {net[6:]}"
                break
        else:
            problem = "the trace does not end"
        if problem is None and net != start:
            problem = "the trace does not end"
        flops.reverse()
        chains.append({"chain": chain, "flops": flops, "inverted": inverted, "problem": problem})
    unchained = [instances[position][1] for position in sorted(scan_flops - set(owner))]
    return chains, unchained, plain_flops


def write_parameters(path, chains, domains, source):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(chain["inverted"]) for chain in chains)
    clocks = ", ".join(str(DOMAINS.index(domains[chain["chain"]])) for chain in chains)
    path.write_text(
        f"// Generated by scripts/scan_shift/scan_chains.py from {source}\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n"
        f"localparam int CHAIN_CLOCK [CHAINS] = '{{{clocks}}};\n")


def trace_command(args):
    domains = chain_domains(args.chains)
    ports, instances, assigns = read_netlist(args.netlist)
    outputs = output_pins(args.models)
    chains, unchained, plain_flops = trace_chains(ports, instances, assigns, outputs, len(domains))

    problems = []
    if args.spares:
        spares = [name for name in unchained + plain_flops if name.startswith(args.spares)]
        inputs = output_pins(args.models, "input")
        problems.extend(spare_problems(instances, ports, outputs, inputs, spares))
        unchained = [name for name in unchained if not name.startswith(args.spares)]
        plain_flops = [name for name in plain_flops if not name.startswith(args.spares)]
        print(f"{len(spares)} spare flops ({args.spares}*) on no chain, each input on a tie cell's net "
              f"and no output read" if not problems else f"{len(spares)} spare flops ({args.spares}*) checked")
    for chain in chains:
        state = chain["problem"] or "traced"
        print(f"chain {chain['chain']:2d} {domains[chain['chain']]:8s} {len(chain['flops']):5d} flops, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}, {state}")
        if chain["problem"]:
            problems.append(f"chain {chain['chain']}: {chain['problem']}")
        elif not chain["flops"]:
            problems.append(f"chain {chain['chain']}: no flop")
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    total = sum(len(chain["flops"]) for chain in chains)
    print(f"{total} scan flops on {len(chains)} chains")
    if problems:
        for problem in problems:
            print(f"scan_chains: {problem}")
        return 1
    write_parameters(args.parameters, chains, domains, args.netlist)
    return 0


def break_command(args):
    """A copy with the clocks of two flops on different domains swapped, or one chain cut."""
    domains = chain_domains(args.chains)
    ports, instances, assigns = read_netlist(args.netlist)
    outputs = output_pins(args.models)
    chains, _, _ = trace_chains(ports, instances, assigns, outputs, len(domains))
    text = pathlib.Path(args.netlist).read_text()
    pins = {name: connections for _, name, connections in instances}

    if args.swap_clocks:
        first, second = args.swap_clocks
        if domains[first] == domains[second] or not chains[first]["flops"] or not chains[second]["flops"]:
            raise NetlistError("the two chains must be traced and on different clocks")
        names = [chains[chain]["flops"][len(chains[chain]["flops"]) // 2] for chain in (first, second)]
        text = reconnect(text, names[0], "CLK", pins[names[0]]["CLK"], escape(pins[names[1]]["CLK"]))
        text = reconnect(text, names[1], "CLK", pins[names[1]]["CLK"], escape(pins[names[0]]["CLK"]))
        print(f"swapped the clocks of {names[0]} (chain {first}) and {names[1]} (chain {second})")
    elif args.untie_spare:
        spare = next((name for cell, name, _ in instances
                      if name.startswith(args.untie_spare) and re.match(r"(SDF|DFF)", cell)), None)
        if spare is None or not chains[0]["flops"]:
            raise NetlistError(f"no spare flop {args.untie_spare}* or chain 0 not traced")
        flop = chains[0]["flops"][len(chains[0]["flops"]) // 2]
        text = reconnect(text, spare, "D", pins[spare]["D"], escape(pins[flop]["QN"]))
        print(f"joined the D input of spare flop {spare} to {pins[flop]['QN']}, the output of {flop} (chain 0)")
    elif args.read_spare:
        text = read_spare(text, instances, outputs, args.read_spare)
    else:
        flops = chains[args.cut]["flops"]
        if not flops:
            raise NetlistError(f"chain {args.cut} is not traced")
        name = flops[len(flops) // 2]
        text = reconnect(text, name, "SI", pins[name]["SI"], "1'b0")
        print(f"tied the scan input of {name} (chain {args.cut}) low")
    pathlib.Path(args.output).write_text(text)
    return 0


# The spare flop is the last one with the prefix, so that it is not the
# untied case's, and the reader is the first logic cell with a connected
# input. Buffers and inverters are passed over, because a chain may run
# through them.
def read_spare(text, instances, outputs, prefix):
    spare = None
    for cell, name, pins in instances:
        if name.startswith(prefix) and re.match(r"(SDF|DFF)", cell):
            spare = (cell, name, pins)
    if spare is None:
        raise NetlistError(f"no spare flop {prefix}*")
    cell, name, pins = spare
    pin = sorted(outputs[cell])[0]
    if pins.get(pin) is not None:
        raise NetlistError(f"output {pin} of spare flop {name} is already on {pins[pin]}")

    skipped = re.compile(r"(SDF|DFF|DHL|DLL|ICG|TIE|BUF|HB|INV|CKINV|fakeram)")
    reader = None
    for reader_cell, reader_name, reader_pins in instances:
        if reader_name.startswith(prefix) or skipped.match(reader_cell) or reader_cell not in outputs:
            continue
        for reader_pin, net in sorted(reader_pins.items()):
            if reader_pin not in outputs[reader_cell] and net is not None and not net.startswith("const:"):
                reader = (reader_name, reader_pin, net)
                break
        if reader:
            break
    if reader is None:
        raise NetlistError("no logic cell to read the spare flop")
    reader_name, reader_pin, old_net = reader

    net = f"{name}_output"
    declaration = re.search(r"^\s*wire\s", text, re.M)
    if declaration is None:
        raise NetlistError("the netlist declares no wire")
    text = text[:declaration.start()] + f"\n wire {escape(net)};" + text[declaration.start():]
    pattern = re.compile(r"(\s" + re.escape(escape(name)) + r"\s*\([^;]*?)\)\s*;", re.S)
    text, done = pattern.subn(lambda match: match.group(1) + f",\n    .{pin}({escape(net)}));", text, count=1)
    if done != 1:
        raise NetlistError(f"could not connect {pin} of {name}")
    text = reconnect(text, reader_name, reader_pin, old_net, escape(net))
    print(f"joined {pin} of spare flop {name} to {reader_pin} of {reader_name}, which read {old_net}")
    return text


def reconnect(text, instance, pin, net, replacement):
    pattern = re.compile(r"(\s" + re.escape(escape(instance)) + r"\s*\([^;]*?)\." + pin + r"\(\s*" +
                         re.escape(escape(net)) + r"\s*\)", re.S)
    text, done = pattern.subn(lambda match: match.group(1) + f".{pin}({replacement})", text, count=1)
    if done != 1:
        raise NetlistError(f"could not reconnect {pin} of {instance}")
    return text


def escape(name):
    """The netlist's spelling of a name: escaped unless it is a plain word or bit-select."""
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--chains", required=True, help="scan chain constraints")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--parameters", required=True, type=pathlib.Path)
    trace.add_argument("--spares", metavar="PREFIX",
                       help="flops named so may stand on no chain if every input is tied and no output is read")
    broken = commands.add_parser("break")
    damage = broken.add_mutually_exclusive_group(required=True)
    damage.add_argument("--swap-clocks", nargs=2, type=int, metavar="CHAIN")
    damage.add_argument("--cut", type=int, metavar="CHAIN")
    damage.add_argument("--untie-spare", metavar="PREFIX",
                        help="join the D input of the first spare flop to a chain flop's output")
    damage.add_argument("--read-spare", metavar="PREFIX",
                        help="let a logic cell read the output of the last spare flop")
    broken.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        return trace_command(args) if args.command == "trace" else break_command(args)
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_chains: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
