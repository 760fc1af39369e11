#!/usr/bin/env python3
# Content stamp of a flow stage

# A stage's outputs depend on its key file, which is rewritten only when the
# content of an input or a setting changes, so a new date alone reruns nothing.

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3 or "--" not in sys.argv:
        sys.exit("usage: stamp.py KEY SETTINGS -- FILES...")
    key = Path(sys.argv[1])
    split = sys.argv.index("--")
    settings = " ".join(sys.argv[2:split])
    files = sys.argv[split + 1:]

    digest = hashlib.sha256(settings.encode())
    lines = [f"settings {hashlib.sha256(settings.encode()).hexdigest()}"]
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is missing")
        file_hash = hashlib.sha256(path.read_bytes()).hexdigest()
        digest.update(f"{name} {file_hash}\n".encode())
        lines.append(f"{file_hash} {name}")
    text = f"key {digest.hexdigest()}\n" + "\n".join(lines) + "\n"

    # keep the old date when nothing changed
    if key.is_file() and key.read_text() == text:
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(text)
    print(f"stamp: {key} changed")


if __name__ == "__main__":
    main()
