import sys

# A copy of an extracted SPEF without the longest net of a long-nets TSV, so that
# scripts/long_nets.py finds a long net that the extraction lacks.
if len(sys.argv) != 4:
    sys.exit("usage: long_nets_missing.py SPEF TSV OUT")
spef_path, tsv_path, out_path = sys.argv[1:]

with open(tsv_path) as stream:
    header = stream.readline().split("\t")
    rows = [line.rstrip("\n").split("\t") for line in stream]
if not rows:
    sys.exit("error: no net in %s" % tsv_path)
length = header.index("length_um")
victim = max(rows, key=lambda row: float(row[length]))[0]

# the SPEF names nets by *NAME_MAP index and escapes what the DEF does not
def plain(name):
    return name.replace("\\", "")

removed = 0
key = None
with open(spef_path) as source, open(out_path, "w") as out:
    skipping = False
    in_map = False
    for line in source:
        words = line.split()
        if words[:1] == ["*NAME_MAP"]:
            in_map = True
        elif in_map and words and words[0] in ("*PORTS", "*D_NET"):
            in_map = False
        if in_map and len(words) == 2 and plain(words[1]) == plain(victim):
            key = words[0]
        if words[:1] == ["*D_NET"] and (words[1] == key or plain(words[1]) == plain(victim)) or skipping:
            skipping = words[:1] != ["*END"]
            removed += 1
            continue
        out.write(line)
if removed == 0:
    sys.exit("error: net %s not found in %s" % (victim, spef_path))
print("net %s removed (%d lines)" % (victim, removed))
