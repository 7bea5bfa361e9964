import re
import sys
from pathlib import Path

HEADER = ["port", "direction", "kind", "clock", "budget", "setup", "setup_far", "hold", "hold_far"]
INTERFACES = [
    ("fe_", "Front end, west edge"),
    ("meas_", "Timing-block link, east edge"),
    ("apb_", "APB, north edge"),
    ("scan_in", "Scan chains, north edge"),
    ("scan_out", "Scan chains, north edge"),
    ("", "Clocks, resets and test controls, north edge"),
]

faults = []


def fail(text):
    faults.append(text)
    print(f"FAIL {text}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
        return None


# CORNER TABLES
def read_corner(folder, corner):
    path = folder / f"{corner}.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} has no header line")
        return None
    ports = {}
    references = {}
    closing = None
    for count, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{count}"
        if fields[0] == "#reference" and len(fields) == 5:
            mean, middle = number(fields[2], where), number(fields[4], where)
            references[fields[1]] = (mean, fields[3], middle)
        elif fields[0] in ("#passed", "#failed") and len(fields) == 2:
            closing = fields[0]
        elif len(fields) == len(HEADER) and not fields[0].startswith("#"):
            row = dict(zip(HEADER, fields))
            for check in ("setup", "hold"):
                if row[check] not in ("-", "none"):
                    row[check] = number(row[check], where)
            ports[row["port"]] = row
        else:
            fail(f"{where}: unparsed line '{line}'")
    if closing != "#passed":
        fail(f"the {corner} corner did not pass ({path} ends without '#passed')")
    return ports, references


# CHECKS ACROSS CORNERS
def check(corners, tables):
    first = tables[corners[0]][0]
    for corner in corners[1:]:
        other = tables[corner][0]
        if set(other) != set(first):
            fail(f"the {corners[0]} and {corner} corners list different ports: {sorted(set(first) ^ set(other))[:5]}")
        for name in set(first) & set(other):
            for key in ("direction", "kind", "clock", "budget"):
                if first[name][key] != other[name][key]:
                    fail(f"{name} has {key} {first[name][key]} at {corners[0]} but {other[name][key]} at {corner}")
    for corner in corners:
        ports, references = tables[corner]
        for name, row in ports.items():
            if row["clock"] != "-" and row["clock"] not in references:
                fail(f"{name}: no reference arrival of {row['clock']} at the {corner} corner")
            if row["kind"] not in ("budget", "max_delay"):
                continue
            for check_name in ("setup", "hold"):
                slack = row[check_name]
                if slack == "none" and check_name == "hold" and row["kind"] == "max_delay":
                    continue
                if not isinstance(slack, float):
                    fail(f"{name} has no {check_name} slack at the {corner} corner")
                elif slack < 0:
                    fail(f"{name} {check_name} slack {slack:+.3f} ns at the {corner} corner")


# ROWS
def interface_of(name, kind):
    if kind == "clock" or kind.startswith("constant"):
        return INTERFACES[-1][1]
    for prefix, title in INTERFACES:
        if name.startswith(prefix):
            return title
    return INTERFACES[-1][1]


def bit_range(bus, bits):
    if bits == [None]:
        return bus
    bits = sorted(bits)
    spans = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        spans.append(f"{previous}:{start}" if previous != start else f"{start}")
        if bit is not None:
            start = previous = bit
    return f"{bus}[{','.join(reversed(spans))}]"


def worst(values):
    numbers = [value for value in values if isinstance(value, float)]
    return min(numbers) if numbers else None


def groups(corners, tables):
    first = tables[corners[0]][0]
    rows = {}
    for name, row in first.items():
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        key = (interface_of(name, row["kind"]), bus, row["direction"], row["kind"], row["clock"], row["budget"])
        rows.setdefault(key, []).append((bit, name))
    result = []
    for key, bits in rows.items():
        title, bus, direction, kind, clock, budget = key
        names = [name for _, name in bits]
        figures = {}
        for corner in corners:
            ports = tables[corner][0]
            for check_name in ("setup", "hold"):
                values = [ports[name][check_name] for name in names]
                figures[corner, check_name] = (worst(values), values[0])
        label = bit_range(bus, [bit for bit, _ in bits])
        result.append((title, label, direction, kind, clock, budget, names, figures))
    order = {title: index for index, (_, title) in enumerate(INTERFACES)}
    result.sort(key=lambda row: (order[row[0]], row[1].split("[")[0], row[2], row[4], row[1]))
    return result


