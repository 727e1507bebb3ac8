#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources with paths from the project's root."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", required=True, help="patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(f"{args.src}/design.json"))
    prefix = args.src.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["spec"] = prefix + design["spec"]
    design["model"] = prefix + design["model"]
    with open(args.out, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")


if __name__ == "__main__":
    main()
