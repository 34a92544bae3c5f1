#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design.py
# Design description of the patched lane
# ----------------------------------------------------------------------------

import json
import sys

source, eco_dir = sys.argv[1], sys.argv[2]
design = json.load(open(source))


def patched(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{eco_dir}/{path}"
    return path


design["files"] = [patched(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [patched(path) for path in bench["files"]]

# The fault package goes ahead of the bench that plants the faults.
package = f"{eco_dir}/tb/msl_fault_pkg.sv"
bench["files"].insert(bench["files"].index(f"{eco_dir}/tb/msl_tb.sv"), package)
bench["plusargs"].append("+test=parity")
design["spec"] = patched(design["spec"]).replace("doc/", f"{eco_dir}/doc/", 1)

json.dump(design, sys.stdout, indent=2)
print()