def slack_cell(figure, kind):
    value, sample = figure
    if value is not None:
        return f"{value:+.3f}"
    if sample == "none":
        return "none (asynchronous)"
    return ""


def row_cells(corners, row, width):
    title, label, direction, kind, clock, budget, names, figures = row
    cells = [f"``{label}``", "in" if direction == "input" else "out"]
    if kind == "clock":
        cells.append("clock source")
    elif kind.startswith("constant"):
        cells.append(f"held at {kind.split()[1]}")
    elif kind == "unread":
        cells += [clock, f"{float(budget):.2f}", "not read inside the block"]
    else:
        if kind == "max_delay":
            cells += ["none", f"{float(budget):.3f} from the pin"]
        else:
            cells += [clock, f"{float(budget):.2f}"]
        cells += [slack_cell(figures[corner, "setup"], kind) for corner in corners]
        cells += [slack_cell(figures[corner, "hold"], kind) for corner in corners]
        setups = [figures[corner, "setup"][0] for corner in corners]
        if kind == "budget" and None not in setups:
            cells.append(f"{float(budget) + min(setups):.2f}")
    return cells + [""] * (width - len(cells))


# TABLE
def write_table(folder, views, constraints, corners, tables, rows):
    heads = ["port", "dir", "clock", "outside budget (ns)"]
    heads += [f"setup slack, {corner} (ns)" for corner in corners]
    heads += [f"hold slack, {corner} (ns)" for corner in corners]
    heads.append("outside may use (ns)")
    text = [
        ".. Generated by make port-table (scripts/port_table.tcl, scripts/port_table.py)",
        f"   from the views in {views} and {constraints}. Do not edit.",
        "",
    ]
    title = None
    for row in rows:
        if row[0] != title:
            title = row[0]
            text += [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
            text += [("   * - " if index == 0 else "     - ") + head for index, head in enumerate(heads)]
        cells = row_cells(corners, row, len(heads))
        text += [("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(cells)]
        if row is rows[-1] or rows[rows.index(row) + 1][0] != title:
            text.append("")
    heading = "Reference arrivals"
    text += [heading, "~" * len(heading), "", ".. list-table::", "   :header-rows: 1", ""]
    heads = ["clock", "corner", "registers' mean arrival (ns)", "reference register", "its arrival (ns)"]
    text += [("   * - " if index == 0 else "     - ") + head for index, head in enumerate(heads)]
    for corner in corners:
        for clock, (mean, pin, middle) in sorted(tables[corner][1].items()):
            cells = [f"``{clock}``", corner, f"{mean:.3f}", f"``{pin}``", f"{middle:.3f}"]
            text += [("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(cells)]
    text.append("")
    (folder / "port_table.rst").write_text("\n".join(line.rstrip() for line in text))


# HEADLINES
def headlines(corners, tables, rows):
    for title in dict.fromkeys(row[0] for row in rows):
        for check_name in ("setup", "hold"):
            found = []
            for corner in corners:
                for row in rows:
                    if row[0] != title:
                        continue
                    for name in row[6]:
                        slack = tables[corner][0][name][check_name]
                        if isinstance(slack, float):
                            found.append((slack, corner, name))
            if found:
                slack, corner, name = min(found)
                print(f"port table: {title}: worst {check_name} {slack:+.3f} ns at {name}, {corner} corner")


def main():
    if len(sys.argv) < 5:
        print("FAIL usage: port_table.py FOLDER VIEWS CONSTRAINTS CORNER...")
        return 1
    folder = Path(sys.argv[1])
    views, constraints = sys.argv[2:4]
    corners = sys.argv[4:]
    tables = {}
    for corner in corners:
        table = read_corner(folder, corner)
        if table is not None:
            tables[corner] = table
    if len(tables) == len(corners) and not faults:
        check(corners, tables)
    if faults:
        print(f"port table: {len(faults)} faults, no table written")
        return 1
    rows = groups(corners, tables)
    write_table(folder, views, constraints, corners, tables, rows)
    headlines(corners, tables, rows)
    timed = sum(1 for row in tables[corners[0]][0].values() if row["kind"] in ("budget", "max_delay"))
    print(f"port table: {len(tables[corners[0]][0])} ports, {timed} timed at {' and '.join(corners)}, "
          f"no negative slack; table in {folder / 'port_table.rst'}")
    return 0


sys.exit(main())
