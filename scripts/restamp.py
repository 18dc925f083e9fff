#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# restamp.py : give unchanged sources their recorded dates back
# -----------------------------------------------------------------------------

# A fresh checkout dates every file now, which would make every stage look out
# of date. Each tracked file whose content matches the record gets its recorded
# modification time back, so make redoes a stage only when an input's content
# changed.

import hashlib
import json
import os
import subprocess
import sys


def main():
    record_path = sys.argv[1] if len(sys.argv) > 1 else "build/.restamp.json"
    try:
        listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return 0
    files = [name for name in listing.stdout.decode().split("\0") if name and os.path.isfile(name)]

    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)

    restored = 0
    for name in files:
        with open(name, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        entry = record.get(name)
        if entry and entry["sha"] == digest:
            if os.stat(name).st_mtime != entry["mtime"]:
                os.utime(name, (entry["mtime"], entry["mtime"]))
                restored += 1
        else:
            record[name] = {"sha": digest, "mtime": os.stat(name).st_mtime}

    # Each make call writes its own temporary file, since two calls started
    # together (make signoff's stages beside the trace comparison) shared one
    # and the second rename found it gone.
    os.makedirs(os.path.dirname(record_path), exist_ok=True)
    temporary = f"{record_path}.{os.getpid()}.tmp"
    with open(temporary, "w") as handle:
        json.dump(record, handle)
    os.replace(temporary, record_path)
    if restored:
        print(f"restamp: {restored} unchanged files given their recorded dates", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
