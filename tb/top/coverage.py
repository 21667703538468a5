import collections
import sys

# line coverage of rtl/ from an lcov file written by verilator_coverage
hit = collections.defaultdict(set)
seen = collections.defaultdict(set)
current = None
with open(sys.argv[1]) as handle:
    for line in handle:
        line = line.strip()
        if line.startswith("SF:"):
            path = line[3:]
            current = path[path.index("rtl/"):] if "rtl/" in path else None
        elif line.startswith("DA:") and current:
            number, count = line[3:].split(",")[:2]
            seen[current].add(int(number))
            if int(count) > 0:
                hit[current].add(int(number))

total_seen = sum(len(lines) for lines in seen.values())
total_hit = sum(len(lines) for lines in hit.values())
for path in sorted(seen):
    print("%-32s %5d of %5d lines  %5.1f %%" % (path, len(hit[path]), len(seen[path]),
                                             100.0 * len(hit[path]) / len(seen[path])))
if not total_seen:
    print("no rtl lines in %s" % sys.argv[1])
    sys.exit(1)
print("rtl line coverage %d of %d lines, %.1f %%" % (total_hit, total_seen, 100.0 * total_hit / total_seen))
