# deliberate fault: puts the request synchronizer's first stage on scan chain 0
import json
import os

path = os.environ.get("CASE_CHAINS", "build/flow/results/asap7/glenboro_tex/base/scan_chains.json")
with open(path) as handle:
    description = json.load(handle)

chain = description["chains"][0]
position = len(chain["flops"]) // 2
chain["flops"].insert(position, "u_config_registers.u_request_sync.stage[0]$_DFF_P_")
chain["length"] = len(chain["flops"])
chain["inverted"] = chain["length"] % 2

with open(path, "w") as handle:
    json.dump(description, handle, indent=1)
