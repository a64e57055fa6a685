import json
import sys

source, root, output = sys.argv[1:]

with open(source) as file:
    design = json.load(file)

# RTL from the patched copy
design["files"] = [f"{root}/{path}" for path in design["files"]]

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
