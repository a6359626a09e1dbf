import argparse
import fnmatch
import hashlib
import os
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def expected_views(folder, level, modes, corners):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.pv.v", f"{level}.sim.v", f"{level}.spef"]
    names += [f"{level}_{corner}.lib" for corner in corners]
    names += [f"{level}.{mode}.{corner}.sdc" for mode in modes for corner in corners]
    return [os.path.join(folder, level, name) for name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--levels", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--sources", required=True, help="patterns of the files that the views are made with")
    arguments = parser.parse_args()
    levels = arguments.levels.split()
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    if not levels or not modes or not corners:
        sys.exit("handoff_manifest: no level, mode or corner given")

    # every view present and not empty, and nothing else in the view folders
    views = [path for level in levels for path in expected_views(arguments.folder, level, modes, corners)]
    problems = [f"{path} is missing or empty" for path in views if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for level in levels:
        folder = os.path.join(arguments.folder, level)
        if os.path.isdir(folder):
            problems += [f"{os.path.join(folder, name)} is no view of the hand-off"
                         for name in sorted(os.listdir(folder)) if os.path.join(folder, name) not in views]
    if problems:
        sys.exit("handoff_manifest: " + "\nhandoff_manifest: ".join(problems))

    # Others commit while the views are made, so the commit is the one the run started from, and a later
    # commit that changed a source of the views fails the run.
    sources = arguments.sources.split()
    is_source = lambda path: any(fnmatch.fnmatch(path, pattern) for pattern in sources)
    with open(os.path.join(arguments.folder, "inputs", "commit.txt")) as handle:
        commit = handle.read().strip()
    head = git("rev-parse", "HEAD").strip()
    lines = [f"commit {commit}"]
    if head != commit:
        moved = git("diff", "--name-only", commit, head).split()
        if any(is_source(path) for path in moved):
            sys.exit(f"handoff_manifest: sources of the views changed from {commit[:12]} to {head[:12]} during the run: "
                     + " ".join(path for path in moved if is_source(path)))
        lines.append(f"head moved to {head} during the run, without changing a source of the views")
    changes = git("status", "--porcelain", "--untracked-files=no").splitlines()
    if changes:
        lines.append(f"tree modified: {len(changes)} tracked files differ from the commit, "
                     f"{sum(is_source(change[3:]) for change in changes)} of them sources of the views")
        lines += [f"  {change}" for change in changes]
    else:
        lines.append("tree clean")

    # the layout the views were taken from: path, bytes and modification time (s since 1970)
    lines += ["", "layout"]
    for level in levels:
        record = os.path.join(arguments.folder, "inputs", f"{level}.list")
        with open(record) as handle:
            entries = [entry for entry in handle.read().split("\n") if entry]
        if not entries or any(len(entry.split()) != 3 for entry in entries):
            sys.exit(f"handoff_manifest: {record} is not a list of path, size and time")
        for entry in entries:
            path, size, time = entry.split()
            if not os.path.isfile(path) or (os.path.getsize(path), int(os.path.getmtime(path))) != (int(size), int(time)):
                sys.exit(f"handoff_manifest: {path} changed while the views were written from it")
        lines += [f"  {entry}" for entry in entries]

    lines += ["", f"{'bytes':>12}  {'sha256':64}  file"]
    for path in views:
        lines.append(f"{os.path.getsize(path):12d}  {digest(path)}  {path}")

    manifest = os.path.join(arguments.folder, "manifest.txt")
    with open(manifest + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(manifest + ".new", manifest)
    print(f"{manifest}: {len(views)} views, commit {commit[:12]}, tree {'modified' if changes else 'clean'}")


if __name__ == "__main__":
    main()
