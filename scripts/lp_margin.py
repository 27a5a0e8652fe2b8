import sys

HEADER = "kind\tname\tslack_ps\tdetail"
KINDS = ("endpoint", "cell")
UNMATCHED_LIMIT = 0.01
SIGNOFF_FLOOR_PS = 30.0
SHOWN = 10


def fail(message):
    print(f"LP MARGIN FAIL: {message}")
    sys.exit(1)


def read_table(path):
    tables = {kind: {} for kind in KINDS}
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != HEADER:
        fail(f"{path}: the first line is not the header '{HEADER}'")
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        if ended:
            fail(f"{path}:{number}: line after the end line")
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: cannot parse '{line}'")
        kind, name, slack, detail = fields
        if kind == "end":
            try:
                counts = (int(name), int(slack))
            except ValueError:
                fail(f"{path}:{number}: cannot parse the end line '{line}'")
            found = (len(tables["endpoint"]), len(tables["cell"]))
            if counts != found:
                fail(f"{path}: the end line counts {counts}, the file holds {found}")
            ended = True
            continue
        if kind not in KINDS or not name:
            fail(f"{path}:{number}: cannot parse '{line}'")
        try:
            value = float(slack)
        except ValueError:
            fail(f"{path}:{number}: slack '{slack}' is not a number")
        if value != value or abs(value) == float("inf"):
            fail(f"{path}:{number}: slack '{slack}' is not finite")
        if name in tables[kind]:
            fail(f"{path}:{number}: {kind} {name} appears twice")
        tables[kind][name] = (value, detail)
    if not ended:
        fail(f"{path}: no end line, so the table is incomplete")
    for kind in KINDS:
        if not tables[kind]:
            fail(f"{path}: no {kind} rows")
    return tables


def quantile(values, fraction):
    position = fraction * (len(values) - 1)
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def distribution(title, rows):
    if not rows:
        print(f"{title}: none")
        return
    differences = sorted(row[1] for row in rows)
    figures = [
        ("max", differences[-1]),
        ("99.9%", quantile(differences, 0.999)),
        ("99%", quantile(differences, 0.99)),
        ("median", quantile(differences, 0.5)),
        ("min", differences[0]),
    ]
    text = "  ".join(f"{label} {value:+.3f}" for label, value in figures)
    print(f"{title} ({len(rows)}): {text}")


def worst(title, rows):
    print(f"worst {min(SHOWN, len(rows))} {title}, flow - sign-off (ps):")
    for name, difference, flow_slack, signoff_slack, detail in sorted(rows, key=lambda row: (-row[1], row[3], row[0]))[:SHOWN]:
        print(f"  {difference:+8.3f}  flow {flow_slack:9.3f}  sign-off {signoff_slack:9.3f}  {detail:<28} {name}")


def main():
    if len(sys.argv) != 3:
        fail("usage: python3 scripts/lp_margin.py FLOW.tsv SIGNOFF.tsv")
    flow_path, signoff_path = sys.argv[1:3]
    flow = read_table(flow_path)
    signoff = read_table(signoff_path)
    print(f"flow: {flow_path}")
    print(f"sign-off: {signoff_path}")
    print("difference: flow slack - sign-off slack, in ps; a positive difference is optimistic")

    broken = False
    matched = {}
    for kind in KINDS:
        names = set(flow[kind]) | set(signoff[kind])
        common = set(flow[kind]) & set(signoff[kind])
        only_flow = sorted(set(flow[kind]) - common)
        only_signoff = sorted(set(signoff[kind]) - common)
        share = (len(only_flow) + len(only_signoff)) / len(names)
        print(f"{kind}s matched: {len(common)} of {len(names)}, {len(only_flow)} only in flow, "
              f"{len(only_signoff)} only in sign-off ({100.0 * share:.2f}% unmatched)")
        for name in only_flow[:3]:
            print(f"  only in flow: {name} {flow[kind][name][0]:.3f}")
        for name in only_signoff[:3]:
            print(f"  only in sign-off: {name} {signoff[kind][name][0]:.3f}")
        if share > UNMATCHED_LIMIT:
            broken = True
        matched[kind] = [
            (name, flow[kind][name][0] - signoff[kind][name][0], flow[kind][name][0], signoff[kind][name][0],
             signoff[kind][name][1])
            for name in common
        ]

    print()
    for kind in KINDS:
        rows = matched[kind]
        tight = [row for row in rows if row[3] < SIGNOFF_FLOOR_PS]
        distribution(f"{kind}s", rows)
        distribution(f"{kind}s with sign-off slack under {SIGNOFF_FLOOR_PS:.0f} ps", tight)
    for kind in KINDS:
        rows = matched[kind]
        tight = [row for row in rows if row[3] < SIGNOFF_FLOOR_PS]
        print()
        worst(f"{kind}s", rows)
        worst(f"{kind}s with sign-off slack under {SIGNOFF_FLOOR_PS:.0f} ps", tight)

    tight = [row for kind in KINDS for row in matched[kind] if row[3] < SIGNOFF_FLOOR_PS]
    print()
    if tight:
        print(f"largest optimistic difference under {SIGNOFF_FLOOR_PS:.0f} ps of sign-off slack: "
              f"{max(row[1] for row in tight):+.3f} ps")
    if broken:
        fail(f"more than {100 * UNMATCHED_LIMIT:.0f}% of the names are unmatched")
    print("LP MARGIN PASS")


if __name__ == "__main__":
    main()
