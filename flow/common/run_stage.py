#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run one flow stage when the content of its inputs has changed.")
    parser.add_argument("name", help="stage name, used for the log and the stamp")
    parser.add_argument("--build", required=True, help="build folder of the level")
    parser.add_argument("--inputs", nargs="*", default=[], help="files whose content the stage depends on")
    parser.add_argument("--outputs", nargs="*", default=[], help="files the stage must leave behind")
    parser.add_argument("--env", nargs="*", default=[], help="settings passed as NAME=VALUE")
    parser.add_argument("--fail-on", nargs="*", default=[], help="log patterns that fail the stage")
    parser.add_argument("--clean", nargs="*", default=[], help="files removed before a rerun")
    parser.add_argument("--tools", nargs="*", default=[], help="other programs whose version counts")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--force", action="store_true")
    if "--" not in sys.argv:
        parser.error("no command given after --")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    arguments.command = sys.argv[split + 1:]
    return arguments


VERSION_FLAGS = {"openroad": "-version", "yosys": "-V", "sta": "-version"}


def tool_version(tool):
    flag = VERSION_FLAGS.get(Path(tool).name, "--version")
    try:
        result = subprocess.run([tool, flag], capture_output=True, text=True, timeout=60,
                                stdin=subprocess.DEVNULL)
    except (OSError, subprocess.TimeoutExpired):
        return tool
    lines = result.stdout.strip().splitlines()
    return lines[0] if lines else tool


def stage_digest(arguments):
    digest = hashlib.sha256()
    for tool in [arguments.command[0], *arguments.tools]:
        digest.update(tool_version(tool).encode())
    digest.update("\0".join(arguments.command).encode())
    digest.update("\0".join(sorted(arguments.env)).encode())
    digest.update(f"threads={arguments.threads}".encode())
    for name in sorted(set(arguments.inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"{arguments.name}: input {name} is missing")
        digest.update(name.encode())
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def main():
    arguments = parse_arguments()
    build = Path(arguments.build)
    stamp = build / "stamps" / f"{arguments.name}.sha256"
    log = build / "logs" / f"{arguments.name}.log"
    digest = stage_digest(arguments)

    outputs_present = all(Path(name).exists() for name in arguments.outputs)
    if not arguments.force and outputs_present and stamp.is_file() and stamp.read_text().strip() == digest:
        print(f"{arguments.name}: inputs unchanged, skipped")
        return 0

    stamp.unlink(missing_ok=True)
    for name in arguments.clean:
        for path in Path().glob(name):
            if path.is_file():
                path.unlink()
    stamp.parent.mkdir(parents=True, exist_ok=True)
    log.parent.mkdir(parents=True, exist_ok=True)

    environment = dict(os.environ)
    environment["THREADS"] = str(arguments.threads)
    environment["OMP_NUM_THREADS"] = str(arguments.threads)
    for setting in arguments.env:
        key, _, value = setting.partition("=")
        environment[key] = value

    print(f"{arguments.name}: running, log in {log}")
    start = time.time()
    with log.open("w") as handle:
        process = subprocess.Popen(arguments.command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            handle.write(line)
            if line.startswith(("[ERROR", "Error", "ERROR")):
                sys.stdout.write(f"  {line}")
        status = process.wait()
    elapsed = time.time() - start

    text = log.read_text(errors="replace")
    if status == 0:
        for pattern in arguments.fail_on:
            found = re.search(pattern, text, re.MULTILINE)
            if found:
                print(f"{arguments.name}: log matches '{pattern}': {found.group(0).strip()}")
                status = 1
    missing = [name for name in arguments.outputs if not Path(name).exists()]
    if status == 0 and missing:
        print(f"{arguments.name}: outputs missing: {' '.join(missing)}")
        status = 1

    with (build / "logs" / "times.txt").open("a") as handle:
        handle.write(f"{arguments.name} {elapsed:.0f} s exit {status}\n")
    if status != 0:
        print(f"{arguments.name}: failed after {elapsed:.0f} s, see {log}")
        return status
    stamp.write_text(digest + "\n")
    print(f"{arguments.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
