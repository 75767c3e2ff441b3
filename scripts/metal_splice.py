import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Put the wiring of some nets from one DEF into another.")
parser.add_argument("layout", type=pathlib.Path, help="DEF that takes the wiring")
parser.add_argument("routed", type=pathlib.Path, help="DEF whose NETS section holds the new wiring")
parser.add_argument("--nets", type=pathlib.Path, required=True, help="file with one net name a line")
parser.add_argument("--out", type=pathlib.Path, required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"{args.out}: {message}")


# NETS SECTION
# Returns the text before the section's entries, the entries by name in order, and the rest.
def nets_section(path):
    text = path.read_text()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail(f"{path} has no NETS section")
    entries = {}
    for entry in re.findall(r"^    - .*?;\n", text[start.end():end.start()], re.M | re.S):
        entries[entry.split()[1]] = entry
    if len(entries) != int(start.group(1)):
        fail(f"{path}: {len(entries)} nets read, the section declares {start.group(1)}")
    return text[:start.end()], entries, text[end.start():]


def pins(entry):
    return sorted(re.findall(r"\( (\S+ \S+) \)", entry.split(" + ")[0]))


names = args.nets.read_text().split()
head, entries, tail = nets_section(args.layout)
_, routed, _ = nets_section(args.routed)
for name in names:
    if name not in entries:
        fail(f"{args.layout} has no net {name}")
    if name not in routed or "+ ROUTED" not in routed[name]:
        fail(f"{args.routed} has no wiring for {name}")
    if pins(routed[name]) != pins(entries[name]):
        fail(f"{name} has other pins in {args.routed}")
    entries[name] = routed[name]

args.out.write_text(head + "".join(entries.values()) + tail)
print(f"{len(names)} nets take their wiring from {args.routed}")
