#!/usr/bin/env python3
"""Write a renamed copy of l2pf_bank with one term of the behind flag held constant."""

import argparse
import sys

TERM = "next_behind[p] = retire_valid && !is_younger(kill_epoch, retire_epoch);"
HEADER = "module l2pf_bank #("


def replace_once(text, old, new, path):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate_bank: '{old}' occurs {count} times in {path}, expected once")
    line = text[: text.index(old)].count("\n") + 1
    return text.replace(old, new), line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--value", choices=["0", "1"], required=True)
    parser.add_argument("--module", default="l2pf_bank_mutant")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    text, line = replace_once(text, TERM, f"next_behind[p] = 1'b{args.value};", args.source)
    text, _ = replace_once(text, HEADER, f"module {args.module} #(", args.source)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"mutate_bank: {args.source} line {line}: behind term held at {args.value} in {args.module}")


if __name__ == "__main__":
    main()
