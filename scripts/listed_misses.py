#!/usr/bin/env python3
"""Runs one of the project's own checks and passes it if every item that it fails is listed.

Usage: scripts/listed_misses.py [--prefix P] -- COMMAND [ARGS...]

The check prints a line 'FAIL NAME: detail' for each failed item. An item whose key (P followed by
NAME) stands in signoff/pending is printed as OPEN with the listed reason. The check passes only if
it exits 0, or if it printed at least one FAIL line and every one of them is listed.
"""
import argparse
import re
import subprocess
import sys

PENDING = "signoff/pending"

parser = argparse.ArgumentParser()
parser.add_argument("--prefix", default="")
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command
if not command:
    sys.exit("FAIL listed_misses: no check command given")

listed = {}
try:
    with open(PENDING) as pending:
        for line in pending:
            fields = line.strip().split(None, 1)
            if len(fields) == 2 and ":" not in fields[0]:
                listed[fields[0]] = fields[1]
except FileNotFoundError:
    pass

process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
failed = []
for line in process.stdout:
    sys.stdout.write(line)
    match = re.match(r"FAIL (\w+):", line)
    if match:
        failed.append(match.group(1))
status = process.wait()

if status == 0:
    sys.exit(0)
if not failed:
    sys.exit(f"FAIL listed_misses: the check exited {status} without a FAIL line")
unlisted = [name for name in failed if args.prefix + name not in listed]
for name in failed:
    key = args.prefix + name
    if key in listed:
        print(f"OPEN {key}: listed in {PENDING}: {listed[key]}")
if unlisted:
    sys.exit(f"FAIL listed_misses: {', '.join(unlisted)} failed and not listed in {PENDING}")
