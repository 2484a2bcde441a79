# Liberty view of the spare gate types
#
# Writes a copy of a Liberty file that holds only the named cells, so that
# ABC maps a patch onto the spare types alone.

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    wanted = set(sys.argv[3:])
    text = open(source).read()

    # split off the library header and each top-level cell group
    start = text.index("cell (")
    header = text[:start]
    kept = []
    found = set()
    position = start
    pattern = re.compile(r'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth = 0
        index = text.index("{", match.end())
        for index in range(index, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        name = match.group(1)
        if name in wanted:
            kept.append(text[match.start():index + 1])
            found.add(name)
        position = index + 1

    missing = wanted - found
    if missing:
        sys.exit("spare_liberty: cells not in %s: %s" % (source, " ".join(sorted(missing))))
    with open(target, "w") as output:
        output.write(header)
        output.write("\n".join(kept))
        output.write("\n}\n")
    print("spare_liberty: wrote %d cells to %s" % (len(kept), target))


main()
