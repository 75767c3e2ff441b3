#!/usr/bin/env python3
import re
import sys
from collections import Counter
from pathlib import Path


class ViewError(Exception):
    pass


# LEF
def read_lef(path, macro_name, units):
    words = []
    for line in Path(path).read_text().splitlines():
        words += line.split("#", 1)[0].replace(";", " ; ").split()

    position = 0

    def take():
        nonlocal position
        if position >= len(words):
            raise ViewError(f"{path}: ends inside MACRO {macro_name}")
        position += 1
        return words[position - 1]

    def statement():
        found = []
        while (word := take()) != ";":
            found.append(word)
        return found

    def micron(text):
        return round(float(text) * units)

    macro = None
    while position < len(words):
        word = take()
        if word == "MACRO" and take() == macro_name:
            macro = {"size": None, "origin": (0, 0), "pins": {}}
            break
    if macro is None:
        raise ViewError(f"{path}: no MACRO {macro_name}")

    while (word := take()) != "END":
        if word == "SIZE":
            width, by, height = statement()
            macro["size"] = (micron(width), micron(height))
        elif word == "ORIGIN":
            x, y = statement()
            macro["origin"] = (micron(x), micron(y))
        elif word == "PIN":
            name = take()
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while (word := take()) != "END":
                if word == "DIRECTION":
                    pin["direction"] = statement()[0]
                elif word == "USE":
                    pin["use"] = statement()[0]
                elif word == "PORT":
                    layer = None
                    while (word := take()) != "END":
                        if word == "LAYER":
                            layer = statement()[0]
                        elif word == "RECT":
                            values = [value for value in statement() if value != "MASK"]
                            x1, y1, x2, y2 = (micron(value) for value in values[-4:])
                            ox, oy = macro["origin"]
                            pin["shapes"].append((layer, (min(x1, x2) + ox, min(y1, y2) + oy,
                                                          max(x1, x2) + ox, max(y1, y2) + oy)))
                        else:
                            raise ViewError(f"{path}: pin {name} has a {word} shape, which is not compared")
                else:
                    statement()
            if take() != name:
                raise ViewError(f"{path}: PIN {name} is not closed by END {name}")
            macro["pins"][name] = pin
        elif word == "OBS":
            while take() != "END":
                pass
        else:
            statement()
    if take() != macro_name:
        raise ViewError(f"{path}: MACRO {macro_name} is not closed by END {macro_name}")
    if macro["size"] is None:
        raise ViewError(f"{path}: MACRO {macro_name} has no SIZE")
    return macro


# DEF
# Pin shapes are turned into die coordinates by each port's placement and orientation.
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path, design):
    units = None
    die = None
    text = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and words[1] != design:
                raise ViewError(f"{path}: the design is {words[1]}, not {design}")
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                break
        else:
            raise ViewError(f"{path}: no PINS section")
        for line in stream:
            if line.split()[:2] == ["END", "PINS"]:
                break
            text.append(line)
        else:
            raise ViewError(f"{path}: PINS section is not closed")
    if units is None or die is None:
        raise ViewError(f"{path}: no UNITS or DIEAREA ahead of the pins")

    pins = {}
    for record in " ".join(text).split(";"):
        words = record.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ViewError(f"{path}: cannot read pin record '{' '.join(words[:6])}'")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [[[], None]]
        index = 2
        while index < len(words):
            word = words[index]
            following = words[index + 1] if index + 1 < len(words) else None
            if word != "+":
                raise ViewError(f"{path}: pin {name}: unexpected '{word}'")
            if following == "DIRECTION":
                pin["direction"] = words[index + 2]
                index += 3
            elif following == "USE":
                pin["use"] = words[index + 2]
                index += 3
            elif following == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
                index += 2
            elif following == "LAYER":
                layer = words[index + 2]
                index += 3
                while not re.fullmatch(r"-?\d+", words[index]):
                    index += 2
                ports[-1][0].append((layer, [int(value) for value in words[index:index + 4]]))
                index += 4
            elif following in ("FIXED", "PLACED", "COVER"):
                x, y, orient = words[index + 2:index + 5]
                ports[-1][1] = (int(x), int(y), orient)
                index += 5
            elif following in ("NET", "SPECIAL"):
                index += 3 if following == "NET" else 2
            else:
                raise ViewError(f"{path}: pin {name} has '+ {following}', which is not compared")
        for shapes, place in ports:
            if shapes and place is None:
                raise ViewError(f"{path}: pin {name} has a shape that is not placed")
            for layer, (x1, y1, x2, y2) in shapes:
                x, y, orient = place
                corners = [ORIENT[orient](cx, cy) for cx, cy in ((x1, y1), (x2, y2))]
                xs = [cx + x - die[0] for cx, cy in corners]
                ys = [cy + y - die[1] for cx, cy in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins[name] = pin
    return {"units": units, "size": (die[2] - die[0], die[3] - die[1]), "pins": pins}


# LIBERTY
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    text = Path(path).read_text()
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}: cannot read line {line}")
        token = match.group()
        position = match.end()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token.strip('"')


