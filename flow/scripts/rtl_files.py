#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def index_modules(directories):
    defined = {}
    for directory in directories:
        for path in sorted(pathlib.Path(directory).glob("*.sv")):
            text = COMMENT.sub("", path.read_text())
            for name in MODULE.findall(text):
                defined.setdefault(name, (path, text))
    return defined


def closure(top, defined):
    order = []
    seen = set()

    def visit(name):
        if name in seen or name not in defined:
            return
        seen.add(name)
        path, text = defined[name]
        for child in INSTANCE.findall(text):
            if child != name:
                visit(child)
        if path not in order:
            order.append(path)

    visit(top)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("directories", nargs="+")
    args = parser.parse_args()

    defined = index_modules(args.directories)
    if args.top not in defined:
        sys.exit(f"rtl_files: module {args.top} is not defined in {' '.join(args.directories)}")
    print(" ".join(str(path) for path in closure(args.top, defined)))


if __name__ == "__main__":
    main()
