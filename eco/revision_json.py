# ----------------------------------------------------------------------------
# revision_json.py : design.json of a patched source tree
# ----------------------------------------------------------------------------
import json
import sys


# A tree of "." keeps the frozen file
def moved(path, rtl_tree, bench_tree):
    tree = {"rtl": rtl_tree, "tb": bench_tree}.get(path.split("/")[0], ".")
    return path if tree == "." else f"{tree}/{path}"


def main():
    source, rtl_tree, bench_tree = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, rtl_tree, bench_tree) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, rtl_tree, bench_tree) for path in bench["files"]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
