#!/bin/bash
# Copies the frozen sources of release 1.0 (rtl, tb, model, tests, design.json)
# to build/eco/offset_binary/src, applies the ECO's patches to the copy, and
# writes build/eco/offset_binary/design.json, whose paths name the patched
# copy. Run from the project's root.
set -euo pipefail
eco=eco/offset_binary
out=${ECO_DIR:-build/eco/offset_binary}
src=$out/src
rm -rf "$src"
mkdir -p "$src/tests"
cp -r rtl tb model design.json "$src/"
cp -r tests/units tests/cases "$src/tests/"
for p in "$eco"/rtl.patch "$eco"/model.patch "$eco"/units.patch "$eco"/bench.patch; do
    [ -f "$p" ] || continue
    patch -p1 -s --no-backup-if-mismatch -d "$src" < "$p"
    echo "applied $p"
done
if find "$src" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "patch left rejects"; exit 1
fi
python3 - "$src" "$out/design.json" <<'PY'
import json, sys
src, target = sys.argv[1], sys.argv[2]
design = json.load(open(f"{src}/design.json"))
design["files"] = [f"{src}/{f}" for f in design["files"]]
design["bench"]["files"] = [f"{src}/{f}" for f in design["bench"]["files"]]
design["bench"]["data"] = [f"{src}/{f}" for f in design["bench"]["data"]]
design["model"] = f"{src}/{design['model']}"
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY
echo "eco sources in $src"
