#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources, with every source path
moved under the copy's folder, so that the sign-off command runs the copy from the root."""

import json
import sys


def main():
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        return folder + "/" + path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
