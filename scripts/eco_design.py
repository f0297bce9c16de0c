#!/usr/bin/env python3
"""Design description of an ECO: the revision's own, with its RTL taken from the patched copy."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="the revision's design description")
    parser.add_argument("sources", type=Path, help="folder that holds the patched rtl/")
    parser.add_argument("out", type=Path, help="design description to write")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    files = []
    for name in design["files"]:
        patched = arguments.sources / name
        if not name.startswith("rtl/") or not patched.is_file():
            sys.exit(f"eco_design: {name} has no patched copy under {arguments.sources}")
        files.append(str(patched))
    design["files"] = files
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {arguments.out} takes {len(files)} RTL files from {arguments.sources}")


if __name__ == "__main__":
    main()
