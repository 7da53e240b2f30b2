# Design description of revision A1, made from A0's with the patched RTL and the A1 bench runs
# python3 eco/a1_design.py design.json RTL_FOLDER OUT.json
import json
import sys

source, rtl_folder, target = sys.argv[1:4]
design = json.load(open(source))

design["files"] = [rtl_folder + "/" + path.split("/", 1)[1] for path in design["files"]]

# The A1 bench runs are A0's runs with the revision plusarg, which turns on the bench's checks
# of saturated scales and of the overrun flag.
design["bench"]["plusargs"] = [runs + " +revision=a1" for runs in design["bench"]["plusargs"]]

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