def read_liberty_group(tokens, path, outermost=False):
    group = {"attributes": {}, "groups": []}
    for token in tokens:
        if token == "}" and not outermost:
            return group
        separator = next(tokens, None)
        if separator == ":":
            value = []
            while (word := next(tokens, ";")) != ";":
                value.append(word)
            group["attributes"][token] = " ".join(value)
        elif separator == "(":
            arguments = []
            while (word := next(tokens, ")")) != ")":
                if word != ",":
                    arguments.append(word)
            after = next(tokens, None)
            if after == "{":
                child = read_liberty_group(tokens, path)
                child["kind"] = token
                child["names"] = arguments
                group["groups"].append(child)
            elif after != ";":
                raise ViewError(f"{path}: '{token}' is neither a group nor an attribute")
        else:
            raise ViewError(f"{path}: unexpected '{separator}' after '{token}'")
    if not outermost:
        raise ViewError(f"{path}: ends inside a group")
    return group


def read_liberty(path, cell_name):
    tokens = liberty_tokens(path)
    library = read_liberty_group(tokens, path, outermost=True)["groups"]
    if len(library) != 1 or library[0]["kind"] != "library":
        raise ViewError(f"{path}: no library group")
    library = library[0]
    types = {group["names"][0]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["names"] == [cell_name]]
    if not cells:
        raise ViewError(f"{path}: no cell {cell_name}")
    cell = cells[0]
    types.update({group["names"][0]: group["attributes"] for group in cell["groups"] if group["kind"] == "type"})
    style = library["attributes"].get("bus_naming_style", "%s[%d]")

    pins, supplies, buses = {}, {}, []
    for group in cell["groups"]:
        if group["kind"] == "pin":
            for name in group["names"]:
                pins[name] = group["attributes"].get("direction")
        elif group["kind"] == "pg_pin":
            for name in group["names"]:
                supplies[name] = group["attributes"].get("pg_type")
        elif group["kind"] == "bus":
            bus = group["names"][0]
            kind = types.get(group["attributes"].get("bus_type"))
            if kind is None:
                raise ViewError(f"{path}: bus {bus} has no type")
            first, last = int(kind["bit_from"]), int(kind["bit_to"])
            step = 1 if last >= first else -1
            bits = range(first, last + step, step)
            if int(kind.get("bit_width", len(bits))) != len(bits):
                raise ViewError(f"{path}: type of bus {bus} is {kind['bit_width']} bits wide, but runs from {first} to {last}")
            members = {member: sub["attributes"].get("direction")
                       for sub in group["groups"] if sub["kind"] == "pin" for member in sub["names"]}
            expanded = [style.replace("%s", bus).replace("%d", str(bit)) for bit in bits]
            for name in expanded:
                pins[name] = members.pop(name, None) or group["attributes"].get("direction")
            for name in members:
                pins[name] = "outside its bus type"
            buses.append(f"{bus}[{first}:{last}]")
    return {"pins": pins, "supplies": supplies, "buses": buses}


# COMPARISONS
def listed(names, limit=3):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def name_differences(first_label, first, second_label, second):
    differences = []
    if first.keys() - second.keys():
        differences.append(f"only in {first_label}: {listed(first.keys() - second.keys())}")
    if second.keys() - first.keys():
        differences.append(f"only in {second_label}: {listed(second.keys() - first.keys())}")
    return differences


