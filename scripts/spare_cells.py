import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="List the unused spare cells of a flat netlist.")
parser.add_argument("netlist", type=pathlib.Path, help="flat Verilog netlist of one module")
parser.add_argument("--lef", action="append", required=True, type=pathlib.Path,
                    help="cell LEF that gives the pin directions of the spares")
parser.add_argument("--flops", action="store_true",
                    help="print the number of scan flops that are not unused spares instead")
args = parser.parse_args()

SPARE = re.compile(r"spare_g(\d+)_\w+$")
SCAN_FLOP = re.compile(r"SDF\w+_ASAP7")


def fail(message):
    sys.exit(f"{args.netlist}: {message}")


# PIN DIRECTIONS
# Supply pins are left out. Clock pins count as inputs.
directions = {}
for lef in args.lef:
    master = pin = None
    for line in lef.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            directions[master] = {}
        elif master and words[0] == "PIN":
            pin = words[1]
            direction, supply = "INOUT", False
        elif master and pin and words[0] == "DIRECTION":
            direction = words[1]
        elif master and pin and words[0] == "USE":
            supply = words[1] in ("POWER", "GROUND")
        elif words[0] == "END" and len(words) > 1:
            if master and words[1] == pin:
                if not supply:
                    directions[master][pin] = direction
                pin = None
            elif words[1] == master:
                master = None

