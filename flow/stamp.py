"""Rewrite a stage's input stamp only when the content of its inputs changes.

Usage: stamp.py STAMP FILE... [-- NAME=VALUE...]

A later checkout gives every source a new date while build/ survives, so the
stages depend on this stamp, whose date moves only with the inputs' content.
"""
import hashlib
import sys
from pathlib import Path

stamp = Path(sys.argv[1])
args = sys.argv[2:]
files, settings = (args[:args.index("--")], args[args.index("--") + 1:]) if "--" in args else (args, [])

lines = []
for name in files:
    path = Path(name)
    if not path.is_file():
        sys.exit(f"stamp.py: input {name} does not exist")
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{digest.hexdigest()}  {name}")
lines += [f"setting  {setting}" for setting in settings]
text = "\n".join(lines) + "\n"

if not stamp.is_file() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
