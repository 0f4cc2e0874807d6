import hashlib
import os
import re
import subprocess
import sys

manifest_path, run_name = sys.argv[1:3]
paths = sys.argv[3:]
folder = os.path.dirname(os.path.abspath(manifest_path))
corners = ["SS", "TT", "FF"]

# VIEW OF EACH FILE
# level, view, corner and mode by the file's name
def describe(name):
    if name == "partition_budgets.rst":
        return "htf_slice", "port budgets", "SS,FF", "func,shift"
    if name == "bus_plan.rst":
        return "htf_top", "bus plan", "SS", "func"
    match = re.fullmatch(r"(?:reports/)?(htf_slice|htf_top)(.*)", name)
    if match is None:
        sys.exit(f"no view is known for {name}")
    level, rest = match.groups()
    # The kit has one set of extraction rules, so one extraction serves
    # every corner.
    table = [
        (r"\.gds", ("GDS", "-", "-")),
        (r"\.lef", ("abstract", "-", "-")),
        (r"_(SS|TT|FF)\.lib", ("timing view", "{0}", "func")),
        (r"\.v", ("netlist", "-", "-")),
        (r"_pg\.v", ("netlist with supply pins", "-", "-")),
        (r"\.spef", ("parasitics", ",".join(corners), "-")),
        (r"_(func|shift)\.sdc", ("constraints", "-", "{0}")),
        (r"_view_(SS|TT|FF)\.txt", ("timing view report", "{0}", "func")),
        (r"_lef\.txt", ("abstract report", "-", "-")),
    ]
    for pattern, (view, corner, mode) in table:
        found = re.fullmatch(pattern, rest)
        if found:
            return level, view, corner.format(*found.groups()), mode.format(*found.groups())
    sys.exit(f"no view is known for {name}")

# COMMIT
# A checkout with changes to tracked files is marked as modified.
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                        capture_output=True, text=True, check=True).stdout
if status.strip():
    commit += "-modified"

rows = []
failures = []
for path in paths:
    name = os.path.relpath(os.path.abspath(path), folder)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        failures.append(f"{name} is missing or empty")
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    level, view, corner, mode = describe(name)
    rows.append([name, level, view, corner, mode, str(os.path.getsize(path)), digest.hexdigest(), commit, run_name])
for failure in failures:
    print(f"FAIL: {failure}")
if failures or not rows:
    sys.exit(1)

with open(manifest_path + ".new", "w") as handle:
    handle.write("\t".join(["file", "level", "view", "corner", "mode", "bytes", "sha256", "commit", "run"]) + "\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
os.replace(manifest_path + ".new", manifest_path)
print(f"{manifest_path}: {len(rows)} files, commit {commit}, run {run_name}")