def compare_lef_def(lef, design):
    differences = []
    if lef["size"] != design["size"]:
        outline = [" x ".join(f"{value / design['units']:g}" for value in size) for size in (lef["size"], design["size"])]
        differences.append(f"outline {outline[0]} um in LEF, {outline[1]} um in DEF")
    differences += name_differences("LEF", lef["pins"], "DEF", design["pins"])
    common = lef["pins"].keys() & design["pins"].keys()
    directions = [name for name in common if lef["pins"][name]["direction"] != design["pins"][name]["direction"]]
    uses = [name for name in common if lef["pins"][name]["use"] != design["pins"][name]["use"]]
    layers = [name for name in common
              if {layer for layer, rect in lef["pins"][name]["shapes"]} != {layer for layer, rect in design["pins"][name]["shapes"]}]
    shapes = [name for name in common if name not in layers
              and Counter(lef["pins"][name]["shapes"]) != Counter(design["pins"][name]["shapes"])]
    width, height = lef["size"]
    outside = [name for name, pin in lef["pins"].items()
               if any(x1 < 0 or y1 < 0 or x2 > width or y2 > height for layer, (x1, y1, x2, y2) in pin["shapes"])]
    empty = [name for name, pin in lef["pins"].items() if not pin["shapes"]]
    for label, names in (("direction differs", directions), ("use differs", uses), ("layer differs", layers),
                         ("shape differs", shapes), ("outside the outline", outside), ("no shape", empty)):
        if names:
            differences.append(f"{label}: {listed(names)}")
    return differences, f"{len(lef['pins'])} pins agree in name, direction, use, layer and shape, within the outline"


SUPPLY = {"primary_power": "POWER", "primary_ground": "GROUND"}


def compare_lib_lef(library, lef):
    signals = {name: (pin["direction"] or "none").lower() for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    differences = name_differences("Liberty", library["pins"], "LEF", signals)
    differences += name_differences("Liberty supplies", library["supplies"], "LEF supplies", supplies)
    directions = [name for name in library["pins"].keys() & signals.keys() if library["pins"][name] != signals[name]]
    kinds = [name for name in library["supplies"].keys() & supplies.keys()
             if SUPPLY.get(library["supplies"][name]) != supplies[name]]
    if directions:
        differences.append(f"direction differs: {listed(directions)}")
    if kinds:
        differences.append(f"supply kind differs: {listed(kinds)}")
    return differences, (f"{len(signals)} signal and {len(supplies)} supply pins agree in name and direction, "
                         f"{len(library['buses'])} buses expanded")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_check.py LEVEL VIEWS_FOLDER DEF")
    level, folder, def_path = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
    lef_path = folder / f"{level}.lef"
    failed = False

    def load(reader, *arguments):
        try:
            return reader(*arguments), None
        except OSError as error:
            return None, f"cannot read {error.filename}: {error.strerror}"
        except ViewError as error:
            return None, f"cannot parse {error}"
        except (ValueError, IndexError, KeyError, StopIteration) as error:
            return None, f"cannot parse {arguments[0]}: {type(error).__name__} {error}"

    def report(comparison, problem, result):
        nonlocal failed
        if problem is None:
            differences, summary = result
            problem = "; ".join(differences)
        if problem:
            failed = True
            print(f"FAIL {level} {comparison}: {problem}")
        else:
            print(f"PASS {level} {comparison}: {summary}")

    # PINS OF EACH VIEW
    design, def_problem = load(read_def_pins, def_path, level)
    lef, lef_problem = load(read_lef, lef_path, level, design["units"] if design else 1000)

    problem = def_problem or lef_problem
    report("lef-def", problem, None if problem else compare_lef_def(lef, design))

    for corner in ("ss", "tt", "ff"):
        library, lib_problem = load(read_liberty, folder / f"{level}_{corner}.lib", level)
        problem = lib_problem or lef_problem
        report(f"lib_{corner}-lef", problem, None if problem else compare_lib_lef(library, lef))

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
