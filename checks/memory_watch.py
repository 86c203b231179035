#!/usr/bin/env python3
# ============================================================================
# memory_watch.py    Memory and disk of a command while it runs
# ============================================================================
"""Run a command and sample the machine's memory while it runs.

Every sample reads MemTotal and MemAvailable from /proc/meminfo. Memory in
use is their difference, so page cache that the kernel can drop counts as
free. The summary gives the peak in use, the least available and when, and
the command's own exit status. The run fails when the command fails, when
a sample can't be read, or when less than --margin-gb stayed available.
"""

import argparse
import os
import subprocess
import sys
import threading
import time


def read_meminfo(path):
    fields = {}
    with open(path) as channel:
        for line in channel:
            name, _, rest = line.partition(":")
            words = rest.split()
            if len(words) >= 1 and words[0].isdigit():
                fields[name] = int(words[0])
    if "MemTotal" not in fields or "MemAvailable" not in fields:
        raise ValueError(f"{path}: no MemTotal or MemAvailable line")
    return fields["MemTotal"], fields["MemAvailable"]


def folder_size(path):
    total = 0
    for root, _, files in os.walk(path):
        for name in files:
            try:
                total += os.lstat(os.path.join(root, name)).st_size
            except OSError:
                pass
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--interval", type=float, default=5.0, help="seconds between samples")
    parser.add_argument("--log", required=True, help="file for one line per sample")
    parser.add_argument("--margin-gb", type=float, default=0.0, help="least memory that must stay available")
    parser.add_argument("--folder", help="folder whose size is read once a minute")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="command after --")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("no command to run")
    if args.interval <= 0:
        sys.exit("--interval must be positive")

    start = time.time()
    process = subprocess.Popen(command)
    stop = threading.Event()
    samples = []
    errors = []
    folder = {"bytes": None}

    def sample():
        last_folder = -60.0
        with open(args.log, "w") as log:
            log.write("# seconds  used_gb  available_gb  build_gb\n")
            while True:
                now = time.time() - start
                try:
                    total, available = read_meminfo(args.meminfo)
                except (OSError, ValueError) as error:
                    errors.append(str(error))
                    break
                if args.folder and now - last_folder >= 60.0:
                    folder["bytes"] = folder_size(args.folder)
                    last_folder = now
                used = (total - available) / 2**20
                free = available / 2**20
                size = "-" if folder["bytes"] is None else f"{folder['bytes'] / 2**30:.1f}"
                samples.append((now, used, free))
                log.write(f"{now:9.0f}  {used:7.2f}  {free:12.2f}  {size}\n")
                log.flush()
                if stop.wait(args.interval):
                    break

    thread = threading.Thread(target=sample)
    thread.start()
    status = process.wait()
    stop.set()
    thread.join()
    elapsed = time.time() - start

    print(f"command exit status {status}, wall time {elapsed / 60:.1f} min")
    if errors:
        print(f"FAIL: memory could not be read: {errors[0]}")
        sys.exit(1)
    if not samples:
        print("FAIL: no memory sample")
        sys.exit(1)
    peak = max(samples, key=lambda item: item[1])
    least = min(samples, key=lambda item: item[2])
    print(f"samples {len(samples)} every {args.interval:g} s")
    print(f"memory in use, peak {peak[1]:.1f} GB at {peak[0] / 60:.1f} min")
    print(f"memory available, least {least[2]:.1f} GB at {least[0] / 60:.1f} min")
    if folder["bytes"] is not None:
        print(f"folder {args.folder}: {folder_size(args.folder) / 2**30:.1f} GB at the end")
    if status != 0:
        print(f"FAIL: the command exited with {status}")
        sys.exit(1)
    if least[2] < args.margin_gb:
        print(f"FAIL: {least[2]:.1f} GB available at the least, below the margin of {args.margin_gb:g} GB")
        sys.exit(1)
    print(f"PASS: at least {least[2]:.1f} GB stayed available (margin {args.margin_gb:g} GB)")


if __name__ == "__main__":
    main()
