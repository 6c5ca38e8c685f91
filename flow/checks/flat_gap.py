"""Setup paths of the flat design against the same paths in the lane alone.

flat_gap.py pairs FLAT_TSV FLAT_PAIRS LANE_PAIRS
flat_gap.py table FLAT_TSV FLAT_SIGNOFF_TSV LANE_TSV LANE_SIGNOFF_TSV
"""
import re
import sys

FIELDS = ["launch", "data", "capture", "crpr", "uncertainty", "check"]


def read(path):
    with open(path) as f:
        head = f.readline().strip()
        names = f.readline().strip().split("\t")
        rows = [dict(zip(names, line.rstrip("\n").split("\t"))) for line in f if line.strip()]
    if not rows:
        sys.exit(f"FAIL flat gap: {path} holds no path")
    return head, rows


def local(name):
    match = re.match(r"^(u_lane\d)/(.*)$", name)
    return (match.group(1), match.group(2)) if match else (None, name)


def path_key(row):
    """A path without its lane, so that the four lanes' copies fall together."""
    start_lane, start = local(row["start"])
    end_lane, end = local(row["end"])
    inside = start_lane is not None and start_lane == end_lane
    return (start, end) if inside else (row["start"], row["end"]), inside


def unique(rows):
    seen = {}
    for row in rows:
        key, inside = path_key(row)
        if key not in seen:
            seen[key] = (row, inside)
    return seen


def pairs(flat_tsv, flat_pairs, lane_pairs):
    _, rows = read(flat_tsv)
    paths = unique(rows)
    with open(flat_pairs, "w") as flat, open(lane_pairs, "w") as lane:
        for key, (row, inside) in paths.items():
            flat.write(f"{row['start']}\t{row['end']}\n")
            if inside:
                lane.write(f"{key[0]}\t{key[1]}\n")


def number(row):
    return None if row is None else float(row["slack"])


def table(flat_tsv, flat_signoff_tsv, lane_tsv, lane_signoff_tsv):
    heads = []
    tables = []
    for path in (flat_tsv, flat_signoff_tsv, lane_tsv, lane_signoff_tsv):
        head, rows = read(path)
        heads.append(head)
        tables.append(rows)
    flat_rows = unique(tables[0])
    flat_signoff = {(row["start"], row["end"]): row for row in tables[1]}
    lane = {(row["start"], row["end"]): row for row in tables[2]}
    lane_signoff = {(row["start"], row["end"]): row for row in tables[3]}
    for head in heads:
        print(head)
    print()
    print("Slack (ps) of each path: flat and lane alone, each on the layout's and on sign-off's parasitics")
    start_width = max(len(key[0]) for key in flat_rows)
    end_width = max(len(key[1]) for key in flat_rows)
    print(f"{'start':{start_width}} {'end':{end_width}} {'flat':>8} {'flat so':>8} {'lane':>8} {'lane so':>8}")
    worst = None
    worst_inside = None
    for key, (row, inside) in flat_rows.items():
        other = flat_signoff.get((row["start"], row["end"]))
        alone = lane.get(key) if inside else None
        alone_signoff = lane_signoff.get(key) if inside else None
        cells = [number(row), number(other), number(alone), number(alone_signoff)]
        text = ["-" if value is None else f"{value:.1f}" for value in cells]
        print(f"{key[0]:{start_width}} {key[1]:{end_width}} " + " ".join(f"{value:>8}" for value in text))
        columns = [("flat, layout parasitics", row), ("flat, sign-off parasitics", other),
                   ("lane alone, layout parasitics", alone), ("lane alone, sign-off parasitics", alone_signoff)]
        if worst is None:
            worst = columns if inside else columns[:2]
        if worst_inside is None and inside:
            worst_inside = columns
    if worst is not worst_inside:
        parts("Worst flat path", worst)
    if worst_inside is not None:
        parts("Worst path inside a lane", worst_inside)

def parts(title, columns):
    print()
    print(f"{title}, {columns[0][1]['start']} to {columns[0][1]['end']}, in ps")
    print(f"{'':32}" + "".join(f"{name:>13}" for name in FIELDS + ["slack"]))
    for name, row in columns:
        if row is None:
            sys.exit(f"FAIL flat gap: {name} has no timing of the path")
        print(f"{name:32}" + "".join(f"{float(row[field]):13.2f}" for field in FIELDS + ["slack"]))


if __name__ == "__main__":
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "pairs" and len(arguments) == 3:
        pairs(*arguments)
    elif command == "table" and len(arguments) == 4:
        table(*arguments)
    else:
        sys.exit(__doc__)
