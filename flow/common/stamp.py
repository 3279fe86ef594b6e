#!/usr/bin/env python3
"""Write a stage's content stamp, touching the file only when the content changed.

Usage: stamp.py STAMP [--set TEXT]... [--] FILE...

The stamp holds the sha256 of every input file and the settings text, so make
redoes a stage when what goes into it changes, not when a date moves.
"""

import hashlib
import os
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = argv[1]
    settings = []
    files = []
    words = iter(argv[2:])
    for word in words:
        if word == "--set":
            settings.append(next(words, ""))
        elif word == "--":
            files += list(words)
        else:
            files.append(word)

    lines = [f"setting {' '.join(text.split())}" for text in settings]
    for path in sorted(set(files)):
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}")
    text = "\n".join(lines) + "\n"

    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".new", stamp)


if __name__ == "__main__":
    main(sys.argv)
