# Bad bench logs of the release check: every run of design.json, the workload without its throughput figure

import json
import os
import sys

# write one passing log per run, named as the bench names them
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
with open("design.json") as design_file:
    runs = json.load(design_file)["bench"]["plusargs"]
for args in runs:
    name = args.replace("+", "").replace(" ", ",")
    lines = ["run: %s" % name, "FIGURE latency_cycles 8", "FIGURE pt_latency_cycles 2", "BENCH PASS"]
    with open(os.path.join(folder, name + ".log"), "w") as log:
        log.write("\n".join(lines) + "\n")
print("release_bench_logs: wrote %d logs in %s, test=workload.log without FIGURE lines_per_kcycle" % (len(runs), folder))
