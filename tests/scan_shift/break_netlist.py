"""Write a copy of a netlist with two flops of chain 5 swapped and chain 9 cut."""

import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

chains = {}
for line in pathlib.Path(args.chains).read_text().splitlines()[1:]:
    chain, position, name, cell = line.split()
    chains.setdefault(int(chain), []).append(name)
text = pathlib.Path(args.netlist).read_text()


def locate(name):
    for pattern in ("\\" + name + "  (", " " + name + " ("):
        index = text.find(pattern)
        if index >= 0:
            return index, pattern
    raise SystemExit(f"{name} not found in {args.netlist}")


# swap
# the two flops trade names, so each sits where the chain file expects the other
first, second = chains[5][100], chains[5][200]
index, pattern = locate(first)
text = text[:index] + pattern.replace(first, "SWAP_PLACEHOLDER") + text[index + len(pattern):]
index, pattern = locate(second)
text = text[:index] + pattern.replace(second, first) + text[index + len(pattern):]
index, pattern = locate("SWAP_PLACEHOLDER")
text = text[:index] + pattern.replace("SWAP_PLACEHOLDER", second) + text[index + len(pattern):]
print(f"chain 5: {first} and {second} swapped")

# cut
victim = chains[9][300]
index, pattern = locate(victim)
end = text.index(";", index)
statement = re.sub(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)", ".SI()", text[index:end])
text = text[:index] + statement + text[end:]
print(f"chain 9: scan input of {victim} left open")

pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.out).write_text(text)
