import sys
import textwrap

GROUPS = [("clk_div2", "clk_core"), ("clk_core", "clk_div2"), ("clk_core", "clk_div4"), ("clk_div4", "clk_core")]
COLUMNS = ["launch", "capture", "setup_paths", "hold_paths", "pairs", "left_out", "launch_min", "launch_max",
           "capture_min", "capture_max", "difference_worst", "difference_min", "difference_max", "setup_slack",
           "hold_slack", "worst_launch_pin", "worst_capture_pin"]


def fail(message):
    sys.exit(f"clock-differences: FAIL, {message}")


# LISTINGS OF THE CORNERS
def read_listing(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError:
        fail(f"{path} can't be read")
    if len(lines) < 2 or not lines[0].startswith("# scripts/clock_differences.tcl\t"):
        fail(f"{path} has no heading line")
    source = dict(field.split(" ", 1) for field in lines[0].split("\t")[1:])
    if set(source) != {"corner", "database", "parasitics"}:
        fail(f"{path} has an unreadable heading line")
    if lines[1].split("\t") != COLUMNS:
        fail(f"{path} has unknown columns")
    groups = {}
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} has an unreadable line: {line}")
        row = dict(zip(COLUMNS, fields))
        groups[(row["launch"], row["capture"])] = row
    return source, groups


if len(sys.argv) < 3:
    sys.exit("usage: clock_differences_table.py TABLE LISTING...")
table_file = sys.argv[1]
corners = []
for path in sys.argv[2:]:
    source, groups = read_listing(path)
    if source["corner"] in [corner for corner, _, _ in corners]:
        fail(f"{path} repeats corner {source['corner']}")
    corners.append((source["corner"], source, groups))

# Every group has register paths at every corner, and the same endpoints at each.
for corner, source, groups in corners:
    for group in GROUPS:
        name = f"{group[0]} to {group[1]}"
        if group not in groups:
            fail(f"{corner} lists no {name}")
        row = groups[group]
        if row["setup_paths"] == "0" or row["hold_paths"] == "0" or row["pairs"] == "0":
            fail(f"{corner} {name} is empty ({row['setup_paths']} setup and {row['hold_paths']} hold paths)")
        try:
            [float(row[column]) for column in COLUMNS[6:15]]
        except ValueError:
            fail(f"{corner} {name} has a figure that is not a number")
        first = corners[0][2][group]
        for column in ("setup_paths", "hold_paths", "left_out"):
            if row[column] != first[column]:
                fail(f"{corner} and {corners[0][0]} differ in {column} of {name}")


# TABLE
def table_lines(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule]


rows = [["corner", "launch to capture", "paths", "pairs", "launch (ps)", "capture (ps)", "worst (ps)", "spread (ps)",
         "setup (ps)", "hold (ps)"]]
for corner, source, groups in corners:
    for group in GROUPS:
        row = groups[group]
        spread = float(row["difference_max"]) - float(row["difference_min"])
        rows.append([corner, f"{group[0]} to {group[1]}", row["setup_paths"], row["pairs"],
                     f"{row['launch_min']} to {row['launch_max']}", f"{row['capture_min']} to {row['capture_max']}",
                     row["difference_worst"], f"{spread:.1f}", row["setup_slack"], row["hold_slack"]])

worst_rows = [["corner", "launch to capture", "launching clock pin", "capturing clock pin"]]
for corner, source, groups in corners:
    for group in GROUPS:
        row = groups[group]
        worst_rows.append([corner, f"{group[0]} to {group[1]}", row["worst_launch_pin"], row["worst_capture_pin"]])

left_out = ", ".join(f"{corners[0][2][group]['left_out']} {group[0]} to {group[1]}" for group in GROUPS)
files = sorted({(source["database"], source["parasitics"]) for _, source, _ in corners})
paragraphs = [
    f"Func mode, one OpenROAD session a corner ({', '.join(corner for corner, _, _ in corners)}), on "
    + "; ".join(f"{database} with {parasitics}" for database, parasitics in files) + ".",
    "Each path group holds the paths from one clock's registers to the other's. Every endpoint of the group gives "
    "its worst setup path and its worst hold path, so paths is the number of endpoints, and pairs is the number of "
    "launching and capturing register pairs that those paths join. The arrivals are the late clock arrivals at "
    "the two registers' clock pins, and the difference is the capturing register's arrival less the launching "
    "register's. Worst is the difference of largest magnitude over the pairs, and spread is the largest less the "
    "smallest. Setup and hold are the worst slacks of the group's paths. Endpoints on scan inputs, which carry no "
    f"data in func mode, and paths to or from ports are left out ({left_out} endpoints at each corner).",
]
lines = [".. Generated by make clock-differences: scripts/clock_differences.tcl at each corner and "
         "scripts/clock_differences_table.py.", "", "Clock arrival differences", "=========================", ""]
for paragraph in paragraphs:
    lines += textwrap.wrap(paragraph, 110) + [""]
lines += table_lines(rows)
lines += ["", "The pairs with the worst difference:", ""]
lines += table_lines(worst_rows)

with open(table_file, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"clock-differences: table written to {table_file}")
