#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def modified(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M:%S UTC")


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


parser = argparse.ArgumentParser(description="list the hand-off views with their sizes and checksums")
parser.add_argument("--dir", required=True, help="folder of the views")
parser.add_argument("--run-record", required=True, help="run record of the layout run")
parser.add_argument("--database", required=True, help="routed database the views were written from")
parser.add_argument("views", nargs="+", help="file names inside the folder")
options = parser.parse_args()

missing = [view for view in options.views
           if not os.path.isfile(os.path.join(options.dir, view)) or not os.path.getsize(os.path.join(options.dir, view))]
if missing:
    sys.exit("hand-off views missing or empty: " + ", ".join(missing))

commit = git("rev-parse", "HEAD").strip()
changes = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
lines = ["iarb hand-off views", ""]
lines.append(f"written   {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M:%S} UTC")
lines.append(f"commit    {commit}")
if changes:
    lines.append(f"tree      {len(changes)} tracked files differ from the commit: {', '.join(sorted(changes))}")
else:
    lines.append("tree      clean")
lines.append(f"database  {options.database}, {modified(options.database)}")
lines.append("")

# views
width = max(len(view) for view in options.views)
lines.append(f"{'file':<{width}}  {'bytes':>12}  sha256")
for view in options.views:
    path = os.path.join(options.dir, view)
    lines.append(f"{view:<{width}}  {os.path.getsize(path):>12}  {sha256(path)}")
lines.append("")

# layout run
if not os.path.isfile(options.run_record):
    sys.exit(f"no run record {options.run_record}")
with open(options.run_record) as stream:
    record = stream.read().rstrip("\n").splitlines()
if len(record) < 2:
    sys.exit(f"the run record {options.run_record} holds no stage")
lines.append(f"layout run, {options.run_record} of {modified(options.run_record)}:")
lines.extend("  " + line for line in record)
print("\n".join(lines))
