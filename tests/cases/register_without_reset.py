import re
import sys


def main():
    source, target, register = sys.argv[1:4]
    text = open(source).read()

    # The register's flop, named by synthesis after the RTL register with a suffix of its flop type.
    name = re.escape(register)
    flops = list(re.finditer(rf"^ (\w+) \\{name}(?:\$\S*)? +\((.*?)\);\n", text, re.S | re.M))
    if len(flops) != 1:
        sys.exit(f"{source}: {len(flops)} flops of {register}, not one")
    flop = flops[0]
    pins = flop.group(2)
    output = re.search(r"\.QN\(([^()]*)\)", pins)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    if not output or not data:
        sys.exit(f"{source}: the {flop.group(1)} of {register} has no QN or no D pin")

    cut = pins[:data.start()] + f".D({output.group(1)})" + pins[data.end():]
    start, end = flop.start(2), flop.end(2)
    open(target, "w").write(text[:start] + cut + text[end:])
    print(f"{target}: D of {register} ({flop.group(1)}) moved from {data.group(1).strip()} to its QN {output.group(1).strip()}")


if __name__ == "__main__":
    main()
