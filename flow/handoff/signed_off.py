"""Hand-off inputs against the files that a level's sign-off run recorded."""

import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--file", action="append", default=[], metavar="NAME=PATH",
                        help="an input by its name in the report and the file taken for it")
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            report = json.load(file)
        recorded = report["inputs"]
        level = report["top"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.report}: {error!r}")
        return 1

    failures = []
    for entry in args.file:
        name, _, path = entry.partition("=")
        if name not in recorded:
            failures.append(f"{name} is not among the inputs of {args.report}")
            continue
        try:
            if sha256(path) != recorded[name]:
                failures.append(f"{path} is not the {name} that was signed off")
        except OSError as error:
            failures.append(f"{path}: {error.strerror}")

    for failure in failures:
        print(f"FAIL {level}: {failure}")
    # A level that is not signed off is handed off from its best database,
    # so the verdict is reported and not judged here.
    print(f"SIGNED {level} verdict {verdict} files {len(args.file)} "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
