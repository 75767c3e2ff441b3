import argparse
import pathlib
import sys

parser = argparse.ArgumentParser(description="Judge figure rows against their limits.")
parser.add_argument("figures", nargs="+", type=pathlib.Path, help="tab-separated figure files")
parser.add_argument("--expect", default="", help="comma-separated keys that must have figures")
parser.add_argument("--report", type=pathlib.Path, help="table of every figure")
parser.add_argument("--pending", type=pathlib.Path, help="pending list to bring up to date")
parser.add_argument("--bad", action="append", default=[],
                    help="KEY or KEY:VALUE that a bad input must fail, with its worst figure past VALUE")
args = parser.parse_args()

# FIGURES
# Each row: key, where, value, limit, bound, unit. A bound of max means the value may not exceed
# the limit, min that it may not fall below it. Lines starting with '#' name the databases.
rows = {}
databases = []
for path in args.figures:
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            for name in line.lstrip("# ").split(", "):
                if name.strip() and name.strip() not in databases:
                    databases.append(name.strip())
            continue
        if not line.strip():
            continue
        key, where, value, limit, bound, unit = line.split("\t")
        rows.setdefault(key, []).append((where, float(value), float(limit), bound, unit))

expected = [key for key in args.expect.split(",") if key]
on = ", ".join(databases) or "no database named"


def number(value):
    return f"{value:g}" if value == int(value) else f"{value:.1f}"


def misses(row):
    where, value, limit, bound, unit = row
    return value > limit if bound == "max" else value < limit


# VERDICTS
verdicts = {}
worsts = {}
table = []
for key in sorted(set(rows) | set(expected)):
    found = rows.get(key, [])
    if not found:
        verdicts[key] = ("FAIL", f"not measured, on {on}")
        continue
    worst = max(found, key=lambda row: row[1] if row[3] == "max" else -row[1])
    failing = [row for row in found if misses(row)]
    where, value, limit, bound, unit = worst
    relation = "" if bound == "max" else "at least "
    text = f"{number(value)} {unit} at {where} (limit {relation}{number(limit)} {unit}"
    if len(found) > 1:
        text += f", {len(failing)} of {len(found)} miss"
    text += f"), on {on}"
    verdicts[key] = ("FAIL" if failing else "PASS", text)
    worsts[key] = (value, bound)
    for row in found:
        table.append(f"{key:<28} {row[0]:<44} {number(row[1]):>9} {row[4]:<6} {'miss' if misses(row) else 'ok'}")

for key, (verdict, text) in verdicts.items():
    print(f"{verdict} {key} {text}")

if args.report:
    lines = [f"Figures on {on}", ""]
    lines += [f"{'key':<28} {'where':<44} {'value':>9} {'unit':<6} verdict", *table, ""]
    lines += [f"{verdict} {key} {text}" for key, (verdict, text) in verdicts.items()]
    args.report.write_text("\n".join(lines) + "\n")

# BAD INPUTS
# A case passes when every named key fails, each beyond its value where one is given.
if args.bad:
    wrong = 0
    for item in args.bad:
        key, _, past = item.partition(":")
        verdict, text = verdicts.get(key, ("PASS", "no figure"))
        value, bound = worsts.get(key, (None, "max"))
        beyond = not past or (value > float(past) if bound == "max" else value < float(past))
        if verdict == "FAIL" and beyond:
            print(f"case fails {key} as expected")
        else:
            seen = "fails short of it" if verdict == "FAIL" else "passes"
            print(f"case: {key} should fail{' beyond ' + past if past else ''}, but {seen}: {text}")
            wrong += 1
    sys.exit(1 if wrong else 0)

# PENDING
# Rows of other keys stay as they are. A key that now passes loses its row, and one that fails
# gets its current figure.
if args.pending:
    old = args.pending.read_text().splitlines() if args.pending.exists() else []
    new = []
    written = set()
    for line in old:
        key = line.split()[0] if line.split() else ""
        if key in verdicts:
            if verdicts[key][0] == "FAIL" and key not in written:
                new.append(f"{key}  {verdicts[key][1]}")
                written.add(key)
            continue
        new.append(line)
    for key, (verdict, text) in verdicts.items():
        if verdict == "FAIL" and key not in written:
            new.append(f"{key}  {text}")
    if new or args.pending.exists():
        args.pending.write_text("\n".join(new) + ("\n" if new else ""))

sys.exit(1 if any(verdict == "FAIL" for verdict, text in verdicts.values()) else 0)
