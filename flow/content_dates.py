#!/usr/bin/env python3
"""Gives each source file back the date it had when its content was last seen.

A fresh checkout dates every file now, which would restart every stage under make. The build
folder keeps each file's hash and date, and a file whose content is unchanged gets its old date
back, so that make redoes a stage only when the content of one of its inputs has changed.
"""

import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


def source_files(root):
    try:
        listed = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        print("content dates: no git checkout, so every stage goes by its files' dates")
        return []
    return [root / name for name in listed.decode().split("\0") if name]


def main():
    root = Path(__file__).resolve().parent.parent
    record_path = Path(sys.argv[1])
    record = json.loads(record_path.read_text()) if record_path.exists() else {}
    restored = 0
    for path in source_files(root):
        if not path.is_file() or path.is_symlink():
            continue
        key = str(path.relative_to(root))
        digest = hashlib.sha1(path.read_bytes()).hexdigest()
        seen = record.get(key)
        if seen and seen[0] == digest:
            if path.stat().st_mtime_ns != seen[1]:
                os.utime(path, ns=(seen[1], seen[1]))
                restored += 1
        else:
            record[key] = [digest, path.stat().st_mtime_ns]
    record_path.parent.mkdir(parents=True, exist_ok=True)
    record_path.write_text(json.dumps(record, indent=0, sort_keys=True))
    if restored:
        print(f"content dates: {restored} unchanged files given their earlier dates")


if __name__ == "__main__":
    main()
