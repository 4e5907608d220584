#!/usr/bin/env python3
"""Content stamp of a flow stage.

Usage: stamp.py STAMP [FILE ...] [-- SETTING ...]

The stamp holds a hash of every input file's content and of the settings.
It is rewritten only when that hash changes, so make redoes a stage when
the content of its inputs changes, never for a date alone.
"""

import hashlib
import sys
from pathlib import Path


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(__doc__)
    stamp = Path(args[0])
    files, settings = args[1:], []
    if "--" in files:
        split = files.index("--")
        files, settings = files[:split], files[split + 1:]

    lines = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines.append("settings " + hashlib.sha256(" ".join(settings).encode()).hexdigest())
    text = "\n".join(lines) + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: inputs of {stamp.stem} changed")


if __name__ == "__main__":
    main()
