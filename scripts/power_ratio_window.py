import re
import sys

NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")


def fail(message):
    print(f"POWER RATIO FAIL: {message}")
    sys.exit(1)


def main():
    end_name, start_name, out_name = sys.argv[1:4]
    try:
        subtract(end_name, start_name, out_name)
    except (OSError, ValueError) as error:
        fail(f"no window activity from {end_name} and {start_name}: {error}")


def subtract(end_name, start_name, out_name):
    with open(end_name) as end_file, open(start_name) as start_file, open(out_name, "w") as out:
        line_number = 0
        nets = 0
        duration = None
        for end_line, start_line in zip(end_file, start_file, strict=True):
            line_number += 1
            end_line = end_line.rstrip("\n")
            start_line = start_line.rstrip("\n")
            end_net = NET.match(end_line)
            if end_net:
                start_net = NET.match(start_line)
                if not start_net or start_net.group(2) != end_net.group(2):
                    fail(f"{end_name} and {start_name} differ at line {line_number}")
                # both runs are traced from time zero, so the counts before the window cancel
                counts = [int(a) - int(b) for a, b in zip(end_net.groups()[2:], start_net.groups()[2:])]
                if min(counts) < 0:
                    fail(f"negative count for {end_net.group(2)} at line {line_number}")
                out.write("{}{} (T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}))\n".format(
                    end_net.group(1), end_net.group(2), *counts))
                nets += 1
                continue
            end_duration = DURATION.match(end_line)
            if end_duration:
                start_duration = DURATION.match(start_line)
                if not start_duration:
                    fail(f"no DURATION in {start_name} at line {line_number}")
                duration = int(end_duration.group(1)) - int(start_duration.group(1))
                if duration <= 0:
                    fail(f"window of {duration} time units")
                out.write(f"(DURATION {duration})\n")
                continue
            if end_line != start_line:
                fail(f"{end_name} and {start_name} differ at line {line_number}: {end_line.strip()}")
            if "(T0" in end_line:
                fail(f"unparsed line {line_number} of {end_name}: {end_line.strip()}")
            out.write(end_line + "\n")
    if duration is None or nets == 0:
        fail(f"{end_name} holds no duration or no nets")
    print(f"window {out_name}: {nets} nets over {duration} time units")


if __name__ == "__main__":
    main()
