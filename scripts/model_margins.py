#!/usr/bin/env python3
# Derate margins on a timing model's input checks

import argparse
import pathlib
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
CONSTRAINT = re.compile(r"^\s*(rise|fall)_constraint\(")
DELAY = re.compile(r"^\s*cell_(rise|fall)\(")
CLOCKED = ("rising_edge", "falling_edge")
VALUES = re.compile(r'^(\s*values\()(.*)(\);\s*)$')
NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")


def read_margins(path):
    margins = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("setup", "hold", "early") or fields[2] not in ("rise", "fall"):
            raise ValueError(f"{path}:{number}: unreadable line {line!r}")
        margins[fields[0], fields[1], fields[2]] = float(fields[3])
    if not margins:
        raise ValueError(f"{path} holds no margins")
    return margins


# Setup and hold tables get their margins in both models, and the clocked output arcs of the
# early model lose their early gap.
def add_margins(text, margins, early):
    lines = []
    pin = kind = edge = None
    changed = 0
    for line in text.splitlines():
        if match := PIN.match(line):
            pin, kind, edge = match.group(1), None, None
        elif match := TIMING_TYPE.match(line):
            kind, edge = match.group(1), None
        elif (match := CONSTRAINT.match(line)) and kind and kind.startswith(("setup_", "hold_")):
            edge = match.group(1)
        elif (match := DELAY.match(line)) and kind in CLOCKED and early:
            edge = match.group(1)
        elif edge and "values(" in line:
            match = VALUES.match(line)
            if match is None:
                raise ValueError(f"unreadable values of {pin} {kind} {edge}: {line.strip()}")
            check = kind.split("_")[0] if kind not in CLOCKED else "early"
            if (pin, check, edge) not in margins:
                raise ValueError(f"no {check} margin measured for the {edge} {kind} arc of {pin}")
            margin = margins[pin, check, edge] if check != "early" else -margins[pin, check, edge]
            values = NUMBER.sub(lambda found: f"{float(found.group(0)) + margin:.5f}", match.group(2))
            line = match.group(1) + values + match.group(3)
            edge = None
            changed += 1
        lines.append(line)
    return "\n".join(lines) + "\n", changed


def main():
    parser = argparse.ArgumentParser(description="Add each input's derate margin to its setup and hold tables.")
    parser.add_argument("model", help="Liberty model as write_timing_model wrote it")
    parser.add_argument("margins", help="port, check, edge and margin in ps, tab separated")
    parser.add_argument("output", help="late model, for setup")
    parser.add_argument("early", help="early model, for hold")
    parser.add_argument("--header", required=True)
    arguments = parser.parse_args()

    try:
        margins = read_margins(arguments.margins)
        print(f"model_margins: {len(margins)} margins read from {arguments.margins}", flush=True)
        source = pathlib.Path(arguments.model).read_text()
        models = {}
        for name, early in ((arguments.output, False), (arguments.early, True)):
            library = re.search(r"^library \((\w+)\)", source, flags=re.M)
            if library is None:
                raise ValueError(f"{arguments.model} names no library")
            text = source.replace(library.group(0), f"library ({library.group(1)}_early)") if early else source
            models[name], changed = add_margins(text, margins, early)
            if not changed:
                raise ValueError(f"{arguments.model} has no tables to change")
            print(f"model_margins: {changed} tables changed for {name}", flush=True)
    except (OSError, ValueError) as error:
        print(f"model_margins: FAIL: {error}", flush=True)
        sys.exit(1)

    for name, text in models.items():
        output = pathlib.Path(name)
        temporary = output.with_name(output.name + ".tmp")
        temporary.write_text(f"/* {arguments.header} */\n" + text)
        temporary.replace(output)
        print(f"model_margins: {output} written", flush=True)


if __name__ == "__main__":
    main()
