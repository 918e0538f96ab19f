# Cells of a placed or routed DEF

import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLACED_STATES = {"PLACED", "FIXED", "COVER"}


class LayoutError(Exception):
    pass


def fail_to_run(script, error):
    print(f"{script}: cannot measure: {error}", file=sys.stderr)
    sys.exit(2)


# Read the sites and masters of LEF files, sizes in microns
def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}")
        block = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if block is None:
                if words[0] in ("SITE", "MACRO") and len(words) == 2:
                    block = {"kind": words[0], "name": words[1], "size": None, "class": None}
                continue
            if words[0] == "END" and words[1:] == [block["name"]]:
                if block["size"] is None or (block["kind"] == "MACRO" and block["class"] is None):
                    raise LayoutError(f"{path}: {block['kind'].lower()} {block['name']} has no SIZE or CLASS")
                width, height = block["size"]
                if block["kind"] == "SITE":
                    sites[block["name"]] = (width, height)
                else:
                    masters[block["name"]] = {"width": width, "height": height, "class": block["class"]}
                block = None
            elif words[0] == "SIZE" and block["size"] is None:
                block["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and block["class"] is None:
                block["class"] = " ".join(words[1:]).rstrip(" ;")
    return sites, masters


# Read the unit, rows and components of a DEF
# Reading stops at the end of the COMPONENTS section, ahead of the wiring.
def read_def(path):
    try:
        stream = sys.stdin if path == "-" else open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    units = None
    rows = []
    components = []
    declared = None
    complete = False
    statement = []
    with stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("END "):
                if line.split()[1] == "COMPONENTS":
                    complete = True
                    break
                continue
            statement.append(line)
            if not line.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if words[0] == "-" and declared is not None:
                state = next((word for word in words if word in PLACED_STATES or word == "UNPLACED"), "UNPLACED")
                components.append((words[1], words[2], state))
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append(words[1:])
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
    if units is None:
        raise LayoutError(f"{path} has no UNITS DISTANCE line")
    if not complete:
        raise LayoutError(f"{path} ends before the end of its COMPONENTS section")
    if len(components) != declared:
        raise LayoutError(f"{path} declares {declared} components and lists {len(components)}")
    return units, rows, components


# Find the core, the bounding box of the rows, in microns
def core_box(rows, sites, units):
    if not rows:
        raise LayoutError("the DEF has no rows")
    low_x = low_y = float("inf")
    high_x = high_y = float("-inf")
    for row in rows:
        name, site, x, y = row[0], row[1], float(row[2]), float(row[3])
        if site not in sites:
            raise LayoutError(f"row {name} uses site {site}, which no LEF defines")
        width, height = sites[site]
        count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
        if "DO" in row:
            at = row.index("DO")
            count_x, count_y = int(row[at + 1]), int(row[at + 3])
        if "STEP" in row:
            at = row.index("STEP")
            step_x, step_y = float(row[at + 1]), float(row[at + 2])
        span_x = (count_x - 1) * step_x / units + width
        span_y = (count_y - 1) * step_y / units + height
        low_x = min(low_x, x / units)
        low_y = min(low_y, y / units)
        high_x = max(high_x, x / units + span_x)
        high_y = max(high_y, y / units + span_y)
    return low_x, low_y, high_x, high_y


def is_fill(master):
    return re.match(r"(FILLER|DECAP)", master) is not None


# Read the open items, reasons by key
def read_pending(path):
    pending = {}
    if path and pathlib.Path(path).exists():
        for row in pathlib.Path(path).read_text().splitlines():
            fields = row.split(None, 1)
            if fields and not row.startswith("#"):
                pending[fields[0]] = fields[1] if len(fields) > 1 else ""
    return pending


# Print the result of a check and return the exit code
# A failing check that the pending list names is OPEN and passes. A listed check that passes fails, so that its
# row is removed.
def verdict(key, passed, text, pending):
    if key in pending:
        if passed:
            print(f"FAIL {key} {text}, but signoff/pending still lists it")
            return 1
        print(f"OPEN {key} {text} (pending: {pending[key]})")
        return 0
    print(f"{'PASS' if passed else 'FAIL'} {key} {text}")
    return 0 if passed else 1
