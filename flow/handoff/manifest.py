#!/usr/bin/env python3
"""Manifest of the hand-off package: every file with its size, sha256 and a note, and
the commit that it was built from.

    manifest.py PACKAGE_DIR NOTES.tsv SOURCE...

NOTES.tsv holds a file name and its note a line; SOURCE names the build folders read.
Fails on a file of the package without a note, and on a note for a missing file.
"""

import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def main():
    package, notes_path, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
    notes = {}
    for line in open(notes_path):
        if line.strip() and not line.startswith("#"):
            name, note = line.rstrip("\n").split("\t", 1)
            notes[name] = note
    files = sorted(name for name in os.listdir(package) if name != "manifest.tsv")
    unnoted = [name for name in files if name not in notes]
    absent = [name for name in notes if name not in files]
    if unnoted or absent:
        print(f"manifest: files without a note {unnoted}, notes without a file {absent}")
        return 1

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line]
    with open(os.path.join(package, "manifest.tsv"), "w") as out:
        out.write(f"# commit\t{commit}\n")
        if changed:
            out.write(f"# tree\tdirty: {len(changed)} files differ from the commit or are not in it "
                      f"({', '.join(line[3:] for line in changed[:8])}{', ...' if len(changed) > 8 else ''})\n")
        else:
            out.write("# tree\tclean\n")
        for source in sources:
            out.write(f"# source\t{os.path.realpath(source)}\n")
        out.write("file\tbytes\tsha256\tnote\n")
        for name in files:
            path = os.path.join(package, name)
            out.write(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\t{notes[name]}\n")
    print(f"manifest: {len(files)} files, commit {commit[:12]}{' (tree dirty)' if changed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
