#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("modules", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.modules:
        text = (pathlib.Path(args.rtl) / f"{name}.sv").read_text()
        match = re.search(rf"^module\s+{name}\b.*?\)\s*;", text, re.MULTILINE | re.DOTALL)
        if not match:
            sys.exit(f"stubs: no port list for {name} in {args.rtl}")
        # the Liberty view has no parameters, so the stub must not declare any
        header = re.sub(r"#\s*\(.*?\)\s*\(", "(", match.group(0), count=1, flags=re.DOTALL)
        stub = out / f"{name}.sv"
        stub.write_text(header + "\n\nendmodule\n")
        print(f"stubs: {stub}")


if __name__ == "__main__":
    main()
