# Whitstable-OAM metal fill rules

import json
import sys

# Drop TopMetal2 from the platform's fill rules
source, target = sys.argv[1:3]
rules = json.load(open(source))
rules["layers"].pop("TopMetal2")
with open(target, "w") as file:
    json.dump(rules, file, indent=4)
print(f"Fill rules for {', '.join(rules['layers'])} written to {target}")
