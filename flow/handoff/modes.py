#!/usr/bin/env python3
import argparse
import pathlib
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--names", action="store_true")
    parser.add_argument("--preamble", action="store_true")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as file:
            modes = tomllib.load(file).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"modes: can't read {args.config}: {error}")
    if not modes:
        sys.exit(f"modes: {args.config} has no [[mode]]")

    if args.names:
        print(" ".join(mode["name"] for mode in modes))
        return

    # the main mode's variables, set ahead of the level's SDC for the timing views
    if args.preamble:
        for name, value in modes[0].get("vars", {}).items():
            print(f"set {name} {{{value}}}")
        return

    for mode in modes:
        files = [pathlib.Path(sdc) for sdc in mode["sdc"]]
        missing = [str(sdc) for sdc in files if not sdc.is_file()]
        if missing:
            sys.exit(f"modes: {args.config} mode {mode['name']} reads missing {' '.join(missing)}")
        variables = " ".join(f"{name} {value}" for name, value in mode.get("vars", {}).items())
        print("\t".join([mode["name"], " ".join(str(sdc.resolve()) for sdc in files), variables]))


if __name__ == "__main__":
    main()
