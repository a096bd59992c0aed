#!/usr/bin/env python3
import argparse
import json
import math
import statistics
import sys
from collections import Counter, defaultdict

CLASSES = ["scan-in", "data", "macro", "port", "logic"]
SESSIONS = ["r1_SS", "r1_FF", "r2_SS", "r2_FF", "shift_SS", "shift_FF"]
SLACK_BINS = [-20, -10, 0, 8, 16, 30]
SKEW_BINS = [-20, -10, 0, 10, 20, 40]
# A hop's two clock arrivals are taken midway between early and late, as the SDC helper does.
FIELDS = {"session": 4, "worst": 3, "chain": 7, "end": 11, "hold_cells": 2, "hop": 14, "setup": 4, "finished": 1}


class Unreadable(Exception):
    pass


def number(text):
    if text.lower() == "inf":
        return math.inf
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"not a number: {text!r}")


def read_session(path):
    chains, ends, hops = {}, defaultdict(list), {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not lines or lines[-1] != "finished":
        raise Unreadable(f"{path} does not end with 'finished', so its session did not finish")
    session = worst = cells = None
    for number_of_line, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS or len(fields) != FIELDS[kind]:
            raise Unreadable(f"{path}:{number_of_line}: cannot parse {line[:80]!r}")
        if kind == "session":
            session = fields[1:]
        elif kind == "worst":
            worst = (number(fields[1]), number(fields[2]))
        elif kind == "chain":
            head, driver, from_port, count, names, masters = fields[1:]
            chains[head] = {"driver": driver, "from_port": from_port == "1", "cells": names.split(","),
                            "masters": masters.split(",")}
            if len(chains[head]["cells"]) != int(count):
                raise Unreadable(f"{path}:{number_of_line}: chain {head} lists {names} for {count} cells")
        elif kind == "end":
            head, pin, pin_class, final, final_class = fields[1:6]
            slack, delay, wire, length = (number(value) for value in fields[6:10])
            ends[head].append({"pin": pin, "class": pin_class, "final": final, "final_class": final_class,
                               "slack": slack, "delay": delay, "wire": wire, "length": length})
        elif kind == "hold_cells":
            cells = int(fields[1])
        elif kind == "hop":
            flop, driver, launch_kind, holds, others = fields[1:6]
            times = [number(value) for value in fields[6:10]]
            hops[flop] = {"driver": driver, "kind": launch_kind, "holds": int(holds), "others": int(others),
                          "launch": (times[0] + times[1]) / 2, "capture": (times[2] + times[3]) / 2,
                          "slack": number(fields[10]), "length": number(fields[12]), "buffers": fields[13]}
    if session is None or worst is None or cells is None:
        raise Unreadable(f"{path} lacks its session, worst or hold_cells line")
    if sum(len(chain["cells"]) for chain in chains.values()) != cells or set(ends) - set(chains):
        raise Unreadable(f"{path}: the chains do not add up to its {cells} hold cells")
    if session[1] == "shift" and not hops:
        raise Unreadable(f"{path}: a shift session with no scan hops")
    return {"level": session[0], "name": f"{session[1]}_{session[2]}", "worst": worst, "chains": chains,
            "ends": ends, "hops": hops}


def chain_class(chain, ends):
    if chain["from_port"]:
        return "port"
    found = {end["final_class"] if end["class"] == "logic" and end["final_class"] != "none" else end["class"]
             for end in ends}
    for name in ["macro", "port", "scan-in", "data", "logic"]:
        if name in found:
            return name
    raise Unreadable(f"a chain with no endpoint class: {ends}")


def without(ends):
    # The chain's delay from its input to each endpoint is taken off that endpoint's hold slack, and
    # the estimated wire of a direct connection is put back.
    values = [end["slack"] - end["delay"] + end["wire"] for end in ends
              if math.isfinite(end["slack"]) and math.isfinite(end["delay"])]
    return min(values) if values else math.inf


def present(ends):
    return min(end["slack"] for end in ends)


def bin_names(edges, unit="ps"):
    names = [f"< {edges[0]}"]
    names += [f"{low} .. {high}" for low, high in zip(edges, edges[1:])]
    return names + [f">= {edges[-1]}"]


def bin_of(value, edges):
    for index, edge in enumerate(edges):
        if value < edge:
            return index
    return len(edges)


def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    text += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(text + [rule, ""])


def title(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    try:
        figures = json.load(open(arguments.report))["figures"]
        sessions = {}
        for path in arguments.sessions:
            session = read_session(path)
            sessions[session["name"]] = session
        if sorted(sessions) != sorted(SESSIONS):
            raise Unreadable(f"the sessions are {sorted(sessions)}, not {SESSIONS}")
        levels = {session["level"] for session in sessions.values()}
        if len(levels) != 1:
            raise Unreadable(f"the sessions come from several levels: {levels}")
        for name, session in sessions.items():
            mode, corner = name.split("_")
            for side, value in zip(["hold", "setup"], session["worst"]):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise Unreadable(f"{arguments.report} has no {key}")
                if abs(1000 * figures[key] - value) > 0.05:
                    raise Unreadable(f"{name}: worst {side} slack {value:.3f} ps, sign-off {1000 * figures[key]:.3f} ps")
        reference = sessions["shift_FF"]
        for session in sessions.values():
            if set(session["chains"]) != set(reference["chains"]):
                raise Unreadable(f"{session['name']} has other chains than shift_FF")
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"hold_census: {error}", file=sys.stderr)
        return 1

    level = levels.pop()
    chains = reference["chains"]
    classes = {head: chain_class(chain, reference["ends"][head]) for head, chain in chains.items()}
    mixed = sum(1 for head in chains if len({end["class"] for end in reference["ends"][head]}) > 1)
    slack_without = {head: {name: without(sessions[name]["ends"][head]) for name in SESSIONS} for head in chains}
    slack_now = {head: {name: present(sessions[name]["ends"][head]) for name in SESSIONS} for head in chains}
    with open(arguments.chains, "w") as listing:
        print("\t".join(["head", "class", "cells", "endpoints"] + SESSIONS + ["needed in"]), file=listing)
        for head in sorted(chains):
            needed = [name for name in SESSIONS if slack_without[head][name] < 0]
            print("\t".join([head, classes[head], ",".join(chains[head]["cells"]),
                             ",".join(end["pin"] for end in reference["ends"][head])]
                            + [f"{slack_without[head][name]:.1f}" for name in SESSIONS]
                            + [",".join(needed) or "none"]), file=listing)
    out = [title(f"Hold-repair cells of {level}", "=")]

    # CELLS AND CHAINS
    masters = Counter(master for chain in chains.values() for master in chain["masters"])
    rows = [[master, count] for master, count in masters.most_common()]
    out.append(title("Hold cells by master"))
    out.append(table(["master", "cells"], rows + [["all", sum(masters.values())]]))
    lengths = Counter(len(chain["cells"]) for chain in chains.values())
    out.append(title("Chains by length"))
    out.append(table(["cells in the chain", "chains"], [[length, lengths[length]] for length in sorted(lengths)]))
    rows = []
    for name in CLASSES:
        members = [head for head in chains if classes[head] == name]
        through = sum(1 for head in members if any(end["class"] == "logic" for end in reference["ends"][head]))
        rows.append([name, len(members), sum(len(chains[head]["cells"]) for head in members),
                     sum(len(reference["ends"][head]) for head in members), through])
    rows.append(["all", len(chains), sum(len(chain["cells"]) for chain in chains.values()),
                 sum(len(ends) for ends in reference["ends"].values()), sum(row[4] for row in rows)])
    out.append(title("Chains by endpoint class"))
    out.append(table(["class", "chains", "cells", "endpoints", "through a gate"], rows))
    out.append(f"{mixed} chains reach endpoints of more than one class, each counted once, as macro, port, "
               "scan-in, data or logic in that order.\n")

    # NEED BY MODE AND CORNER
    rows = []
    for name in CLASSES + ["all"]:
        members = [head for head in chains if name in (classes[head], "all")]
        row = [name, len(members)]
        for session in SESSIONS:
            row.append(sum(1 for head in members if slack_without[head][session] < 0))
        needed = [head for head in members if min(slack_without[head].values()) < 0]
        row += [len(needed), len(members) - len(needed),
                sum(len(chains[head]["cells"]) for head in members if head not in needed)]
        rows.append(row)
    out.append(title("Chains that a mode and corner needs (slack without the chain < 0)"))
    out.append(table(["class", "chains"] + SESSIONS + ["any", "none", "cells of none"], rows))

    for label, values in [("Slack without the chain, worst mode and corner (ps)", slack_without),
                          ("Present hold slack at the endpoints, worst mode and corner (ps)", slack_now)]:
        rows = []
        for name in CLASSES:
            counts = Counter(bin_of(min(values[head].values()), SLACK_BINS) for head in chains if classes[head] == name)
            untimed = sum(1 for head in chains if classes[head] == name and math.isinf(min(values[head].values())))
            rows.append([name] + [counts[index] - (untimed if index == len(SLACK_BINS) else 0)
                                  for index in range(len(SLACK_BINS) + 1)] + [untimed])
        out.append(title(label))
        out.append(table(["class"] + bin_names(SLACK_BINS) + ["untimed"], rows))

    worst_session = Counter(min(SESSIONS, key=lambda name: slack_without[head][name]) for head in chains
                            if math.isfinite(min(slack_without[head].values())))
    out.append(title("Mode and corner with the lowest slack without the chain"))
    out.append(table(["session", "chains"], [[name, worst_session[name]] for name in SESSIONS]))

    # SCAN HOPS
    hops = reference["hops"]
    delays, alone = {}, {}
    for head, ends in reference["ends"].items():
        for end in ends:
            if end["class"] == "scan-in" and len(ends) == 1:
                delays[end["pin"].rsplit("/", 1)[0]] = end["delay"]
                alone[end["pin"].rsplit("/", 1)[0]] = without([end])
    for flop, hop in hops.items():
        if not hop["holds"]:
            alone[flop] = hop["slack"]
    timed = {flop: hop for flop, hop in hops.items() if hop["kind"] == "register" and math.isfinite(hop["launch"])}
    rows = []
    for index, name in enumerate(bin_names(SKEW_BINS)):
        members = [hop for hop in timed.values() if bin_of(hop["capture"] - hop["launch"], SKEW_BINS) == index]
        held = [flop for flop, hop in timed.items() if bin_of(hop["capture"] - hop["launch"], SKEW_BINS) == index
                and hop["holds"]]
        chain_delays = [delays[flop] for flop in held if flop in delays and math.isfinite(delays[flop])]
        needs = [-alone[flop] for flop, hop in timed.items() if bin_of(hop["capture"] - hop["launch"], SKEW_BINS) == index
                 and flop in alone and alone[flop] < 0]
        rows.append([name, len(members), len(held), sum(timed[flop]["holds"] for flop in held),
                     f"{statistics.mean(chain_delays):.1f}" if chain_delays else "-", len(needs),
                     f"{statistics.mean(needs):.1f}" if needs else "-",
                     f"{statistics.median(hop['length'] for hop in members):.1f}" if members else "-"])
    out.append(title("Scan hops in shift at FF by clock skew, capture less launch (ps)"))
    out.append(table(["skew", "hops", "with hold cells", "hold cells", "mean chain delay (ps)", "needing delay",
                      "mean delay needed (ps)", "median length (um)"], rows))
    out.append("A hop needs delay where its slack without its hold cells, in shift at FF, is below zero; the delay "
               "needed is that shortfall.\n")
    positive = [hop for hop in timed.values() if hop["capture"] > hop["launch"]]
    held = [hop for hop in timed.values() if hop["holds"]]
    bare = [hop for hop in timed.values() if not hop["holds"]]
    others = Counter(hop["kind"] for hop in hops.values() if hop["kind"] != "register")
    out.append(f"{len(hops)} scan flops. {len(timed)} hops start at a register, {len(positive)} of them with the capture "
               f"clocked later. {len(held)} hops have hold cells ({sum(hop['holds'] for hop in held)} cells), "
               f"{sum(1 for hop in held if hop['capture'] > hop['launch'])} of them with the capture clocked later. "
               f"{len(bare)} hops have no hold cell, with a worst present hold slack of "
               f"{min(hop['slack'] for hop in bare):.1f} ps. Other launches: "
               f"{', '.join(f'{count} from {kind}' for kind, count in sorted(others.items())) or 'none'}. "
               f"{sum(1 for hop in hops.values() if hop['others'])} hops also pass other buffers.\n")
    if held:
        skews = [hop["capture"] - hop["launch"] for hop in held]
        lengths = [hop["length"] for hop in held]
        out.append(f"Hops with hold cells: skew median {statistics.median(skews):.1f} ps (range {min(skews):.1f} to "
                   f"{max(skews):.1f}), length median {statistics.median(lengths):.1f} um (range {min(lengths):.1f} "
                   f"to {max(lengths):.1f}). Hops without: skew median "
                   f"{statistics.median(hop['capture'] - hop['launch'] for hop in bare):.1f} ps, length median "
                   f"{statistics.median(hop['length'] for hop in bare):.1f} um.\n")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
