#!/usr/bin/env python3
"""Hold the frozen check's list of exceptions to what the ECO did: the flops
that it added and the start cells that it removed, as the ECO's stages
recorded them. With --write the list in the configuration is written anew
from those records; without it, any difference fails."""
import argparse
import re
import sys

BEGIN = "except = ["
END = "]\n"


def database_to_signoff(name):
    # The database escapes the brackets of instance names; the frozen check
    # prints them plain.
    return name.replace("\\[", "[").replace("\\]", "]")


def recorded(removed_path, edits_path):
    names = []
    for line in open(edits_path):
        match = re.match(r"\s+\{\{(\S+)\} DFFHQN", line)
        if match:
            names.append(database_to_signoff(match.group(1)))
    if not names:
        sys.exit("eco_frozen: FAIL no added flop in the edit list")
    removed = [database_to_signoff(line.split("\t")[0]) for line in open(removed_path) if line.strip()]
    return names, sorted(removed)


def listed(text):
    start = text.index(BEGIN)
    end = text.index(END, start)
    return start, end, re.findall(r'"([^"]+)"', text[start:end])


def block(flops, removed):
    lines = ["except = ["]
    for name in flops + removed:
        lines.append(f'    "{name}",')
    lines[-1] = lines[-1].rstrip(",")
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--removed", required=True, help="the ECO's list of removed start cells")
    parser.add_argument("--edits", required=True, help="the ECO's edit list")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    flops, removed = recorded(args.removed, args.edits)
    text = open(args.config).read()
    start, end, names = listed(text)
    expected = flops + removed
    if args.write:
        text = text[:start] + block(flops, removed) + text[end + len(END):]
        open(args.config, "w").write(text)
        print(f"eco_frozen: wrote {len(flops)} added flops and {len(removed)} removed cells")
        return 0
    missing = sorted(set(expected) - set(names))
    extra = sorted(set(names) - set(expected))
    if missing or extra:
        print(f"eco_frozen: FAIL the exceptions differ from the ECO's records: "
              f"{len(missing)} missing ({' '.join(missing[:5])}), {len(extra)} not done ({' '.join(extra[:5])})")
        return 1
    print(f"eco_frozen: PASS {len(flops)} added flops and {len(removed)} removed cells, as the ECO recorded them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
