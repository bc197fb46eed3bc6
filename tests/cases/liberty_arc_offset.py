# A copy of a timing model with a fixed time added to every value of one arc of one pin.

import re
import sys


def main():
    source, target, pin, timing_type, offset = sys.argv[1:6]
    offset = float(offset)
    text = open(source).read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"{source}: the time unit is not 1ps")

    # The pin's group, then the first timing group of the requested type inside it.
    pin_start = text.find(f'pin("{pin}")')
    if pin_start < 0:
        sys.exit(f"{source}: no pin {pin}")
    pin_end = text.find("\n    }\n", pin_start)
    match = re.search(rf"timing\(\) {{[^{{}}]*?timing_type : {timing_type};", text[pin_start:pin_end])
    if not match:
        sys.exit(f"{source}: pin {pin} has no {timing_type} arc")
    arc_start = pin_start + match.start()
    arc_end = text.find("\n      }\n", arc_start) + len("\n      }\n")

    def shifted(row):
        numbers = [float(value) + offset for value in row.group(1).split(",")]
        return '"' + ", ".join(f"{number:.5f}" for number in numbers) + '"'

    # Delays and constraints only: the arc's transition tables stay as they are.
    def shifted_table(table):
        return table.group(1) + re.sub(r'"([^"]*)"', shifted, table.group(2)) + ")"

    tables = r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{[^}]*?values\()([^)]*)\)"
    arc, count = re.subn(tables, shifted_table, text[arc_start:arc_end])
    if not count:
        sys.exit(f"{source}: the {timing_type} arc of {pin} holds no values")
    open(target, "w").write(text[:arc_start] + arc + text[arc_end:])
    print(f"{target}: {offset:+g} ps on {count} tables of the {timing_type} arc of {pin}")


if __name__ == "__main__":
    main()
