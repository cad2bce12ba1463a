"""Design description of an ECO trial: the project's own, with the sources taken from the patched copy."""
import json
import os
import sys


def main():
    source, rtl_copy, out = sys.argv[1:4]
    design = json.load(open(source))
    files = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            sys.exit("eco design: %s is not under rtl/" % path)
        files.append(os.path.join(rtl_copy, path[len("rtl/"):]))
    listed = {os.path.basename(path) for path in files}
    files += sorted(os.path.join(rtl_copy, name) for name in os.listdir(rtl_copy)
                    if name.endswith(".sv") and name not in listed)
    for path in files:
        if not os.path.exists(path):
            sys.exit("eco design: %s is missing from the patched copy" % path)
    design["files"] = files
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
