#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys


def digest(paths, command, settings):
    total = hashlib.sha256()
    total.update(json.dumps(command).encode())
    total.update(json.dumps({name: os.environ.get(name) for name in sorted(settings)}).encode())
    for path in sorted(paths):
        total.update(path.encode())
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--settings", default="", help="environment variables that the stage reads")
    if "--" not in sys.argv:
        sys.exit("usage: stage.py STAMP --inputs ... --outputs ... --log LOG -- COMMAND ...")
    split = sys.argv.index("--")
    options = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [path for path in options.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("missing input: " + " ".join(missing))
    wanted = digest(options.inputs, command, options.settings.split())
    if os.path.isfile(options.stamp) and all(os.path.isfile(path) for path in options.outputs):
        with open(options.stamp) as stream:
            if stream.read().strip() == wanted:
                print(f"{options.stamp}: inputs unchanged")
                return
    # STAGE_DRY_RUN=1 names the stages that would run and runs none (make -n cannot tell, since the stamps
    # compare content)
    if os.environ.get("STAGE_DRY_RUN") == "1":
        print(f"{options.stamp}: would run")
        return

    # Clear the stamp first, so an interrupted run is never taken as current
    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    os.makedirs(os.path.dirname(options.log) or ".", exist_ok=True)
    with open(options.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"{command[0]} failed with exit code {result.returncode}, see {options.log}")
    missing = [path for path in options.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit("stage wrote no " + " ".join(missing) + f", see {options.log}")
    with open(options.stamp, "w") as stream:
        stream.write(wanted + "\n")


if __name__ == "__main__":
    main()
