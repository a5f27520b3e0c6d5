#!/usr/bin/env python3
"""Write the design description of a patched copy, with every path it names
pointing into the copy, so that sign-off runs it from the project's root."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="the patched copy, relative to the project's root")
    parser.add_argument("out", help="the design description to write")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        if path.startswith("doc/"):
            return path
        if not os.path.exists(os.path.join(args.copy, path)):
            raise SystemExit(f"eco_design: {path} is not in {args.copy}")
        return os.path.join(args.copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = list(design["flow"]["sdc"])

    text = json.dumps(design, indent=1) + "\n"
    if os.path.exists(args.out) and open(args.out).read() == text:
        return
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
