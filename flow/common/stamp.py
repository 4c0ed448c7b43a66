#!/usr/bin/env python3
# ============================================================================
# stamp.py : content stamp of a flow stage's inputs
# ============================================================================
import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


USAGE = "usage: stamp.py STAMP [--set NAME=VALUE ...] FILE ..."


def main(argv):
    if len(argv) < 2:
        sys.exit(USAGE)
    target = pathlib.Path(argv[0])
    lines = []
    words = iter(argv[1:])
    for word in words:
        if word == "--set":
            lines.append("set " + next(words))
            continue
        path = pathlib.Path(word)
        if not path.is_file():
            sys.exit(f"stamp: missing input {word}")
        lines.append(f"{digest(path)}  {word}")
    text = "\n".join(lines) + "\n"

    # rewrite only on a change, so the date follows the content
    if target.is_file() and target.read_text() == text:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"stamp: {target} changed")


if __name__ == "__main__":
    main(sys.argv[1:])
