#!/usr/bin/env python3

import sys
from pathlib import Path


def groups(text):
    """Blocks of lines between blank lines, keyed by their leading label comment."""
    for block in text.split("\n\n"):
        lines = block.strip("\n").splitlines()
        if lines:
            label = lines[0][2:].strip() if lines[0].startswith("# ") else ""
            yield label, block.strip("\n")


def main():
    config, out, *labels = sys.argv[1:]
    blocks = list(groups(Path(config).read_text()))
    missing = sorted(set(labels) - {label for label, _ in blocks})
    if missing:
        sys.exit(f"stage settings: no group for {missing} in {config}")
    text = "\n\n".join(block for label, block in blocks if label in labels) + "\n"

    path = Path(out)
    if not path.exists() or path.read_text() != text:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


if __name__ == "__main__":
    main()
