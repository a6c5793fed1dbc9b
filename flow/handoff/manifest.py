"""Manifest of one level's hand-off folder"""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

NAME = "MANIFEST"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line for line in status.splitlines() if line.strip()]
    if changed:
        return head, f"{head}+dirty", f"tree dirty: {len(changed)} paths changed or untracked"
    return head, head, "tree clean"


def write(args):
    head, label, note = commit()
    files = sorted(name for name in os.listdir(args.folder) if name != NAME)
    if not files:
        sys.exit(f"manifest: {args.folder} is empty")
    lines = [
        f"# {args.level} hand-off",
        f"level   {args.level}",
        f"run     {args.run}",
        f"commit  {head} ({note})",
        f"made    {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by make handoff",
    ]
    for source in args.source:
        lines.append(f"source  {source} {os.path.getsize(source)} {digest(source)}")
    lines.append("")
    lines.append("# file size sha256 run commit")
    for name in files:
        path = os.path.join(args.folder, name)
        lines.append(f"{name} {os.path.getsize(path)} {digest(path)} {args.run} {label}")
    # Replace the manifest rather than write into it, so that a linked copy keeps its own
    path = os.path.join(args.folder, NAME)
    with open(path + ".new", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)
    print(f"manifest: {os.path.join(args.folder, NAME)}, {len(files)} files, run {args.run}, commit {label}")


def verify(args):
    path = os.path.join(args.folder, NAME)
    if not os.path.isfile(path):
        print(f"FAIL manifest: {path} is missing")
        return 1
    failures = 0
    listed = {}
    header = {}
    sources = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "source":
                sources.append(words[1:])
                continue
            if words[0] in ("level", "run", "commit", "made"):
                header[words[0]] = words[1:]
                continue
            if len(words) != 5:
                print(f"FAIL manifest: line {number} is not 'file size sha256 run commit': {line.strip()}")
                failures += 1
                continue
            listed[words[0]] = words[1:]
    for key in ("level", "run", "commit"):
        if key not in header:
            print(f"FAIL manifest: no {key} line")
            failures += 1

    # Hold every listed file to its size and checksum
    for name, (size, sha, run, label) in sorted(listed.items()):
        file_path = os.path.join(args.folder, name)
        if not os.path.isfile(file_path):
            print(f"FAIL manifest: {name} is listed but missing")
            failures += 1
        elif os.path.getsize(file_path) != int(size) or digest(file_path) != sha:
            print(f"FAIL manifest: {name} differs from its size or checksum")
            failures += 1

    # Hold the views to the run under check and to the results that they were made from
    # A final result that changed after make handoff leaves views of an older layout in the folder.
    if args.run and header.get("run", [None])[0] != args.run:
        print(f"FAIL manifest: the views are of run {' '.join(header.get('run', ['none']))}, not {args.run}")
        failures += 1
    if not sources:
        print("FAIL manifest: no source lines")
        failures += 1
    for words in sources:
        if len(words) != 3:
            print(f"FAIL manifest: source line is not 'path size sha256': {' '.join(words)}")
            failures += 1
        elif not os.path.isfile(words[0]):
            print(f"FAIL manifest: source {words[0]} is missing, so the views can't be held to it")
            failures += 1
        elif os.path.getsize(words[0]) != int(words[1]) or digest(words[0]) != words[2]:
            print(f"FAIL manifest: source {words[0]} changed after the views were made")
            failures += 1

    # Find files that are not listed, and expected files that are absent
    present = {name for name in os.listdir(args.folder) if name != NAME}
    for name in sorted(present - set(listed)):
        print(f"FAIL manifest: {name} is not listed")
        failures += 1
    for name in args.expect:
        if name not in listed:
            print(f"FAIL manifest: expected file {name} is not listed")
            failures += 1
    if not failures:
        print(f"ok   manifest: {len(listed)} files match, run {' '.join(header['run'])}, commit {' '.join(header['commit'])}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run")
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--verify", action="store_true")
    parser.add_argument("--expect", nargs="*", default=[])
    args = parser.parse_args()
    if args.verify:
        sys.exit(verify(args))
    if not args.run:
        sys.exit("manifest: no run name")
    write(args)


if __name__ == "__main__":
    main()
