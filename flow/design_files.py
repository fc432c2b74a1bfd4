# ============================================================================
# design_files.py  RTL file list or include folders from design.json
# ============================================================================

import json
import sys

with open("design.json") as design:
    entries = json.load(design).get(sys.argv[1]) or []
print(" ".join(entries))
