# Release 1.4 as the base of metal revision 2: the built levels' files against the checksums that release 1.4
# signed (eco/1.5/base.sha256), and each level's sign-off run in the build folder.
#
# Exit 0: every file is release 1.4's, and each level's sign-off run says PASS on those files.
# Exit 1: a file is missing or differs from release 1.4's (the revision is defined on 1.4's masks only).
# Exit 3: the files are release 1.4's, but a level's sign-off run is missing, not PASS, or of other files; the
# caller then signs release 1.4 first.
import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("checksums", help="sha256sum listing of release 1.4's files")
parser.add_argument("--runs", nargs="+", required=True, help="each level's sign-off folder (with report.json)")
args = parser.parse_args()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


expected = {}
try:
    with open(args.checksums) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"base: FAIL: {args.checksums} line {number} is not 'sha256 path': {line.strip()}")
            expected[fields[1]] = fields[0]
except OSError as error:
    sys.exit(f"base: FAIL: cannot read {args.checksums}: {error}")
if not expected:
    sys.exit(f"base: FAIL: {args.checksums} lists no file")

actual = {}
for path, sha in sorted(expected.items()):
    if not os.path.isfile(path):
        sys.exit(f"base: FAIL: {path} does not exist")
    actual[path] = digest(path)
    state = "release 1.4's" if actual[path] == sha else f"differs from release 1.4's {sha[:16]}"
    print(f"base: {path} {actual[path][:16]} {state}")
if any(actual[path] != sha for path, sha in expected.items()):
    sys.exit("base: FAIL: the built base is not release 1.4's")

unsigned = []
for run in args.runs:
    report = os.path.join(run, "report.json")
    try:
        with open(report) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        unsigned.append(f"{report}: {error}")
        continue
    inputs = data.get("inputs", {})
    checked = [path for path in inputs if path in expected]
    if data.get("verdict") != "PASS":
        unsigned.append(f"{report}: verdict {data.get('verdict')}")
    elif not checked:
        unsigned.append(f"{report}: none of its inputs is a listed file")
    elif any(inputs[path] != expected[path] for path in checked):
        unsigned.append(f"{report}: signed other files")
    else:
        print(f"base: {run} PASS on {', '.join(sorted(checked))}")
if unsigned:
    for reason in unsigned:
        print(f"base: not signed here: {reason}")
    sys.exit(3)
print("base: release 1.4's files, signed in this build folder")
