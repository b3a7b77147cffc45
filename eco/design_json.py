#!/usr/bin/env python3
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="point a patched copy's design.json at the copy's own files")
    parser.add_argument("--root", required=True, help="folder of the patched copy, relative to the project's root")
    args = parser.parse_args()
    path = f"{args.root}/design.json"
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        return f"{args.root}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]

    # the bench reads its vectors from tests/cases unless told otherwise
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

    with open(path, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


main()
