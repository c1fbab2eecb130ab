#!/usr/bin/env python3
"""Broken copies of a DEF with spare cells, which the spare-cell check must fail."""

import argparse
import re
import sys

TIE_NET = re.compile(r"^\s*- spare_g\d\d_tie_(?:lo_\d+|hi)\s")
SPARE_INPUT = re.compile(r" \( (spare_g\d\d_(?!tie)\S+) (\S+) \)")


def sections(lines, name):
    """Index of the header and of the END line of a DEF section."""
    header = next((index for index, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if header is None or end is None:
        sys.exit(f"spare_negatives: no {name} section")
    return header, end


def connections(lines, section):
    """Index and text of every line that holds connections of a net, with the net's name."""
    header, end = sections(lines, section)
    net, inside = None, False
    for index in range(header + 1, end):
        line = lines[index]
        words = line.split()
        if words and words[0] == "-" and not inside:
            net, inside = words[1], True
        if net is not None:
            text = line.rstrip("\n")
            head = text.partition(" + ")[0]
            yield index, net, head
            if head != text or ";" in head:
                net = None
        if inside and line.rstrip().endswith(";"):
            net, inside = None, False


def floating(lines):
    """Takes the first spare input found on a tie net off that net."""
    for index, net, head in connections(lines, "NETS"):
        found = SPARE_INPUT.search(head) if TIE_NET.match(f"    - {net} ") else None
        if found:
            lines[index] = lines[index][:found.start()] + lines[index][found.end():]
            return f"{found.group(1)} {found.group(2)}"
    sys.exit("spare_negatives: no spare input on a tie net")


def without_group(lines, group):
    """Drops a group's cells, its tie nets and its pins on other nets."""
    prefix = f"spare_{group}_"
    pin = re.compile(rf" \( {prefix}\S+ \S+ \)")
    for index, net, head in list(connections(lines, "NETS")):
        if not net.startswith(prefix):
            lines[index] = pin.sub("", head) + lines[index][len(head):]

    kept, dropped = [], {"COMPONENTS": 0, "NETS": 0}
    section, inside, dropping = None, False, False
    for line in lines:
        words = line.split()
        if section is None:
            if len(words) == 3 and words[0] in dropped and words[2] == ";":
                section = words[0]
        elif words[:2] == ["END", section]:
            section = None
        elif words and words[0] == "-" and not inside:
            inside, dropping = True, words[1].startswith(prefix)
            dropped[section] += dropping
        if not dropping:
            kept.append(line)
        if inside and line.rstrip().endswith(";"):
            inside, dropping = False, False
    if not dropped["COMPONENTS"]:
        sys.exit(f"spare_negatives: no cells of group {group}")
    for name in dropped:
        header, _ = sections(kept, name)
        kept[header] = f"{name} {int(kept[header].split()[1]) - dropped[name]} ;\n"
    return kept, f"{dropped['COMPONENTS']} cells and {dropped['NETS']} nets of group {group}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", choices=("floating", "without-group"))
    parser.add_argument("source", help="the DEF to copy")
    parser.add_argument("copy", help="the broken copy to write")
    parser.add_argument("--group", default="g07", help="without-group: the group to drop")
    args = parser.parse_args()

    try:
        with open(args.source) as source:
            lines = source.readlines()
    except OSError as error:
        sys.exit(f"spare_negatives: can't read {args.source}: {error.strerror}")
    if args.change == "floating":
        taken = floating(lines)
    else:
        lines, taken = without_group(lines, args.group)
    with open(args.copy, "w") as copy:
        copy.writelines(lines)
    print(taken)


if __name__ == "__main__":
    main()
