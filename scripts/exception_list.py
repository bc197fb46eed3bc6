import argparse
import os
import re
import sys
import textwrap

EXCEPTIONS = {
    "set_max_delay": {"flags": {"-ignore_clock_latency", "-rise", "-fall"}, "positional": ["delay"]},
    "set_min_delay": {"flags": {"-ignore_clock_latency", "-rise", "-fall"}, "positional": ["delay"]},
    "set_false_path": {"flags": {"-setup", "-hold", "-rise", "-fall"}, "positional": []},
    "set_multicycle_path": {"flags": {"-setup", "-hold", "-start", "-end", "-rise", "-fall"},
                            "positional": ["cycles"]},
    "set_disable_timing": {"flags": set(), "positional": ["object"]},
    "set_case_analysis": {"flags": set(), "positional": ["value", "object"]},
}
PATH_OPTIONS = ["-from", "-rise_from", "-fall_from", "-through", "-rise_through", "-fall_through",
                "-to", "-rise_to", "-fall_to"]

# Commands that set no exception. for and foreach bodies are read as statements of their own.
CONSTRAINTS = {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
               "set_clock_transition", "set_input_delay", "set_output_delay", "set_driving_cell", "set_load",
               "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout"}
TCL = {"set", "lappend"}
LOOPS = {"for", "foreach"}

OBJECT_KINDS = {"get_clocks": ("clock", "clocks"), "get_ports": ("port", "ports"), "get_pins": ("pin", "pins"),
                "get_cells": ("cell", "cells"), "get_nets": ("net", "nets")}

# The only file from outside the repository that a mode may source, the sign-off command's SDC procedures.
SIGNOFF_PROCEDURES = re.compile(r"/signoff/sdc\.tcl$")


class SdcError(Exception):
    pass


# TCL WORDS
def split_words(text, where):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text[index] == "{":
            depth = 0
            while index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth:
                raise SdcError(f"{where}: unbalanced braces")
            index += 1
        elif text[index] == '"':
            index += 1
            while index < len(text) and text[index] != '"':
                index += 2 if text[index] == "\\" else 1
            if index >= len(text):
                raise SdcError(f"{where}: unbalanced quotes")
            index += 1
        else:
            depth = 0
            while index < len(text) and (depth or not text[index].isspace()):
                if text[index] == "\\":
                    index += 1
                elif text[index] == "[":
                    depth += 1
                elif text[index] == "]":
                    depth -= 1
                index += 1
            if depth:
                raise SdcError(f"{where}: unbalanced brackets")
        words.append(text[start:index])
    return words


def unquote(word):
    if len(word) >= 2 and (word[0], word[-1]) in {("{", "}"), ('"', '"')}:
        return word[1:-1]
    return word


# STATEMENTS AND THEIR COMMENTS
# A paragraph is a run of lines between blank lines. A comment in capitals names the section, and any other
# comment is the reason of the statements that follow it in its paragraph.
def statements(lines, first_line, path, section, reason):
    buffer = []
    start = first_line
    after_statement = False
    for number, line in enumerate(lines, first_line):
        stripped = line.strip()
        if not buffer:
            if not stripped:
                reason = []
                after_statement = False
                continue
            if stripped.startswith("#"):
                text = stripped.lstrip("#").strip()
                if text and not re.search(r"[a-z]", text):
                    section = text
                    reason = []
                else:
                    if after_statement:
                        reason = []
                    reason.append(text)
                after_statement = False
                continue
            start = number
        buffer.append(line.rstrip("\n"))
        joined = "\n".join(buffer)
        if joined.endswith("\\"):
            buffer[-1] = buffer[-1][:-1] + " "
            continue
        if joined.count("{") != joined.count("}") or joined.count("[") != joined.count("]"):
            continue
        yield start, joined, section, " ".join(reason)
        buffer = []
        after_statement = True
    if buffer:
        raise SdcError(f"{path}:{start}: statement does not end")


# OBJECTS
def describe_object(word, where):
    if word.startswith("[") and word.endswith("]"):
        words = split_words(word[1:-1], where)
        if not words or words[0] not in OBJECT_KINDS:
            raise SdcError(f"{where}: unknown object form {word}")
        singular, plural = OBJECT_KINDS[words[0]]
        names = []
        condition = None
        arguments = words[1:]
        while arguments:
            argument = arguments.pop(0)
            if argument == "-filter" and arguments:
                condition = unquote(arguments.pop(0))
            elif argument.startswith("-") or "$" in argument or "[" in argument:
                raise SdcError(f"{where}: unknown object form {word}")
            else:
                names.extend(unquote(argument).split())
        if not names:
            raise SdcError(f"{where}: no object named in {word}")
        single = len(names) == 1 and "*" not in names[0]
        text = f"{singular if single else plural} {', '.join(names)}"
        if condition:
            text += f" ({condition})"
        return text
    if re.fullmatch(r"[\w*\[\]./]+", word):
        return word
    raise SdcError(f"{where}: unknown object form {word}")


