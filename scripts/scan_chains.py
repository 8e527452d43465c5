#!/usr/bin/env python3
# Scan chains of the final netlists

import argparse
import os
import re
import sys

LEVELS = ("sav_slice", "sav_confirm", "sav_top")
PARTITIONS = ("sav_slice", "sav_confirm")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]")


class NetlistError(Exception):
    pass


def say(text):
    print(f"scan_chains: {text}", flush=True)


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return directions


def tokens_of(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements_of(path):
    statement = []
    for token in tokens_of(path):
        if token == "endmodule":
            continue
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"{path}: the netlist ends inside a statement")


class Module:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}

    def read(self):
        for statement in statements_of(self.path):
            keyword = statement[0]
            if keyword == "module":
                self.name = statement[1]
            elif keyword in ("input", "output", "inout"):
                self.declare(statement)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                raise NetlistError(f"{self.path}: assign statements are not expected ({' '.join(statement)})")
            else:
                self.add_instance(statement)
        if self.name is None:
            raise NetlistError(f"{self.path}: no module")

    def declare(self, statement):
        direction = statement[0]
        rest = statement[1:]
        msb = lsb = None
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for name in (word for word in rest if word != ","):
            if msb is None:
                self.ports[name] = direction
                self.widths[name] = None
            else:
                self.widths[name] = (msb, lsb)
                step = 1 if lsb >= msb else -1
                for bit in range(msb, lsb + step, step):
                    self.ports[f"{name}[{bit}]"] = direction

    def add_instance(self, statement):
        master, name = statement[0], statement[1]
        if statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"{self.path}: cannot read the statement of {name}")
        body = statement[3:-1]
        pins = {}
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise NetlistError(f"{self.path}: cannot read a connection of {name}")
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = body[position + 3:end]
            position = end + 1
        self.instances[name] = (master, pins)

    def expand(self, widths):
        # Split bus pins into bits
        for name, (master, pins) in list(self.instances.items()):
            bits = {}
            for pin, expression in pins.items():
                nets = nets_of(expression, self.widths)
                width = widths.get(master, {}).get(pin)
                if width is None:
                    if len(nets) > 1:
                        raise NetlistError(f"{self.path}: {name}.{pin} takes {len(nets)} bits")
                    bits[pin] = nets[0] if nets else None
                    continue
                msb, lsb = width
                step = 1 if lsb >= msb else -1
                names = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
                if len(nets) != len(names):
                    raise NetlistError(f"{self.path}: {name}.{pin} takes {len(nets)} bits for {len(names)}")
                bits.update(zip(names, nets))
            self.instances[name] = (master, bits)


