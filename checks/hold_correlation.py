"""Hold slack at FF of the sign-off run against the ECO stage's, at the worst ends of sign-off."""
import argparse
import sys


def signoff_slacks(paths):
    slacks = {}
    for path in paths:
        with open(path) as facts:
            for line in facts:
                words = line.rstrip("\n").split("\t")
                if words[0] == "slack" and words[1] == "min" and words[2] == "hold":
                    pin, slack = words[5], float(words[4])
                    slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit("no hold slack in " + " ".join(paths))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    ends = sub.add_parser("ends")
    ends.add_argument("--count", type=int, default=20)
    ends.add_argument("facts", nargs="+")
    compare = sub.add_parser("compare")
    compare.add_argument("--flow", required=True, help="HOLD lines of the ECO stage's extraction")
    compare.add_argument("facts", nargs="+")
    args = parser.parse_args()

    slacks = signoff_slacks(args.facts)
    worst = sorted(slacks, key=lambda pin: (slacks[pin], pin))
    if args.step == "ends":
        for pin in worst[:args.count]:
            print(pin)
        return

    flow = {}
    for line in open(args.flow):
        words = line.split()
        if words and words[0] == "HOLD":
            pin, slack = words[2], float(words[3])
            flow[pin] = min(slack, flow.get(pin, slack))
    listed = [pin for pin in worst if pin in flow]
    if not listed:
        sys.exit("no end of the flow's list is in sign-off's")
    offsets = []
    print(f"{'end':70s} {'sign-off':>9s} {'ECO stage':>9s} {'offset':>7s}")
    for pin in listed:
        offset = (flow[pin] - slacks[pin]) * 1000
        offsets.append(offset)
        print(f"{pin:70s} {slacks[pin] * 1000:9.1f} {flow[pin] * 1000:9.1f} {offset:7.1f}")
    offsets.sort()
    print(f"HOLD CORRELATION {len(offsets)} ends, ECO stage minus sign-off (ps): "
          f"mean {sum(offsets) / len(offsets):.1f}, median {offsets[len(offsets) // 2]:.1f}, "
          f"largest {offsets[-1]:.1f}, smallest {offsets[0]:.1f}")


if __name__ == "__main__":
    main()
