#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--layout", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = pathlib.Path(args.report)
    if not report.is_file():
        sys.exit(f"handoff: no sign-off report {report}")
    try:
        content = json.loads(report.read_text())
        verdict = content["verdict"]
        judged = set(content["inputs"].values())
    except (ValueError, KeyError, AttributeError) as error:
        sys.exit(f"handoff: can't read the verdict and inputs of {report}: {error!r}")

    # the report must be of exactly the database and GDS that are handed over
    for path in args.layout:
        if sha256(path) not in judged:
            sys.exit(f"handoff: {report} was not made on {path}; run signoff on it again")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    shutil.copy(report, out / "report.json")
    for summary in sorted(report.parent.glob("summary*")):
        shutil.copy(summary, out / summary.name)
    print(f"handoff: {content.get('name', report.parent.name)} signoff verdict {verdict}")


if __name__ == "__main__":
    main()
