#!/usr/bin/env python3

import datetime
import hashlib
import os
import subprocess
import sys

COLUMNS = ["file", "view", "corner", "mode", "bytes", "sha256", "source", "source_time", "commit", "tree"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def modified(path):
    if not os.path.exists(path):
        return "-"
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: handoff_manifest.py FOLDER FILE|VIEW|CORNER|MODE|SOURCE ...")
    folder = sys.argv[1]
    rows = [argument.split("|") for argument in sys.argv[2:]]
    manifest = os.path.join(folder, "manifest.tsv")

    # A file outside the folder (an absolute name) is listed where it is read
    missing = []
    for name, _, _, _, _ in rows:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(path)
    if missing:
        for path in missing:
            print(f"hand-off: {path} is missing or empty")
        if os.path.exists(manifest):
            os.remove(manifest)
        sys.exit(1)

    commit = subprocess.run(["git", "describe", "--always", "--dirty"],
                            capture_output=True, text=True, check=True).stdout.strip()
    tree = "dirty" if commit.endswith("-dirty") else "clean"

    lines = ["\t".join(COLUMNS)]
    for name, view, corner, mode, source in rows:
        path = os.path.join(folder, name)
        fields = [name, view, corner, mode, str(os.path.getsize(path)), sha256(path),
                  source, modified(source), commit, tree]
        lines.append("\t".join(fields))
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{manifest}: {len(rows)} files, {commit}")


if __name__ == "__main__":
    main()
