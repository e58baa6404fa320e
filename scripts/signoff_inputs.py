#!/usr/bin/env python3
"""List the build files that sign-off configurations name.

Prints, one a line, every path under build/ that the given configurations
(and the files they include) name: the synthesised netlist, the start and
final databases, the GDS and the slice views. make signoff takes them as
prerequisites, so each is built before sign-off reads it. With
--build-root, the leading build/ of each path is replaced by that folder.

Exits 1, printing nothing on standard output, when a configuration can't
be read or parsed, when a build path holds a pattern or variable that make
can't build, or when the configurations name no build file at all.
"""

import argparse
import os
import sys
import tomllib

PREFIX = "build/"


def strings(value):
    """Every string in a parsed TOML value, tables and arrays included."""
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def read(path, seen):
    """Build paths named by one configuration and the files it includes."""
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    found = [s for s in strings(data) if s.startswith(PREFIX)]
    include = data.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        found += read(name, seen)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build-root", default="build")
    parser.add_argument("config", nargs="+")
    args = parser.parse_args()

    paths, seen = [], set()
    for config in args.config:
        try:
            paths += read(config, seen)
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"signoff-inputs: can't read {config}: {error}", file=sys.stderr)
            return 1
    if not paths:
        print("signoff-inputs: the configurations name no build file", file=sys.stderr)
        return 1
    bad = [p for p in paths if any(c in p for c in "*?[$")]
    if bad:
        print(f"signoff-inputs: make can't build a pattern or variable: {', '.join(bad)}", file=sys.stderr)
        return 1
    root = args.build_root.rstrip("/")
    out = sorted({os.path.normpath(root + "/" + p[len(PREFIX):]) for p in paths})
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
