#!/usr/bin/env python3
"""Write a content hash of a stage's inputs, touching the file only on change.

Usage: stamp.py STAMP [FILE ...] [-- NAME=VALUE ...]
"""
import hashlib
import os
import sys


def main(argv):
    stamp = argv[1]
    words = argv[2:]
    values = []
    if "--" in words:
        cut = words.index("--")
        words, values = words[:cut], words[cut + 1:]
    digest = hashlib.sha256()
    lines = []
    for path in words:
        with open(path, "rb") as handle:
            file_hash = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"{file_hash}  {path}")
    for value in values:
        lines.append(f"value  {value}")
    text = "\n".join(lines) + "\n"
    digest.update(text.encode())
    text = f"{digest.hexdigest()}  total\n" + text
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main(sys.argv)
