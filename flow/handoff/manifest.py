# ============================================================================
# manifest.py : hand-off manifest with sources and checksums
# ============================================================================

# Run as: python3 flow/handoff/manifest.py --dir DIR --database ODB --run NAME
#         --view PATH SOURCE ... [--liberty | --no-liberty]

import argparse
import datetime
import glob
import hashlib
import json
import os
import subprocess
import sys

LOGS = "logs"


def stop(message):
    print("manifest: " + message)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*command):
    result = subprocess.run(["git", "--no-optional-locks"] + list(command), capture_output=True, text=True)
    if result.returncode != 0:
        stop("git %s failed: %s" % (" ".join(command), result.stderr.strip()))
    return result.stdout


def modified(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--view", nargs=2, action="append", default=[], metavar=("PATH", "SOURCE"))
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--liberty", action="store_true", help="lib/*.lib must be present")
group.add_argument("--no-liberty", action="store_true", help="Liberty left out of this run")
arguments = parser.parse_args()

if not arguments.run.strip():
    stop("no run named")
if not os.path.isfile(arguments.database):
    stop("database %s does not exist" % arguments.database)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

views = list(arguments.view)
if arguments.liberty:
    libraries = sorted(glob.glob(os.path.join(arguments.dir, "lib", "*.lib")))
    if not libraries:
        stop("no Liberty file in %s/lib, run make handoff-liberty" % arguments.dir)
    views += [(os.path.relpath(path, arguments.dir), "handoff-liberty") for path in libraries]

entries = []
for path, source in views:
    full = os.path.join(arguments.dir, path)
    if not os.path.isfile(full) or os.path.getsize(full) == 0:
        stop("view %s is missing or empty" % full)
    entries.append({"view": path, "source": source, "bytes": os.path.getsize(full),
                    "modified": modified(full), "sha256": sha256(full)})

listed = {entry["view"] for entry in entries}
unlisted = []
for folder, folders, files in os.walk(arguments.dir):
    folders[:] = [name for name in folders if os.path.relpath(os.path.join(folder, name), arguments.dir) != LOGS]
    for name in files:
        relative = os.path.relpath(os.path.join(folder, name), arguments.dir)
        if relative not in listed and relative != "MANIFEST.json":
            unlisted.append(relative)

# ----------------------------------------------------------------------------
# Origin
# ----------------------------------------------------------------------------

changes = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
manifest = {
    "generator": "flow/handoff/manifest.py",
    "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
    "run": arguments.run,
    "database": {"path": arguments.database, "bytes": os.path.getsize(arguments.database),
                 "modified": modified(arguments.database), "sha256": sha256(arguments.database)},
    "git": {"commit": git("rev-parse", "HEAD").strip(), "dirty": bool(changes), "changed": changes},
    "liberty": "lib/*.lib from handoff-liberty" if arguments.liberty else "left out of this run",
    "views": entries,
    "unlisted": unlisted,
}
with open(os.path.join(arguments.dir, "MANIFEST.json"), "w") as handle:
    json.dump(manifest, handle, indent=1)
    handle.write("\n")

print("manifest: %d views, run %s, commit %s%s, database sha256 %s..."
      % (len(entries), arguments.run, manifest["git"]["commit"][:12],
         " (dirty: %d changed files)" % len(changes) if changes else "",
         manifest["database"]["sha256"][:16]))
if not arguments.liberty:
    print("manifest: Liberty left out of this run")
if unlisted:
    print("manifest: files in %s that are no view: %s" % (arguments.dir, " ".join(unlisted)))
