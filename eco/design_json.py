#!/usr/bin/env python3
"""Points the design description of a patched copy at the copy's own files.

The sign-off command reads every path from the project's root, and the bench
opens its cases from there, so the copy's RTL, bench, model and cases are
named by their path under the root, and each run gets +cases= for its cases.
"""
import json
import sys


def main():
    copy = sys.argv[1].rstrip("/")
    path = f"{copy}/design.json"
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
