# Tile IR map from a voltage file

import json
import os
import subprocess
import sys

# Keep the old call, VOLTAGES PICTURE, by finding the run around the voltage file and passing it on
voltages, picture = sys.argv[1], sys.argv[2]
run = os.path.dirname(os.path.dirname(os.path.abspath(voltages)))
net = os.path.basename(voltages).split(".")[0]
with open(os.path.join(run, "report.json")) as file:
    level, variant = json.load(file)["name"].rsplit("-", 1)
common = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "common", "ir_map.py")
sys.exit(subprocess.call([sys.executable, common, level, variant, net, picture, "--run", run]))
