#!/usr/bin/env python3
"""Content stamp of a stage's inputs"""

import hashlib
import sys
from pathlib import Path


def main():
    # Hash the settings given as text, then each file's name and content
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for word in sys.argv[2:]:
        path = Path(word)
        digest.update(word.encode())
        if path.is_file():
            digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the hash moves, so make sees its date change then alone
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
        print(f"stamp: {stamp.name} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
