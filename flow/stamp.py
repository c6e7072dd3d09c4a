#!/usr/bin/env python3
# ==============================================================================
# stamp.py : content stamp of a flow stage's inputs
# ==============================================================================
"""stamp.py STAMP [-t TEXT].. FILE..

Writes the SHA-256 of the named files' contents (and of each TEXT) to STAMP,
but only when it differs from what STAMP holds, so that make sees a new date
on STAMP exactly when an input's content has changed.
"""

import hashlib
import os
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = argv[1]
    texts, files = [], []
    words = iter(argv[2:])
    for word in words:
        if word == "-t":
            texts.append(next(words, ""))
        else:
            files.append(word)

    digest = hashlib.sha256()
    for text in texts:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"stamp.py: input {name} is missing")
        with open(name, "rb") as handle:
            content = handle.read()
        digest.update(b"file\0" + name.encode() + b"\0")
        digest.update(hashlib.sha256(content).digest())
    line = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != line:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(line)
        print(f"stamp.py: {stamp} changed")


if __name__ == "__main__":
    main(sys.argv)