def number(word, where, integer=False):
    pattern = r"\d+" if integer else r"-?\d+(\.\d+)?"
    if not re.fullmatch(pattern, word):
        raise SdcError(f"{where}: {word} is not a number")
    return word


# EXCEPTIONS
def read_exception(words, where):
    command = words[0]
    form = EXCEPTIONS[command]
    flags = []
    options = {}
    positional = []
    arguments = words[1:]
    while arguments:
        argument = arguments.pop(0)
        if argument in form["flags"]:
            flags.append(argument)
        elif argument in PATH_OPTIONS and command != "set_case_analysis" and arguments:
            if argument in options:
                raise SdcError(f"{where}: {command} repeats {argument}")
            options[argument] = arguments.pop(0)
        elif argument.startswith("-") and not re.fullmatch(r"-\d+(\.\d+)?", argument):
            raise SdcError(f"{where}: {command} with an unknown option {argument}")
        else:
            positional.append(argument)
    if len(positional) != len(form["positional"]):
        raise SdcError(f"{where}: {command} takes {len(form['positional'])} plain arguments, "
                       f"found {len(positional)}")
    fields = dict(zip(form["positional"], positional))

    if command == "set_disable_timing":
        if set(options) - {"-from", "-to"}:
            raise SdcError(f"{where}: set_disable_timing with an unknown option")
        arc = ""
        if options:
            arc = "arc " + " to ".join(describe_object(options[key], where) for key in ("-from", "-to")
                                       if key in options) + " of "
        return arc + describe_object(fields["object"], where), "disabled"
    if command == "set_case_analysis":
        if fields["value"] not in {"0", "1", "zero", "one", "rise", "rising", "fall", "falling"}:
            raise SdcError(f"{where}: set_case_analysis value {fields['value']}")
        return describe_object(fields["object"], where), fields["value"]

    if not options:
        raise SdcError(f"{where}: {command} names no -from, -through or -to")
    applies = " ".join(f"{key.lstrip('-').replace('_', ' ')} {describe_object(value, where)}"
                       for key in PATH_OPTIONS for value in [options.get(key)] if value)
    checks = [flag.lstrip("-") for flag in flags if flag in {"-setup", "-hold"}]
    edges = [flag.lstrip("-") for flag in flags if flag in {"-rise", "-fall"}]
    if command == "set_false_path":
        value = f"{' and '.join(checks) if checks else 'setup and hold'} not checked"
    elif command == "set_multicycle_path":
        value = f"{number(fields['cycles'], where, integer=True)} cycles"
        value += f", {' and '.join(checks) if checks else 'setup'}"
        value += ", launch clock" if "-start" in flags else ", capture clock"
    else:
        value = f"{number(fields['delay'], where)} ps"
        if "-ignore_clock_latency" in flags:
            value += ", clock latency ignored"
    if edges:
        value += f", {' and '.join(edges)} only"
    return applies, value


# FILES OF A MODE
def read_sdc(path, mode, found, outside, stack):
    if path in stack:
        raise SdcError(f"{path}: sources itself")
    if not os.path.isfile(path):
        where = f"{stack[-1]}" if stack else "command line"
        raise SdcError(f"{path} can't be read (named by {where})")
    with open(path) as file:
        lines = file.readlines()
    walk(lines, 1, path, mode, found, outside, stack + [path], "", [])


def walk(lines, first_line, path, mode, found, outside, stack, section, reason):
    for line, text, section_now, reason_now in statements(lines, first_line, path, section, reason):
        where = f"{path}:{line}"
        words = split_words(text, where)
        command = words[0]
        if command in EXCEPTIONS:
            if not reason_now:
                raise SdcError(f"{where}: {command} has no written reason (no comment above it in its paragraph)")
            applies, value = read_exception(words, where)
            found.append({"mode": mode, "file": path, "section": section_now or "(none)", "command": command,
                          "applies": applies, "value": value, "reason": reason_now})
        elif command == "source":
            if len(words) != 2 or "$" in words[1] or "[" in words[1]:
                raise SdcError(f"{where}: unknown form of source")
            target = unquote(words[1])
            if os.path.isabs(target):
                if not SIGNOFF_PROCEDURES.search(target):
                    raise SdcError(f"{where}: sources a file outside the repository other than the sign-off's "
                                   "SDC procedures")
                outside.add(mode)
                continue
            read_sdc(os.path.normpath(target), mode, found, outside, stack)
        elif command in LOOPS:
            body = words[-1]
            if len(words) < 4 or not body.startswith("{"):
                raise SdcError(f"{where}: unknown form of {command}")
            walk(body[1:-1].split("\n"), line, path, mode, found, outside, stack, section_now,
                 [reason_now] if reason_now else [])
        elif command in CONSTRAINTS or command in TCL:
            continue
        else:
            raise SdcError(f"{where}: unknown command {command}")


