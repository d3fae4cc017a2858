import re
import sys


def read_points(path):
    points = {}
    with open(path) as stream:
        for line in stream:
            net, layer, x, y = line.split()
            points.setdefault(net, []).append((layer, float(x), float(y)))
    return points


def power_lines(points):
    lines = []
    for net in sorted(points):
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]\n")
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py BUMP_POINTS SIGNOFF_TOML")
    points = read_points(sys.argv[1])
    if not points:
        sys.exit(f"no bump points in {sys.argv[1]}")
    with open(sys.argv[2]) as stream:
        lines = stream.readlines()

    # The [power] table runs to the next table or the end of the file.
    start = next((index for index, line in enumerate(lines) if line.strip() == "[power]"), None)
    if start is None:
        sys.exit(f"{sys.argv[2]} has no [power] table")
    end = next((index for index in range(start + 1, len(lines)) if re.match(r"\s*\[", lines[index])),
               len(lines))
    kept = [line for line in lines[start + 1:end] if not line.startswith("sources.")]
    while kept and not kept[-1].strip():
        kept.pop()
    tail = lines[end:]
    if tail:
        tail = ["\n"] + tail
    lines = lines[:start + 1] + kept + power_lines(points) + tail
    with open(sys.argv[2], "w") as stream:
        stream.writelines(lines)
    print(f"{sys.argv[2]}: " + ", ".join(f"{net} {len(points[net])} points" for net in sorted(points)))


if __name__ == "__main__":
    main()
