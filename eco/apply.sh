#!/usr/bin/env bash
# Patched copy of the design for the clip ECO
set -euo pipefail

out=${1:?usage: eco/apply.sh OUT_DIR}
cd "$(dirname "$0")/.."

# Copy the frozen sources
# Only the copy is replaced: the folder also holds the copy's content stamp
# and the clip flow's stages, which must outlive a new copy.
rm -rf "$out/src" "$out/design.json"
mkdir -p "$out/src"
cp -r rtl tb tests model design.json "$out/src/"
rm -rf "$out/src/tests/unit"/*/build

# Apply the patches in order
for patch in eco/rtl.patch eco/tb.patch; do
  echo "apply: $patch"
  patch -d "$out/src" -p1 --no-backup-if-mismatch < "$patch"
done

# A design file whose paths count from the project's root
python3 - "$out" <<'EOF'
import json
import sys

out = sys.argv[1]
design = json.load(open(f"{out}/src/design.json"))
prefix = f"{out}/src/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]
design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{run} +cases={prefix}tests/cases" for run in design["bench"]["plusargs"]]
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
print(f"apply: {out}/design.json lists {len(design['files'])} sources and {len(design['bench']['plusargs'])} bench runs")
EOF