def nets_of(expression, widths):
    nets = []
    position = 0
    while position < len(expression):
        token = expression[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token:
            nets.append(None)
            position += 1
            continue
        if position + 3 < len(expression) and expression[position + 1] == "[" and expression[position + 3] == "]":
            nets.append(f"{token}[{expression[position + 2]}]")
            position += 4
            continue
        width = widths.get(token)
        if width:
            msb, lsb = width
            step = 1 if lsb >= msb else -1
            nets.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            nets.append(token)
        position += 1
    return nets


def is_scan_flop(master):
    return master.startswith("SDF")


def is_flop(master):
    return master.startswith(("SDF", "DFF", "DH", "DL", "ASYNC_DFF"))


def passes(master):
    # Give the input pin and polarity of a cell that a path may cross
    if master.startswith(("BUF", "HB")):
        return ("A", False)
    if master.startswith(("INV", "CKINV")):
        return ("A", True)
    return None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}

    def source(self, module, net, through_gates):
        # Follow a net back through buffers, inverters and clock gates to a port
        inverted = False
        for _ in range(10000):
            if module.ports.get(net) == "input":
                return net, inverted
            if net not in module.drivers:
                return None, inverted
            instance, pin = module.drivers[net]
            master, pins = module.instances[instance]
            step = passes(master)
            if step:
                net = pins[step[0]]
                inverted ^= step[1]
            elif through_gates and master.startswith("ICG") and pin == "GCLK":
                net = pins["CLK"]
            else:
                return f"{instance}/{pin}", inverted
        raise NetlistError(f"{module.path}: no end to the path through {net}")

    def chain(self, level, output):
        # Walk a chain back from its scan output to its scan input
        module = self.modules[level]
        net = output
        flops = []
        clocks = set()
        wrong_enables = []
        parts = []
        inverted = False
        for _ in range(100000):
            if module.ports.get(net) == "input":
                return {
                    "output": output, "input": net, "flops": flops, "clocks": clocks,
                    "inverted": inverted, "parts": parts, "wrong_enables": wrong_enables}
            if net is None:
                raise NetlistError(f"{level}: {output} leads back to a constant")
            if net not in module.drivers:
                raise NetlistError(f"{level}: {output} leads back to {net}, which nothing drives")
            instance, pin = module.drivers[net]
            master, pins = module.instances[instance]
            step = passes(master)
            if step:
                net = pins[step[0]]
                inverted ^= step[1]
            elif is_scan_flop(master):
                flops.append(instance)
                inverted ^= pin == "QN"
                clock, clock_inverted = self.source(module, pins["CLK"], True)
                clocks.add(clock if not clock_inverted else f"{clock} inverted")
                enable, enable_inverted = self.source(module, pins["SE"], False)
                if enable != "scan_en" or enable_inverted:
                    wrong_enables.append(instance)
                net = pins["SI"]
            elif master in PARTITIONS and pin.startswith("scan_out["):
                inner = self.chains[master][pin]
                clock, clock_inverted = self.source(module, pins["clk"], True)
                enable, enable_inverted = self.source(module, pins["scan_en"], False)
                if enable != "scan_en" or enable_inverted:
                    wrong_enables.extend(f"{instance}/{flop}" for flop in inner["flops"])
                clocks.add(clock if not clock_inverted else f"{clock} inverted")
                parts.append((instance, pin, inner))
                flops.extend(f"{instance}/{flop}" for flop in inner["flops"])
                inverted ^= inner["inverted"]
                net = pins[inner["input"]]
            else:
                raise NetlistError(f"{level}: {output} leads back to {instance}/{pin} ({master})")
        raise NetlistError(f"{level}: {output} does not end")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the final netlists.")
    parser.add_argument("--from", dest="build", default="build", help="build folder (default build)")
    parser.add_argument("--netlist", default="6_final.v", help="netlist name in each level's folder")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef",
        "fakeregfile_64x64.lef")]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    lefs.append(os.path.join(root, "views", "thermal_sensor.lef"))

    try:
        # Read the netlists
        directions = lef_directions(lefs)
        modules = {}
        widths = {}
        for level in LEVELS:
            path = os.path.join(arguments.build, level, arguments.netlist)
            say(f"reading {path}")
            module = Module(path)
            module.read()
            if module.name != level:
                raise NetlistError(f"{path} holds module {module.name}")
            modules[level] = module
            if level in PARTITIONS:
                directions[level] = dict(module.ports)
                for name, width in module.widths.items():
                    if width:
                        directions[level][name] = module.ports[f"{name}[{width[1]}]"]
                widths[level] = {name: width for name, width in module.widths.items() if width}

        # Take bus widths from the LEF pins
        for master, pins in directions.items():
            for pin in pins:
                match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                if match and master not in PARTITIONS:
                    base, bit = match.group(1), int(match.group(2))
                    msb, lsb = widths.setdefault(master, {}).get(base, (bit, bit))
                    widths[master][base] = (max(msb, bit), min(lsb, bit))

        # Find the driver of every net
        for level in LEVELS:
            modules[level].expand(widths)
            modules[level].drivers = {}
            for name, (master, pins) in modules[level].instances.items():
                if master not in directions:
                    raise NetlistError(f"{level}: no pin directions for {master} ({name})")
                for pin, net in pins.items():
                    base = pin.split("[")[0]
                    direction = directions[master].get(pin, directions[master].get(base))
                    if direction is None:
                        raise NetlistError(f"{level}: {master} has no pin {pin}")
                    if direction == "output" and net is not None:
                        if net in modules[level].drivers:
                            raise NetlistError(f"{level}: net {net} has two drivers")
                        modules[level].drivers[net] = (name, pin)

        # Trace every chain of each level
        tracer = Tracer(modules)
        failures = 0
        rows = []
        for level in LEVELS:
            module = modules[level]
            outputs = sorted((port for port, direction in module.ports.items()
                              if direction == "output" and port.startswith("scan_out[")),
                             key=lambda port: int(port[9:-1]))
            tracer.chains[level] = {}
            on_chains = 0
            for output in outputs:
                chain = tracer.chain(level, output)
                tracer.chains[level][output] = chain
                own = len(chain["flops"]) - sum(len(part[2]["flops"]) for part in chain["parts"])
                on_chains += own
                index = int(output[9:-1])
                if chain["input"] != f"scan_in[{index}]":
                    say(f"FAIL: {level} {output} starts at {chain['input']}")
                    failures += 1
                if len(chain["clocks"]) != 1:
                    say(f"FAIL: {level} {output} has flops on {sorted(chain['clocks'])}")
                    failures += 1
                if chain["wrong_enables"]:
                    say(f"FAIL: {level} {output} has {len(chain['wrong_enables'])} flops whose SE is not scan_en, "
                        f"such as {chain['wrong_enables'][0]}")
                    failures += 1
                rows.append((level, index, chain, own))
            scan_flops = [name for name, (master, _) in module.instances.items() if is_scan_flop(master)]
            other_flops = [name for name, (master, _) in module.instances.items()
                           if is_flop(master) and not is_scan_flop(master)]
            gates = [name for name, (master, _) in module.instances.items() if master.startswith("ICG")]
            closed = [name for name in gates
                      if tracer.source(module, module.instances[name][1]["SE"], False) != ("scan_en", False)]
            say(f"{level}: {len(outputs)} chains, {on_chains} of {len(scan_flops)} scan flops on them, "
                f"{len(other_flops)} flops without scan, {len(gates) - len(closed)} of {len(gates)} "
                f"clock gates opened by scan_en")
            if closed:
                say(f"FAIL: {level} has {len(closed)} clock gates whose SE is not scan_en, such as {closed[0]}")
                failures += 1
            if on_chains != len(scan_flops):
                say(f"FAIL: {level} has {len(scan_flops) - on_chains} scan flops on no chain")
                failures += 1
    except (NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        say(f"ERROR: {error}")
        return 1

    # Print each level's own chains
    print()
    print(f"{'Level':<12} {'Chain':>5} {'Clock':<9} {'Own flops':>9} {'Block flops':>11} "
          f"{'Input':<12} {'Output':<13} {'Inverting':<9} Through")
    for level, index, chain, own in rows:
        through = ", ".join(f"{instance} {pin}" for instance, pin, _ in chain["parts"]) or "-"
        clock = ",".join(sorted(chain["clocks"]))
        print(f"{level:<12} {index:>5} {clock:<9} {own:>9} {len(chain['flops']):>11} "
              f"{chain['input']:<12} {chain['output']:<13} {'yes' if chain['inverted'] else 'no':<9} {through}")

    top = [chain for level, _, chain, _ in rows if level == "sav_top"]
    lengths = [len(chain["flops"]) for chain in top]
    print()
    say(f"block: {len(top)} chains, {sum(lengths)} flops, longest {max(lengths)}, shortest {min(lengths)}")
    if failures:
        say(f"ERROR: {failures} faults in the chains")
        return 1
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
