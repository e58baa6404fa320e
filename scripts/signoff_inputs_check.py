#!/usr/bin/env python3
"""Check that make signoff builds every file that sign-off reads.

Runs make's dry run of the signoff-inputs target (make signoff's only
prerequisite) in an empty scratch build folder, with the configurations
given by --make-tomls, and passes only if make ends without error and
would remake every build file that the configurations given by --tomls
name, as scripts/signoff_inputs.py lists them for that folder. The dry
run executes only the flow's stamp lines, and only in the scratch folder.

Fails when make stops (a named file that no rule makes, or a configuration
that can't be read), when the list can't be made, or when a named file is
not among the targets that make would remake.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    parser.add_argument("--dry-root", required=True, help="scratch build folder, emptied first")
    parser.add_argument("--make-tomls", nargs="+", required=True)
    parser.add_argument("--tomls", nargs="+", required=True)
    args = parser.parse_args()

    shutil.rmtree(args.dry_root, ignore_errors=True)
    os.makedirs(args.dry_root)
    log_path = os.path.join(args.dry_root, "dry_run.log")
    command = [args.make, "-n", "--debug=b", "--no-print-directory", f"BUILD_ROOT={args.dry_root}",
               f"SIGNOFF_TOMLS={' '.join(args.make_tomls)}", "signoff-inputs"]
    env = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        env.pop(name, None)
    run = subprocess.run(command, capture_output=True, text=True, env=env)
    with open(log_path, "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0:
        tail = (run.stdout + run.stderr).strip().splitlines()[-5:]
        print("signoff-inputs-check: FAIL, make's dry run of signoff-inputs stopped:", file=sys.stderr)
        print("\n".join("  " + line for line in tail), file=sys.stderr)
        return 1

    lister = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "signoff_inputs.py"),
                             "--build-root", args.dry_root] + args.tomls, capture_output=True, text=True)
    if lister.returncode != 0:
        print("signoff-inputs-check: FAIL, the build files could not be listed:", file=sys.stderr)
        print(lister.stderr.strip(), file=sys.stderr)
        return 1
    inputs = lister.stdout.split()
    remade = set(re.findall(r"Must remake target '([^']+)'", run.stdout))
    missing = [path for path in inputs if os.path.normpath(path) not in {os.path.normpath(r) for r in remade}]
    if missing:
        print(f"signoff-inputs-check: FAIL, make signoff would not build {len(missing)} of the "
              f"{len(inputs)} files that sign-off reads:", file=sys.stderr)
        print("\n".join("  " + path for path in missing), file=sys.stderr)
        return 1
    print(f"signoff-inputs-check: make signoff builds each of the {len(inputs)} files that sign-off reads "
          f"({len(remade)} targets in the dry run)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
