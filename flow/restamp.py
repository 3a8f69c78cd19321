# Whitstable-OAM content stamps

import hashlib
import json
import os
import sys

# Give each input back the date it had when its content was last seen
# make rebuilds a stage when an input is newer than its result. A checkout or an edit that leaves a file's
# content as it was would otherwise restart the flow from synthesis.
ledger_path = sys.argv[1]
try:
    ledger = json.load(open(ledger_path))
except FileNotFoundError:
    ledger = {}

restored = 0
for path in sys.argv[2:]:
    if not os.path.isfile(path):
        continue
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    seen = ledger.get(path)
    if seen and seen[0] == digest:
        if os.stat(path).st_mtime != seen[1]:
            os.utime(path, (seen[1], seen[1]))
            restored += 1
    else:
        ledger[path] = [digest, os.stat(path).st_mtime]

os.makedirs(os.path.dirname(ledger_path) or ".", exist_ok=True)
with open(ledger_path, "w") as file:
    json.dump(ledger, file, indent=1, sort_keys=True)
print(f"Content stamps: {len(sys.argv) - 2} inputs, {restored} dates restored")
