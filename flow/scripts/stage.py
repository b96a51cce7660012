#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import subprocess
import sys
import time


def digest(inputs, values, command):
    sha = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        for file in files:
            if not file.is_file():
                sys.exit(f"stage: input {file} does not exist")
            sha.update(str(file).encode())
            sha.update(hashlib.sha256(file.read_bytes()).digest())
    for value in values:
        sha.update(value.encode())
    sha.update(" ".join(command).encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    stamp = pathlib.Path(args.stamp)
    current = digest(args.inputs, args.values, command)
    outputs_present = all(pathlib.Path(out).exists() for out in args.outputs)
    if stamp.exists() and outputs_present:
        recorded = json.loads(stamp.read_text())
        if recorded.get("hash") == current:
            print(f"{args.name}: inputs unchanged, kept from {recorded.get('finished')}")
            return

    stamp.unlink(missing_ok=True)
    start = time.time()
    result = subprocess.run(command)
    elapsed = time.time() - start
    if result.returncode != 0:
        sys.exit(f"{args.name}: failed after {elapsed / 60:.1f} min (exit {result.returncode})")
    missing = [out for out in args.outputs if not pathlib.Path(out).exists()]
    if missing:
        sys.exit(f"{args.name}: finished without {' '.join(missing)}")

    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(json.dumps({
        "hash": current,
        "finished": time.strftime("%Y-%m-%d %H:%M:%S"),
        "minutes": round(elapsed / 60, 1),
    }, indent=1) + "\n")
    print(f"{args.name}: done in {elapsed / 60:.1f} min")


if __name__ == "__main__":
    main()
