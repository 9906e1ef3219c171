#!/usr/bin/env python3
"""Write the design description of the patched copy."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, required=True, help="design.json of release 2.1")
    parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    # point the sources at the patched copy; the runs stay those of release 2.1
    design = json.loads(arguments.design.read_text())
    moved = lambda path: f"{arguments.copy}/{path}" if path.startswith(("rtl/", "tb/")) else path
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design: {arguments.output} with {len(design['files'])} RTL files and {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
