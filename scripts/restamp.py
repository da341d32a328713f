#!/usr/bin/env python3
"""Sets every tracked file's date back to when its content last changed."""

import hashlib
import json
import os
import subprocess
import sys


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build"
    record_path = os.path.join(build, ".source_dates")

    # Without git the files keep the dates of the checkout
    try:
        listing = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return 0
    names = [name for name in listing.decode().split("\0") if name]

    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except (OSError, ValueError):
        record = {}

    # A file whose content matches the last one seen takes that content's
    # date, so that a checkout laid anew does not make every stage stale
    changed = False
    for name in names:
        if not os.path.isfile(name) or os.path.islink(name):
            continue
        with open(name, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        date = os.stat(name).st_mtime_ns
        seen = record.get(name)
        if seen and seen[0] == digest:
            if seen[1] != date:
                os.utime(name, ns=(seen[1], seen[1]))
        else:
            record[name] = [digest, date]
            changed = True

    if changed:
        os.makedirs(build, exist_ok=True)
        temporary = f"{record_path}.{os.getpid()}"
        with open(temporary, "w") as handle:
            json.dump(record, handle, indent=0, sort_keys=True)
        os.replace(temporary, record_path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
