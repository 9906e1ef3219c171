#!/usr/bin/env python3
"""Write the design description that runs the bench from the patched copy of tb/."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, required=True, help="the project's design.json")
    parser.add_argument("--copy", required=True, help="folder that holds the patched tb/")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    # point the bench files at the copy, and leave the RTL where it is
    design = json.loads(arguments.design.read_text())
    moved = [f"{arguments.copy}/{path}" if path.startswith("tb/") else path for path in design["bench"]["files"]]
    if moved == design["bench"]["files"]:
        raise SystemExit(f"{arguments.design} names no bench file under tb/")
    design["bench"]["files"] = moved

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"bench design: {arguments.output} runs {', '.join(moved)}")


if __name__ == "__main__":
    main()
