#!/usr/bin/env python3
# ==============================================================================
# manifest.py  Sizes and checksums of the hand-off views
# ==============================================================================

import argparse
import hashlib
import os
import subprocess

parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views.")
parser.add_argument("--database", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("views", nargs="+")
arguments = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A checkout with changes outside views/ is marked dirty, since the views then
# come from files that no commit holds.
commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--", ".", ":!views"], capture_output=True, text=True, check=True).stdout
if changed.strip():
    commit += "-dirty"

rows = [(os.path.basename(path), os.path.getsize(path), sha256(path)) for path in arguments.views]
width = max(len(name) for name, _, _ in rows)

with open(arguments.output, "w") as target:
    target.write("# " + "=" * 78 + "\n")
    target.write("# manifest.txt  Hand-off views of dfu, written by flow/manifest.py\n")
    target.write("# " + "=" * 78 + "\n\n")
    target.write(f"commit    {commit}\n")
    target.write(f"database  6_final.odb  {os.path.getsize(arguments.database)} bytes  sha256 {sha256(arguments.database)}\n\n")
    target.write(f"{'file':<{width}}  {'bytes':>10}  sha256\n")
    for name, size, digest in rows:
        target.write(f"{name:<{width}}  {size:>10}  {digest}\n")

print(f"manifest: {len(rows)} views, commit {commit}")
