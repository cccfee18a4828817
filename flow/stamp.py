#!/usr/bin/env python3
"""Content hash of a flow stage's inputs, kept next to the stage's database."""

import argparse
import hashlib
import pathlib
import re
import sys


def config_sections(path, names):
    """Text of a make config's preamble and of its named sections.

    A section starts at a block whose first line is '# name' and runs to the
    next such block.
    """
    keep = []
    current = None
    for block in re.split(r"\n\s*\n", pathlib.Path(path).read_text()):
        heading = re.match(r"#\s*(.+?)\s*(\n|$)", block)
        if heading:
            current = heading.group(1)
        if current is None or current in names:
            keep.append(block)
    return "\n\n".join(keep)


# The checkout's own path counts as ".", so that a stage's hash is the same
# in every checkout and a build folder moved to another one is still reused.
ROOT = str(pathlib.Path(__file__).resolve().parent.parent)


def local(text):
    return text.replace(ROOT + "/", "./").replace(ROOT, ".")


def digest(args):
    hasher = hashlib.sha256()
    for text in args.text:
        hasher.update(b"text\0" + local(text).encode() + b"\0")
    for spec in args.config:
        path, _, names = spec.partition(":")
        hasher.update(b"config\0" + local(path).encode() + b"\0")
        hasher.update(config_sections(path, set(names.split(","))).encode())
    for name in sorted(args.files, key=local):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        hasher.update(b"file\0" + local(name).encode() + b"\0")
        hasher.update(hashlib.sha256(path.read_bytes()).digest())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("--config", action="append", default=[],
                        help="FILE:section,section of a make config")
    parser.add_argument("--output", action="append", default=[],
                        help="a file that the stage must have left")
    args = parser.parse_args()

    stamp = pathlib.Path(args.stamp)
    value = digest(args)
    if args.action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value + "\n")
        return 0
    outputs_present = all(pathlib.Path(name).is_file() for name in args.output)
    if outputs_present and stamp.is_file() and stamp.read_text().strip() == value:
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
