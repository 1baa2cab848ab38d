#!/usr/bin/env python3
# ============================================================================
# liberty_run.py : one timer session at a time, within memory
# ============================================================================

import argparse
import fcntl
import os
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--lock", required=True)
parser.add_argument("--cpus", required=True)
parser.add_argument("--memory-kb", type=int, required=True, help="least MemAvailable before a start")
parser.add_argument("--wait-s", type=int, required=True)
parser.add_argument("--usage", required=True, help="file for the session's time and peak memory")
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
if args.command[:1] == ["--"]:
    args.command = args.command[1:]
if not args.command:
    sys.exit("liberty_run.py: no command")


def available_kb():
    with open("/proc/meminfo") as file:
        for line in file:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1])
    sys.exit("liberty_run.py: no MemAvailable in /proc/meminfo")


# The lock is held through exec, so the next session starts only once this
# one has ended.
lock = os.open(args.lock, os.O_CREAT | os.O_RDWR)
fcntl.flock(lock, fcntl.LOCK_EX)
os.set_inheritable(lock, True)

waited = 0
while available_kb() < args.memory_kb:
    if waited >= args.wait_s:
        sys.exit(f"liberty_run.py: MemAvailable stayed under {args.memory_kb} kB for {waited} s")
    time.sleep(60)
    waited += 60

# A session that runs short of memory is the one to go, not a neighbour.
with open("/proc/self/oom_score_adj", "w") as file:
    file.write("500\n")
os.execvp("taskset", ["taskset", "-c", args.cpus, "/usr/bin/time", "-o", args.usage,
                      "-f", "%e s, peak %M kB", *args.command])
