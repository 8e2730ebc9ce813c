#!/usr/bin/env python3
import argparse
import os
import re
import sys

ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def read_references(path):
    references = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2:
                references[words[0]] = words[1]
    return references


# Sourced constraint files go in where they are named. The sign-off helper
# that finds the reference register gives way to the register that it found.
def flatten(path, references, variables, lines, depth=0):
    if depth > 4:
        sys.exit(f"flatten_sdc: {path}: sources nest too deep")
    with open(path) as stream:
        text = stream.read().splitlines()
    for line in text:
        source = SOURCE.match(line)
        if source:
            target = source.group(1)
            if os.path.isabs(target):
                if os.path.basename(target) != "sdc.tcl":
                    sys.exit(f"flatten_sdc: {path}: cannot inline {target}")
                continue
            lines.append(f"# {target}")
            flatten(target, references, variables, lines, depth + 1)
            lines.append(f"# end of {target}")
            continue
        arrival = ARRIVAL.match(line)
        if arrival:
            name, clock = arrival.groups()
            if clock not in references:
                sys.exit(f"flatten_sdc: no reference register for {clock}")
            variables[name] = f"-clock {clock} -reference_pin [get_pins {{{references[clock]}}}]"
            continue
        for name, words in variables.items():
            line = line.replace("{*}$" + name, words)
        lines.append(line)


def main():
    parser = argparse.ArgumentParser(description="One SDC of a mode that reads without its sources.")
    parser.add_argument("sdc")
    parser.add_argument("references", help="lines of clock and reference pin")
    parser.add_argument("output")
    args = parser.parse_args()

    references = read_references(args.references)
    lines = [f"# bss_top constraints, {os.path.basename(args.sdc)} with its sources in line",
             "# port delays count from the register nearest the mean clock arrival of the routed layout"]
    flatten(args.sdc, references, {}, lines)
    lines += ["", "# clock tree as built", "set_propagated_clock [all_clocks]"]

    text = "\n".join(lines) + "\n"
    left = re.findall(r"\{\*\}\$\w+|at_mean_arrival|mean_clock_arrival|^\s*source\s", text, re.MULTILINE)
    if left:
        sys.exit(f"flatten_sdc: {args.sdc}: still names {', '.join(sorted(set(left)))}")
    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
