#!/usr/bin/env python3
# ============================================================================
# stamp.py  Content stamp of a flow stage's inputs
# ============================================================================
"""Write the SHA-256 of each input to a stamp file, touching it only on change.

Make compares dates, so a stage that depends on its stamp is redone when the
content of an input or a setting changes, not when a checkout renews dates.
"""

import argparse
import hashlib
import pathlib
import sys


def digest_lines(inputs, values):
    lines = []
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    for value in values:
        lines.append(f"setting  {value}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("inputs", nargs="*", help="files whose content counts")
    parser.add_argument("--setting", action="append", default=[],
                        help="NAME=VALUE that counts as an input")
    args = parser.parse_args()

    text = digest_lines(args.inputs, args.setting)
    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: {stamp} renewed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