# TOKENS
TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|(\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+)|([A-Za-z_][\w$]*)|(\d+)|([(){}\[\]:;,.=#]))", re.S)
text = args.netlist.read_text()
tokens = []
position = 0
while position < len(text):
    match = TOKEN.match(text, position)
    if not match:
        if text[position:].strip() == "":
            break
        line = text.count("\n", 0, position) + 1
        fail(f"line {line}: cannot read {text[position:position + 40].split()[0]!r}")
    position = match.end()
    comment, escaped, constant, word, number, mark = match.groups()
    if comment:
        continue
    if escaped:
        tokens.append(("name", escaped[1:]))
    elif constant:
        tokens.append(("constant", constant))
    elif word:
        tokens.append(("name", word))
    elif number:
        tokens.append(("number", number))
    else:
        tokens.append(("mark", mark))

index = 0


def peek():
    return tokens[index] if index < len(tokens) else ("end", "")


def take(expected=None):
    global index
    kind, value = peek()
    if kind == "end" or (expected and value != expected):
        fail(f"expected {expected or 'more'} near token {index}, found {value!r}")
    index += 1
    return value


def skip_to(mark):
    while take() != mark:
        pass


# NETS
# A reference becomes the list of bit nets that it names, or None for a constant bit.
ranges = {}


def bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def range_of():
    take("[")
    high = int(take())
    low = high
    if peek()[1] == ":":
        take(":")
        low = int(take())
    take("]")
    return high, low


def reference():
    kind, value = peek()
    if value == "{":
        take("{")
        nets = reference()
        while peek()[1] == ",":
            take(",")
            nets += reference()
        take("}")
        return nets
    if kind == "constant":
        take()
        width = int(value.split("'")[0])
        return [None] * width
    if kind != "name":
        fail(f"expected a net near token {index}, found {value!r}")
    take()
    if peek()[1] == "[":
        high, low = range_of()
        return bits(value, high, low)
    if value in ranges:
        return bits(value, *ranges[value])
    return [value]


# MODULE
pins = {}
cells = {}
if take() != "module":
    fail("does not start with a module")
module = take()
skip_to(";")
while True:
    kind, word = peek()
    if word == "endmodule":
        take()
        break
    if kind != "name":
        fail(f"unexpected {word!r} near token {index}")
    take()
    if word in ("input", "output", "inout", "wire"):
        span = range_of() if peek()[1] == "[" else None
        names = [take()]
        while peek()[1] == ",":
            take(",")
            names.append(take())
        take(";")
        for name in names:
            if span:
                ranges[name] = span
            if word != "wire":
                for net in (bits(name, *span) if span else [name]):
                    pins.setdefault(net, []).append(("port", name))
    elif word == "assign":
        left = reference()
        take("=")
        right = reference()
        take(";")
        for net in left + right:
            if net:
                pins.setdefault(net, []).append(("assign", ""))
    else:
        master, name = word, take()
        if name in cells:
            fail(f"instance {name} appears twice")
        take("(")
        connections = {}
        while peek()[1] != ")":
            take(".")
            pin = take()
            take("(")
            connections[pin] = reference() if peek()[1] != ")" else []
            take(")")
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        cells[name] = (master, connections)
        for pin, nets in connections.items():
            for net in nets:
                if net:
                    pins.setdefault(net, []).append((name, pin))
if index != len(tokens):
    fail(f"text after endmodule of {module}")

# SPARES
# A tie net is sound when its group's tie cell of the same level is its only driver. A spare
# gate or flop is unused when every input is on a sound tie net of its own group and every
# output is open. A tie cell is unused when each other pin on its net belongs to an unused spare
# of its group. Every other cell named as a spare is ordinary logic.
groups = {}
for name in cells:
    match = SPARE.match(name)
    if match:
        groups[name] = match.group(1)


def drives(name, pin):
    return directions.get(cells[name][0], {}).get(pin) != "INPUT" if name in cells else True


def sound_tie(net, group):
    level = {"hi": "TIEHI", "lo": "TIELO"}.get(net.rsplit("_", 1)[-1])
    if net not in (f"spare_g{group}_hi", f"spare_g{group}_lo"):
        return False
    drivers = [(name, pin) for name, pin in pins.get(net, []) if drives(name, pin)]
    if len(drivers) != 1:
        return False
    name, pin = drivers[0]
    return groups.get(name) == group and cells[name][0].startswith(level)


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


reasons = {}
ties = []
for name, group in groups.items():
    master, connections = cells[name]
    if master not in directions:
        reasons[name] = f"cell {master} has no LEF"
        continue
    inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
    if not inputs:
        ties.append(name)
        continue
    problems = []
    for pin in inputs:
        nets = connections.get(pin, [])
        if len(nets) != 1 or nets[0] is None:
            problems.append(f"input {pin} not on a net")
        elif not sound_tie(nets[0], group):
            problems.append(f"input {pin} on {nets[0]}, not tied by its group's tie cell")
    for pin, direction in directions[master].items():
        if direction == "INPUT":
            continue
        for net in connections.get(pin, []):
            others = [other for other in pins.get(net, []) if other != (name, pin)] if net else [None]
            if others:
                problems.append(f"output {pin} on {net or 'a constant'}, with {plural(len(others), 'other pin')}")
    if problems:
        reasons[name] = ", ".join(problems)

for name in ties:
    master, connections = cells[name]
    group = groups[name]
    problems = []
    for pin in directions[master]:
        for net in connections.get(pin, []):
            if net not in (f"spare_g{group}_hi", f"spare_g{group}_lo"):
                problems.append(f"output {pin} on {net or 'a constant'}")
                continue
            others = [(other, other_pin) for other, other_pin in pins.get(net, []) if other != name]
            used = [other for other, _ in others if groups.get(other) != group or other in reasons]
            if used:
                problems.append(f"output {pin} on {net}, with {plural(len(used), 'pin')} of other than unused spares")
    if problems:
        reasons[name] = ", ".join(problems)

unused = [name for name in groups if name not in reasons]
flops = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)]
counted = [name for name in flops if name in reasons or name not in groups]

# REPORT
# The list or the count goes to the output, the summary and every spare in use to the log.
gates = [name for name in groups if name not in ties]
print(f"{module}: {len(gates)} spare gates and flops, {sum(name in unused for name in gates)} unused; "
      f"{len(ties)} tie cells, {sum(name in unused for name in ties)} serving unused spares alone; "
      f"{len(counted)} of {len(flops)} scan flops counted", file=sys.stderr)
for name, reason in sorted(reasons.items()):
    print(f"{name} is ordinary logic: {reason}", file=sys.stderr)
if args.flops:
    print(len(counted))
else:
    for name in unused:
        print(name)
