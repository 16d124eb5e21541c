#!/usr/bin/env python3
"""usage: pending.py FILE KEY [TEXT]
writes the row KEY with TEXT, or removes it when no TEXT is given
"""

import os
import sys
import tempfile
from pathlib import Path


def main():
    if len(sys.argv) not in (3, 4) or ":" in sys.argv[2] or not sys.argv[2].strip():
        sys.exit(__doc__)
    path = Path(sys.argv[1])
    key = sys.argv[2]
    text = " ".join(sys.argv[3].split()) if len(sys.argv) == 4 else None
    lines = path.read_text().splitlines() if path.exists() else []
    kept = [line for line in lines if line.split(None, 1)[:1] != [key]]
    if text:
        kept.append(f"{key}  {text}")
    handle, temporary = tempfile.mkstemp(dir=path.parent, prefix=".pending.")
    with os.fdopen(handle, "w") as out:
        out.write("".join(line + "\n" for line in kept))
    os.chmod(temporary, 0o644)
    os.replace(temporary, path)


if __name__ == "__main__":
    main()
