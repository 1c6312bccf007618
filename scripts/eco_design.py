#!/usr/bin/env python3
"""Write the design description of an ECO's source copy: every source, bench
and model path of the copy's design.json, taken from the project's root."""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py SOURCE_COPY OUTPUT")
    copy, output = sys.argv[1:]
    design = json.load(open(os.path.join(copy, "design.json")))

    def moved(path):
        full = os.path.join(copy, path)
        if not os.path.exists(full):
            sys.exit(f"eco design: {full} is missing")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    design["model"] = moved(design["model"])
    with open(output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco design: {len(design['files'])} RTL files and {len(bench['files'])} bench files from {copy}")


if __name__ == "__main__":
    main()