# TABLES
# Asterisks in patterns are escaped, since reStructuredText would read them as emphasis.
def simple_table(headings, rows, widths):
    rows = [[text.replace("*", "\\*") for text in row] for row in rows]
    cells = [[textwrap.wrap(text, width) or [""] for text, width in zip(row, widths)] for row in [headings] + rows]
    columns = [max(len(line) for row in cells for line in row[index]) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in columns)
    lines = [rule]
    for number, row in enumerate(cells):
        for depth in range(max(len(cell) for cell in row)):
            parts = [(cell[depth] if depth < len(cell) else "").ljust(width) for cell, width in zip(row, columns)]
            lines.append("  ".join(parts).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


MODE_TITLES = {"func": "Functional mode", "shift": "Shift mode"}

NO_MULTICYCLE = """\
Neither mode has a multicycle path. The divided clocks are generated on clock gates of clk_core, and their
rising edges are clk_core's own edges, so every path between clk_core and clk_div2 or clk_div4 is timed at
its real edges: setup over one clk_core period where the edges are one apart, and hold at the common edge
(Helston-SMT specification, Clocks). The two wide transfers between them need exactly that period:

- On the 512-bit ingress path, a lane's output register changes only at a clk_div2 edge, and lane_capture
  loads it one clk_core cycle later, in the cycle that the divide counter marks (Helston-SMT specification,
  Lane capture and queue).
- On the 256-bit pack path, the send decision of each clk_div4 edge is registered in clk_core in the cycle
  before the edge, from the beat count that the edge will see, so a beat completed in that cycle leaves at
  that edge (Helston-SMT specification, Egress).

A multicycle path on either would check the transfer against a later edge than the one that captures it."""


# DOCUMENT
def write_list(modes, output):
    found = []
    outside = set()
    for mode, path in modes:
        read_sdc(os.path.normpath(path), mode, found, outside, [])

    files = " and ".join(path for _, path in modes)
    lines = [f".. Generated by scripts/exception_list.py from {files}. Run make exceptions after an SDC change.",
             "", "Helston-SMT timing exceptions", "=============================", ""]
    lines += textwrap.wrap(
        f"Helston-SMT is timed in the modes {' and '.join(mode for mode, _ in modes)}, each from its own "
        "SDC file and the files that it sources. This list holds every timing exception and mode setting that "
        "they contain: false paths, maximum and minimum delays, multicycle paths, disabled arcs and case "
        "analysis. The reason of each is the comment above it in its SDC file, and its section is the clock or "
        "interface group that holds it. Delays are in ps.", 110)
    if outside:
        lines.append("")
        lines += textwrap.wrap(
            f"The {' and '.join(mode for mode, _ in modes if mode in outside)} constraints also source the sign-off "
            "command's SDC procedures from its installation, which are not part of the repository and are not "
            "read for this list.", 110)

    for mode, path in modes:
        title = MODE_TITLES.get(mode, f"Mode {mode}")
        lines += ["", title, "-" * len(title), ""]
        rows = [[os.path.basename(entry["file"]), entry["section"], entry["command"], entry["applies"], entry["value"],
                 entry["reason"]] for entry in found if entry["mode"] == mode]
        if not rows:
            lines.append(f"{path} and the files that it sources set no timing exception.")
            continue
        lines += simple_table(["file", "section", "command", "applies to", "value", "reason"], rows,
                              [12, 12, 20, 26, 18, 44])

    lines += ["", "Multicycle paths", "----------------", ""]
    multicycle = [entry for entry in found if entry["command"] == "set_multicycle_path"]
    if multicycle:
        rows = [[entry["mode"], entry["file"], entry["applies"], entry["value"], entry["reason"]]
                for entry in multicycle]
        lines += simple_table(["mode", "file", "applies to", "value", "reason"], rows, [8, 40, 30, 20, 50])
    else:
        lines += NO_MULTICYCLE.split("\n")

    folder = os.path.dirname(output)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")
    return found


def main():
    parser = argparse.ArgumentParser(description="Timing exceptions of each mode, from its SDC files")
    parser.add_argument("--output", required=True)
    parser.add_argument("modes", nargs="+", metavar="MODE=SDC")
    arguments = parser.parse_args()
    modes = []
    for item in arguments.modes:
        if "=" not in item:
            sys.exit(f"exception-list: FAIL, {item} is not MODE=SDC")
        modes.append(tuple(item.split("=", 1)))
    try:
        found = write_list(modes, arguments.output)
    except SdcError as error:
        sys.exit(f"exception-list: FAIL, {error}")
    print(f"exception-list: {len(found)} exceptions and mode settings written to {arguments.output}")


main()
