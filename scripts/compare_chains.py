#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="A level's scan chains against those of the release before: ends, length, sense, lock-up latches and flops")
    parser.add_argument("reference", help="chains.json of the release before")
    parser.add_argument("result", help="chains.json of the release")
    arguments = parser.parse_args()
    try:
        reference = json.load(open(arguments.reference))
        result = json.load(open(arguments.result))
    except (OSError, ValueError) as error:
        sys.exit(f"compare_chains: cannot read the chains: {error}")

    failures = []
    if sorted(reference) != sorted(result):
        failures.append(f"the chains enter at {sorted(result)}, before at {sorted(reference)}")
    for chain_in in sorted(set(reference) & set(result)):
        before = reference[chain_in]
        after = result[chain_in]
        for key in ("scan_out", "length", "inverting", "lock-up latches"):
            if before.get(key) != after.get(key):
                failures.append(f"{chain_in}: {key} {after.get(key)}, before {before.get(key)}")
        if "flops" not in before or "flops" not in after:
            failures.append(f"{chain_in}: no list of flops")
            continue
        if sorted(before["flops"]) != sorted(after["flops"]):
            gone = sorted(set(before["flops"]) - set(after["flops"]))
            new = sorted(set(after["flops"]) - set(before["flops"]))
            failures.append(f"{chain_in}: {len(new)} flops joined the chain and {len(gone)} left it, such as {(new + gone)[:2]}")
            continue
        hops_before = set(zip(before["flops"], before["flops"][1:]))
        hops_after = list(zip(after["flops"], after["flops"][1:]))
        changed = sum(1 for hop in hops_after if hop not in hops_before)
        print(f"CHAINS {chain_in}: ends, length {after['length']}, sense, latches and flops as before; {changed} of {len(hops_after)} hops changed")
    for failure in failures:
        print(f"CHAINS differ: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
