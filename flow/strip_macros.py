#!/usr/bin/env python3
# ============================================================================
# strip_macros.py    A DEF without the instances of one macro
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a DEF without the instances of a macro and their connections.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()

    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS$", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS$", text, re.M | re.S)
    if components is None or nets is None:
        print("strip_macros: %s has no COMPONENTS or NETS section" % args.def_file)
        return 1

    # Component statements end with a semicolon on their own line.
    statements = re.findall(r"^\s*- .*?;\s*$", components.group(2), re.M | re.S)
    kept = []
    removed = set()
    for statement in statements:
        words = statement.split()
        if words[2] == args.macro:
            removed.add(words[1])
        else:
            kept.append(statement)
    if not removed:
        print("strip_macros: no instance of %s in %s" % (args.macro, args.def_file))
        return 1

    dropped = 0

    def drop(match):
        nonlocal dropped
        if match.group(1) in removed:
            dropped += 1
            return ""
        return match.group(0)

    net_text = re.sub(r"\( (\S+) \S+ \)", drop, nets.group(2))
    text = (text[:components.start()] + "COMPONENTS %d ;\n" % len(kept) + "\n".join(kept) + "\nEND COMPONENTS"
            + text[components.end():nets.start()] + nets.group(0).replace(nets.group(2), net_text)
            + text[nets.end():])

    with open(args.out, "w") as handle:
        handle.write(text)
    print("strip_macros: %d instances of %s and %d of their connections left out of %s"
          % (len(removed), args.macro, dropped, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
