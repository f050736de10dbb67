#!/usr/bin/env python3
"""Points the design description of a patched copy at the copy's own files.

Usage: design_json.py FOLDER [COPY], where COPY is the path under which the
copy will be read, if it is written elsewhere first.

The sign-off command reads every path from the project's root, and the bench
opens its cases from there, so the copy's RTL, bench, model and cases are
named by their path under the root, and each run gets +cases= for its cases.
"""
import json
import sys


def main():
    folder = sys.argv[1].rstrip("/")
    copy = sys.argv[2].rstrip("/") if len(sys.argv) > 2 else folder
    path = f"{folder}/design.json"
    design = json.load(open(path))
    design["files"] = [f"{copy}/{name}" for name in design["files"]]
    design["model"] = f"{copy}/{design['model']}"
    bench = design["bench"]
    bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
    bench["data"] = [f"{copy}/{name}" for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={copy}/tests/cases/" for entry in bench["plusargs"]]
    with open(path, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
