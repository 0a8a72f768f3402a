#!/usr/bin/env python3
# Usage: eco/sources.py DESIGN_JSON SOURCE_DIR ROOT > patched design.json
import json
import os
import sys

design_path, source_dir, root = sys.argv[1:4]
design = json.load(open(design_path))
prefix = os.path.relpath(source_dir, root)

# RTL AND BENCH FROM THE PATCHED COPY
# Paths stay relative to the project's root, where both sign-off configurations run. Test data is not patched.
design["files"] = [os.path.join(prefix, path) for path in design["files"]]
design["bench"]["files"] = [os.path.join(prefix, path) for path in design["bench"]["files"]]
for path in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(os.path.join(root, path)):
        sys.exit(f"eco sources: {path} is missing")

json.dump(design, sys.stdout, indent=1)
print()
