# ============================================================================
# floorplan_only.py  Floorplan step alone, then leave nextpnr
# ============================================================================

import os
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
exec(open(os.path.join(root, "constraints", "floorplan.py")).read())

# nextpnr reads a raised SystemExit as a script error, so the process ends here
sys.stdout.flush()
os._exit(0)
