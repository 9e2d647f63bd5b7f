#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stamp.py    content stamp of a stage's source files
# -----------------------------------------------------------------------------
"""Write the digest of the named files to STAMP only when it changed.

make compares dates, and every checkout lays the files anew, so each stage
depends on its stamp instead of its sources: the stamp's date moves only when
a source's content does.
"""

import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sorted(set(sys.argv[2:])):
        path = pathlib.Path(name)
        digest.update(name.encode() + b"\0")
        digest.update(path.read_bytes() if path.is_file() else b"missing")
        digest.update(b"\0")
    text = digest.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
