#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

TREES = ["rtl", "model", "tb", "designs"]


def main():
    parser = argparse.ArgumentParser(description="A copy of the sources with the ECO's patches applied")
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("--design", required=True, action="append", help="a design JSON, as patched in the copy, to rewrite for it")
    parser.add_argument("--design-out", required=True, action="append", help="where to write it, one for each --design")
    parser.add_argument("patches", nargs="+")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for tree in TREES:
        shutil.copytree(tree, out / tree)

    # PATCHES
    # Each must apply exactly: no fuzz, no offset guesses into other code, nothing left over.
    for patch in arguments.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_sources: {patch} does not apply")
    rejects = sorted(str(path) for path in out.rglob("*.rej")) + sorted(str(path) for path in out.rglob("*.orig"))
    if rejects:
        sys.exit(f"eco_sources: left over from patching: {rejects}")

    # DESIGNS
    # The same design, bench and runs, with every source file taken from the copy.
    if len(arguments.design) != len(arguments.design_out):
        sys.exit("eco_sources: give one --design-out for each --design")
    prefix = out.as_posix().rstrip("/") + "/"

    def moved(path):
        if any(path.startswith(tree + "/") for tree in TREES):
            copy = prefix + path
            if not Path(copy).exists():
                sys.exit(f"eco_sources: {copy} is missing")
            return copy
        return path

    # An include names a file from the checkout's root, which would reach past the copy.
    include = re.compile(r'^(\s*`include\s+")([^"]+)(")', re.M)
    for tree in TREES:
        for path in sorted((out / tree).rglob("*.sv")):
            text = path.read_text()
            written = include.sub(lambda match: match[1] + moved(match[2]) + match[3], text)
            if written != text:
                path.write_text(written)

    for source, target in zip(arguments.design, arguments.design_out):
        design = json.loads((out / source).read_text())
        design["files"] = [moved(path) for path in design["files"]]
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
        design["model"] = moved(design["model"])
        Path(target).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: {len(arguments.patches)} patches applied in {out}; designs in {' '.join(arguments.design_out)}")


if __name__ == "__main__":
    main()
