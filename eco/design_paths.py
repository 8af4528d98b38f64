#!/usr/bin/env python3
"""Point a design description's sources at a patched copy of them."""

import json
import sys


def main():
    root = sys.argv[1].rstrip("/")
    design = json.load(sys.stdin)
    design["files"] = [f"{root}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{root}/{path}" for path in design["bench"]["files"]]
    design["flow"]["sdc"] = [f"{root}/{path}" for path in design["flow"]["sdc"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
