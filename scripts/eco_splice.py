#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_splice.py  Patch wiring spliced into the joined DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def net_entries(lines):
    """Start and end line of each entry in the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        text = line.strip()
        if not inside:
            inside = re.match(r"NETS \d+ ;", text) is not None
            continue
        if text.startswith("END NETS"):
            break
        if start is None:
            if not text.startswith("- "):
                raise ValueError(f"line {number + 1}: expected a net entry, read: {text[:60]}")
            start = number
            name = text.split()[1]
        if text.endswith(";"):
            entries[name] = (start, number)
            start = None
    if start is not None:
        raise ValueError(f"net {name} has no end")
    return entries


def routing_of(entry):
    """The wiring after '+ ROUTED' up to the entry's end, without the semicolon."""
    text = "\n".join(entry)
    match = re.search(r"\+ ROUTED\b", text)
    if match is None:
        return None
    wiring = text[match.end():].strip()
    if not wiring.endswith(";"):
        raise ValueError("wiring does not end the entry")
    if re.search(r"\n\s*\+ ", wiring):
        raise ValueError("a keyword follows the wiring")
    return wiring[:-1].rstrip()


def main():
    parser = argparse.ArgumentParser(description="Splice the routed patch nets into the joined DEF.")
    parser.add_argument("joined", help="DEF with the patch's connections and the released wiring")
    parser.add_argument("routed", help="scratch DEF with the patch nets' new wiring")
    parser.add_argument("plan", help="nets.txt of the connection step")
    parser.add_argument("output")
    args = parser.parse_args()

    joined = open(args.joined).read().split("\n")
    routed = open(args.routed).read().split("\n")
    joined_entries = net_entries(joined)
    routed_entries = net_entries(routed)

    replacements = {}
    for line in open(args.plan):
        kind, name = line.split()[:2]
        if name not in joined_entries:
            sys.exit(f"eco_splice: {name} is not in the joined DEF")
        start, end = joined_entries[name]
        entry = joined[start:end + 1]
        if name not in routed_entries:
            sys.exit(f"eco_splice: {name} is not in the routed DEF")
        new_start, new_end = routed_entries[name]
        new_wiring = routing_of(routed[new_start:new_end + 1])

        if kind == "whole":
            # The net has every pin in both files, and only the new wiring
            replacements[start] = (end, routed[new_start:new_end + 1])
        elif kind == "branch":
            if new_wiring is None:
                sys.exit(f"eco_splice: branch {name} was not routed")
            old_wiring = routing_of(entry)
            text = "\n".join(entry).rstrip()[:-1].rstrip()
            if old_wiring is None:
                text += "\n      + ROUTED " + new_wiring + " ;"
            else:
                # A via that the router put on the first pin again, where the
                # old wire has the same one, would be a second cut
                old_elements = {" ".join(element.split()) for element in re.split(r"\bNEW\b", old_wiring)}
                elements = [element.strip() for element in re.split(r"\bNEW\b", new_wiring)]
                kept = [element for element in elements if " ".join(element.split()) not in old_elements]
                print(f"eco_splice: {name}: {len(elements) - len(kept)} repeated elements left out")
                if kept:
                    text += "".join("\n      NEW " + element for element in kept) + " ;"
                else:
                    text += " ;"
            replacements[start] = (end, text.split("\n"))
        else:
            sys.exit(f"eco_splice: unreadable plan line: {line.strip()}")
        print(f"eco_splice: {kind:6s} {name}")

    output = []
    number = 0
    while number < len(joined):
        if number in replacements:
            end, entry = replacements[number]
            output.extend(entry)
            number = end + 1
        else:
            output.append(joined[number])
            number += 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))


if __name__ == "__main__":
    main()
