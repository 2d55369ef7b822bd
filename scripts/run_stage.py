#!/usr/bin/env python3
"""Flow stage runner."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def input_hash(stage, inputs, settings):
    digest = hashlib.sha256()
    digest.update(stage.encode())
    for setting in sorted(settings):
        digest.update(b"\0setting\0" + setting.encode())
    for path in inputs:
        digest.update(b"\0file\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    # Hash the inputs by content
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print(f"{args.stage}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1
    current = input_hash(args.stage, args.inputs, args.settings)
    record = os.path.join(args.build, f"{args.stage}.inputs")
    previous = open(record).read().strip() if os.path.isfile(record) else ""
    outputs_present = all(os.path.isfile(path) for path in args.outputs)
    if current == previous and outputs_present:
        print(f"{args.stage}: inputs unchanged, keeping {' '.join(args.outputs)}")
        return 0

    # Run the stage and keep its log
    os.makedirs(os.path.join(args.build, "logs"), exist_ok=True)
    os.makedirs(os.path.join(args.build, "reports"), exist_ok=True)
    if os.path.isfile(record):
        os.remove(record)
    log_path = os.path.join(args.build, "logs", f"{args.stage}.log")
    print(f"{args.stage}: running, log in {log_path}", flush=True)
    start = time.time()
    with open(log_path, "w", buffering=1) as log:
        # Line-buffer the tools and the log, which otherwise hold back their progress
        process = subprocess.Popen(["stdbuf", "-oL", "-eL", "bash", "-c", " ".join(command)],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("stage:", "report:", "[ERROR", "ERROR", "Error")):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
    minutes = (time.time() - start) / 60
    if status != 0:
        print(f"{args.stage}: FAILED (exit {status}) after {minutes:.1f} min, see {log_path}")
        return 1
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        print(f"{args.stage}: FAILED, no {' '.join(missing)}")
        return 1
    with open(record, "w") as handle:
        handle.write(current + "\n")
    print(f"{args.stage}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
