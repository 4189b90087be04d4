"""SDC files that a sign-off configuration reads in one mode, in order.

Prints them on one line, separated by spaces, for the hand-off SDC and its
input check, so that both read the list that sign-off read.
"""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration (TOML)")
    parser.add_argument("mode", nargs="?", help="mode; all modes' files, each once, without it")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as file:
            modes = tomllib.load(file)["mode"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"FAIL {args.config}: no modes: {error!r}", file=sys.stderr)
        return 1

    files = []
    for mode in modes:
        if args.mode is None or mode.get("name") == args.mode:
            sdc = mode.get("sdc")
            if not isinstance(sdc, list) or not sdc:
                print(f"FAIL {args.config}: mode {mode.get('name')} lists no SDC", file=sys.stderr)
                return 1
            files += [name for name in sdc if name not in files]
    if not files:
        print(f"FAIL {args.config}: no mode {args.mode}", file=sys.stderr)
        return 1
    print(" ".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
