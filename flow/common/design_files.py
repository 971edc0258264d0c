# ==========================================================================
# design_files.py -- print a design description's file or include list
# ==========================================================================

import json
import sys

path, key = sys.argv[1], sys.argv[2]
try:
    with open(path) as handle:
        design = json.load(handle)
except OSError as error:
    sys.exit(f"design_files.py: {error}")
print(" ".join(design.get(key) or []))
